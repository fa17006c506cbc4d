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
release 1.6, drawn from the final DEFs of sign-off 11's layouts by `make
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

Each release builds from its own commit with `make signoff`. Releases 1.2
and earlier carry no spare cells. Release 1.2's configuration
(`tic_top_eco1`) and release 1.4's (`tic_top_eco2`, with ECO 2's patches,
stage and start check in `eco/`) live only in their own commits.

## Targets and results

Figures are from sign-off 11, the release build of release 1.6: `make
signoff SIGNOFF_FLAGS=--record THREADS=8 PNR_THREADS=8` on a clean checkout
of a34e499, whose recorded figures make up the release commit, then `make
release` and `make handoff` on the same build. All six configurations gave
SIGNOFF PASS on their layout files and passed the release bars, and every
project check passed on both tops, the clock-dependent ones at both
grades. The base's final DEFs (lane and top) are byte-equal to those of
release 1.5's build at the same thread count, so every base figure is
release 1.5's. The record is `runs/signoff_11_release_1_6.rst`, and the
choice of the derivative's floorplan is in `runs/top_11_wide_floorplans.rst`.

Timing, SS unless named, with 5% OCV and 30 ps (func_a) or 38 ps (func_b,
shift) of uncertainty; each cell gives the standard grade (1,000 / 1,250
ps) and then the fast grade (952 / 1,190 ps):

| target | specification | lane | base top | derivative top |
|---|---|---|---|---|
| setup, func_a | slack >= 0 | +78.3 / +30.3 ps | +83.3 / +35.3 ps, flat +90.8 / +42.8 ps | +75.3 / +27.3 ps, flat +83.4 / +35.4 ps |
| setup, func_b | slack >= 0 | +82.5 / +34.5 ps | +157.1 ps, flat +157.2 ps | +145.8 ps, flat +146.3 ps |
| setup, shift | slack >= 0 | +81.9 / +33.9 ps | +157.1 ps | +145.8 ps |
| hold, SS and FF, every mode (8 ps) | slack >= 0 | +13.7 ps (FF) | +15.7 ps, flat +14.4 ps (FF) | +12.4 ps, flat +14.7 ps (FF) |
| clock skew within a lane | 80 ps | | 15.6 ps | 15.6 ps |
| skew between top and lane flops | 100 ps | | func_a 49.5 ps, func_b 43.9 ps | func_a 37.7 ps, func_b 33.6 ps |
| insertion delay, mode's clock port to any flop | 595 ps | | func_a 447.5 ps, func_b 415.0 ps | func_a 478.5 ps, func_b 479.4 ps |
| mode switch under traffic: narrowest pulse at SS and FF | 450 ps; our goal at SS 470 ps (standard), 460 ps (fast) | | 485.7 / 461.7 ps SS, 493.5 / 469.5 ps FF | 485.6 / 461.6 ps SS, 493.1 / 469.1 ps FF |
| `scan_en` to each SRAM chip enable, shift, budget 0 to 2,000 ps | a timed path to each, slack >= 0 | | 6 enables, setup +6,459.3 ps (SS), hold +373.4 ps (FF) | 4 enables, setup +6,936.6 ps (SS), hold +264.1 ps (FF) |

Every other target:

| target | specification | lane | base top | derivative top |
|---|---|---|---|---|
| latency, input port to output port | at most 17 cycles | | 14 cycles in both modes | 14 cycles in both modes |
| throughput | 8 samples a cycle | | 8.0 | 8.0 |
| SLVT share | at most 25% of cells | 0.0% | 0.0% | 0.0% |
| static IR drop (lane 1%, top 2% of the 3%) | 3% per rail | 0.13% | 0.82% / 0.86% | 1.01% / 1.06% |
| whole-block power at the workload (TT), standard / fast | | 4.36 / 4.53 mW | 91.95 / 96.09 mW | 86.32 / 90.20 mW |
| die (goal) | lane 2,821 um2, top 52,000 um2 | 2,820.4 um2 | 50,438.1 um2 | 51,025.3 um2 |
| interface kept | ports and pin order (and, in the base, pins and outline) of the frozen start | 0 changes | 0 changes against release 1.4 | 0 changes to ports and pin order against release 1.5 |
| top channels | every gap between hard blocks at most 12 um | | 23 channels, 2.40 to 11.90 um | 17 channels, 2.16 to 11.88 um |
| utilization | lane 52% | 50.3% placed, 53.0% after repair | 65.7% | 64.8% |
| cells synthesized / placed | lane about 8,000, top about 12,000 planned | 7,800 / 9,046 | 11,314 / 20,282 | 11,771 / 20,231 |
| spare groups | complete, tied, open, inside their logic | 6 groups (60 cells) | 24 groups (240 cells) | 24 groups (240 cells) |
| scan shift | every chain | 2 x 832 flops | 16 x 966 to 967 flops | 16 x 974 to 975 flops |
| scan dump in test mode | resumes exactly | | with `cal_hold` set and a capture under way | with `cal_hold` set and half a pair held (word 318 at pointer 319) |
| no SRAM access during shift | no chip enable high at a clock edge with `scan_en` high | | none in `shift_access`, scan shift or scan dump; 6 dropped-gate faults caught | the same; 4 dropped-gate faults caught |
| no unknown control output after reset | four-state run | | every watched output known by cycle 100 | the same |
| coverage, standard / fast | 90% lines and branches | 100%, 100% | 99.2% and 98.8% / 98.7% and 98.5% | 99.2% and 98.8% / 98.7% and 98.5% |
| mutants | 85% and 70% (control) | 100% and 95% | 100% and 95% | 100% and 100% |

A slash separates the standard and the fast grade's figures; a single
figure holds at both. Flat setup in func_b and shift is set by the path into
side A's first flop of a clock mux, which runs on `clk_a` in every mode.
SRAM power, and the timing of every path into or out of an SRAM, rests on
the kit's typical-only abstract models, so those figures are estimates. The
sign-off power counts the SRAMs with their Liberty figures (base 16.9 /
17.7 mW for six, derivative 11.3 / 11.8 mW for four) plus the
specification's allowance (36.0 / 37.8 mW in both products, the wide SRAM's
16 / 16.8 mW being two 256x128s' together), and each lane with its own
grade's lane run (4.359 and 4.531 mW). The derivative's power is lower by
the Liberty figures of the two SRAMs that it does not have; its own cells
draw about what the base's do (4.2 mW). Its IR drop peaks at the upper wide
SRAM, which draws its 16 mW (16.8 mW) through one macro grid.

The fast grade's margin is release 1.5's for the base and the lane: setup
would let `clk_a` go to about 922 ps, but the clock muxes' duty-cycle
distortion limits it to 928.6 ps for the 450 ps bar and 948.6 ps for our
460 ps goal. The derivative's worst top path is the same input bound as the
base's (`adc_valid` to `u_in.word[74]`, +27.3 ps), its worst flat register
path the capture word from lane 4 into the half-pair register (+35.4 ps),
and its muxes have the same distortion (narrowest phase 466.4 ps against
466.1 ps in the duty-cycle report at the fast grade), so its margin is the
base's within a few ps.

## Status

Release 1.6 is commit 98c2cef, signed off on `tic_lane`, `tic_lane_1050`,
`tic_top`, `tic_top_1050`, `tic_top_wide` and `tic_top_wide_1050` with
nothing open (`signoff/pending` is empty). Release 1.5 is commit 9fcdf8e,
release 1.4 commit b2e91cb, release 1.3 commit 81ff16c, release 1.2 commit
ab0be3b, release 1.1 commit 23218fc and release 1.0 commit a84ff20.

Closed in release 1.6:

* The derivative `tic_top_wide`: its own capture unit and SRAM wrapper in
  `rtl_wide/`, a model of `fakeram7_256x256`, design descriptions generated
  from the base's, two configurations on the locked limits, and the locked
  bench passing unchanged with the base's coverage and mutant bars.
* The derivative's floorplan: the east column and the north band were built
  to global route on the same netlist and compared; the east column is
  routed (33 gcells over the derated capacity against 958, worst path -20.7
  ps against -88.2 ps at global route, and no register stage on the pair).
* One SDC text for both products: the SRAM derate takes the loaded SRAM
  cells by a pattern (W1).
* The readback as a capture ends meets no write still under way (W2), and
  the half pair that a reset or a restart drops (W3) is stated in the
  interface note. A unit test of the capture unit shows both, and kills the
  one capture-unit mutant that the locked bench leaves (at mutant seed 3).
* Every project check of the base top runs on the derivative, the scan dump
  with `cal_hold` set and half a pair held.
* The base's final DEFs are byte-equal to release 1.5's at 8 threads, after
  the flow was made to build two products.
* CI adds the derivative's function checks, synthesis, equivalence and early
  sign-off.
* The top's lower coverage at the fast grade is traced: one register-file
  branch (an access refused because the core went into reset before it was
  done) that a random reset scenario of the bench reaches at one grade and
  not at the other, since the bench draws its stimulus and its scenarios
  from one generator.

Open or noted:

* The bench's `resets` run fails at other seeds than the one that sign-off
  runs (7 of 32 seed and grade pairs in a probe outside sign-off): a port
  monitor's bookkeeping when `cfg_rst_n` falls just after an acknowledge,
  and a `PORT_STATUS` read that sees the core as ready one `cfg_clk` edge
  after a core reset, for which the interface note gives no latency. The
  bench is locked; `tb/README.rst` lists both.
* The derivative's east channel is its busiest routing region (vertical use
  72% mean, 114% at the 95th percentile at global route). It routes clean.
* The flow's settings of the two products repeat the lane column's and the
  pin plan's lines, and the candidate figures repeat the final stage's IR
  drop setup; the duplicates tool lists them. They were not refactored
  during the release, since that would change the base's layout inputs.
* The frozen check reads release 1.5's top without the base's four capture
  SRAMs, which the derivative does not load; ports and pin order are kept,
  and the SRAMs hold no port.
* The lane's utilization after the tree and repair is 53.0%, over the 52%
  that it is planned at (50.3% placed). The floorplan check judges the
  placed figure.
* The timed mode-switch test of the lane mux's `a2` mutant at SS
  (`tests/test_checks.py`) still fails on the lane: the mutant's dead time is
  2,009 to 2,027 ps at the standard grade's phases, where the test expects
  under 1,200 ps. It stays as a listed miss; the FF case catches the mutant.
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
mutants) on the fast configurations `tic_lane_1050`, `tic_top_1050` and
`tic_top_wide_1050`, checks that the derived design descriptions are
current, runs the model's and the project checks' own tests (the unit test
of the derivative's capture unit among them), the lane's flow through
placement and the spare stage with the floorplan and scan check and an
equivalence proof of the placed netlist, both tops' synthesis and
equivalence, and the early sign-off of the three fast configurations. The
standard configurations read the same RTL, bench and layout, and differ
only in their periods. `.ci/run` on a clean checkout of 25fa8c4 with an
empty HOME passed in 12.1 minutes on this machine (252 tests passed, 13
skipped), with two release runs beside it; the later commits change only
run records and this README. Some tests of the timed
mode-switch, scan dump and scan enable checks need a routed build; CI skips
them and says so.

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
`make compare-release-1-5 RELEASE_1_5_BUILD=folder` compares the base's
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
