# SPEED GRADE
# The converter family comes in two grades, and one layout serves both. The
# grade sets the core clock periods in ps; everything else in the
# constraints is the same at both grades. A run names its grade in the
# environment variable GRADE: each sign-off configuration sets it for every
# mode, and make passes it to synthesis, the layout flow and the project's
# clock-dependent checks, which read their periods from this table.
#
#   grade      clk_a   clk_b   sampling in mode A and B
#   standard   1000    1250    8.0 and 6.4 GS/s
#   fast        952    1190    8.4 and 6.72 GS/s (1,050.4 and 840.3 MHz)
#
# The fast grade's periods are given as written, not as 1/1,050 MHz
# (952.381 ps), which would exceed the specification's 0.952 ns.
set grade_periods {
  standard {1000 1250}
  fast {952 1190}
}
if {![info exists ::env(GRADE)] || ![dict exists $grade_periods $::env(GRADE)]} {
  error "the environment variable GRADE must name a speed grade: [dict keys $grade_periods]"
}
lassign [dict get $grade_periods $::env(GRADE)] clk_a_period clk_b_period
