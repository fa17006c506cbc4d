Lane 01: first pass of the layout flow
======================================

The first synthesized lane netlist (7,090 cells, 1,585 registers, 1,079 um2
before scan) was taken through every stage of the layout flow, from the
floorplan to the merged GDS and the three timing views, in about two minutes
at four threads. The netlist is far under the planned 24,000 cells, so the
outline that it gives is not the frozen one.

Outline
-------

The core was sized from the cell area after the scan swap (1,194 um2) as
area x 1.08 / 0.52 at a height to width of 1:2.5.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 81.54 x 32.40 um
   * - core
     - 79.38 x 31.32 um, 116 rows
   * - utilization at the floorplan
     - 49.1 %
   * - utilization after routing
     - 51.1 %
   * - scan chains
     - 789 and 790 flops

Results
-------

Figures are the flow's own, at the slow corner for setup and the worse of
both corners for hold.

.. list-table::
   :header-rows: 1

   * - stage
     - setup A (ps)
     - setup B (ps)
     - hold (ps)
     - overflow
     - DRC
   * - global placement
     - 60.1
     - 157.4
     - -6.3 (ideal clocks)
     -
     -
   * - clock tree
     - 43.7
     - 100.3
     - 0.8
     -
     -
   * - global route
     - 44.7
     - 59.7
     - 9.4
     - 0
     -
   * - final, extracted
     - 53.5
     - 61.0
     - 3.0
     - 0
     - 0

The clock tree builder reported ``Latency 171.0 - 180.9 ps, skew 9.9 ps`` on
the 1,583 sinks behind the lane's mux. With derates the latency at the slow
corner reads 140 to 187 ps, the top of it at the mux's own flops on
``clk_a``, so the lane stays inside its budget of 250 ps.

The sign-off command, run on this layout for the layout, timing and deck
groups, passed placement, grid, parasitics, slack (setup 61.9 ps, hold
7.9 ps), clocks, constrained, routing, LVS and DRC. It failed:

* ``electrical``: ``10 ports meet logic with no buffer or pad between``. The
  global placement stage now puts a buffer on every switching port (144 on
  the inputs and 61 on the outputs).
* ``sdc``: the lane's port budgets are not yet in its limits file.
* ``power`` and ``ir``: the workload test failed in the bench, before any
  layout figure was taken.

Not checked here: IR drop and power, since the workload did not run.
