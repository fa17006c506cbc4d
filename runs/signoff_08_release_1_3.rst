Sign-off 08: release 1.3, spare cells and ECO 1 in the RTL
==========================================================

Release 1.3 rebuilds both levels from the RTL, which now holds ECO 1 (each
SRAM's chip enable AND NOT ``scan_en``), with the new spare stage between
placement and the clock tree. The release round ran on a clean checkout of
2f10e95 with ``make -k -j2 signoff SIGNOFF_FLAGS=--record THREADS=8
PNR_THREADS=8``, then ``make release``, ``make handoff`` and ``make
pictures``. It synthesized and laid out both levels, signed off
``tic_lane`` and ``tic_top``, and ran every project check on the final
layouts. Sign-off and the checks took 27 minutes. The recorded figures
were committed with the floorplan pictures as 81ff16c, whose tree is that
of this checkout after the run, and that commit is release 1.3. The release
bars then passed on both levels (lane 29 checks, top 32) in 16 minutes, and
``make handoff`` wrote every view of both levels with the spare lists in 2.

Before the round, a build of ec25441 without the spare stage gave a lane
whose final DEF equalled release 1.1's byte for byte (the frozen check
refused it as "the final layout itself"), and a build of 4f0e706 with the
stage passed sign-off on the lane and every check of the top but the
faults. The six drop-gate faults were not caught because the top's design
description did not yet run ``shift_access``. 2f10e95 adds the run, and a
faults-only run on that build then caught all six.

Interface
---------

Both levels keep their last release's outline, pins and pin order. The
frozen check compares each final DEF with release 1.2's (the lane's is
release 1.1's), which ``make`` unpacks from ``signoff/start`` and checks
against the source DEF's checksum. A cut that held only the die, the rows
and the pins was tried first, and the command refused it ("start.v holds no
cell"), so the start is the whole DEF, committed compressed::

   tic_lane  frozen  ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
             figures: cells_added=137 cells_removed=29 cells_resized=1099 cells_moved=3346 nets_rerouted=7619
   tic_top   frozen  ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
             figures: cells_added=3169 cells_removed=2765 cells_resized=12438 cells_moved=17004 nets_rerouted=23661

The cell figures count the difference from release 1.2's layouts, which the
rebuild does not keep. The top's floorplan took release 1.2's north band
(47.52 um) as a fixed figure, and its die (132.30 x 381.24 um) and core came
out as before.

Spares
------

The spare stage put six groups into the lane and 24 into the top, ten cells
a group::

   tic_lane  spare groups 6, cells 60, area 5.77 um2, utilization 49.8% before and 50.0% after
   tic_top   spare groups 24, cells 240, area 23.09 um2, utilization 65.1% before and 65.2% after

``make check-spares`` on the final layouts::

   PASS groups_complete: 24 groups of 10 cells against the plan's masters
   PASS unchanged: 240 listed spare cells against their master, place and orientation at insertion
   PASS inputs_tied: 456 spare inputs on their group's tie net
   PASS outputs_open: no output of an unused spare cell is connected
   PASS wire_channels: 13 of the 23 channels between 14 hard blocks hold no register
   PASS inside_logic: 24 placed groups judged
   PASS regions: north_band 16, west_spine 3, east_channel 5
   PASS spares tic_top: every item met

The lane's run passed the same items with 60 cells and 114 tied inputs.
Among the eight registers nearest each group, five to eight belong to the
units that it serves. The scan check found 6 and 24 listed spare flops off
the chains and every other flop on one, and flat timing found the 720
spares of the flat design as listed, with 72 spare flops unclocked and
every other flop clocked.

Scan enable
-----------

The shift constraints held 2,158 ``SE`` pins and the eight lanes'
``scan_en`` pins at 1. No endpoint other than the six chip enables is timed
from ``scan_en``. ``make check-scan-en``::

   corner  SRAM                    setup ps   arrival   hold ps   arrival  cells  gate at ce_in
   slow    u_cal.u_coef_b.u_ram      6682.2    3651.1     847.8    1392.6     14  _12714_ OA21x2_ASAP7_75t_R
   fast    u_cap.u_cap2.u_ram        7417.1    2749.4     293.6     642.7     11  _13633_ AND2x4_ASAP7_75t_R
   PASS scan_en_timing: every one of the 6 SRAM enables has a timed setup and hold path from scan_en with non-negative slack at slow, fast

These are the worst setup (SS) and hold (FF) rows. Every path runs from the
port through the tree's trunk and one leaf (``scan_en_leaf9541``) to a
single inverter, which synthesis shares between the six enables. At
``coef_b`` synthesis merged the gate into the enable decode (``OA21x2``).
With release 1.2's constant on the leaf outputs, ``make
check-scan-en-leaves`` found no path to any of the six enables at either
corner, so the check failed, as that target requires.

Sign-off and checks
-------------------

``tic_lane`` gave SIGNOFF PASS with 28 checks and ``tic_top`` with 31, the
record check not applying in a recording run. Every project check passed:
floorplan and scan, SLVT, flat timing in every mode, scan shift, the timed
mode switch, four-state start, latency, scan dump, spare check and the
scan enable timing. The scan dump resumed exactly (81,949 sample cycles,
1,024 capture words, 512 store entries equal).

Against release 1.2 (sign-off 07), these figures moved:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
     - reason
   * - lane setup, func_a SS
     - +41.7 ps
     - +33.3 ps (``u_diff.tree_q`` to ``u_diff.d``)
     - the lane's tree and repairs run again on a placement with six
       groups in it
   * - lane setup, func_b and shift SS
     - +36.9, +37.7 ps
     - +64.0, +63.7 ps
     - the same rebuild; the worst path is still ``clk_sel`` into the mux
   * - lane hold, FF
     - +15.0 ps
     - +14.1 ps
     - the same rebuild
   * - top setup, func_a SS
     - +52.0 ps
     - +44.4 ps (``u_lane0/cap_data[4]`` to cap3's write port)
     - the top rebuilt from the RTL with spares and a new tree
   * - top setup, func_b and shift SS
     - +120.5 ps
     - +152.5 ps
     - the same rebuild
   * - top hold, FF
     - +10.8 ps
     - +12.7 ps
     - the same rebuild
   * - flat setup, func_a and func_b SS
     - +44.2, +121.1 ps
     - +33.5, +152.6 ps
     - both levels rebuilt
   * - flat hold
     - +13.1 ps
     - +13.2 ps
     - both levels rebuilt
   * - insertion delay, func_a and func_b SS
     - 427.3, 425.6 ps
     - 459.1, 455.6 ps
     - latest at ``u_cal.est_q[238]`` in the north band; not traced
       further
   * - skew between top and lane flops
     - 42.8, 38.1 ps
     - 51.7, 45.7 ps
     - the top's new tree
   * - lane skew
     - 14.4 ps
     - 14.2 ps
     - the lane's new tree
   * - narrowest mode-switch pulse, SS and FF
     - 476.1, 492.5 ps
     - 480.2, 492.6 ps
     - the new trees into the nine muxes
   * - ``scan_en`` to the SRAM enables, setup SS and hold FF
     - +6,454, +26.0 ps
     - +6,682.2, +293.6 ps
     - the gates are the RTL's, behind the tree's leaves, where release
       1.2 hung them on the trunk
   * - placed cells, lane and top
     - 8,854, 19,772
     - 8,962, 20,176
     - 60 and 240 spares; the top's other 164 are repair and hold cells
       of the new build
   * - cell area, lane and top
     - 1,375.6, 2,609.8 um2
     - 1,385.1, 2,616.5 um2
     - the spares (5.8 and 23.1 um2) and the rebuild
   * - lane utilization, placed and final
     - 49.8%, 52.2%
     - 50.0%, 52.5%
     - the spares
   * - power at the workload (TT)
     - 91.59 mW
     - 91.71 mW
     - lane 4.314 to 4.326 mW; not traced further
   * - bench time, lane and top
     - 22.3 s
     - 18.1, 19.8 s
     - a quieter machine; the top now runs ``shift_access`` too

The die and core of both levels, the top's 23 channels (2.40 to 11.90 um),
the scan chains (lane 2 x 832, top 16 x 966 to 967), IR drop (0.13% and
0.82%), coverage, mutants, latency and the synthesized cell counts (7,705
and 11,169) are as in release 1.2.

Spare trial
-----------

``make spare-trial`` ran on this build after the round, outside the
release. It chose group ``band_00`` and net ``_12484_``, the least added
wire among 2,987 candidates with wide setup and hold margins, and put the
group's two inverters in series into it::

   cells added 0, removed 0, moved 0, resized 0, fill untouched
   nets with changed pins 2: _12484_, spare_band_00_low
   edit and global route 1.4 s, detailed route 0.9 s
   nets whose wiring changed: 4, of which 4 edited and 0 others
   layers changed other than metal and via: none
   PASS  frozen       5 of 5 items passed, 41 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

The frozen check kept base layers, logic, pins, pin order and outline. The
router moved no wire but those of the four edited nets, on M1 to M3. The
net's setup slack went from 744.3 to 716.8 ps in ``func_a`` at SS. On an
earlier build of the stage the router also moved one clock leaf net beside
the change.

Not checked
-----------

* The spare trial's own checks of the DEF's sections and layers were not
  seen to fail on a bad input; the frozen check of the sign-off command
  judges the trial.
* The timed mode-switch test of the ``a2`` mutant fails on this build. The
  mutant no longer shortens the lanes' dead time in run 0 (1,974 ps, where
  the test expects under 1,200 ps), nor in the four other clk_b phases
  tried (1,872 to 1,880 ps). The mutant still survives, and the test stays
  as a listed miss.
* The scan check and flat timing read the spare list, not the list of used
  spares, so a spare flop used in a fix and clocked would fail them until
  they do.
