Lane 04: the TAPS 39 lane through sign-off's layout and timing groups
=====================================================================

The RTL moved to ``TAPS`` 39 (7,705 cells, 1,670 registers). The synthesis
script was run on it into the layout's own build folder, and the lane went
through every stage in about 1.5 minutes at four threads (floorplan 1 s,
global placement 11 s, placement 17 s, clock tree 22 s, global route 17 s,
detailed route 10 s, final 5 s).

The outline came to a core of 82.08 x 32.40 um (120 rows, height to width
1:2.53) in a die of 84.24 x 33.48 um, from 1,277 um2 of cells after the scan
swap. Both chains hold 832 flops.

The sign-off command, on the layout, timing and deck groups, passed
placement, grid, parasitics, slack, corners, LVS, routing, constrained,
exceptions, clocks and DRC, and failed two items that the layout owns:

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: est_sel[1]
   figures: ... setup_slack_ns=0.049807 hold_slack_ns=0.005458

The port buffers were added before the timing-driven placement, which takes
out buffers that it finds on its way, and had dropped the one on
``est_sel[1]`` (its net ran to ``rebuffer214`` and two gates at global
placement). The buffers are now added after that placement. Hold of 5.5 ps
leaves no room for flat timing, which reads hold inside a block 4 to 6 ps
worse than alone, so the hold margin of the repairs went to 15 ps at the
clock tree and 20 ps on the global routes.

.. list-table::
   :header-rows: 1

   * - run
     - port_buffers
     - setup (ps)
     - hold (ps)
   * - buffers before placement, hold margin 10 ps
     - 1 port without
     - 49.8
     - 5.5
   * - buffers after placement, hold margin 20 ps
     - pass
     - 36.1
     - 13.8

Drop by the flow's own analysis at the default activity: 0.85% on VDD and
0.78% on VSS, against the lane's 1%.

Not checked: power and IR drop by the sign-off command, whose workload did
not build (``Cannot find file containing module: 'OR2x2_ASAP7_75t_R'`` in
the test clock select of the RTL), and the ``sdc`` group, which waits on the
lane's port budgets in its limits.
