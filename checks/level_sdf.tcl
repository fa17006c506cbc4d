set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set letter [dict get {slow SS fast FF} $corner]

# LIBRARIES
# The threshold flavours and files of the layout flow, at one corner.
foreach lef $::env(LEFS) {
  read_lef $lef
}
set dir $platform/lib/NLDM
foreach vt {R L SL} {
  read_liberty $dir/asap7sc7p5t_AO_${vt}VT_${letter}_nldm_211120.lib.gz
  read_liberty $dir/asap7sc7p5t_INVBUF_${vt}VT_${letter}_nldm_220122.lib.gz
  read_liberty $dir/asap7sc7p5t_OA_${vt}VT_${letter}_nldm_211120.lib.gz
  read_liberty $dir/asap7sc7p5t_SEQ_${vt}VT_${letter}_nldm_220123.lib
  read_liberty $dir/asap7sc7p5t_SIMPLE_${vt}VT_${letter}_nldm_211120.lib.gz
}
foreach library $::env(EXTRA_LIBS) {
  read_liberty $library
}

# NETLIST AND PARASITICS
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# No constraints are read, because the modes' case analysis and disabled
# gate arcs would leave those arcs out of the SDF.
write_sdf -divider / -digits 4 -no_timestamp $::env(OUT)
