Top 08: a scan enable tree built by location
============================================

Run 07 cut the top's added cells at their causes but failed sign-off's slew
limit on one net of the scan enable's tree (439 ps against 320). The router's
timer reads 81 ps on that net. We loaded the same layout and sign-off's own
SPEF into both timers, and the difference is in the delay calculation: the
router's timer gave 83 ps with every delay calculator that it accepts, while
OpenROAD gave 428 to 439 ps with dmp_ceff_elmore, dmp_ceff_two_pole, arnoldi
and prima. The router's repairs therefore never see a slew that the wire's
resistance makes, and only nets that are short for their drivers are safe.

Fix
---

The scan enable is a constant in every timed mode, so the tree needs no
balance and its depth costs nothing. The place stage now removes the buffers
that the timing-driven placement left on it (160) and builds a new tree below
the port's own buffer:

* a ``BUFx4`` leaf for every 20 um tile, at the centroid of its loads, with a
  tile of more than 32 loads halved across its longer side until each part
  has 32 or fewer;
* a chain of ``BUFx8`` trunk buffers, one for each 60 um tile in a snake from
  the port, each driving the leaves of its tile and the next trunk buffer.

The tree's cells and nets are marked dont_touch, so no later repair rebuffers
them. Settings are in the top's place settings, and the lane, whose tree
passes, keeps its flow.

A first version split a crowded tile into strips across x. Its leaves' nets
ran the whole tile upright side by side, and global routing left two gcell
edges over capacity at the north band (``u_cal``). Halving the tile across
its longer side gave parts that do not overlap, and the route had no
overflow.

Results
-------

All three from the same synthesized netlist and floorplan, on the same lane
views. Sign-off figures come from ``signoff run --only
placement,electrical,slack,clocks`` on each final DEF.

.. list-table::
   :header-rows: 1

   * - run
     - logic cells
     - hold cells
     - scan enable buffers
     - sign-off setup (ps)
     - sign-off hold (ps)
     - sign-off electrical
   * - 06 (sign-off 04)
     - 19,744
     - 2,156
     - timing-driven
     - +43.0
     - +14.0
     - pass
   * - 07
     - 18,883
     - 1,364
     - timing-driven
     - +28.8
     - +17.1
     - fail, 14 pins
   * - 08
     - 18,780
     - 1,265
     - 113 leaves, 16 trunk
     - +68.9
     - +13.5
     - pass

::

   PASS  placement    4 of 4 items passed, 15 s
   PASS  electrical   19 of 19 items passed, 169 s
   PASS  slack        63 of 63 items passed, 170 s
   PASS  clocks       21 of 21 items passed, 350 s
   figures: ... setup_slack_ns=0.06888 hold_slack_ns=0.013494

The flow's own report at the last stage gave +57.0 ps of setup in mode A at
the slow corner and +14.8 ps of hold at the fast corner, with no electrical
violation. Of the 964 cells fewer than run 06, 891 are hold cells (1,258 of
the remaining 1,265 are ``HB`` delay cells).

What was not checked here
-------------------------

This run checked only the four groups above. The full sign-off, the project's
checks and the flat timing run on the release build, whose record is in the
sign-off table. The router's blindness to wire slew stays: any other long net
that its repairs leave is found only by sign-off.
