Top 10: duty cycle at the nine clock muxes
==========================================

At release 1.0 the timed mode-switch check passed at SS by 0.6 ps: its
narrowest pulse was 450.6 ps, the low phase of ``clk_a`` at lane 5's mux.
``make duty-cycle`` now takes the rise and fall arrivals of both core clocks
from their ports to each mux output, at SS and FF in sessions of their own,
on the extracted parasitics of both levels, and splits the distortion by
stage. A positive figure widens the high phase and narrows the low one.

Release 1.0
-----------

Distortion in ps at SS, ``clk_a`` (``clk_b`` is alike, against 625 ps
phases):

.. list-table::
   :header-rows: 1

   * - mux
     - top tree
     - lane feed
     - gate
     - join
     - total
     - narrowest (ps)
   * - top
     - +3.4
     - 
     - +0.7
     - +32.2
     - +36.2
     - 463.8
   * - u_lane0
     - +11.0
     - +1.6
     - +0.6
     - +32.2
     - +45.4
     - 454.6
   * - u_lane5
     - +13.1
     - +1.9
     - +0.6
     - +32.2
     - +47.9
     - 452.1
   * - u_lane7
     - +12.5
     - +1.5
     - +0.6
     - +32.2
     - +46.9
     - 453.1

At FF the narrowest phase was 476.4 ps (lane 7). The timing figures agree
with the mode-switch simulation within 2 ps at every mux. Most of the
difference is the port's driving cell, which the simulation leaves out;
without it they agree within 0.2 ps at SS.

Causes
------

* The join. The RTL instantiates ``OR3x1_ASAP7_75t_R`` and the clock gates
  ``ICGx1_ASAP7_75t_R``, but the tree builder resized them: the join came
  out as ``OR3x4_ASAP7_75t_L`` at both levels. At 8 ps of input slew and
  6.8 fF its fall is 32.2 ps slower than its rise, against 10.5 ps for
  OR3x1_L and about 16 ps for OR3x1_R. The delay is inside the cell, so a
  sharper input does not mend it.
* The top's tree. Eight levels of buffers lie between the port and each
  lane, and every one falls 0.8 to 3.2 ps slower than it rises at SS.
* The lane's feed (one BUFx12f, +1.5 to +2.0 ps) and the gate are small.

Attempts
--------

1. Hold the mux cells at the RTL's cells (dont_touch from the floorplan on,
   as synthesis already holds them). At the clock tree: join +19.2 ps, gate
   -0.3 ps, narrowest 466.1 ps at SS (lane 7, top tree +12.9 ps).
2. Build the whole top tree from inverters (INVx4 to INVx13, LVT). The
   narrowest phase rose to 487.6 ps at SS, but the tree overshot to -8 to
   -18 ps at the lanes, the latest sink (a capture SRAM) moved from 448 to
   559 ps and setup at the tree fell from +61.6 to +0.1 ps.
3. Keep the buffer tree for the core and rebuild only the feeds from the
   ports to the nine muxes from inverters, in a second pass of the tree
   builder on the port nets, which leaves the trees behind the gates as they
   are. Rise and fall then alternate at every stage of the feed. At the
   clock tree: top tree -3.6 to -6.3 ps, narrowest 482.3 ps at SS and
   491.5 ps at FF, setup +51.3 ps.

The release flow holds the mux cells and rebuilds the feeds (attempts 1 and
3). On the routed layouts of the release build (sign-off 06) at SS:

.. list-table::
   :header-rows: 1

   * - mux
     - top tree
     - lane feed
     - gate
     - join
     - total
     - narrowest (ps)
   * - top
     - -3.9
     - 
     - -0.8
     - +19.0
     - +14.3
     - 485.6
   * - u_lane0
     - -1.7
     - +2.1
     - -0.3
     - +19.2
     - +19.3
     - 480.7
   * - u_lane5
     - -4.4
     - +1.5
     - -0.3
     - +19.2
     - +16.0
     - 484.0
   * - u_lane7
     - -4.2
     - +1.6
     - -0.3
     - +19.2
     - +16.3
     - 483.7

``clk_b`` reaches 602.0 ps at SS against its 625 ps phases, and at FF the
narrowest phases are 491.7 ps (``clk_a``) and 615.7 ps (``clk_b``). The
feed's share is now -3.9 to +0.4 ps against the plan's 15 ps, and the
mux's about 19 ps, its join alone. The narrowest phase is set by the join.

The timed mode-switch check on the same build gives 476.1 ps at SS (lanes 0
and 1) and 492.5 ps at FF, over 14 scenarios a corner, against 450.6 and
477.8 ps at release 1.0::

   slow: narrowest pulses over 14 runs
     mux               high (ps)   low (ps)   gap (ps)
     0 top                 519.1      480.9     1529.6
     1 u_lane0             523.9      476.1     1521.8
     6 u_lane5             521.2      478.8     1516.5
   PASS mode_switch: 2 corners x 14 runs, every pulse at the nine mux outputs at least 476.1 ps (limit 450 ps), 285 s

The simulation reads 4 to 5 ps less than the timing table at SS here, where
it read 1.5 ps less at release 1.0. The table starts from the modes' port
driving cell and the simulation from ideal edges; the rest of the difference
was not traced.

Skew
----

The feeds' delay comes from the tree builder's balance against the core
tree. The lanes' clock pins now see the clock at about 172 ps, against 280
to 305 ps before, and flat timing gives a top-to-lane skew of 43.9 ps and an
insertion of 427.6 ps in func_a (42.6 and 479.6 ps at release 1.0). The
earlier lane clocks cost hold cells on the paths from the lanes into the
output registers (170) and the capture SRAMs' write ports (152), and the
top's hold cells rose from 1,265 to 1,936 (2,012 in the release build, with
the higher setup margins of top 09). The same earlier clocks give the capture
paths from the lanes to the SRAMs, the top's worst setup paths, their margin.
