# Options of laypnr's own on OpenROAD's commands. The flow's stage scripts
# add what this returns to each command, and nothing where OpenROAD runs them.
proc tool_options {command} {
  switch $command {
    clock_tree_synthesis {
      # The tree builder spends skew on timing unless a limit bounds it.
      return [list -max_skew $::cts_max_skew]
    }
    {repair_timing -setup} {
      # Without -few_cells the repair resizes cells on paths that already
      # meet, and the faster paths then need hold buffers.
      if {[info exists ::setup_repair_failing_only] && $::setup_repair_failing_only} {
        return {-few_cells}
      }
    }
    repair_design {
      # Ports under case analysis, such as the scan enable, are buffered too.
      return {-case_ports}
    }
  }
  return {}
}

# laypnr's routability check routes a copy of the placed design and changes
# nothing, so the layer adjustments in force give the capacity it routes to.
proc demand_fits_tracks {report} {
  check_routability -report_file $report
}
