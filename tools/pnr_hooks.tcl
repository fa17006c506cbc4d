# Options of laypnr's own on OpenROAD's commands. The flow's stage scripts
# add what this returns to each command, and nothing where OpenROAD runs them.
proc tool_options {command} {
  switch $command {
    clock_tree_synthesis {
      # The tree builder spends skew on timing unless a limit bounds it.
      return [list -max_skew $::cts_max_skew]
    }
    repair_design {
      # Ports under case analysis, such as the scan enable, are buffered too.
      return {-case_ports}
    }
  }
  return {}
}
