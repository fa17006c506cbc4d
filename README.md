# Browallia-TIC

Browallia-TIC is the timing-skew, gain and offset calibration back end of an
8-way time-interleaved ADC, built on ASAP7 for 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C). Eight 12-bit sub-ADC samples arrive every core cycle
(8 GS/s in mode A at 1 GHz, 6.4 GS/s in mode B at 800 MHz) and eight
corrected 14-bit samples leave 14 cycles later. Each lane runs a 39-tap
antisymmetric differentiator, a first-order Farrow skew correction, offset and
gain correction, and estimators of its own mismatch; the top compares the
lanes' estimates with their mean and steps the coefficients. The block has
two levels: `tic_lane`, hardened once and placed eight times, and `tic_top`,
with the sample spine, a 1,024-word capture buffer, the calibration engine,
the register port and six SRAMs.

<img src="doc/images/tic_top.png" alt="tic_top floorplan" width="380">

Floorplan of `tic_top` at release 1.3, which release 1.4 keeps (its ECO
changes only metal and vias), drawn from its final DEF by `make pictures`: the eight lanes `u_lane0` to `u_lane7` stacked north to south,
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

Each release builds from its own commit with `make signoff`. Releases 1.2
and earlier carry no spare cells, and release 1.2's configuration
(`tic_top_eco1`, the ECO stage and its start check) lives only in its own
commit. Release 1.4's `make signoff` builds the lane, release 1.3's top as
the ECO's start and the ECO, and signs off `tic_lane` and `tic_top_eco2`;
`eco/README.rst` describes the ECO.

## Targets and results

Figures are from sign-off 09, the release build of release 1.4: `make
signoff` on a clean checkout of 657e102, whose recorded figures make up
b2e91cb, then `make release` and `make handoff` on the same build. `tic_lane`
and `tic_top_eco2` gave SIGNOFF PASS and passed the release bars, and every
project check passed on the lane and the ECO's layout. The runs and their
records are in `runs/` (sign-off 09).

| target | specification | measured | from |
|---|---|---|---|
| setup, SS, 5% OCV, func_a (30 ps uncertainty) | slack >= 0 | lane +33.3 ps (`u_diff.tree_q` to `u_diff.d`), top +36.6 ps (cap3's read port to `u_regs.core_rdata[1]` through ECO 2's `ID` gates), flat +33.5 ps | sign-off slack; flat timing |
| setup, SS, func_b (38 ps) | slack >= 0 | lane +64.0 ps (`clk_sel` to `u_clk_mux.a1`), top +152.5 ps (`u_clk_mux.b1` to `u_clk_mux.a1`), flat +152.6 ps | sign-off slack; flat timing |
| setup, SS, shift (38 ps) | slack >= 0 | lane +63.7 ps, top +152.5 ps, flat +152.6 ps | sign-off slack; flat timing |
| hold, SS and FF, every mode (8 ps) | slack >= 0 | lane +14.1 ps, top +12.7 ps, flat +13.2 ps (FF) | sign-off slack; flat timing |
| `scan_en` to the six SRAM chip enables, shift, budget 0 to 2,000 ps | a timed path to each, slack >= 0 | setup +6,682.2 ps (SS), hold +293.6 ps (FF); no path with the constant on the tree's leaves | scan enable timing check |
| latency, input port to output port | at most 17 cycles | 14 cycles in both modes, RTL and netlist | bench; latency check |
| throughput | 8 samples a cycle | 8.0 | bench |
| clock skew within a lane | 80 ps | func_a 14.2 ps, func_b 14.2 ps (worst of SS and FF) | flat timing |
| skew between top and lane flops | 100 ps | func_a 51.7 ps, func_b 45.7 ps | flat timing |
| insertion delay, mode's clock port to any flop | 595 ps | func_a 459.1 ps, func_b 455.6 ps (SS) | flat timing |
| lane utilization | 52% | 50.0% placed with spares, 52.5% after tree and repair | floorplan check; sign-off placement |
| outline (goal) | lane 2,821 um2, top 52,000 um2 | 2,820.4 um2, 50,438.1 um2 | sign-off goals |
| interface of release 1.2 | ports, pins, pin order and outline kept | 0 changes at both levels | sign-off frozen |
| ECO 2 metal-only | base layers and clock tree of release 1.3 kept (the used spare flop excepted); no cell added, removed, moved or resized | 0 changes; cells added, removed, moved, resized 0; 33 nets rerouted; 14 spares used | sign-off frozen and goals of `tic_top_eco2` |
| ECO 2 new paths | slack >= 0 at SS and FF in every mode | worst setup +29.0 ps (router's timer) and +36.6 ps (sign-off), worst hold +56.5 ps at FF | ECO stage report; sign-off slack |
| top channels | every gap between hard blocks at most 12 um | 23 channels, 2.40 to 11.90 um | floorplan check |
| spare groups | complete, tied, open, in their logic, unmoved since insertion | lane 6 groups (60 cells, 5.8 um2), top 24 (240 cells, 23.1 um2) | spare check |
| SLVT share | at most 25% of cells | lane 0.0%, top 0.0% | SLVT check |
| static IR drop (lane 1%, top 2% of the 3%) | 3% per rail | lane 0.13%, top 0.82% | sign-off ir |
| mode switch under traffic | no pulse under 450 ps (470 ps our own goal at SS) | 480.2 ps at SS (lane 2) and 492.6 ps at FF (routed netlists, SDF, 14 scenarios a corner) | timed mode-switch check |
| no unknown control output after reset | four-state run | every watched output known by cycle 100 | four-state check |
| scan shift | every chain | lane 2 x 832, top 16 x 966 to 967 flops intact | scan shift check |
| no SRAM access during shift | no chip enable high at a clock edge with `scan_en` high | none in the bench's `shift_access` run, nor in the scan shift and scan dump runs; each of six faults that drops one gate is caught | bench; sign-off faults; scan checks |
| scan dump in test mode | resumes exactly | with `cal_hold` set and a capture under way: samples, capture words, store entries, coefficients, and `CTRL` read back with the bit still set, equal the run without the dump | scan dump check |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | top 99.2% lines, 98.8% branches, 100% and 95% of mutants; lane 100%, 100%, 100% and 95% | sign-off coverage, mutants |
| lane cells | about 8,000 planned, at most 16,000 | 7,705 synthesized at TAPS 39, 8,962 placed | sign-off size, placement |
| top cells | about 12,000 planned, at most 24,000 | 11,287 synthesized (ECO 2's RTL), 20,176 placed (release 1.3's, spares included) | sign-off size, placement |
| whole-block power at the workload (TT) | | 91.7 mW: lanes 34.6, top logic 4.2, SRAMs 52.9 (estimates) | sign-off power; integration notes |

In func_b and shift the worst setup path of each level is a path into the
first flop of side A of the clock mux, which runs on `clk_a` in every mode,
so the two modes read alike. SRAM power, and the timing of every path into or
out of an SRAM, rests on the kit's typical-only abstract models, so those
figures are estimates. The top's 91.7 mW counts each lane with its own run's
4.33 mW, and the SRAMs with their Liberty figures (16.9 mW) plus the
specification's allowance (36 mW); the integration notes give the table.

Against release 1.3 (sign-off 08), these figures moved. Every other figure
in the table is the same to the digits given: the lane is release 1.3's,
and the ECO kept every cell of the top where it was.

| figure | 1.3 | 1.4 | reason |
|---|---|---|---|
| top setup, func_a SS | +44.4 ps (`u_lane0` to cap3's write port) | +36.6 ps (cap3's read port to `core_rdata[1]`) | ECO 2's inverter and `NAND2` on read data bit 1 for the new `ID` |
| top cells synthesized | 11,169 | 11,287 | ECO 2's RTL synthesized for the equivalence proof; the layout keeps release 1.3's cells |
| nets rerouted against the frozen start | (release 1.2's start) | 33 | ECO 2's changed nets |
| GDS layers changed against release 1.3 | | M2 to M7, V1 to V6 | every changed net routed again in whole (run record sign-off 09) |

## Status

Release 1.4 is commit b2e91cb, signed off on `tic_lane` and `tic_top_eco2`
with nothing open (`signoff/pending` is empty). Release 1.3 is commit 81ff16c, release 1.2 commit ab0be3b,
release 1.1 commit 23218fc and release 1.0 commit a84ff20.

Closed:

* ECO 2 (`eco/`): `CTRL[2]` `cal_hold` and `ID` 0x71C0_0002, as patches on
  the RTL and bench that `make` applies to a copy; `rtl/`, `macros/` and
  `tb/` equal the lock. The bench's `cal_hold` run covers rounds held and
  resumed, the bit clear, the start, wait and restart procedure with the
  first start in each of 64 cycles of a round period, reads of `CTRL`, `ID`
  and a reset in mid-capture, and a fault that drops the grant gate fails
  it.
* The ECO is a stage on release 1.3's top as `make` rebuilds it, after a
  start check against release 1.3's hand-off manifest (12 of 12 files equal,
  GDS without their time fields, and the DEF against the committed one). It
  finds the nets it reads by their logic function, rewires 14 spares of four
  north-band groups and routes only the 33 changed nets. The frozen check
  keeps ports, pins, pin order, outline, base layers and the clock tree (the
  used spare flop excepted), with 0 cells added, removed, moved or resized.
* The scan check, flat timing and the spare check read the list of used
  spares with the fixes a layout holds, and each was seen failing on a used
  spare left off the list and on a listed spare still tied. The spare trial's
  DEF comparison is shared with the ECO and seen failing in tests.
* The scan dump runs with `cal_hold` set and a capture under way, and
  resumes exactly with the bit kept.
* Release 1.3's insertion delay and skew growth is traced to the tree's
  branch into the north band (two more buffer levels, +53.8 ps at SS) and a
  smaller root inverter (+10.1 ps), run record sign-off 09.
* The lane mux's `a2` mutant is caught again at FF (run 0, 1,121.3 ps
  against 1,981.6 ps), by a new test.
* Both levels keep their outline, pins and pin order, and every gap between
  two hard blocks of the top is at most 12 um.
* `make handoff` builds every view with the top from the ECO's database,
  the spare lists with the used spares marked, and a manifest.

Open or noted:

* The frozen check's start is each level's whole final DEF of the earlier
  release, committed compressed in `signoff/start`. A cut with only the die,
  rows and pins was refused by the sign-off command ("holds no cell").
* The timed mode-switch test of the lane mux's `a2` mutant at SS
  (`tests/test_checks.py`) still fails: release 1.3's hold buffers ahead of
  `b1` leave a 38 ps window of the `clk_b` phase in which the mutant shows
  at SS, and no run lands in it. It stays as a listed miss; the FF case
  catches the mutant. CI skips both, since they need a routed build.
* ECO 2's flop is on no scan chain, so scan can neither set nor observe
  `cal_hold` (a test gap). The ECO changes 12 masks (M2 to M7, V1 to V6),
  because every changed net is routed again in whole; holding the unchanged
  part of each net's wiring was not tried.
* The sign-off command pairs registers by name, so ECO 2's synthesized
  netlist gives the `cal_hold` register its spare's name for `equiv`, and
  `rtl` pairs it through random cycles (`[[retimed]]`).
* The bench's `cal_hold` run does not make a `LOAD` or store access between
  the two starts (finding C5 is covered by the interface note only), never
  saw a round under way at the first start, and covers one `cfg_clk` phase.
* Release 1.3's hand-off, against which the start check compares, is a
  rebuild of 81ff16c made at the start of this work; the release build's own
  folder was not kept.
* `shift_access` reaches the coefficient stores only through `INIT`. Loads,
  write-backs and the register port's accesses are not made while `scan_en`
  is high, nor is a capture readback.
* The scan dump check covers one dump point in mode A during a capture and a
  write-back, from a four-state start without cell delays. A dump taken
  during a mode switch resumes correctly but not cycle for cycle, because the
  sequencer's wait restarts while the mux status differs.
* The bench took 18.1 s (lane) and 19.8 s (top, ten runs) in sign-off 08,
  but 38.5 and 46.4 s in CI on c6e5cb2 with other runs sharing the cores.
  The bench is locked, and where its time goes was not profiled.
* The narrowest pulse is set by the join cell, which falls about 19 ps slower
  than it rises at SS.
* The top's global route exceeds the derated capacity in rows of the east
  channel at the SRAM and lane edges. It routes clean, but it has the least
  routing margin of the die (run record top 09).
* The lane is far smaller than first planned: 7,705 cells at the longest
  accepted differentiator (TAPS 39), so the whole block has about 92
  thousand placed instances. TAPS 39 needs a third future word, so the
  latency is 14 cycles.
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
mutants) on the lane, the top and ECO 2's top (`tic_top_eco2`, on the
patched copy of the RTL and bench), the model's and the project checks' own
tests, the lane's flow through placement and the spare stage with the
floorplan and scan check and an equivalence proof of the placed netlist,
and the early sign-off of both levels. `.ci/run` on a clean checkout of
b2e91cb with an empty HOME passed in 13.9 minutes on this machine, beside
the release bars of sign-off 09 (179 tests passed, 12 skipped); ECO 2's
mutants take most of the added time. Some tests of the
timed mode-switch, scan dump and scan enable checks need a routed build;
CI skips them and says so.

    make signoff

builds the lane, release 1.3's top and ECO 2 on it from a clean checkout
to GDS, runs the sign-off command on `tic_lane` and `tic_top_eco2`, the
start check (`make eco2-start`), and then the project's own checks
(`checks/`) on the lane and the ECO's layout, with the scan dump (with
`cal_hold` set), spare and scan enable checks and the duty-cycle report
(`make checks-release`). `make signoff-top` still signs off release 1.3's
top on its own, and `make eco2-layers` lists the GDS layers that the ECO
changed.
`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`. `make
release` then runs the release bars on the lane and the ECO, and `make handoff` writes the
views for chip integration to `build/handoff` with a manifest. `make lane`,
`make top` or a single stage (`make lane-spares`, `make top-cts`) build
parts of the layout. On a routed build, `make spare-trial` runs the
metal-only trial in `build/spare_trial`, `make duty-cycle` reports the rise
and fall arrivals of both core clocks at the nine clock muxes by stage, and
`make pictures` redraws the floorplan and congestion pictures in
`doc/images`.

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
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its studies |
| `tests/cases/` | test cases written by the model, and bad inputs of the project's checks |
| `constraints/` | SDC of each level in modes `func_a`, `func_b` and `shift` |
| `flow/` | layout scripts, one a stage, and their settings by level |
| `tools/` | synthesis script and the tools' make includes |
| `eco/` | ECO 2: patches on the RTL and bench, the metal-only stage and its start check |
| `checks/` | the project's own checks |
| `designs/` | design descriptions of each level |
| `signoff/` | sign-off configurations, locked limits, open items and the frozen starts |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface note, design review, integration notes |
