# The sourcing script sets env_prefix first (FLAT or DUTY), which starts the
# names of the environment variables read here.
set lanes $::env(${env_prefix}_LANES)
set figures [open $::env(${env_prefix}_FIGURES) w]

proc figure {name value} {
  global figures
  puts $figures "FIGURE $name $value"
  flush $figures
}

# DESIGN
foreach library $::env(${env_prefix}_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(${env_prefix}_LANE_NETLIST)
read_verilog $::env(${env_prefix}_TOP_NETLIST)
link_design $::env(${env_prefix}_TOP)

# PARASITICS
read_spef $::env(${env_prefix}_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(${env_prefix}_LANE_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
