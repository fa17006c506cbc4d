set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_SS_nldm_*.lib* \
                   $platform/lib/NLDM/fakeram*.lib] {
  read_liberty $library
}
foreach library $::env(EXTRA_LIBS) {
  read_liberty $library
}
read_def $::env(DEF)

# PARASITICS
# A routed layout is extracted with the kit's rules, a placed one estimated.
if {$::env(ROUTED)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUT).spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(OUT).spef
}

set physical {}
foreach vt {R L SL} {
  foreach cell {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical ${cell}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells $physical $::env(OUT).v
