Sign-off 10: release 1.5, one layout at the standard and the fast grade
=======================================================================

Release 1.5 rebuilds both levels from the RTL, which now holds ECO 2
(``CTRL[2]`` ``cal_hold`` and ``ID`` 0x71C0_0002), and signs off the one
layout at two speed grades: the standard grade (``clk_a`` 1,000 ps,
``clk_b`` 1,250 ps; configurations ``tic_lane`` and ``tic_top``) and the
fast grade (952 and 1,190 ps; ``tic_lane_1050`` and ``tic_top_1050``). The
layout is built and repaired against the fast grade.

The release round ran on a clean checkout of b13abe7 with ``make -k -j2
signoff SIGNOFF_FLAGS=--record THREADS=8 PNR_THREADS=8 SIGNOFF_CORES=7``,
then ``make release SIGNOFF_CORES=14``, ``make handoff``, ``make leakage``
and ``make failing-endpoints`` on each configuration's run. It built both
levels once and signed off all four configurations on the same layout
files, each top after its own grade's lane. All four gave SIGNOFF PASS
(lanes 28 checks, tops 31), and every project check passed, the
clock-dependent ones at both grades, in 60 minutes. ``make release`` then
passed the release bars on all four (lanes 29 checks, tops 32) in 38
minutes.
The recorded figures were committed as the release commit named in the
README, whose tree is that of this checkout after the run with the
hand-off rule fixed (below).

Two earlier rounds were stopped. The round on c12fa62 gave SIGNOFF PASS on
all four configurations, but the spare check failed on the lane (group
``cor_n`` with 4 of its 8 nearest registers in ``u_corr``, see the
spares paragraph below); 02a9205 fixes the anchors. The round on 02a9205 passed
sign-off and every project check, but the fast top's mutation run left one
control mutant that the standard top's caught (see Carried items);
b13abe7 adds a bench run, and the round was started again. The final DEFs
of 02a9205's and b13abe7's builds are byte-equal, and every sign-off figure
of the two rounds is equal except the bench's run time and the fast top's
control mutants (90% and 95%). The pictures in ``doc/images`` were drawn
from a build of the same layout.

Release 1.4's layout at the fast grade
--------------------------------------

Before any change to the flow, release 1.4's layout was timed at the fast
grade. A clean clone of 212184f (release 1.4's sources with its later
record commits) built the lane, release 1.3's top and ECO 2 with ``make
lane eco2 eco2-views eco2-synth-named THREADS=4 PNR_THREADS=4``, and the
sign-off command's slack check (``--only slack``) on ``tic_lane`` and
``tic_top_eco2`` wrote each level's layout and slow-corner parasitics.
``make failing-endpoints`` of this project, with release 1.5's SDCs at
``CHECK_GRADE=fast`` and the release 1.4 lane's views, then listed every
setup endpoint under 0 ps by group with the worst path of each::

   tic_lane func_a:
   group u_diff|clk_a endpoints 2 worst -14.7 ps from u_diff.tree_q[32]$_DFF_P_/QN to u_diff.d[16]$_DFF_P_/D
   group u_corr|clk_a endpoints 1 worst -4.5 ps from u_corr.skew_high[1]$_DFF_P_/QN to u_corr.v[17]$_DFF_P_/D
   endpoints 3 under 0 ps
   tic_lane func_b, shift: endpoints 0 under 0 ps
   tic_top_eco2 func_a:
   group u_regs|clk_a endpoints 1 worst -11.4 ps from u_cap.u_cap3.u_ram/rd_out[65] to u_regs.core_rdata[1]$_DFFE_PP_/D
   group u_cap.u_cap3|clk_a endpoints 1 worst -3.6 ps from u_lane0/cap_data[4] to u_cap.u_cap3.u_ram/wd_in[4]
   endpoints 2 under 0 ps
   tic_top_eco2 func_b, shift: endpoints 0 under 0 ps

The project's flat timing check on the same two layouts at the fast grade
(``make check-flat-timing CHECK_GRADE=fast`` with release 1.4's layouts,
spare lists and used-spare list) failed on the same lane path, now in lane
4, and passed everything else::

   func_a/slow: setup WNS -14.5 ps (TNS -161.3), hold WNS +33.1 ps (TNS 0.0)
   func_a/slow worst setup path: -14.5 ps from u_lane4/u_diff.tree_q[32]$_DFF_P_/QN to u_lane4/u_diff.d[16]$_DFF_P_/D
   func_b/slow setup WNS +149.3, shift/slow +152.6 ps; hold at FF +13.2 ps
   lane skew 14.2 ps, top-lane skew 51.7 (func_a) and 45.7 ps (func_b), insertion 459.1 and 455.6 ps
   FAIL flat_timing: 1 items failed at grade fast: func_a/slow setup

So release 1.4 misses the fast grade by 14.7 ps in the lane's
differentiator tree (the adder tree into ``u_diff.d``), 4.5 ps in the
lane's skew correction, and 11.4 ps on the top's read path from capture
SRAM 3 through ECO 2's ``ID`` gates; the lane's eight copies make 161 ps of
TNS in the flat run. The fixes follow those paths: the lane's adder tree and
correction, and the top's read data path at the SRAM, are where the flow's
threshold-voltage swaps and repair work (below).

The failing-endpoints script asks the timer for paths by clock pair. The
timer finds no path between two clocks whose periods have no common
multiple within its search, so links between ``cfg_clk`` and the core
clocks do not show in it. The sign-off command's own slack check shows
them. In the same clone, release 1.4's SDCs were edited (in the clone
only) to the fast grade's periods, with every 1,000 ps one-cycle bound at
952 ps, and ``signoff run signoff/tic_top_eco2.toml --only slack`` failed
on three scan links from the register port's flops on ``cfg_clk`` into the
core, besides the two paths above::

   fail setup/func_a/SS: -0.058566 ns (at least 0), u_regs.port_addr[0]$_DFFE_PP_/QN to u_cal.mean[29]$_DFF_P_/SI; 5 of 6168 endpoints miss, by 0.1701 ns in all
   fail setup/func_b/SS: -0.62378 ns (at least 0), u_regs.port_addr[0]$_DFFE_PP_/QN to u_cal.mean[29]$_DFF_P_/SI; 3 of 6168 endpoints miss, by 1.851 ns in all
   fail setup/func_b/TT: -0.40143 ns, fail setup/func_b/FF: -0.28101 ns (same path)
   hold_slack_ns=0.012705

In ``func_a`` the five misses sum to 170.1 ps: the three links (-58.6,
-51.7 and -44.8 ps) and the two paths above (-11.4 and -3.6 ps). At the
standard grade ``cfg_clk``'s 20 ns is a whole number of core cycles (20 and
16), so the timer took a full core cycle for these links. At 952 and
1,190 ps the edges drift, and it takes the nearest pair, 20 ps apart or
less. The links carry nothing in the functional modes, where ``scan_en`` is
0, and no exception covered them.

Changes for the fast grade
--------------------------

Constraints. One table (``constraints/grade.sdc``) gives each grade's
periods, and every ``clocks.sdc`` reads it through the environment variable
``GRADE``, which each sign-off configuration sets for every mode, and which
``make`` passes to synthesis, layout and the project's clock-dependent
checks. Every bound that is one ``clk_a`` cycle is now the grade's period. The
register port's SDC now gives every path between ``cfg_clk`` and a core
clock the crossings' one-cycle bound with no hold relation in the
functional modes, as it already did for the held words; the shift mode
times the links on ``scan_clk`` alone.

Synthesis. The synthesis script reads the layout's grade. Its first run
read no clock at all, because the SDC reader could not find the grade
table beside the level's SDC, and it mapped for an estimated 269 ps. With
the constraints' parent folder given to the reader it maps against 952 ps:
7,800 lane cells and 11,314 top cells, RVT and LVT. The folders and logs
of these first fast builds were not kept; their figures are those noted
when they ran.

Threshold voltages. Repair may use SLVT, and the equivalence reads all
three threshold voltages. The first fast build let repair use SLVT from its
first pass; it met timing with 1.3% SLVT cells in the lane and 15.4% in the
top (2,350 cells). The repair now
runs in three passes: swaps to LVT with SLVT barred, then the full repair
(sizing and buffering) with SLVT still barred, and a last pass of swaps
that may use SLVT only where the worst slack is still negative. In this
build that last pass never ran, so both levels have no SLVT cell.

The join swap. The layout flow's floorplan stage swaps each core clock
mux's held join (``u_clk_mux.u_join``) from ``OR3x1_ASAP7_75t_R`` to the
LVT cell of the same function and footprint, ``OR3x1_ASAP7_75t_L``, as a
named step (``join_swaps`` in each level's ``design.tcl``); the SLVT cell is
the fallback, not needed here (narrowest pulses below).

Spares. The top's spare stage pushed ``band_09`` between the coefficient
stores in the first build; anchors whose starting line of cells would reach
a wire channel are now skipped, and the channels are blocked while the
spares are legalized. The release round on c12fa62 (above) then found the
lane's ``cor_n`` with only 4 of its 8 nearest registers in ``u_corr``. An
anchor is now one of the group's own registers with at least 6 of its 8
nearest registers in the group's units, and the stage itself fails a group
whose centre has half or fewer; with the old anchor rule the stage stops
on the same group (``spares: group cor_n has 4 of its 8 nearest registers
in u_corr``).

Results
-------

Both levels were built once against the fast grade, and the four
configurations signed off the same files::

   SIGNOFF PASS tic_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tic_lane_1050: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tic_top: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tic_top_1050: 31 passed; not applicable: antenna, rebuilt, record
   tic_top_1050 levels: build/signoff/tic_lane_1050/report.json says PASS
   tic_top_1050 power: 96.09 mW on the run test=workload_a, mode func_a, corner TT;
     the workload test=workload_a runs clk_a at 0.952 ns, and the mode func_a signs it off at 0.952 ns

Worst setup slack at SS and hold slack, in ps, from the sign-off reports
(hold is worst at FF in every mode):

.. list-table::
   :header-rows: 1

   * - configuration
     - setup func_a
     - setup func_b
     - setup shift
     - setup func_a TT / FF
     - hold SS / TT / FF
   * - ``tic_lane`` (standard)
     - +78.3
     - +82.5
     - +81.9
     - +191.7 / +220.9
     - +42.7 / +24.6 / +13.7
   * - ``tic_lane_1050`` (fast)
     - +30.3
     - +34.5
     - +33.9
     - +158.7 / +220.9
     - +42.7 / +24.6 / +13.7
   * - ``tic_top`` (standard)
     - +83.3
     - +157.1
     - +157.1
     - +201.6 / +226.3
     - +49.9 / +27.8 / +15.7
   * - ``tic_top_1050`` (fast)
     - +35.3
     - +157.1
     - +157.1
     - +181.7 / +226.3
     - +49.9 / +27.8 / +15.7

Flat timing across both levels (``make checks-grade``), worst of the slow
and fast corner::

   grade standard: func_a setup +90.8, func_b +157.2, shift +157.2, hold +14.4 ps
   grade fast:     func_a setup +42.8, func_b +157.2, shift +157.2, hold +14.4 ps
   both: lane skew 15.6 ps, top-lane skew 49.5 (func_a) and 49.7 ps (func_b),
         insertion 447.5 (func_a) and 415.0 ps (func_b) at SS
   PASS flat_timing: 6 sessions met every limit at grade standard
   PASS flat_timing: 6 sessions met every limit at grade fast

Cells by threshold voltage and leakage at TT (``make leakage``; fill, decap
and tap cells and the macros excluded). Leakage does not depend on the
grade:

.. list-table::
   :header-rows: 1

   * - level
     - RVT cells (leakage)
     - LVT cells (leakage)
     - SLVT cells
     - SLVT share
   * - ``tic_lane``
     - 5,837 (0.674 uW)
     - 3,209 (2.914 uW)
     - 0
     - 0.0%
   * - ``tic_top``, own cells
     - 14,371 (1.532 uW)
     - 5,911 (8.051 uW)
     - 0
     - 0.0%

Placement, utilization, power and IR drop:

.. list-table::
   :header-rows: 1

   * - figure
     - standard grade
     - fast grade
   * - lane cells placed, utilization
     - 9,046; 50.3% placed with spares, 53.0% after tree and repair
     - (same layout)
   * - top cells placed, utilization
     - 20,282; 65.2% placed with spares, 65.7% after repair
     - (same layout)
   * - lane power at the workload (TT)
     - 4.359 mW
     - 4.531 mW
   * - lane power that the top counted, eight lanes
     - 34.88 mW (standard lane run)
     - 36.25 mW (fast lane run)
   * - whole block power
     - 91.95 mW
     - 96.09 mW
   * - static IR drop, lane / top
     - 0.13% / 0.82%
     - 0.13% / 0.86%

The lane's utilization after the tree and repair is over the 52% that it is
planned at (finding G5). Release 1.4's lane went from 50.0% to 52.5%; the
repair for the fast grade adds 0.5 points more. The floorplan check judges
the placed figure, 50.3%.

Narrowest pulse at each mux output in the timed mode-switch check (14
scenarios a corner, routed netlists with SDF), in ps, high / low:

.. list-table::
   :header-rows: 1

   * - mux
     - standard SS
     - standard FF
     - fast SS
     - fast FF
   * - top
     - 508.7 / 491.3
     - 506.1 / 493.9
     - 484.7 / 467.3
     - 482.1 / 469.9
   * - lanes 0 and 1
     - 509.5 / 490.5
     - 505.4 / 494.6
     - 485.5 / 466.5
     - 481.4 / 470.6
   * - lanes 2 and 3
     - 509.1 / 490.9
     - 506.5 / 493.5
     - 485.1 / 466.9
     - 482.5 / 469.5
   * - lanes 4 and 5
     - 513.7 / 486.3
     - 504.2 / 495.8
     - 489.7 / 462.3
     - 480.2 / 471.8
   * - lanes 6 and 7
     - 514.3 / 485.7
     - 504.8 / 495.2
     - 490.3 / 461.7
     - 480.8 / 471.2

::

   GOAL PASS slow: narrowest pulse 461.7 ps, the project's goal 460 ps at grade fast
   PASS mode_switch: 2 corners x 14 runs at grade fast, every pulse at the nine mux outputs at least 461.7 ps (limit 450 ps)
   PASS mode_switch: 2 corners x 14 runs at grade standard, every pulse at the nine mux outputs at least 485.7 ps (limit 450 ps)

The LVT join was enough, so the SLVT fallback was not taken. The fast grade
keeps 1.7 ps against the project's 460 ps goal at SS.

Against release 1.4
-------------------

At the standard grade (release 1.4's own grade), against sign-off 09:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - lane setup func_a / func_b, SS
     - +33.3 / +64.0 ps
     - +78.3 / +82.5 ps
   * - top setup func_a / func_b, SS
     - +36.6 / +152.5 ps
     - +83.3 / +157.1 ps
   * - hold, FF (lane / top / flat)
     - +14.1 / +12.7 / +13.2 ps
     - +13.7 / +15.7 / +14.4 ps
   * - flat setup func_a
     - +33.5 ps
     - +90.8 ps
   * - insertion func_a / func_b, SS
     - 459.1 / 455.6 ps
     - 447.5 / 415.0 ps
   * - top-to-lane skew func_a / func_b
     - 51.7 / 45.7 ps
     - 49.5 / 49.7 ps
   * - skew within a lane
     - 14.2 ps
     - 15.6 ps
   * - narrowest mode-switch pulse, SS / FF
     - 480.2 / 492.6 ps
     - 485.7 / 493.5 ps
   * - lane cells synthesized / placed
     - 7,705 / 8,962
     - 7,800 / 9,046
   * - top cells synthesized / placed
     - 11,287 / 20,176
     - 11,314 / 20,282
   * - SLVT share
     - 0.0% / 0.0%
     - 0.0% / 0.0%
   * - power, whole block
     - 91.7 mW
     - 91.95 mW
   * - IR drop, lane / top
     - 0.13% / 0.82%
     - 0.13% / 0.82%

Setup gained about 45 ps at both levels because the layout was repaired
against 952 ps. The narrower insertion in ``func_b`` comes from the rebuilt
tree.

The grade's margin
------------------

At the fast grade the lane's worst path is the bound of one ``clk_a`` cycle
from the ``clk_sel`` input into side B's first flop of the mux (+30.3 ps;
input budget 500 ps, three hold buffers on the way), and its worst register
path is in the gain multiplier of the correction (``u_corr.v[0]`` to
``u_corr.gain_high[25]``, +41.1 ps). The top's worst path is the
``adc_valid`` input into ``u_in.word[86]`` (+35.3 ps) with its fixed 450 ps
input budget, and its worst register path is in the calibration engine
(``u_cal.est_q[34]`` to ``u_cal.sign_pos[17]``, +45.8 ps). Taking each slack
1:1 against the period, since the port budgets are fixed in ps, setup
would let ``clk_a`` go to about 922 ps, set by the lane's ``clk_sel``
bound (the top's port path alone would allow 917 ps, and the worst
register path 911 ps). No run timed the block below 952 ps. The
clock muxes set a nearer limit. The narrowest pulse is 14.3 ps under half
the period at SS at both grades (485.7 against 500, 461.7 against 476), so a
450 ps pulse needs ``clk_a`` of at least 928.6 ps, and the project's 460 ps
goal at least 948.6 ps. The fast grade therefore holds 23 ps of period
against the specification's bar and 3.4 ps against the goal.

Checks
------

``make checks-release`` ran the scan shift (lane 2 x 832, top 16 x 966 to
967 flops, ``u_regs.ctl_cal_hold`` on chain 3 at position 96), the scan dump
with ``cal_hold`` set and a capture under way, the spare, floorplan, SLVT,
latency (14 cycles) and four-state checks once, and the clock-dependent
checks at each grade. Each clock-dependent check prints the periods it uses
against the SDC (``grade fast: clk_a 952 ps and clk_b 1190 ps, equal to
constraints/tic_top/clocks.sdc``). Their tests in ``tests/test_grade.py``
and ``tests/test_checks.py`` make each fail on periods other than the SDC's.
The ``scan_en`` timing passed at both grades (setup +6,459.3 ps at SS, hold
+373.4 ps at FF) and failed, as expected, with the constant on the tree's
leaves.

Carried items
-------------

The lane mux's ``a2`` mutant. The timed SS test still fails on the rebuilt
lane: the mutant's dead time in run 0 is 2,009.3 to 2,027.5 ps (the test
expects under 1,200 ps). The rebuilt lane did not bring the window back
into a run, so the test stays as a listed miss; the FF test passes and
catches the mutant. Both tests run at the standard grade's phases (they
name no grade); neither was run at the fast grade's.

A new survivor. On the build of 02a9205 the fast top's mutation run left
one control mutant that the standard top's caught: ``u_cal.round_en[2]``
stuck at 1 in ``integ_add && round_en[2]`` (the skew integrators keep
adding while skew calibration is off). The standard grade's ``cal`` run
catches it, the fast grade's (seed 1) does not: its rounds with skew
disabled end on integrator values that the mutant also gives. Run by hand
on the sign-off's mutation build at 0.952 ns, seeds 2 and 4 catch it and 1
and 3 do not. The bench is locked, so the top's design descriptions gained
the run ``+test=cal +seed=2`` (b13abe7) and the round was started again from
a clean checkout.

ECO 2's cases that the bench does not simulate stay listed: a ``LOAD`` or
store access between the two starts, a round under way at the first start
(the ``cal_hold`` run reports "0 of 64 first starts found a round under
way"), and other ``cfg_clk`` phases.

Release bars and hand-off
-------------------------

::

   SIGNOFF PASS tic_lane: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tic_lane_1050: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tic_top: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS tic_top_1050: 32 passed; not applicable: antenna, rebuilt

``make handoff`` on b13abe7 wrote the standard grade's SDCs only, and the
manifest failed on the six fast ones::

   Makefile:265: warning: pattern recipe did not update peer target 'build/handoff/tic_top/tic_top_fast_shift.sdc'.
   FAIL manifest: tic_lane/tic_lane_fast_func_a.sdc is missing
   FAIL manifest: 6 faults, build/handoff/MANIFEST.txt not written

The rule named both grades' files as its targets, which make takes as one
rule that writes both at once. 94a9e0f gives each grade a rule of its own,
and the hand-off was written again from that commit on the same build (4
minutes), with the working tree clean but for the recorded figures. Every
SDC was read back at the slow and the fast corner with no warning, and the
manifest names the four sign-off runs::

   tic_lane: sign-off run build/signoff/tic_lane, verdict PASS, judged this GDS (build/tic_lane/pnr/6_final.gds)
   tic_lane_1050: sign-off run build/signoff/tic_lane_1050, verdict PASS, judged this GDS (build/tic_lane/pnr/6_final.gds)
   tic_top: sign-off run build/signoff/tic_top, verdict PASS, judged this GDS (build/tic_top/pnr/6_final.gds)
   tic_top_1050: sign-off run build/signoff/tic_top_1050, verdict PASS, judged this GDS (build/tic_top/pnr/6_final.gds)
   tic_top/tic_top_fast_func_a.sdc  153877  b64d9354f01a...  build/tic_top/pnr/logs/handoff_fast_func_a.log

The fast SDCs give ``clk_a`` as 952.0001 ps and each one-cycle bound as
952.0001 ps, since the timer writes its stored period back with four
decimals. The constraints and sign-off use 952 ps. ``make failing-endpoints``
with a threshold of 30 ps found no endpoint under it in any mode of the
four runs; the lane's +30.3 ps path is an input bound, which that report
does not list.

What was not checked
--------------------

* The timed ``a2`` mutant tests at the fast grade's phases.
* Power in mode B and in test mode, and dynamic IR drop.
* SRAM power and SRAM path timing rest on the kit's typical-only models and
  are estimates.
* The failing-endpoints script does not see the ``cfg_clk`` links or the
  input bounds (above).
* Why the top's line and branch coverage is lower at the fast grade (98.7%
  and 98.5%, against 99.2% and 98.8% at the standard grade) was not traced.
  The register port keeps its 20 ns at both grades, so its accesses fall on
  other core cycles.
