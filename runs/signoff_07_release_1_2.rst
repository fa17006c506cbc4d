Sign-off 07: release 1.2, ECO 1
===============================

Release 1.2 is ECO 1 on release 1.1's routed top: each SRAM's chip enable
becomes its release 1.1 enable AND NOT ``scan_en``, so that a scan shift
neither reads nor writes an SRAM. The release round ran on a clean checkout
of 1674250 with ``make -k -j2 signoff SIGNOFF_FLAGS=--record THREADS=8
PNR_THREADS=8``, then ``make release``, ``make handoff`` and ``make
pictures``. It rebuilt the lane, release 1.1's top, the ECO on it and the
ECO's synthesis, signed off ``tic_lane`` and ``tic_top_eco1``, checked the
start, and ran every project check on the ECO's database. It took 58
minutes: sign-off and checks 37, release bars 18, hand-off 2. The recorded
figures were committed as ab0be3b, whose tree is that of this checkout after
the run, and that commit is release 1.2.

Two rounds before it stopped early and were discarded: one on 9403232, when
the ECO's sign-off was changed to read every mode's constraints from the
ECO's copy (sign-off counted the exceptions of files shared by the modes
twice when two copies were read, 68 against release 1.1's 60), and one on
c112fa5, which stopped at ``make`` with no rule for release 1.1's final
parasitics, an input of the ECO stage that only the final stage writes.

Start
-----

The ECO stage starts from release 1.1's final top database as ``make``
rebuilds it. ``make eco1-start`` compared the rebuilt files with release
1.1's hand-off manifest::

   equal tic_top/tic_top.gds: build/tic_top/pnr/6_final.gds differs from 5a538c7ef090 only in the GDS time fields (time-free hash 57c9bfaf79f7...)
   equal tic_top/tic_top.v: build/tic_top/pnr/6_final.v 67e84245254a...
   equal tic_lane/tic_lane.gds: build/tic_lane/pnr/6_final.gds differs from 5c278930a7a0 only in the GDS time fields (time-free hash 410d2eb41761...)
   equal tic_lane/tic_lane.v: build/tic_lane/pnr/6_final.v 241d7b2ac8bd...
   equal tic_lane/tic_lane.lef: build/tic_lane/pnr/tic_lane.lef d6845d5970f4...
   equal tic_lane/tic_lane_slow.lib: build/tic_lane/pnr/tic_lane_slow.lib 8c7eb83bbd40...
   equal tic_lane/tic_lane_typical.lib: build/tic_lane/pnr/tic_lane_typical.lib 13cfe09e4a28...
   equal tic_lane/tic_lane_fast.lib: build/tic_lane/pnr/tic_lane_fast.lib a4e71c4b23ee...
   PASS start check: 8 of 8 equal

The netlists, LEF and Liberty views are equal byte for byte. Each GDS
differs from release 1.1's only in the time fields of its library and
structure records, which record when the stream was written; with those
fields set to zero its hash equals that of release 1.1's GDS. The DEF and
the parasitics of the rebuilt top were also equal to those of the sign-off 06
build, byte for byte.

ECO stage
---------

The stage found the six SRAMs by their cells and the shift enable tree's 16
trunk nets by walking the tree from the port. Each macro got an ``AND2x2``
beside its ``ce_in`` pin, 2.5 to 3.0 um away, and an ``INVx1`` beside the
gate, fed from the nearest trunk net (5.8 to 37.4 um away). Sixteen fill
cells came out under the new cells and eight went back into the rows' gaps.
No start cell was resized or moved, and the router added no cell. The
stage has no sizing step of its own: after routing it times every enable
pin and stops with a fault on any miss, and none missed, so the gates kept
the smallest sizes that the settings name. Its report::

   cells added 12, resized 0, moved 0, removed 0; fill cells removed 16, added 8
   nets rerouted 12, new nets 12
   scene func_a_slow    setup    46.7 ->    46.7  hold    33.7 ->    33.7
   scene func_a_fast    setup   208.9 ->   208.9  hold    11.2 ->    11.1
   scene shift_fast     setup   208.9 ->   208.9  hold    11.2 ->    11.1

The 12 nets routed again are the six enable nets, which now end at the gates,
and the six trunk nets that gained an inverter. The hold change at FF
(-0.1 ps) is on a path whose wires the router moved to make way. Sign-off's
frozen check counts 70 nets whose wires differ from the start, the 24 that
the stage routed and those that the router moved aside.

Each enable path gained one gate. The worst at the SRAM pins is cap2's in
``func_a`` at SS, +131.2 ps at release 1.1 and +88.5 ps now (the router's
timer): the ``AND2x2`` takes 59.0 ps to drive the SRAM's pin, and the buffer
ahead of it gains 12.3 ps on its now short net. The top's worst path
(+52.0 ps, a lane's capture data into cap3) is elsewhere.

Sign-off
--------

::

   PASS  frozen       5 of 5 items passed, 86 s
   PASS  slack        63 of 63 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 93 s
           note: compared only with scan_en = 0, u_lane*/scan_in* = 0
   PASS  bench        16 of 16 items passed, 330 s
   PASS  gatesim      20 of 20 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 767 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 163 s
   figures: ... synth_cells=11169 die_area_um2=50438 cell_area_um2=2609.8 power_mw=91.589 setup_slack_ns=0.051988 hold_slack_ns=0.010763 exceptions=60
   SIGNOFF PASS tic_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tic_top_eco1: 31 passed; not applicable: antenna, rebuilt, record
   frozen placement | 0 changes      (clock_tree, pins, pin_order, outline alike)
   goals cells_added | 12 (at most 12)

The frozen check kept placement, clock tree, pins, pin order and outline,
with 12 cells added, none removed, resized or moved. Fill is no cell of the
placement there; the stage's report names the 16 fill cells removed and the
8 added. The cells added meet the goal of 12, the bound that the
specification derives (six gates and six inverters, no buffer). All six
faults that drop one macro's gate were caught by the bench's
``shift_access`` run.

``scan_en`` to the six gates in ``shift`` (sign-off's timing of the ECO,
both edges of ``scan_en`` in each figure, budget 0 to 2,000 ps from the mean
arrival of ``scan_clk``)::

   SS  slack  max  setup  6.454012  u_cal.u_coef_b.u_ram/ce_in  scan_en
   SS  slack  max  setup  6.539343  u_cal.u_coef_a.u_ram/ce_in  scan_en
   SS  slack  max  setup  6.798791  u_cap.u_cap0.u_ram/ce_in  scan_en
   SS  slack  max  setup  6.955037  u_cap.u_cap1.u_ram/ce_in  scan_en
   SS  slack  max  setup  7.310277  u_cap.u_cap2.u_ram/ce_in  scan_en
   SS  slack  max  setup  7.552918  u_cap.u_cap3.u_ram/ce_in  scan_en
   SS  slack  min  hold   0.127196  u_cap.u_cap3.u_ram/ce_in  scan_en
   FF  slack  max  setup  7.073636  u_cal.u_coef_b.u_ram/ce_in  scan_en
   FF  slack  min  hold   0.025995  u_cap.u_cap3.u_ram/ce_in  scan_en

These lines are from the sign-off timer's endpoint table (``sta.tsv`` of
``timing/shift``), which lists the worst path to each endpoint, in ns. At
the other five gates the worst hold path into ``ce_in`` starts at a flop, so
``scan_en``'s own hold there is read from the ECO stage's report (the
router's timer, FF): 151.7 ps (cap2), 339.3 (cap1), 411.5 (cap0), 540.7
(store A) and 579.8 ps (store B), against 33.3 ps at cap3. cap3 is the
nearest to the start of the trunk, which snakes from the port on the south
edge, so ``scan_en`` reaches its gate first.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top (sign-off 06)
     - release 1.2 top (sign-off 07)
   * - setup, func_a, SS / TT / FF (ps)
     - +51.985 / +177.8 / +209.6
     - +51.988 / +177.8 / +209.6
   * - setup, func_b and shift, SS (ps)
     - +120.5
     - +120.5
   * - hold, SS / TT / FF, every mode (ps)
     - +32.35 / +18.47 / +10.75
     - +32.36 / +18.48 / +10.76
   * - ``scan_en`` to the SRAM gates, shift, setup SS / hold FF (ps)
     - not timed
     - +6,454 / +26.0
   * - placed cells
     - 19,760
     - 19,772
   * - cell area (um2)
     - 2,609.0
     - 2,609.8
   * - wire length (um)
     - 528,835.6
     - 528,843.8
   * - synthesized cells (sign-off's reference)
     - 11,281
     - 11,169
   * - cells added, removed, resized, moved
     - 
     - 12, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - 
     - 70
   * - exceptions
     - 60
     - 60
   * - power, TT workload (mW)
     - 91.59
     - 91.59
   * - IR drop (%)
     - 0.82
     - 0.82
   * - flat timing: setup / hold, lane skew, top-to-lane skew, insertion (ps)
     - +44.2 / +13.1, 14.4, 42.8, 427.3
     - +44.2 / +13.1, 14.4, 42.8, 427.3
   * - narrowest mode-switch pulse, SS / FF (ps)
     - 476.1 / 492.5
     - 476.1 / 492.5
   * - narrowest phase by timing, duty-cycle report, SS (ps)
     - 480.7
     - 480.7
   * - channels between hard blocks
     - 23, 2.40 to 11.90 um
     - 23, 2.40 to 11.90 um

The hold and setup figures moved by hundredths of a picosecond, on paths
whose neighbouring wires the router moved. The lane is release 1.1's, and its figures are
unchanged.

Release 1.1 and the ECO
-----------------------

The bench's ``shift_access`` run on release 1.1's RTL and final netlists and
on the ECO's (``make eco1-assert-release11 eco1-assert-eco``)::

   ECO 1 RTL and final netlist (the same five rises, no failure):
     [820.005 ns] scan_en rises during INIT
     [4430.005 ns] scan_en rises before capture word 125
     [10910.005 ns] scan_en rises before capture word 414
     [19960.005 ns] scan_en rises before capture word 672
     [30150.005 ns] scan_en rises before capture word 782
   PASS shift_access on ECO 1 RTL: the run passed with no SRAM access during shift
   PASS shift_access on ECO 1 final netlist: the run passed with no SRAM access during shift

   release 1.1 RTL (each macro at all three edges of its pulse, 18 lines):
     [820.005 ns] scan_en rises during INIT
     ERROR: .../fakeram7_128x64.sv:26: ce_in of tic_tb.dut.u_cal.u_coef_a.u_ram is 1 at a clock edge while scan_en is high
     ERROR: .../fakeram7_128x64.sv:26: ce_in of tic_tb.dut.u_cal.u_coef_b.u_ram is 1 at a clock edge while scan_en is high
     [4430.005 ns] scan_en rises before capture word 125
     ERROR: .../fakeram_256x128.sv:26: ce_in of tic_tb.dut.u_cap.u_cap0.u_ram is 1 at a clock edge while scan_en is high
     ... u_cap1 at 10910 ns, u_cap2 at 19960 ns, u_cap3 at 30150 ns
   PASS shift_access on release 1.1 RTL: the SRAM models' check failed the run at all six macros and nothing else failed

   release 1.1 final netlists (22 lines: store A 6, store B 11, cap0 1, cap1 2, cap2 1, cap3 1):
   PASS shift_access on release 1.1 final netlists: the SRAM models' check failed the run at all six macros and nothing else failed

The scan dump check on the ECO's final netlist and on release 1.1's::

   ECO 1 final netlist:
   shift: SRAM enables high at rising shift edges: none
   PASS corrected samples: 81949 functional cycles equal
   PASS capture buffer: 1024 words equal
   PASS lane coefficients: 32 addresses equal
   PASS coefficient stores: 512 addresses equal
   PASS estimates and counters: 35 addresses equal
   PASS scan_dump tic_top: the run resumes after the dump exactly as without it

   release 1.1 final netlist:
   shift: SRAM enables high at rising shift edges: u_cal.u_coef_a.u_ram 367 (360 writes), u_cal.u_coef_b.u_ram 426 (414 writes), u_cap.u_cap0.u_ram 12 (12 writes), u_cap.u_cap1.u_ram 7 (7 writes), u_cap.u_cap2.u_ram 7 (7 writes), u_cap.u_cap3.u_ram 12 (12 writes)
   PASS corrected samples: 81949 functional cycles equal
   FAIL capture buffer: 13 of 1024 words differ
     word 13: without the dump 02b9021f7d21a67be8fd2fc90fc63f2d, with it d444013b6b1056b0dd5c27195975442a
   PASS lane coefficients: 32 addresses equal
   FAIL coefficient stores: 276 of 512 addresses differ
     address 0x1002: without the dump 00004000, with it 8a7331ce
   PASS estimates and counters: 35 addresses equal
   FAIL scan_dump tic_top: 2 of 5 groups differ from the run without the dump
   PASS scan_dump release 1.1: the dump changes the run, as expected there

On release 1.1 the SRAM enables were high at 831 rising shift edges of the
dump, 812 of them writes. The corrected samples and the lanes' coefficients
still matched, because the lanes take their coefficients from the
calibration engine's own registers, and the stores are read back only by a
coefficient load, which the run does not make after the dump. The damage
shows in the stores and the capture buffer read back through the register
port.

What was not checked
--------------------

* ``shift_access`` reaches the coefficient stores only through ``INIT``, and
  no capture readback is made while ``scan_en`` is high. In a netlist only
  the first edge after ``scan_en`` rises is a functional access.
* The scan dump check runs one dump point in mode A, from a four-state start
  without cell delays. The timing of ``scan_en`` against the SRAMs rests on
  sign-off's timing above.
* The sign-off command's DRC ran on 110 of the top's 546 windows, as it
  samples. The SRAMs are black boxes in DRC and LVS, and their timing and
  power rest on typical-only views, so those figures are estimates.
* Release 1.1's top was not signed off again in this round; the start check
  shows it equal to the one that sign-off 06 passed.
