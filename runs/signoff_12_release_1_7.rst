Sign-off 12: release 1.7, the core reset asserted at a clock edge
===================================================================

Release 1.6's core reset synchronizer cleared its output asynchronously
from the raw ``rst_n``, and that output was the synchronous reset of every
core register of the top and of each lane. A fall of ``rst_n`` shortly
before a core edge reached some registers' data inputs before the edge and
others after it, so one edge could reset ``pointer`` but not ``busy`` and
let the next edge write capture word 0 over (issue 35). A simulation
without delays cannot show it.

Cause and fix
-------------

``tic_rst_sync`` now has a third stage without a clear after the two
cleared release stages, and that stage's output is the level's core reset.
The reset therefore changes only at a clock edge: it falls at the first core
edge after ``rst_n`` falls, every register, output and SRAM control of the
level takes it at the next edge, and it releases at edge ``r + 3`` (``r``
the first edge with ``rst_n`` high), one edge later than before. The third
stage resolves the asynchronous fall of the release stages; its output net
is an ordinary timed path.

The register port keeps a synchronizer that asserts at once
(``tic_port_rst_sync``, release 1.6's circuit). The locked bench requires
``cfg_ack`` low from the first ``cfg_clk`` edge of ``cfg_rst_n``, and the
interface note promises that the port acknowledges nothing while
``cfg_rst_n`` is low. A port reset that reaches some port registers one
edge before the others leaves no state behind: all take it at the next
edge, and the only port state that the core reads is ``go`` with the held
request words, which have no reset and are latched by an accept that does
not depend on the reset. The worst case is one ``go`` pulse for a request
that was made, with its own address and data, which the core does wholly or
not at all, as the note states.

Constraints. The one-``clk_a``-cycle bound from ``rst_n`` stays, restated:
it now reaches the synchronizers' clear pins and, through them, the third
stage's data input, the muxes' first stages and the lanes' pins. The
core-to-port bound names the new stage (``u_rst_sync.rst_n_q``) in place of
``release_sync``. No exception covers the core reset net, and sign-off's
``sdc``, ``constrained`` and ``exceptions`` checks passed.

``make reset-paths`` reports the core reset's worst slack from each
layout's synchronizer in every mode and corner at both grades (below).

Test. ``tests/test_core_reset.py`` (8 cases, 3 s) runs
``tests/unit/reset/core_reset_tb.sv``: the synchronizer alone with 16
registers whose reset arrives 0 to 900 ps late, as a reset net spreads it,
and the whole top with a monitor on the top's and every lane's core reset.
Resets fall and rise at random phases, 50 of 200 as 1 ps pulses. On the old
synchronizer both fail (``register 11 (reset 660 ps late) holds 15 where
register 0 holds 0: the reset acted at different edges``, ``top core reset
changed to 0 at 407348 ps, away from a rising clock edge``).

Runs
----

Three builds were made on the way.

1. A clean checkout of d1bd1b1 with ``SIGNOFF_FLAGS="--release --record"``:
   the command refuses that pair (``CI and releases compare figures with
   the record; write it in a run of your own``). The lane built, and its
   first record run failed ``crossings``: ``u_rst_sync.rst_n_q: matches no
   crossing``. The third stage is an ordinary flop on the same clock, so the
   reset crossing lists only the two cleared stages (79a948f).
2. The same build went on to the derivative, whose ECO stage failed. Its
   routed top missed setup by 36.1 ps at the fast grade and had two slew
   misses on one net (a hold buffer ``HB2xp67`` driving 69 um, 377 ps
   against 320). The stage's full design-rule repair then rebuffered 2,031
   nets and resized 1,282 cells, the incremental global route overflowed
   (6,135 nets, overflow 23,358) and detailed routing ended with 13,637
   violations; extraction stopped with ``RCX-0577 2774 faults of the
   layout``. The stage now buffers up to 20 failing nets halfway between
   driver and loads and runs the full repair only beyond that (cf2e3db). On
   the same database it added one ``BUFx4``, resized 197 cells, rerouted
   354 nets clean in 39 s, and took setup from -36.1 to +20.1 ps.
3. Sign-off 12 proper: a clean checkout of cf2e3db with ``make -k -j2
   signoff SIGNOFF_FLAGS=--record THREADS=8 PNR_THREADS=8 SIGNOFF_CORES=7``.
   The lane and base top built as in build 2, and the derivative's ECO
   stage gave the scratch run's result to the digit.

The lock beside the clean checkout was missing when the lanes' and the
base top's first record runs started, so their ``lock`` check read N/A; the
lock was linked in while they ran. The base top's record runs were started
again, and the lanes' release runs compared the lock. The first
``tic_top`` record run was then killed by the kernel out of memory after 72
minutes, in its ``faults`` check, with four top runs and two lane runs side
by side; ``tic_top_wide_1050``'s was stopped to relieve memory, and both
ran again with fewer runs beside them.

Results
-------

::

   SIGNOFF PASS tic_lane: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tic_lane_1050: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tic_top: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tic_top_1050: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tic_top_wide: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tic_top_wide_1050: 31 passed; not applicable: antenna, rebuilt, record

The lanes' ``lock`` reads N/A (no lock beside the checkout when they
started); ``tic_lane_1050``'s release run compared it and passed.

Slack in ps from sign-off at SS (hold at FF), release 1.6 (sign-off 11) and
release 1.7, standard grade / fast grade where they differ:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - lane, setup func_a
     - +78.3 / +30.3
     - +78.3 / +30.3 (``clk_sel`` input bound)
   * - lane, hold
     - +13.7
     - +15.0
   * - base top, setup func_a
     - +83.3 / +35.3 (``adc_valid`` to ``u_in.word[86]``)
     - +60.3 / +12.3 (lane 1's ``cap_data[7]`` to ``u_cap.u_cap3`` ``wd_in[21]``)
   * - base top, setup func_b
     - +157.1
     - +159.0 / +143.2
   * - base top, hold
     - +15.7
     - +13.7
   * - base top, flat setup func_a
     - +90.8 / +42.8
     - +69.8 / +21.8
   * - base top, flat hold (FF)
     - +14.4
     - +5.4 (``adc_data[95]`` to ``u_in.word[95]``, func_b)
   * - derivative, setup func_a
     - +75.3 / +27.3
     - +69.4 / +21.4 (lane 2's ``cap_data[1]`` to ``u_cap.even_word[29]``)
   * - derivative, setup func_b and shift
     - +145.8
     - +135.4
   * - derivative, hold
     - +12.4
     - +14.1

The base top's worst path moved from the input bound to a lane's capture
data into a capture SRAM's write data, at the fast grade 23.0 ps closer to
its limit than release 1.6's worst path. Why the new placement gives this
path less slack was not traced. The lane's worst path, the ``clk_sel``
bound, did not change.

Other figures:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - base top
     - derivative top
   * - cells synthesized / placed
     - 7,747 / 8,975
     - 11,272 / 20,061
     - 11,543 / 21,314
   * - utilization
     - 52.9% (50.3% placed)
     - 65.7%
     - 64.9%
   * - SLVT
     - 0.0%
     - 0.0%
     - 8.4% (1,798 cells, chosen by the layout's timing repair)
   * - power (TT), standard / fast
     - 4.45 / 4.63 mW
     - 92.88 / 97.07 mW
     - 87.27 / 91.19 mW
   * - IR drop, standard / fast
     - 0.17% / 0.18%
     - 0.83% / 0.87%
     - 1.01% / 1.06%
   * - coverage (lines, branches), standard / fast
     - 100%, 100%
     - 99.2%, 98.8% / 98.7%, 98.5%
     - 99.2%, 98.8% / 98.7%, 98.5%
   * - mutants (all, control)
     - 100%, 95%
     - 100%, 95%
     - 100%, 100%
   * - cells by threshold voltage (RVT, LVT, SLVT)
     - 6,140, 2,835, 0
     - 14,294, 5,767, 0
     - 16,708, 2,808, 1,798
   * - leakage of the level's own cells at TT (``make leakage``)
     - 3.3 uW
     - 9.6 uW
     - 25.8 uW (19.5 uW in SLVT; 8.6 uW in release 1.6)

Core reset paths (``make reset-paths``, the flow's extraction and timer on
the routed layouts), worst slack from ``u_rst_sync.rst_n_q``:

::

   layout        grade     setup, SS (func_a)   setup, SS (func_b)   hold, FF (every mode)
   tic_lane      standard  +130.0               +372.0               +27.7
   tic_lane      fast      +82.0                +312.0               +27.7
   tic_top       standard  +137.4               +379.4               +49.3
   tic_top       fast      +89.4                +319.4               +49.3
   tic_top_wide  standard  +163.5               +405.5               +38.3
   tic_top_wide  fast      +115.5               +345.5               +38.3

The worst setup endpoints are the lane's ``u_est.skew_high[29]`` and the
tops' output registers (``u_out.cor_data``). The register port's ready
synchronizer, which takes the core reset under the crossings' bound, is
left out; the first version of the report took it as the worst endpoint
(630.0 ps in the base top) and was changed to skip it.

Checks
------

``make checks-release`` ran on the build after the record runs, beside
the release runs, and every check passed on both tops at both grades after
one fix. The derivative's timed mode switch at the standard grade failed all
28 runs with ``annotation incomplete: 1798 cells of the top without
delays``: its SDF writer read only the RVT and LVT Liberty, and this layout
has 1,798 SLVT cells. With the SLVT Liberty read as well (8560332) the
derivative's clock-dependent checks ran again at both grades and passed.

* Lane and base top, once: floorplan (the lane at 50.3% placed; the top's
  23 channels 2.40 to 11.90 um), SLVT 0.0% at both levels, scan shift (2
  chains of 832 flops, 16 of 966 to 967), four-state (every watched output
  known by cycle 100), latency 14 cycles, the scan dump with ``cal_hold``
  set and a capture write due (cycle 1039; samples, capture buffer, stores,
  coefficients, estimates and ``cal_hold`` equal to the run without it) and
  spares (6 and 24 groups, none used).
* Base top, at each grade: flat timing (setup func_a +69.8 / +21.8 ps, func_b
  and shift +159.2 ps; hold +5.4 ps at FF, ``adc_data[95]`` into
  ``u_in.word[95]`` in func_b; insertion 433.3 ps in func_a and 443.3 ps in
  func_b; skew 9.7 ps within a lane, 47.7 and 61.9 ps top to lane), the
  timed mode switch (narrowest pulse 486.8 / 462.8 ps at SS and 494.1 /
  470.1 ps at FF), the ``scan_en`` timing to its six SRAM enables (setup
  +6,319.1 ps at SS, hold +477.5 ps at FF) and its failure with the constant
  on the leaves, and the duty-cycle report (narrowest ``clk_a`` phase 491.6
  / 467.6 ps).
* Derivative, once: floorplan (17 channels, 2.16 to 11.88 um), SLVT 8.4%,
  scan shift (16 chains of 974 to 975 flops), four-state, latency 14, the
  scan dump with half a pair held (word 318 at pointer 319) and spares (24
  groups: east_column 16, west_spine 3, east_channel 5).
* Derivative, at each grade: flat timing (setup func_a +74.8 / +26.8 ps,
  func_b and shift +135.6 ps, hold +14.9 ps at FF; insertion 517.3 and
  508.5 ps; skew 9.7 ps within a lane, 42.0 and 56.7 ps top to lane), the
  timed mode switch (narrowest pulse 483.7 / 459.7 ps at SS, 494.7 / 470.7
  ps at FF), the ``scan_en`` timing to its four SRAM enables (setup
  +6,936.1 ps at SS, hold +252.7 ps at FF) and its failure with the constant
  on the leaves, and the duty-cycle report (narrowest ``clk_a`` phase 488.4
  / 464.4 ps).

The derivative's 459.7 ps at SS at the fast grade is 0.3 ps under our own
goal of 460 ps (release 1.6: 461.6 ps); the check reports the goal without
failing, and the specification's 450 ps is met. Its insertion delay grew
from 478.5 to 517.3 ps, now at the half-pair register (``u_cap.even_word``),
and was not traced further.

Release bars
------------

::

   SIGNOFF PASS tic_lane: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tic_lane_1050: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tic_top: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS tic_top_1050: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS tic_top_wide: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS tic_top_wide_1050: 32 passed; not applicable: antenna, rebuilt

Each ran as ``signoff run signoff/CONFIG.toml --release -j 4`` (``-j 3`` for
the lane and ``tic_top_wide``) once its record run had ended, with the lock
compared in every one. They took 63 to 109 minutes each, side by side with
the other runs and the project's checks.

``make handoff`` then wrote ``tic_lane/``, ``tic_top/`` and
``tic_top_wide/`` with both grades' SDCs for every mode, each read back at
the slow and the fast corner with no warning (36 read-backs), the spare
lists and a manifest that names the six record runs::

   tic_top: sign-off run build/signoff/tic_top, verdict PASS, judged this GDS (build/tic_top/pnr/6_final.gds)
   tic_top_wide_1050: sign-off run build/signoff/tic_top_wide_1050, verdict PASS, judged this GDS (build/tic_top_wide/pnr/6_final.gds)

It took 19.5 minutes.

What was not checked
--------------------

* The core reset test runs the RTL with delays modelled by the bench. No
  simulation with the layout's delays spreads the reset's arrival; the
  layout's reset net is timed by sign-off and by ``make reset-paths``.
* The third synchronizer stage's resolution of a fall that meets its setup
  window is not simulated. Its output path has the reset paths' setup
  slack as resolution time; no MTBF figure was computed.
* The register port's reset is as in release 1.6; the argument that no port
  state outlives a partial port reset rests on reading ``top_regs`` and was
  not simulated with spread arrivals.
* The locked bench's ``resets`` run at seeds other than 1 fails as before
  (7 of 32 pairs); the bench is locked.
* Power in mode B and in test mode, and dynamic IR drop. SRAM power and
  SRAM path timing rest on the kit's typical-only models and are estimates.
* The base's layout is no longer release 1.5's, so ``make
  compare-release-1-5`` was not run.
* The failing-endpoints report was not run on this build.
* The integration notes' detailed tables of IR drop by rail, mux pulses,
  leakage and scan chain lengths still give sign-off 10's figures, and say
  so; the clock paragraph and the margin give sign-off 12's.
