set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_SS_nldm_*.lib* $platform/lib/NLDM/fakeram*.lib] {
  read_liberty $library
}
read_def $::env(DEF)

# WIRES
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT).spef
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(OUT).v
