# SETTINGS FROM MAKE
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner only. The first library read sets the units (ps, fF), so the
# macros' views, which are in ns, come last.
set vt_flavors $::env(SYNTH_VT)
set libs {}
foreach vt $vt_flavors {
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
foreach macro $::env(SYNTH_MACROS) {
  lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty $libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  set letter [dict get {R R L L SL SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${letter}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# A late derate 5% beyond sign-off's leaves room for what placement and
# routing lose.
set_layout_estimate -figures {derate 0.05}

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and the layout flow swaps every
# other flop for its scan version, so neither may be used. Scan flops come
# only from that swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*}

# SOURCES
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMS) {
  read_rtl -parameter $parameter
}
read_rtl -top $top -ignore_assertions $::env(SYNTH_FILES)

# REGISTERS
# Registers keep their names and polarity, including constant and equal
# ones, so that sign-off and the equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The grade table sits beside the levels' constraint folders.
read_sdc -read_dir /opt/signoff -read_dir [file normalize [file join [file dirname $::env(SYNTH_SDC)] ..]] $::env(SYNTH_SDC)

# The clock gates and the join of each clock mux stay as instantiated, and
# their nets get no buffers, so that the mux keeps its glitch-free shape.
set_dont_touch [get_cells {*.u_icg *clk_mux.u_gate_* *clk_mux.u_join}]

# BUILD
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_check_types > $out/checks.txt
report_cell_usage > $out/cell_usage.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

# CELL COUNTS
set cells [get_cells *]
set slvt 0
set macros 0
set registers 0
foreach cell $cells {
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  if {[string match DFF* [get_property $cell ref_name]]} {
    incr registers
  }
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set total [expr {[llength $cells] - $macros}]
set summary [open $out/cell_count.txt w]
puts $summary [format "%-10s %s" level $top]
puts $summary [format "%-10s %d" cells $total]
puts $summary [format "%-10s %d" flops $registers]
puts $summary [format "%-10s %d" macros $macros]
puts $summary [format "%-10s %d (%.1f%%)" slvt $slvt [expr {100.0 * $slvt / max($total, 1)}]]
close $summary
puts [read [open $out/cell_count.txt]]
