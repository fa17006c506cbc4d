# Browallia-TIC

Browallia-TIC is the timing-skew, gain and offset calibration back end of an
8-way time-interleaved ADC, built on ASAP7 and timed at the slow corner
(SS, 0.63 V, 100 C). Eight 12-bit sub-ADC samples arrive every core cycle
and eight corrected 14-bit samples leave 14 cycles later. One layout serves
two speed grades of the converter: the standard grade (8 GS/s in mode A at
1,000 ps, 6.4 GS/s in mode B at 1,250 ps) and the fast grade (8.4 and
6.72 GS/s, `clk_a` at 952 ps and `clk_b` at 1,190 ps). Each lane runs a 39-tap
antisymmetric differentiator, a first-order Farrow skew correction, offset and
gain correction, and estimators of its own mismatch; the top compares the
lanes' estimates with their mean and steps the coefficients. The block has
two levels: `tic_lane`, hardened once and placed eight times, and `tic_top`,
with the sample spine, a 1,024-word capture buffer, the calibration engine,
the register port and six SRAMs.

<img src="doc/images/tic_top.png" alt="tic_top floorplan" width="380">

Floorplan of `tic_top` at release 1.5, drawn from the final DEF of
sign-off 10's layout by `make pictures`: the eight lanes `u_lane0` to `u_lane7` stacked north to south,
the four capture SRAMs in one column against the east edge, the two
coefficient SRAMs above lane 0, the 24 spare groups marked by name, and the
pin groups on each edge (`adc_*` west, `cor_*` east on M6 over the SRAMs,
`cfg_*` north, `scan_*` south). The die is 132.3 x 381.2 um, and every
channel between hard blocks is 2.4 to 11.9 um wide. `doc/images/tic_lane.png`
shows the lane with its six groups.

The documents are in `doc/`: the specification, the interface note (ports,
registers and every collision), the design review and the integration notes.

## Releases

| release | commit | what changed | sign-off run |
|---|---|---|---|
| 1.0 | a84ff20 | first signed-off design at both levels, ECO stage, hand-off views | sign-off 05 (build of bd22d7f) |
| 1.1 | 23218fc | top floorplan with every channel at most 12 um (die 59,039 to 50,438 um2); clock mux cells held and feeds built from inverters (narrowest mode-switch pulse 450.6 to 476.1 ps at SS) | sign-off 06 (build of 22442ff) |
| 1.2 | ab0be3b | ECO 1 on release 1.1's routed top: every SRAM chip enable gated with NOT `scan_en` (12 cells added, nothing else moved), so no SRAM is read or written during shift and a scan dump resumes exactly; the lane is release 1.1's | sign-off 07 (build of 1674250) |
| 1.3 | 81ff16c | new base layers: both levels rebuilt from the RTL, which now holds ECO 1, with spare groups (6 in the lane, 24 in the top) for metal-only fixes; outline, pins and pin order of both levels kept | sign-off 08 (build of 2f10e95) |
| 1.4 | b2e91cb | ECO 2 on release 1.3's routed top: `CTRL[2]` `cal_hold` holds calibration rounds during a capture, and `ID` reads 0x71C0_0002; made with 14 spare cells of four north-band groups, with no cell added, removed, moved or resized, so only metal and via masks change (M2 to M7, V1 to V6); the lane is release 1.3's | sign-off 09 (build of 657e102) |
| 1.5 | 9fcdf8e | one layout signed off at the standard grade (`clk_a` 1,000 ps, `clk_b` 1,250 ps) and the fast grade (952 and 1,190 ps); both levels rebuilt from the RTL, which now holds ECO 2, with `cal_hold` an ordinary flop on a scan chain; built and repaired against the fast grade, with no SLVT cell; outline, pins and pin order of release 1.4 kept | sign-off 10 (build of b13abe7) |

Each release builds from its own commit with `make signoff`. Releases 1.2
and earlier carry no spare cells. Release 1.2's configuration
(`tic_top_eco1`) and release 1.4's (`tic_top_eco2`, with ECO 2's patches,
stage and start check in `eco/`) live only in their own commits.

## Targets and results

Figures are from sign-off 10, the release build of release 1.5: `make
signoff SIGNOFF_FLAGS=--record` on a clean checkout of b13abe7, whose
recorded figures make up 9fcdf8e, then `make release` and `make handoff` on
the same build. `tic_lane` and `tic_top` (standard grade) and
`tic_lane_1050` and `tic_top_1050` (fast grade) gave SIGNOFF PASS on the
same layout files and passed the release bars, and every project check
passed, the clock-dependent ones at both grades. The record is
`runs/signoff_10_release_1_5.rst`.

| target | specification | standard grade (1,000 / 1,250 ps) | fast grade (952 / 1,190 ps) | from |
|---|---|---|---|---|
| setup, SS, 5% OCV, func_a (30 ps uncertainty) | slack >= 0 | lane +78.3 ps, top +83.3 ps, flat +90.8 ps | lane +30.3 ps (`clk_sel` into side B's first flop of the mux, a one-cycle bound), top +35.3 ps (`adc_valid` port to `u_in.word[86]`), flat +42.8 ps | sign-off slack; flat timing |
| setup, SS, func_b (38 ps) | slack >= 0 | lane +82.5 ps, top +157.1 ps, flat +157.2 ps | lane +34.5 ps, top +157.1 ps, flat +157.2 ps | sign-off slack; flat timing |
| setup, SS, shift (38 ps) | slack >= 0 | lane +81.9 ps, top +157.1 ps, flat +157.2 ps | lane +33.9 ps, top +157.1 ps, flat +157.2 ps | sign-off slack; flat timing |
| hold, SS and FF, every mode (8 ps) | slack >= 0 | lane +13.7 ps, top +15.7 ps, flat +14.4 ps (FF) | the same | sign-off slack; flat timing |
| `scan_en` to the six SRAM chip enables, shift, budget 0 to 2,000 ps | a timed path to each, slack >= 0 | setup +6,459.3 ps (SS), hold +373.4 ps (FF) | the same | scan enable timing check |
| latency, input port to output port | at most 17 cycles | 14 cycles in both modes | 14 cycles | bench; latency check |
| throughput | 8 samples a cycle | 8.0 | 8.0 | bench |
| clock skew within a lane | 80 ps | 15.6 ps (worst of modes, SS and FF) | 15.6 ps | flat timing |
| skew between top and lane flops | 100 ps | func_a 49.5 ps, func_b 49.7 ps | the same | flat timing |
| insertion delay, mode's clock port to any flop | 595 ps | func_a 447.5 ps, func_b 415.0 ps (SS) | the same | flat timing |
| mode switch under traffic | no pulse under 450 ps at SS and FF; our goal 470 ps (standard) and 460 ps (fast) at SS | 485.7 ps at SS (lane 6 low), 493.5 ps at FF | 461.7 ps at SS (lane 6 low), 469.5 ps at FF | timed mode-switch check (routed netlists, SDF, 14 scenarios a corner) |
| SLVT share | at most 25% of cells | lane 0.0%, top 0.0% | | SLVT check |
| lane utilization | 52% | 50.3% placed with spares, 53.0% after tree and repair | | floorplan check; sign-off placement |
| static IR drop (lane 1%, top 2% of the 3%) | 3% per rail | lane 0.13%, top 0.82% | lane 0.13%, top 0.86% | sign-off ir |
| whole-block power at the workload (TT) | | 91.95 mW | 96.09 mW | sign-off power; integration notes |
| outline (goal) | lane 2,821 um2, top 52,000 um2 | 2,820.4 um2, 50,438.1 um2 | | sign-off goals |
| interface of release 1.4 | ports, pins, pin order and outline kept | 0 changes at both levels | | sign-off frozen |
| top channels | every gap between hard blocks at most 12 um | 23 channels, 2.40 to 11.90 um | | floorplan check |
| spare groups | complete, tied, open, inside their logic, unmoved since insertion | lane 6 groups (60 cells), top 24 (240 cells) | | spare check |
| no unknown control output after reset | four-state run | every watched output known by cycle 100 | | four-state check |
| scan shift | every chain | lane 2 x 832, top 16 x 966 to 967 flops intact | | scan shift check |
| no SRAM access during shift | no chip enable high at a clock edge with `scan_en` high | none in the bench's `shift_access` run, nor in the scan shift and scan dump runs | | bench; sign-off faults; scan checks |
| scan dump in test mode | resumes exactly | with `cal_hold` set and a capture under way, every sample, capture word, store entry and `CTRL` equal the run without the dump | | scan dump check |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | top 99.2% lines, 98.8% branches, 100% and 95% of mutants; lane 100%, 100%, 100% and 95% | top 98.7% lines, 98.5% branches, 100% and 95% of mutants; lane 100%, 100%, 100% and 95% | sign-off coverage, mutants |
| lane cells | about 8,000 planned, at most 16,000 | 7,800 synthesized, 9,046 placed | | sign-off size, placement |
| top cells | about 12,000 planned, at most 24,000 | 11,314 synthesized, 20,282 placed (spares included) | | sign-off size, placement |

An empty fast-grade cell means the figure does not depend on the clock
periods, so the standard cell holds for both. Flat setup in func_b and
shift is set by the path into side A's first flop of a clock mux, which
runs on `clk_a` in every mode. SRAM power, and the timing of every path
into or out of an SRAM, rests on the kit's typical-only abstract models, so
those figures are estimates. The top's power counts each lane with its own
grade's lane run (4.359 and 4.531 mW), and the SRAMs with their Liberty
figures plus the specification's allowance (36.0 mW at the standard grade,
37.8 mW at the fast grade); the integration notes give the table and the
leakage by threshold voltage.

The fast grade's margin: setup would let `clk_a` go to about 922 ps (the
lane's one-cycle bound on `clk_sel`, whose 500 ps input budget does not
scale), and the worst register path to about 911 ps, but the clock muxes'
duty-cycle distortion (14.3 ps at SS at both grades) limits `clk_a` to
928.6 ps for the 450 ps bar and 948.6 ps for our 460 ps goal (run record
sign-off 10). No run timed the block below 952 ps.

Against release 1.4 (sign-off 09), at the standard grade:

| figure | 1.4 | 1.5 | reason |
|---|---|---|---|
| lane setup, func_a SS | +33.3 ps | +78.3 ps | repaired against 952 ps, with LVT swaps first |
| top setup, func_a SS | +36.6 ps | +83.3 ps | the same; ECO 2's gates are now synthesized logic |
| top setup, func_b SS | +152.5 ps | +157.1 ps | rebuilt layout |
| hold, FF | lane +14.1, top +12.7 ps | lane +13.7, top +15.7 ps | rebuilt layout |
| flat setup, func_a SS | +33.5 ps | +90.8 ps | as the levels |
| insertion delay, func_a SS | 459.1 ps | 447.5 ps | rebuilt tree |
| top-to-lane skew, func_a | 51.7 ps | 49.5 ps | rebuilt tree |
| narrowest mode-switch pulse, SS | 480.2 ps | 485.7 ps | LVT join (`OR3x1_ASAP7_75t_L`) in every mux |
| lane cells synthesized / placed | 7,705 / 8,962 | 7,800 / 9,046 | synthesis maps against 952 ps |
| top cells synthesized / placed | 11,287 / 20,176 | 11,314 / 20,282 | ECO 2 in the RTL; rebuilt layout |
| lane utilization after repair | 52.5% | 53.0% | repair for the fast grade |
| power | 91.7 mW | 91.95 mW | rebuilt layout, LVT share |

## Status

Release 1.5 is commit 9fcdf8e, signed off on `tic_lane`, `tic_top`,
`tic_lane_1050` and `tic_top_1050` with nothing open (`signoff/pending` is
empty). Release 1.4 is commit b2e91cb, release 1.3 commit 81ff16c, release
1.2 commit ab0be3b, release 1.1 commit 23218fc and release 1.0 commit
a84ff20.

Closed:

* The speed grade: one table of periods, read by every SDC, synthesis, the
  layout flow and the clock-dependent checks through `GRADE`. Every bound of
  one `clk_a` cycle follows the grade, and every path between `cfg_clk` and
  a core clock has that bound, which the scan links through the register
  port needed at the fast grade (-623.8 ps on release 1.4's layout).
* Release 1.4's layout at the fast grade was timed first: 3 lane endpoints
  (worst -14.7 ps) and 2 top endpoints (worst -11.4 ps) missed in func_a.
  The rebuilt layout meets the fast grade with +30.3 ps (lane) and +35.3 ps
  (top) and no SLVT cell: repair swaps to LVT first and uses SLVT only where
  setup still misses, which it did not.
* The join of each clock mux is swapped to LVT as a named step of the
  layout flow, and the narrowest pulse is 461.7 ps at SS at the fast grade.
* Four configurations on one layout, with the fast grade's design
  descriptions generated from the standard ones, so that the bench, power
  and IR drop run at each grade's periods. The fast top counts the fast
  lane's power.
* Flat timing, the timed mode switch, the `scan_en` timing and the
  duty-cycle report run at both grades, and each fails when its periods
  differ from the SDC's.
* ECO 2 is in the RTL, and `cal_hold` is a scan flop of the top's chains.
* Spare groups are placed inside their logic, and the spare stage itself
  fails a group that is not.
* A control mutant of the calibration engine that survived the fast grade's
  bench is caught by a second seed of the calibration run.

Open or noted:

* The lane's utilization after the tree and repair is 53.0%, over the 52%
  that it is planned at (50.3% placed). The floorplan check judges the
  placed figure. Repair for the fast grade added most of the difference.
* The timed mode-switch test of the lane mux's `a2` mutant at SS
  (`tests/test_checks.py`) still fails on the rebuilt lane: the mutant's
  dead time is 2,009 to 2,027 ps at the standard grade's phases, where the
  test expects under 1,200 ps. It stays as a listed miss; the FF case
  catches the mutant. CI skips both, since they need a routed build.
* The bench's `cal_hold` run does not make a `LOAD` or store access between
  the two starts, never saw a round under way at the first start, and
  covers one `cfg_clk` phase. The bench is locked.
* The failing-endpoints report does not show paths between `cfg_clk` and
  the core clocks at the fast grade, nor input bounds; only the sign-off
  command's slack check does.
* The top's line and branch coverage is lower at the fast grade (98.7% and
  98.5%) than at the standard grade (99.2% and 98.8%). The cause was not
  traced.
* The fast hand-off SDCs give 952.0001 ps for `clk_a` and its one-cycle
  bounds, the timer's four-decimal output of 952 ps.
* The hand-off of release 1.5 was written from 94a9e0f, which fixes the
  hand-off rule for the fast SDCs, on the release build of b13abe7.
* `shift_access` reaches the coefficient stores only through `INIT`. Loads,
  write-backs and the register port's accesses are not made while `scan_en`
  is high, nor is a capture readback.
* The scan dump check covers one dump point in mode A during a capture and a
  write-back, from a four-state start without cell delays.
* The top's global route exceeds the derated capacity in rows of the east
  channel at the SRAM and lane edges. It routes clean, but it has the least
  routing margin of the die.
* Mutant survivors that the ports cannot show are listed in `tb/README.rst`:
  a reset synchronizer's first stage in one lane, and the `a2` term of side B
  of the lane clock mux.
* The router's timer misses slew on long resistive nets. Only sign-off shows
  such a miss.
* The bench changes `test_mode` sooner after the resets fall than the
  interface note's procedure allows, so it checks a harsher case than the
  procedure itself.
* In flat timing the reset bound to the lanes' `rst_n` pins is not a valid
  endpoint and does not apply; the block-level sign-off times it.
* The kit's clock gate makes its clock arc depend on `ENA`, so a timer on
  the stock Liberty leaves registers behind a gate held open unclocked. The
  hand-off SDCs and the scan enable timing check read the cells with that
  condition removed.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants) on the fast configurations `tic_lane_1050` and `tic_top_1050`,
checks that the fast design descriptions are current, runs the model's and
the project checks' own tests, the lane's flow through placement and the
spare stage with the floorplan and scan check and an equivalence proof of
the placed netlist, and the early sign-off of both fast configurations.
The standard configurations read the same RTL, bench and layout, and differ
only in their periods. `.ci/run` on a clean checkout of 416a411 with an empty HOME passed in 10.5
minutes on this machine (202 tests passed, 11 skipped); the later commit
changes only this README. Some tests of the timed mode-switch, scan dump
and scan enable checks need a routed build; CI skips them and says so.

    make signoff

builds both levels from a clean checkout to GDS, once, against the fast
grade, runs the sign-off command on the four configurations (each top after
its own grade's lane), and then the project's own checks (`checks/`): the
scan shift, scan dump (with `cal_hold` set), spare, floorplan, SLVT,
latency and four-state checks once, and flat timing, the timed mode switch,
the `scan_en` timing and the duty-cycle report at each grade (`make
checks-release`; `make checks-grade CHECK_GRADE=standard` runs one grade).
`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`. `make
release` then runs the release bars on the four configurations, and `make
handoff` writes the views for chip integration to `build/handoff`, with
each grade's SDCs, the spare lists and a manifest. `make leakage` counts
each level's cells and leakage by threshold voltage, and `make
failing-endpoints ENDPOINT_RUN=build/signoff/CONFIG` lists the setup
endpoints under a slack by group. `make lane`, `make top` or a single stage
(`make lane-spares`, `make top-cts`) build parts of the layout. On a routed
build, `make spare-trial` runs the metal-only trial in `build/spare_trial`,
`make duty-cycle` reports the rise and fall arrivals of both core clocks at
the nine clock muxes by stage, and `make pictures` redraws the floorplan and
congestion pictures in `doc/images`.

The project needs the installed sign-off command `signoff`, which judges the
design, and the tools that `tools/README.rst` lists for synthesis, layout,
simulation and equivalence, with their versions and the step that each runs.
`make` builds into `build/`, which is best a link to a folder outside the
checkout.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `macros/` | simulation models of the two SRAM macros |
| `sim/` | simulation models of the kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its studies |
| `tests/` | tests of the model and of the project's checks, test cases written by the model, bad inputs and faults |
| `constraints/` | the speed grade table and the SDC of each level in modes `func_a`, `func_b` and `shift` |
| `flow/` | layout scripts, one a stage, and their settings by level |
| `tools/` | synthesis script and the tools' make includes |
| `checks/` | the project's own checks |
| `designs/` | design descriptions of each level and grade, the fast ones written by `designs/fast_grade.py` |
| `signoff/` | sign-off configurations, locked limits, open items and the frozen starts |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface note, design review, integration notes |
