# Options of laypnr's own for a change on a routed database, such as the
# spare trial. The script adds what this returns, and nothing where OpenROAD
# runs it.
proc eco_tool_options {command} {
  switch $command {
    detailed_route {
      # Antennas on the rerouted nets are cured with metal alone, since a
      # repeater would be a cell in a change of metal and vias only.
      return {-bridge_antennas}
    }
  }
  return {}
}
