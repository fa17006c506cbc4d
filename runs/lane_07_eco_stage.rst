Lane 07: the ECO stage on a routed lane with timing misses
==========================================================

Stage ``5_3_eco`` now runs between detailed routing and the final stage at
both levels (``make lane-eco``, ``make top-eco``). It extracts the routed
wires, times every mode at the slow and fast corners, and stops there when
no setup, hold or electrical check misses. Otherwise it repairs with the
route stage's margins (setup 5 ps, hold 20 ps), buffers any hold endpoint
that the repair leaves, legalizes with every unchanged cell locked, and
routes again the nets whose pins changed or moved. Its report
(``reports/5_3_eco.rpt``) gives each scene's worst slack and TNS before
and after, with the cells and nets that it changed, and the worst paths
stand in ``5_3_eco_before.paths.rpt`` and ``5_3_eco_after.paths.rpt``.

Trial with real misses
----------------------

The flow as committed leaves no miss on the routed lane, so we built a trial
lane from the same netlist with a copy of the flow folder passed to make
(``FLOW_DIR``). The copy had a hold margin of -25 ps at the clock tree and
global route stages in place of 15 and 20 ps. After the global route
stage's repair it also set four cells of the worst mode A path from LVT to
RVT. The routed trial database then missed setup at 3 endpoints and hold at
111 endpoints, most of them on the sample inputs into the window registers:

::

   Startpoint: smp_data[12] (input port clocked by clk_a)
   Endpoint: u_window.history[5][0]$_DFF_P_
        1    0.7    5.1   13.3  110.6 v input361/Y (BUFx2_ASAP7_75t_R)
                              -16.7   slack (VIOLATED)

The stage was then run on that database with the committed flow. Setup
repair changed three cells on the failing path (``_11350_`` and ``_11492_``
to LVT, the flop ``u_coef.gain[12]`` from SDFHx2 RVT to SDFHx1 LVT). Hold
repair added 718 buffers (489 BUFx2, 229 BUFx4, all RVT) and shifted three
neighbouring cells by one site to make room. All other cells were locked
during legalization. The router took 549 changed nets and 718 new ones, and
ended with no violations after three iterations (16, 3, 0). Antennas and
supplies were clean. The final stage read the same slacks as the ECO stage.

.. list-table::
   :header-rows: 1

   * - trial lane
     - setup A (ps)
     - setup B (ps)
     - setup TNS A (ps)
     - hold, worst scene (ps)
     - cell area (um2)
   * - routed, flow timing
     - -25.8
     - 156.6
     - -53.4
     - -18.8
     - 1339.3
   * - after the ECO stage, flow timing
     - 19.5
     - 86.9
     - 0
     - 20.2
     - 1398.3
   * - routed, sign-off slack
     - -18.8
     - 157.4
     -
     - -20.4
     -
   * - after the ECO stage, sign-off slack
     - 26.3
     - 87.7
     -
     - 20.3
     -

From the stage's report:

::

   scene func_a_slow    setup   -25.8 ->    19.5 tns    -53.4 ->      0.0  hold   -18.7 ->    49.3 tns   -526.7 ->      0.0
   scene func_a_fast    setup   227.2 ->   227.3 tns      0.0 ->      0.0  hold   -16.7 ->    20.2 tns   -923.8 ->      0.0
   instances added 718, resized 3, moved 3, removed 0
   nets rerouted 549, new nets 718

The sign-off rows come from ``signoff run --only slack,electrical`` on each
database's final views. For these runs a scratch folder linked the project's
files and took the trial build as its ``build/tic_lane``. On the routed trial
it failed ``slack`` (``2 of 3336 endpoints miss`` setup in func_a at SS,
``112 of 3335`` miss hold in func_a at FF) and passed ``electrical``. After
the stage both checks passed. The padding to the full 20 ps hold margin
took 70 ps of mode B setup and 4.4% of cell area. That is the price of a
trial that had dropped all hold margin, not of the stage itself.

Design without misses
---------------------

On a lane built with the committed flow (setup 34.6 ps in mode A, hold
14.6 ps) the stage reported ``nothing to fix``. It wrote ``5_3_eco.odb``
as a byte-identical copy of ``5_2_route.odb``, did not start the router,
and took 4 s. The final stage then read the same figures as before. A copy
of the top's routed database from the build folder (setup 39.5 ps, hold
14.6 ps) also gave ``nothing to fix``, in 11 s.

The trial stage took 9 to 14 s of wall time on four threads. Three runs
gave the same ``5_3_eco.odb`` to the byte.

What failed or went unchecked
-----------------------------

- The router's timer reads far less slew than sign-off on long resistive
  nets (81 ps against 439 ps on one net at the top). The stage cannot see
  such slew misses, and they are left to sign-off.
- The buffer rounds for hold endpoints that the repair leaves did not run in
  the trial, because hold repair left none. They were run once, with hold
  repair taken out of a scratch copy of the script. That run had 111
  endpoints, then 32, and added 143 BUFx2. Hold ended at +0.4 ps at FF, and
  the route was clean.
- The repair of slew, capacitance and fanout violations did not run, as
  neither database had any.
- The stage has not repaired a top. At the top it ran only on a database
  with nothing to fix. ``make signoff`` was not run with the new stage.
- The router never stopped on a pin without access (DRT-1231), because it
  finds pin access while it routes. A route that leaves violations fails
  the stage.
- The router's own switches against cell moves and placing again during
  repair gave the same database on the trial, so the stage runs without
  them.
