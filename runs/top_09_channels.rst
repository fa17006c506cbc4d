Top 09: every channel at most 12 um
====================================

Release 1.0 kept the gaps between lanes at 7.56 um, but four other gaps
between hard blocks were wider: the lane column to the capture SRAMs
(34.56 um), the two coefficient stores (34.77 um), the two capture stacks at
the output pins (26.16 um) and lane 0 to the stores (22.68 um). The
floorplan check now measures every pair of facing blocks by name, and on
release 1.0's placement it also lists coef_b to cap0 at 42.41 um.

Floorplan
---------

* One column of capture SRAMs against the east edge, cap3 at the south edge
  and cap0 at the north, 2.4 um apart, pins facing west. The east channel
  between the lanes and the SRAMs is 11.9 um wide.
* The corrected samples leave on M6 over the SRAMs, which block M4 and below,
  so the stacks need no gap at the output pins.
* Both coefficient stores stand 9.72 um above the east end of lane 0, 10.64
  um apart and both facing west, so that coef_b faces cap0 across an 11.77 um
  channel.
* The north band is sized from the measured area of the register port and
  the calibration engine (1,474 um2 with scan flops) at 40%, plus the rows
  that the stores and cap0 take: 47.52 um.
* The die is 132.30 x 381.24 um (50,438 um2), against 155.52 x 379.62 um
  (59,039 um2).

Global route
------------

All runs below start from the same synthesized netlist and lane views, and
are judged after global route. "Markers" are gcells over the derated
capacity (layer adjustments M2 0.2, M3 0.3, M5 0.2, M7 0.2). In every run
the router reported that each of them still had free tracks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - markers
     - setup A (ps)
   * - a
     - east channel 10.8 um, SRAMs on the 2.16 um grid
     - 1
     - -20.9
   * - b
     - east channel 11.88 um, SRAMs flush with the core edge
     - 55
     - +33.2
   * - c
     - b, with 300 congestion rounds
     - 55
     - +33.2
   * - d
     - b, adjustments M3 0.2, M5 0.1, M7 0.1
     - 6
     - +19.1
   * - e
     - a, adjustments as d
     - 16
     - +8.2
   * - f
     - b, cap2 and cap3 mirrored so their read ports face the middle
     - 39
     - +4.6
   * - g
     - a, mirrored as f
     - 16
     - +33.5
   * - h
     - b, the capture readback left out of the north band's region
     - 1,657
     - -28.3
   * - i
     - h, with the readback held to the east channel
     - 1,718
     - -208.9

The markers sit in rows across the east channel, at y 261 (cap0's lowest
read pins), 290 and 331 (the top edges of lanes 1 and 0). At y 250 the guides
of run b show 410 nets running vertically in the channel: 229 from the lanes
(estimates on their way to the calibration engine, capture data to the
SRAMs' write ports) and 143 from the SRAMs' read ports to the readback
multiplexer, which the north band's region draws up to the register port.
Releasing the readback (runs h and i) made it worse: the placer set it at the
channel's north end or crowded the channel with its cells.

Runs a to g differ by up to 55 markers for small changes, so the markers
track the route's convergence rather than a capacity limit. Run b's floorplan
with top 10's held clock mux cells was routed in detail with 61 markers and
came out clean (no DRC markers, 39 s).

Gate
----

Detailed routing is now gated on whether the demand fits the tracks: the
global route stage sets every layer adjustment to 0 and asks the router's
routability check, which routes a copy and changes nothing. The markers
against the derated capacity are still counted and reported. The release
floorplan (run b with top 10's clock changes and setup margins of 30 and
25 ps) has 88 markers, fits the tracks, and routed clean.

The gate was seen to fail once: the same placement routed on M2 to M4 alone
gave 20,000 markers, and the detailed routing stage stopped with::

   ERROR: route_gate: the demand does not fit the tracks, see .../5_1_tracks.rpt
   ERROR: route_gate: func_a_slow setup slack -593.0 ps is under -50.0 ps
   Error: detailed_route.tcl, 30 global route: not ready for detailed routing

Congestion picture
------------------

``make top-congestion`` draws the use of each gcell from the route guides,
counting a net's boxes on one layer once per gcell against the tracks less
the layer adjustments and the blocks' obstructions. It counts pin access
too, so its figures run higher than the router's. On the release build
(sign-off 06) it gives, for vertical use in the east channel, a mean of
73.0% and a 95th percentile of 110.7%, and for horizontal use in the north
band 45.0% and 88.9%. The picture is ``doc/images/tic_top_congestion.png``.

Slack
-----

Worst setup slack at global route in func_a at SS, by the router's timer, for
the paths that the floorplan moves (release 1.0's build and the release
floorplan, both rebuilt today):

.. list-table::
   :header-rows: 1

   * - paths
     - 1.0 (ps)
     - 1.1 (ps)
     - worst path in 1.1
   * - output registers to ``cor_*``
     - +209.2
     - +160.2
     - ``u_out.cor_data[0]`` to ``cor_data[0]``
   * - lanes to the capture SRAMs
     - +51.1
     - +58.1
     - ``u_lane2/cap_data[2]`` to cap3's ``wd_in[30]``
   * - neighbour feed into the lanes
     - +280.3
     - +163.0
     - ``u_out.lane7_previous[11]`` to ``u_lane0/nbr_data[11]``
   * - calibration engine
     - +25.8
     - +43.7
     - ``u_cal.est_q[226]`` to ``u_cal.sign_neg[7]``


Sign-off slack on run b's floorplan with top 10's clock changes was +29.1 ps
(``u_cal.apply`` to ``u_cal.est_q[27]``). Setup margins of 30 ps at the clock
tree and 25 ps at global route took it to +52.0 ps (``u_lane4`` to cap3's
write port) for 76 more cells. Release 1.0 had +68.9 ps. The capture paths
from the lanes to the SRAMs now run along one 340 um column beside an 11.9 um
channel, against two stacks in a 34.6 um spine.
