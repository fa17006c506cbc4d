Top 03: the top on the current netlists
=======================================

The top's current RTL and constraints (register port on a plain test clock
select) were synthesized into the layout's build folder (11,281 cells,
2,161 registers) and placed with the TAPS 39 lane of lane run 04, whose
abstract is 84.24 x 33.48 um. All stages ran in about 5 minutes (global
placement 29 s, placement 58 s, clock tree 70 s, global route 54 s,
detailed route 65 s).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 155.52 x 379.62 um
   * - lane pitch and channel
     - 41.04 um, 7.56 um
   * - cells, final
     - 19,218, SLVT 8.5%
   * - setup A, B (ps)
     - 99.4, 167.1
   * - hold, fast corner (ps)
     - 11.1
   * - overflow, routing violations
     - 0, 0
   * - drop, with the lanes' and SRAMs' power
     - 1.23% (VDD), 1.22% (VSS)

The clock reaches the lanes' ``clk_a`` pins from 199 ps at the slow corner,
and the lanes' own trees add 143 to 189 ps, while the top's registers see
up to 402 ps. The top's latest register is thus within about 15 ps of the
lanes' latest, and every register is well inside the 595 ps of insertion.

The floorplan check of the project passed on this placement: pins on their
edges, channels under 12 um, lanes in order, capture SRAM pins facing west,
16 chains of 134 or 135 flops, none ending on a synchronizer's first stage.

The sign-off command's timing groups on this layout (electrical, slack,
clocks, constrained, exceptions, sdc) all passed, with the lanes timed by
their Liberty views:

::

   PASS  slack        63 of 63 items passed, 153 s
   PASS  clocks       21 of 21 items passed, 353 s
   PASS  sdc          32 of 32 items passed, 354 s
   figures: period_ns=1 setup_slack_ns=0.1148 hold_slack_ns=0.011114

An earlier top layout on the older netlists passed placement, grid, macros,
routing, LVS and DRC (on 122 of the die's 608 windows).

Not checked here: flat timing across the levels, and the full sign-off of
the top, which needs a passing lane run.
