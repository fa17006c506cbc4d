# Options of laypnr's own for the ECO stage on a routed database. The stage
# adds what this returns, and nothing where OpenROAD runs it.
proc eco_tool_options {command} {
  switch $command {
    detailed_route {
      # Antennas on the rerouted nets are cured with metal alone, since a
      # repeater would be a cell that the ECO does not allow for.
      return {-bridge_antennas}
    }
  }
  return {}
}
