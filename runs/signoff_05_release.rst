Sign-off 05: release 1.0
========================

Sign-off 05 is the first with the ECO stage in the flow (run record lane 07),
the top's scan enable tree built by location with the cell-growth fixes (top
08), the top's timing views and ``make handoff``. Each round ran on a clean
checkout with ``make -k -j2 signoff SIGNOFF_FLAGS=--record``, then ``make
release`` (the release bars at both levels) and ``make handoff``.

First round, e81c3dc
--------------------

Both levels gave SIGNOFF PASS, and the project's latency check failed:

::

   BENCH FAIL at 227.773 ns: cfg_ack changed away from a rising edge of the port's clock
   FAIL latency: the run ended with 0 and printed no latency

The check runs the bench's workload on the synthesized netlists, whose
register models have a clock-to-output delay of 20 ps. The bench's check on
``cfg_ack``, added with the test-mode checks, required each change to fall
in the same time step as a rising edge of the port's clock, which holds only
without delays. The sign-off command's netlist runs use no delays and had
passed. The check now allows 0.1 ns after the edge (bd22d7f), which a
register's delay fits and a change from a stray clock edge does not. The
latency check then passed at 14 cycles, and the round was stopped before its
other checks and the release bars had run.

Second round, bd22d7f
---------------------

::

   SIGNOFF PASS tic_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat_timing: 6 sessions met every limit
   PASS mode_switch: 2 corners x 14 runs, every pulse at the nine mux outputs at least 450.6 ps (limit 450 ps), 1053 s
   PASS latency: 14 cycles from input port to output port on the netlist (the specification's 14, at most 17)

Every project check passed (floorplan, SLVT share, flat timing, scan shift,
timed mode switch, four-state start, latency). The recorded figures were
committed as a84ff20, whose tree is that of this checkout after the run, and
that commit is release 1.0. The ECO stage found nothing to fix at either
level, so the layouts are those of the route stage. The lane's layout is
unchanged from sign-off 04.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, sign-off 05
     - top, sign-off 04
     - top, sign-off 05
   * - setup, func_a, SS (ps)
     - 41.8
     - 43.0
     - 68.9
   * - setup, func_b, SS (ps)
     - 117.30
     - 157.9
     - 156.0
   * - setup, shift, SS (ps)
     - 117.31
     - 157.9
     - 156.0
   * - hold, worst of every mode and corner (ps)
     - 13.6
     - 14.0
     - 13.5
   * - cells (synthesized, placed)
     - 7,705, 8,808
     - 11,281, 19,744
     - 11,281, 18,780
   * - power at the workload, TT (mW)
     - 4.30
     - 91.29
     - 91.07
   * - static IR drop
     - 0.11%
     - 0.79%
     - 0.79%
   * - bench run time (s)
     - 43.2
     - 37.5
     - 42.6
   * - narrowest mode-switch pulse, SS (ps)
     - 
     - 454.4
     - 450.6

The top's worst func_a path is now ``u_cal.gen_unit[1].negate`` to
``u_cal.est_q[58]``. In func_b and shift it is still ``u_clk_mux.b2`` to
``u_clk_mux.a1``. In flat timing the worst insertion rose from 463.1 to
479.6 ps in mode A and from 458.6 to 518.2 ps in mode B, and the top-to-lane
skew from 26.7 to 42.6 ps in mode A. The narrowest mode-switch pulse, the low
phase of ``clk_a`` at lane 5's mux, fell by 3.8 ps to 0.6 ps above the bound.
The lane's layout is unchanged, so this comes from the top's new clock tree
into the lanes. It was not traced further.

The bench times are the sign-off command's totals of the nine runs, with the
top's layout flow and the lane's sign-off running beside them. CI's bench
items took 35.5 and 37.9 s with this run beside them.

Release bars and hand-off
-------------------------

``make release`` on the same build, then ``make handoff``:

::

   SIGNOFF PASS tic_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs took about 13 and 19 minutes at 12 jobs, with the
record check passing against the figures just recorded. ``make handoff``
wrote the 25 views of both levels and the manifest in 4.4 minutes, and every
exported SDC read back against the delivered netlist at both corners without
a warning.
