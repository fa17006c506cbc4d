Sign-off 11: release 1.6, the base product and the derivative at both grades
============================================================================

Release 1.6 adds a derivative top, ``tic_top_wide``, whose 1,024-word
capture buffer is two ``fakeram7_256x256`` SRAMs, beside the base product,
which is release 1.5's. Both are the module ``tic_top`` on the same lane
build, and both are signed off at the standard grade (``tic_top``,
``tic_top_wide``) and the fast grade (``tic_top_1050``,
``tic_top_wide_1050``).

The release round ran on a clean checkout of a34e499 with ``make -k -j2
signoff SIGNOFF_FLAGS=--record THREADS=8 PNR_THREADS=8 SIGNOFF_CORES=7``. It
built the lane and both tops once, signed off the six configurations (each
top after its own grade's lane) and ran every project check on both tops,
the clock-dependent ones at both grades, in 99 minutes. All six gave SIGNOFF
PASS and every check passed. The release bars then passed on all six
(below), and ``make handoff`` wrote both products' views. ``make compare-release-1-5`` compared the base's
final DEFs with release 1.5's release build (sign-off 10, also at 8 threads).
The recorded figures make up the release commit named in the README.

The derivative's floorplan was chosen before the round, from two candidates
at global route (run record top 11).

Changes
-------

RTL. ``rtl_wide/top_cap.sv`` is a ``top_cap`` with the base's module name
and ports. It holds an even capture word in a 128-bit register and writes
it with the odd one into the row ``pointer[8:1]`` of SRAM ``pointer[9]``,
even word in the low half. The last word of a capture is odd, so ``busy``
falls and ``done`` rises at the edge that writes the last pair. A start or
a reset restarts the pointer at an even word and so drops a held half.
``rtl_wide/tic_sram_cap_wide.sv`` wraps the SRAM, and the enables keep ECO
1's gate. ``macros/fakeram7_256x256.sv`` is the macro's model, written from
the kit's abstract. The derivative's design descriptions are generated from
the base's by ``designs/fast_grade.py``.

Flow. A layout is now named by its build and settings folder apart from its
module (``tic_top_wide`` builds ``tic_top`` with the base's constraints), and
the derivative's settings source the base's where they agree. Its own
floorplan, macro placement, spare plan, IR-drop power (16 mW a wide SRAM)
and wire channels are in ``flow/tic_top_wide``. The north-band candidate
stays in ``flow/tic_top_wide_north`` and is never routed. The top
floorplans' shared procedures moved into ``flow/scripts/top_floorplan.tcl``.

Constraints. The SRAM derate takes ``get_lib_cells */fakeram*`` (W1). Both
products read the same SDC text, and the ``sdc``, ``constrained`` and
``exceptions`` checks passed on all six configurations.

Sign-off. The tops' shared configuration is in
``signoff/both_grades/top_common.toml``; each product adds its files,
SRAMs, frozen start and capture faults. The derivative's ``[frozen]`` keeps
the ports and pin order of release 1.5's top. The frozen check loads only
the configuration's SRAM views and stopped on release 1.5's DEF::

   ERROR frozen  0 of 1 items passed
   error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x128) for instance (u_cap.u_cap0.u_ram)

make therefore writes the start without the four 256x128 instances and
their pins (``flow/scripts/def_drop_cells.py``), from the committed DEF
after its checksum; the SRAMs hold no port.

Checks. The top's product-specific options are make variables whose
defaults give the base's commands unchanged (``make -n`` before and after
on five sets of variables), and ``checks-wide`` and ``checks-grade-wide``
run the same checks on the derivative. The scan dump's ``--half-pair``
places the dump while an even word waits, confirms from the simulation that
it does, and fails when the shift loses it; with the scan inputs of the
``even_word`` flops tied low it fails as it should (``the half pair is
lost``).

The base against release 1.5
----------------------------

::

   equal: build/tic_lane/pnr/6_final.def and /var/cache/tic-rel/r25/src/build/tic_lane/pnr/6_final.def (sha256 1441cec99a639033)
   equal: build/tic_top/pnr/6_final.def and /var/cache/tic-rel/r25/src/build/tic_top/pnr/6_final.def (sha256 68700f4cb388ed4f)

Both final DEFs are byte-equal to release 1.5's, so the flow's changes for
two products left the base's layout as it was, and every base figure below
is release 1.5's. The base's synthesis ran again, since the SRAM derate's
text changed, and gave the same netlist.

Results
-------

::

   SIGNOFF PASS tic_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tic_lane_1050: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tic_top: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tic_top_1050: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tic_top_wide_1050: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tic_top_wide: 31 passed; not applicable: antenna, rebuilt, record

Slack in ps from sign-off, standard grade / fast grade where they differ:

.. list-table::
   :header-rows: 1

   * - figure
     - base top
     - derivative top
   * - setup, func_a, SS
     - +83.3 / +35.3 (``adc_valid`` to ``u_in.word[86]``)
     - +75.3 / +27.3 (``adc_valid`` to ``u_in.word[74]``)
   * - setup, func_b and shift, SS
     - +157.1
     - +145.8
   * - hold, FF, every mode
     - +15.7
     - +12.4 (``u_cal.timer[3]`` to ``u_cal.integ[74]`` SI)
   * - hold, SS, func_a
     - +49.9
     - +22.9 (``u_mode.clk_sel`` to ``u_clk_mux.a1``)
   * - flat setup, func_a, SS
     - +90.8 / +42.8
     - +83.4 / +35.4 (lane 4's capture data to ``u_cap.even_word[62]``)
   * - flat setup, func_b, SS
     - +157.2
     - +146.3
   * - flat hold, FF
     - +14.4
     - +14.7

The lane is release 1.5's (+78.3 / +30.3 ps setup, +13.7 ps hold).

Clocks, from flat timing at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - base top
     - derivative top
   * - insertion delay, func_a / func_b
     - 447.5 / 415.0 ps
     - 478.5 / 479.4 ps
   * - skew within a lane
     - 15.6 ps
     - 15.6 ps
   * - top to lane skew, func_a / func_b
     - 49.5 / 43.9 ps
     - 37.7 / 33.6 ps
   * - narrowest mode-switch pulse, SS, standard / fast
     - 485.7 / 461.7 ps (lane 6)
     - 485.6 / 461.6 ps (lane 2)
   * - narrowest pulse, FF, standard / fast
     - 493.5 / 469.5 ps
     - 493.1 / 469.1 ps (top mux)
   * - narrowest phase in the duty-cycle report, fast
     - 466.1 ps
     - 466.4 ps

The derivative's latest flop is lane 0's clock mux flop (478.5 ps in
func_a, at the north end of the column), where the base's is an input
register of the west spine (447.5 ps), and its top-to-lane skew is 10 to 12
ps smaller. The difference was not traced further; both are well inside 595
and 100 ps.

Layout:

.. list-table::
   :header-rows: 1

   * - figure
     - base top
     - derivative top
   * - die
     - 132.30 x 381.24 um, 50,438 um2
     - 149.04 x 342.36 um, 51,025 um2
   * - cells synthesized / placed
     - 11,314 / 20,282
     - 11,771 / 20,231
   * - utilization
     - 65.7%
     - 64.8%
   * - channels between hard blocks
     - 23, 2.40 to 11.90 um
     - 17, 2.16 to 11.88 um
   * - wire length
     - 520 mm
     - 457 mm
   * - cells by threshold voltage (RVT, LVT, SLVT)
     - 14,371, 5,911, 0
     - 14,998, 5,233, 0
   * - leakage of the top's own cells at TT
     - 9.6 uW
     - 8.6 uW

Power at the workload (TT) and IR drop, standard / fast:

.. list-table::
   :header-rows: 1

   * - figure
     - base top
     - derivative top
   * - total
     - 91.95 / 96.09 mW
     - 86.32 / 90.20 mW
   * - lanes (8 x 4.359 / 4.531 mW)
     - 34.88 / 36.25 mW
     - 34.88 / 36.25 mW
   * - SRAMs from Liberty
     - 16.91 / 17.72 mW (six)
     - 11.27 / 11.82 mW (four)
   * - SRAMs from the allowance
     - 36.0 / 37.8 mW (4 x 8 + 2 x 2, 5% more at fast)
     - 36.0 / 37.8 mW (2 x 16 + 2 x 2, 5% more at fast)
   * - the top's own cells
     - 4.16 / 4.32 mW
     - 4.17 / 4.33 mW
   * - IR drop, VDD and VSS
     - 0.80% and 0.82% / 0.84% and 0.86%
     - 0.91% and 1.01% / 0.96% and 1.06%, at ``u_cap.u_cap0.u_ram``

The derivative draws less by the Liberty figures of the two SRAMs that it
does not have. Its IR drop peaks at the upper wide SRAM, which takes its
16 mW through one SRAM grid, and stays within the top's 2%.

Checks
------

``make checks-release`` ran on both tops. The lane's checks are the base's
and ran once.

* Derivative, once: floorplan (every SRAM's pins west, 17 channels at most
  11.88 um, the stores stacked on the upper wide SRAM), SLVT 0.0%, scan
  shift (16 chains of 974 to 975 flops), four-state, latency 14 cycles, the
  scan dump with ``cal_hold`` set and half a pair held (word 318 at pointer
  319, every sample, capture word, store entry and register equal to the run
  without the dump), and spares (24 groups, regions east_column 16,
  west_spine 3, east_channel 5).
* Derivative, at each grade: flat timing, the timed mode switch (14 runs a
  corner), the ``scan_en`` timing to its four SRAM enables (setup +6,936.6
  ps at SS, hold +264.1 ps at FF) and its failure with the constant on the
  tree's leaves, and the duty-cycle report.
* Base: as in sign-off 10, with the same figures.

Function
--------

The locked bench passed on both derivative configurations with the base's
coverage: 99.2% lines and 98.8% branches at the standard grade, 98.7% and
98.5% at the fast grade, and mutants 100% and 100% (control). The unit
test of the derivative's capture unit (``tests/test_wide_capture.py``, 40
cases in 3 s) runs the same bench on the wide and the base unit. After every
complete capture the two read back alike, and after each cut they differ at
exactly the dropped word (100, 200, 300 and 400). A read in the cycle of the
last word is answered with 0 and sets ``read_busy``, and reads in the first
and second cycle after ``busy`` falls return the new words 1,022 and 1,023
(W2). It fails on swapped halves, an even word not held, a pair written a
cycle late with ``busy`` unchanged, and a dropped shift gate. At mutant seeds
1 to 3 every capture-unit mutant but one is caught by the locked bench; the
one (``busy`` stuck at 1 in ``read_ack``, seed 3) is killed by the unit test.

Coverage at the fast grade. The top's lower line and branch coverage at the
fast grade comes from one branch of ``rtl/top_regs.sv`` (lines 118 to 121):
an accepted access refused because the core went into reset before it was
done. The bench draws its per-cycle stimulus and its scenarios from one
random generator, and waits in ns, so at 952 ps it draws more numbers in
the same time and plays other reset scenarios. At 1,000 ps one ``resets``
iteration posts an access 2.5 ns before a core reset, inside the 50 ns
window that reaches the branch; at 952 ps both candidate iterations draw
delays of 117 and 139 ns. With a forced delay under 50 ns both grades reach
it, and with the stimulus on a generator of its own both grades reach it at
seed 1. Both products show the same figures.

The same probe found the ``resets`` run failing at other seeds (7 of 32
seed and grade pairs); ``tb/README.rst`` lists the two kinds. Sign-off runs
seed 1, which passes at both grades.

Release bars and hand-off
-------------------------

::

   SIGNOFF PASS tic_lane: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tic_lane_1050: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tic_top: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS tic_top_1050: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS tic_top_wide: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS tic_top_wide_1050: 32 passed; not applicable: antenna, rebuilt

``make release`` ran the lanes and ``tic_top`` and had started
``tic_top_1050`` when it was stopped, so that the two derivative
configurations could run their release bars beside it with the same
command (``signoff run signoff/CONFIG.toml --release -j 4``); the base's
run went on as make had started it. The six took 92 minutes in all.

``make handoff`` wrote ``tic_lane/``, ``tic_top/`` and ``tic_top_wide/``,
the derivative's files named by product, with both grades' SDCs for every
mode, each read back at the slow and the fast corner with no warning, the
spare lists and a manifest that names the six sign-off runs::

   tic_top_wide: sign-off run build/signoff/tic_top_wide, verdict PASS, judged this GDS (build/tic_top_wide/pnr/6_final.gds)
   tic_top_wide_1050: sign-off run build/signoff/tic_top_wide_1050, verdict PASS, judged this GDS (build/tic_top_wide/pnr/6_final.gds)
   tic_top_wide/tic_top_wide.gds                    56006166  a0f3f35257755a8967e919c0b071a513cb565aae2e548c7ec48ef77a0a7bc123  build/tic_top_wide/pnr/logs/6_gds.log
   tic_top_wide/tic_top_wide_fast_func_a.sdc          153891  18f504882bf329947a0d42fd08128e6fa3635085724c1507b9274579ae42d196  build/tic_top_wide/pnr/logs/handoff_fast_func_a.log
   PASS check_sdc handoff_fast_func_a.sdc read back at fast: 4 clocks, no warning or error against tic_top_wide.v and 18 Liberty files

All 18 SDCs (three layouts, two grades, three modes) were read back
at both corners with no warning. The hand-off took 12 minutes.

What was not checked
--------------------

* The north-band candidate with a register stage on the pair; it was
  compared without one (run record top 11).
* The timed ``a2`` mutant tests at the fast grade's phases (a listed miss at
  SS, as in sign-off 10).
* Power in mode B and in test mode, and dynamic IR drop. SRAM power and
  SRAM path timing rest on the kit's typical-only models and are estimates.
* The failing-endpoints report was not run on this build.
* The equivalence of the single reading that three edits of the capture
  unit outside the sign-off mutants are equivalent (even-word load with
  ``||``, pointer reset value 1, pointer counting valid words while idle);
  they survive both benches and are listed in ``tb/README.rst``.
* The ``resets`` run at seeds other than 1 fails, as above; the bench is
  locked.
