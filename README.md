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
the register port and its SRAMs.

From release 1.6 the top comes as two products, built from one checkout on
the same lane build:

| product | configurations | capture buffer | die | build folder |
|---|---|---|---|---|
| base | `tic_top`, `tic_top_1050` | four `fakeram_256x128` | 132.30 x 381.24 um (50,438 um2) | `build/tic_top` |
| derivative | `tic_top_wide`, `tic_top_wide_1050` | two `fakeram7_256x256` | 149.04 x 342.36 um (51,025 um2) | `build/tic_top_wide` |

Both are the module `tic_top` with the same ports, registers, latency and
modes. The derivative has its own capture unit (`rtl_wide/`), floorplan and
outline. It differs at the ports only in a capture cut short by a reset or
a restart while half a pair of words is held, where that one buffer word
keeps the previous capture's contents (interface note, Derivative with wide
capture memories).

<img src="doc/images/tic_top.png" alt="tic_top floorplan" width="300"> <img src="doc/images/tic_top_wide.png" alt="tic_top_wide floorplan" width="300">

Floorplans of the base `tic_top` (left) and the derivative (right) at
release 1.7, drawn from the final DEFs of sign-off 12's layouts by `make
pictures`. Both stack the eight lanes `u_lane0` to `u_lane7` north to south
and mark the 24 spare groups and the pin groups on each edge (`adc_*` west,
`cor_*` east on M6 over the SRAMs, `cfg_*` north, `scan_*` south). The base
has its four capture SRAMs in one column against the east edge and the
coefficient SRAMs above lane 0 in a north band. The derivative has an east
column with the two wide SRAMs at its south end, the coefficient SRAMs
stacked on them and the register file and calibration engine above, under
the `cfg_*` pins. Every channel between hard blocks is at most 12 um.
`doc/images/tic_lane.png` shows the lane with its six groups.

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
| 1.6 | 98c2cef | a derivative product, `tic_top_wide`, with two `fakeram7_256x256` capture SRAMs, its own capture unit, east-column floorplan and outline, and the same lane; both products signed off at both grades from one build; the base's layouts equal release 1.5's byte for byte | sign-off 11 (build of a34e499) |
| 1.7 | 901a317 | the core reset asserts at a clock edge: a third synchronizer stage without a clear in the top and every lane, in both products; the lane and both tops laid out again with their outlines, pins and pin order kept; the ECO stage mends a few design-rule misses with one buffer each; the interface note's reset timing and nine clarifications | sign-off 12 (build of cf2e3db) |

Each release builds from its own commit with `make signoff`. Releases 1.2
and earlier carry no spare cells. Release 1.2's configuration
(`tic_top_eco1`) and release 1.4's (`tic_top_eco2`, with ECO 2's patches,
stage and start check in `eco/`) live only in their own commits.

## Targets and results

Figures are from sign-off 12, the release build of release 1.7: `make
signoff SIGNOFF_FLAGS=--record THREADS=8 PNR_THREADS=8` on a clean checkout
of cf2e3db, whose recorded figures make up the release commit, with some
record runs repeated on the same build (run record
`runs/signoff_12_release_1_7.rst`). All six configurations gave SIGNOFF PASS
on their layout files. The core reset change made new layouts of the lane
and both tops; their outlines, pins and pin order are kept.

Timing, SS unless named, with 5% OCV and 30 ps (func_a) or 38 ps (func_b,
shift) of uncertainty; each cell gives the standard grade (1,000 / 1,250
ps) and then the fast grade (952 / 1,190 ps):

| target | specification | lane | base top | derivative top |
|---|---|---|---|---|
| setup, func_a | slack >= 0 | +78.3 / +30.3 ps | +60.3 / +12.3 ps, flat +69.8 / +21.8 ps | +69.4 / +21.4 ps, flat +74.8 / +26.8 ps |
| setup, func_b | slack >= 0 | +83.7 / +35.7 ps | +159.0 / +143.2 ps, flat +159.2 ps | +135.4 ps, flat +135.6 ps |
| setup, shift | slack >= 0 | +81.5 / +33.5 ps | +159.0 ps | +135.4 ps |
| hold, SS and FF, every mode (8 ps) | slack >= 0 | +15.0 ps (FF) | +13.7 ps, flat +5.4 ps (FF, `adc_data[95]` input) | +14.1 ps, flat +14.9 ps (FF) |
| clock skew within a lane | 80 ps | | 9.7 ps | 9.7 ps |
| skew between top and lane flops | 100 ps | | func_a 47.7 ps, func_b 61.9 ps | func_a 42.0 ps, func_b 56.7 ps |
| insertion delay, mode's clock port to any flop | 595 ps | | func_a 433.3 ps, func_b 443.3 ps | func_a 517.3 ps, func_b 508.5 ps |
| mode switch under traffic: narrowest pulse at SS and FF | 450 ps; our goal at SS 470 ps (standard), 460 ps (fast) | | 486.8 / 462.8 ps SS, 494.1 / 470.1 ps FF | 483.7 / 459.7 ps SS (our fast-grade goal missed by 0.3 ps), 494.7 / 470.7 ps FF |
| `scan_en` to each SRAM chip enable, shift, budget 0 to 2,000 ps | a timed path to each, slack >= 0 | | 6 enables, setup +6,319.1 ps (SS), hold +477.5 ps (FF) | 4 enables, setup +6,936.1 ps (SS), hold +252.7 ps (FF) |
| core reset from its synchronizer to the core registers, every mode (`make reset-paths`, the flow's timer) | an ordinary timed path, slack >= 0 | setup +130.0 / +82.0 ps, hold +27.7 ps (FF) | setup +137.4 / +89.4 ps, hold +49.3 ps (FF) | setup +163.5 / +115.5 ps, hold +38.3 ps (FF) |

Every other target:

| target | specification | lane | base top | derivative top |
|---|---|---|---|---|
| latency, input port to output port | at most 17 cycles | | 14 cycles in both modes | 14 cycles in both modes |
| throughput | 8 samples a cycle | | 8.0 | 8.0 |
| SLVT share | at most 25% of cells | 0.0% | 0.0% | 8.4% |
| static IR drop (lane 1%, top 2% of the 3%) | 3% per rail | 0.17% / 0.18% | 0.83% / 0.87% | 1.01% / 1.06% |
| whole-block power at the workload (TT), standard / fast | | 4.45 / 4.63 mW | 92.88 / 97.07 mW | 87.27 / 91.19 mW |
| die (goal) | lane 2,821 um2, top 52,000 um2 | 2,820.4 um2 | 50,438.1 um2 | 51,025.3 um2 |
| interface kept | ports and pin order (and, in the base, pins and outline) of the frozen start | 0 changes | 0 changes against release 1.4 | 0 changes to ports and pin order against release 1.5 |
| top channels | every gap between hard blocks at most 12 um | | 23 channels, 2.40 to 11.90 um | 17 channels, 2.16 to 11.88 um |
| utilization | lane 52% | 50.3% placed, 52.9% after repair | 65.7% | 64.9% |
| cells synthesized / placed | lane about 8,000, top about 12,000 planned | 7,747 / 8,975 | 11,272 / 20,061 | 11,543 / 21,314 |
| spare groups | complete, tied, open, inside their logic | 6 groups (60 cells) | 24 groups (240 cells) | 24 groups (240 cells) |
| scan shift | every chain | 2 x 832 flops | 16 x 966 to 967 flops | 16 x 974 to 975 flops |
| scan dump in test mode | resumes exactly | | with `cal_hold` set and a capture under way | with `cal_hold` set and half a pair held (word 318 at pointer 319) |
| no SRAM access during shift | no chip enable high at a clock edge with `scan_en` high | | none in `shift_access`, scan shift or scan dump; 6 dropped-gate faults caught | the same; 4 dropped-gate faults caught |
| no unknown control output after reset | four-state run | | every watched output known by cycle 100 | the same |
| coverage, standard / fast | 90% lines and branches | 100%, 100% | 99.2% and 98.8% / 98.7% and 98.5% | 99.2% and 98.8% / 98.7% and 98.5% |
| mutants | 85% and 70% (control) | 100% and 95% | 100% and 95% | 100% and 100% |

A slash separates the standard and the fast grade's figures; a single
figure holds at both. The base top's worst register path at SS is lane 1's
capture data into the write data of `u_cap.u_cap3` (+12.3 ps at the fast
grade), and the derivative's is lane 2's capture data into the half-pair
register. Flat setup in func_b and shift is set by the path into side A's
first flop of a clock mux, which runs on `clk_a` in every mode. SRAM power,
and the timing of every path into or out of an SRAM, rests on the kit's
typical-only abstract models, so those figures are estimates. The sign-off
power counts the SRAMs with their Liberty figures plus the specification's
allowance (36.0 / 37.8 mW in both products) and each lane with its own
grade's lane run (4.451 and 4.627 mW).

The fast grade's margin is smaller than release 1.6's: the base top's worst
path at the fast grade is +12.3 ps (+35.3 ps in release 1.6), which would
let `clk_a` go to about 940 ps, and the derivative's is +21.4 ps (+27.3
ps). The base's clock muxes narrow a phase of `clk_a` by 8.4 ps at SS
(narrowest phase 467.6 ps of 476 at the fast grade in the duty-cycle
report), so the 450 ps bar would be reached at a period of 916.8 ps and our
460 ps goal at 936.8 ps, just before setup.

## Status

Release 1.7 is commit 901a317, signed off on `tic_lane`, `tic_lane_1050`,
`tic_top`, `tic_top_1050`, `tic_top_wide` and `tic_top_wide_1050` with
nothing open (`signoff/pending` is empty): SIGNOFF PASS in every record run
and under the release bars, every project check passed on both tops at
both grades, and the hand-off written, all on the build of cf2e3db
(sign-off 12). Release 1.6 is commit 98c2cef, release 1.5 commit 9fcdf8e,
release 1.4 commit b2e91cb, release 1.3 commit 81ff16c, release 1.2 commit
ab0be3b, release 1.1 commit 23218fc and release 1.0 commit a84ff20.

Closed in release 1.7:

* The core reset asserts at a clock edge (issue 35). `tic_rst_sync` has a
  third stage without a clear, whose output is the core reset of the top and
  of every lane, so every register, output and SRAM control of a level takes
  it at the same edge and its net is an ordinary timed path (`make
  reset-paths`). The register port keeps its at-once synchronizer; the run
  record says why no port state outlives it. `tests/test_core_reset.py`
  fails on the old synchronizer and passes on the new one. The interface
  note and the specification give the reset in core edges.
* The interface note's nine points of issue 37: the round's parameter
  reads, the marker in port terms, `est_data`'s timing, the word that a
  reset can add to a cut capture, `BLOCK`'s clipping, `COEF`'s signs,
  `CAP_CTRL.done`, the capture's cycle field (n - r + 10) and the port's
  view of a core reset's fall (4 `cfg_clk` cycles).
* CI runs the sign-off command's coverage check (issue 36).
* The ECO stage mends a few design-rule misses with one buffer each instead
  of a full repair, which on the derivative's routed top had overflowed the
  incremental route.

Open or noted:

* The build is of cf2e3db; the derivative's clock-dependent checks ran
  with the mode-switch SDF script of 8560332, which reads the SLVT Liberty
  that its new layout needs. The lanes' record runs read the lock as N/A,
  since no lock lay beside the clean checkout when they started; their
  release runs compared it and passed.
* The base top's margin at the fast grade fell to +12.3 ps (release 1.6:
  +35.3 ps); its worst path is now a lane's capture data into a capture
  SRAM's write data. Why the new placement gives it less slack was not
  traced.
* The bench's `resets` run fails at other seeds than the one that sign-off
  runs (the same 7 of 32 seed and grade pairs before and after the core
  reset change, in a probe outside sign-off): a port monitor's bookkeeping
  when `cfg_rst_n` falls just after an acknowledge, and a `PORT_STATUS` read
  answered two `cfg_clk` edges after `rst_n` falls that still sees the core
  as ready, where the interface note now allows four cycles. Both are the
  bench's expectations; the bench is locked, and `tb/README.rst` lists
  them.
* The derivative's east channel is its busiest routing region (vertical use
  72% mean, 114% at the 95th percentile at global route). It routes clean.
* The flow's settings of the two products repeat the lane column's and the
  pin plan's lines, the candidate figures repeat the final stage's IR drop
  setup, the ECO stage's search for failing nets repeats the global-route
  stage's, and the register port's synchronizer repeats the core
  synchronizer's first two stages; the duplicates tool lists them. None was
  refactored during a release, since that changes the layout inputs or the
  RTL's instance names.
* The frozen check reads release 1.5's top without the base's four capture
  SRAMs, which the derivative does not load; ports and pin order are kept,
  and the SRAMs hold no port.
* The lane's utilization after the tree and repair is 52.9%, over the 52%
  that it is planned at (50.3% placed). The floorplan check judges the
  placed figure.
* The timed mode-switch test of the lane mux's `a2` mutant at SS
  (`tests/test_checks.py`) failed on release 1.6's lane: the mutant's dead
  time was 2,009 to 2,027 ps at the standard grade's phases, where the test
  expects under 1,200 ps. It was not run on release 1.7's lane. It stays as a listed miss; the FF case catches the mutant.
  CI skips both, since they need a routed build.
* The bench's `cal_hold` run does not make a `LOAD` or store access between
  the two starts, never saw a round under way at the first start, and
  covers one `cfg_clk` phase. The bench is locked.
* The failing-endpoints report does not show paths between `cfg_clk` and
  the core clocks at the fast grade, nor input bounds; only the sign-off
  command's slack check does.
* The fast hand-off SDCs give 952.0001 ps for `clk_a` and its one-cycle
  bounds, the timer's four-decimal output of 952 ps.
* `shift_access` reaches the coefficient stores only through `INIT`. Loads,
  write-backs and the register port's accesses are not made while `scan_en`
  is high, nor is a capture readback.
* The scan dump check covers one dump point a product in mode A during a
  capture and a write-back, from a four-state start without cell delays.
* The base top's global route exceeds the derated capacity in rows of the
  east channel at the SRAM and lane edges. It routes clean.
* The integration notes' detailed tables (IR drop by rail, the pulse at each
  mux, leakage by threshold voltage, scan chain lengths) still give sign-off
  10's figures of release 1.5's layout and name that run; their text and
  the clock and margin paragraphs give sign-off 12's.
* The derivative uses SLVT cells (8.4%, from its timing repair), where
  release 1.6's used none. The limit is 25%.
* The derivative's narrowest mode-switch pulse at SS at the fast grade is
  459.7 ps, 0.3 ps under our own goal of 460 ps (release 1.6: 461.6 ps).
  The specification's 450 ps is met. The duty-cycle report gives its
  narrowest `clk_a` phase as 464.4 ps at the fast grade (base 467.6 ps).
* Mutant survivors that the ports cannot show are listed in `tb/README.rst`.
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
mutants and coverage) on the fast configurations `tic_lane_1050`,
`tic_top_1050` and `tic_top_wide_1050`, the three side by side, checks that
the derived design descriptions are current, runs the model's and the
project checks' own tests (the unit tests of the derivative's capture unit
and of the core reset among them), the lane's flow through placement and
the spare stage with the floorplan and scan check and an equivalence proof
of the placed netlist, both tops' synthesis and equivalence, and the early
sign-off of the three fast configurations. The standard configurations read
the same RTL, bench and layout, and differ only in their periods. `.ci/run` on a clean checkout of
8560332 with an empty HOME passed in 19.8 minutes on this machine (260
tests passed, 13 skipped), with the project's clock-dependent checks of
the derivative running beside it for most of that time; the later commits
change only run records and this README. An earlier trial on 9b5b2db took
31.4 minutes beside four sign-off runs.
Some tests of the timed mode-switch, scan dump and scan enable checks need a
routed build; CI skips them and says so.

    make signoff

builds the lane and both tops from a clean checkout to GDS, once, against
the fast grade, runs the sign-off command on the six configurations (each
top after its own grade's lane), and then the project's own checks
(`checks/`) on both tops: the scan shift, scan dump (with `cal_hold` set,
and in the derivative half a pair held), spare, floorplan, SLVT, latency and
four-state checks once, and flat timing, the timed mode switch, the
`scan_en` timing and the duty-cycle report at each grade (`make
checks-release`; `make checks-grade CHECK_GRADE=standard` and `make
checks-grade-wide CHECK_GRADE=standard` run one grade for one product).
`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`. `make
release` then runs the release bars on the six configurations, and `make
handoff` writes the views for chip integration to `build/handoff`, one
folder a product, with each grade's SDCs, the spare lists and a manifest.
`make reset-paths` reports the core reset's worst slack from each layout's
synchronizer in every mode and corner at both grades. `make
compare-release-1-5 RELEASE_1_5_BUILD=folder` compares the base's
final DEFs with a build of release 1.5. `make leakage` counts each layout's
cells and leakage by threshold voltage, and `make failing-endpoints
ENDPOINT_RUN=build/signoff/CONFIG` lists the setup endpoints of a base
configuration under a slack by group. `make lane`, `make top`, `make wide`
or a single stage (`make lane-spares`, `make wide-cts`) build parts of the
layout, and `make wide-candidates` takes both of the derivative's floorplans
to global route and reports the figures that chose between them. On a
routed build, `make spare-trial` runs the metal-only trial in
`build/spare_trial`, `make duty-cycle` reports the rise and fall arrivals of
both core clocks at the nine clock muxes by stage, and `make pictures`
redraws the floorplan and congestion pictures in `doc/images`.

The project needs the installed sign-off command `signoff`, which judges the
design, and the tools that `tools/README.rst` lists for synthesis, layout,
simulation and equivalence, with their versions and the step that each runs.
`make` builds into `build/`, which is best a link to a folder outside the
checkout.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `rtl_wide/` | the derivative's capture unit and its SRAM wrapper |
| `macros/` | simulation models of the three SRAM macros |
| `sim/` | simulation models of the kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its studies |
| `tests/` | tests of the model and of the project's checks, test cases written by the model, bad inputs and faults |
| `constraints/` | the speed grade table and the SDC of each level in modes `func_a`, `func_b` and `shift` |
| `flow/` | layout scripts, one a stage, and their settings by layout (the derivative's and its north-band candidate's beside the base's) |
| `tools/` | synthesis script and the tools' make includes |
| `checks/` | the project's own checks |
| `designs/` | design descriptions of each level, product and grade, the derivative's and the fast ones written by `designs/fast_grade.py` |
| `signoff/` | sign-off configurations, locked limits, open items and the frozen starts |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface note, design review, integration notes |
