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

Floorplan of `tic_top` at release 1.2, drawn from its final DEF by `make pictures`: the eight
lanes `u_lane0` to `u_lane7` stacked north to south, the four capture SRAMs
in one column against the east edge, the two coefficient SRAMs above lane 0,
and the pin groups on each edge (`adc_*` west, `cor_*` east on M6 over the
SRAMs, `cfg_*` north, `scan_*` south). The die is 132.3 x 381.2 um, and every
channel between hard blocks is 2.4 to 11.9 um wide.

The documents are in `doc/`: the specification, the interface note (ports,
registers and every collision), the design review and the integration notes.

## Releases

| release | commit | what changed | sign-off run |
|---|---|---|---|
| 1.0 | a84ff20 | first signed-off design at both levels, ECO stage, hand-off views | sign-off 05 (build of bd22d7f) |
| 1.1 | 23218fc | top floorplan with every channel at most 12 um (die 59,039 to 50,438 um2); clock mux cells held and feeds built from inverters (narrowest mode-switch pulse 450.6 to 476.1 ps at SS) | sign-off 06 (build of 22442ff) |
| 1.2 | ab0be3b | ECO 1 on release 1.1's routed top: every SRAM chip enable gated with NOT `scan_en` (12 cells added, nothing else moved), so no SRAM is read or written during shift and a scan dump resumes exactly; the lane is release 1.1's | sign-off 07 (build of 1674250) |

Each release builds from its own commit with `make signoff`. From release 1.2
on, `make signoff` rebuilds release 1.1's top as the ECO's start and signs off
`tic_lane` and the ECO's top, `tic_top_eco1`; `eco/README.rst` describes the
ECO's patches, stage and checks.

## Targets and results

Figures are from sign-off 07, the release build of release 1.2: `make
signoff` on a clean checkout of 1674250, whose recorded figures make up
ab0be3b, then `make release` and `make handoff` on the same build. The
lane and the ECO's top gave SIGNOFF PASS and passed the release bars, and
every project check passed on the ECO's database. The runs and their records
are in `runs/` (sign-off 07).

| target | specification | measured | from |
|---|---|---|---|
| setup, SS, 5% OCV, func_a (30 ps uncertainty) | slack >= 0 | lane +41.7 ps (`u_diff.d` to `u_corr.skew_high`), top +52.0 ps (`u_lane4` to cap3's write port), flat +44.2 ps | sign-off slack; flat timing |
| setup, SS, func_b (38 ps) | slack >= 0 | lane +36.9 ps (`clk_sel` to `u_clk_mux.a1`), top +120.5 ps (`u_clk_mux.b2` to `u_clk_mux.a1`), flat +121.1 ps | sign-off slack; flat timing |
| setup, SS, shift (38 ps) | slack >= 0 | lane +37.7 ps, top +120.5 ps, flat +121.1 ps | sign-off slack; flat timing |
| hold, SS and FF, every mode (8 ps) | slack >= 0 | lane +15.0 ps, top +10.8 ps, flat +13.1 ps (FF) | sign-off slack; flat timing |
| `scan_en` to the six SRAM enable gates, shift, budget 0 to 2,000 ps | slack >= 0 | setup +6,454 ps (SS), hold +26.0 ps (FF), both edges | sign-off slack (shift) |
| latency, input port to output port | at most 17 cycles | 14 cycles in both modes, RTL and netlist | bench; latency check |
| throughput | 8 samples a cycle | 8.0 | bench |
| clock skew within a lane | 80 ps | func_a 14.3 ps, func_b 14.4 ps (worst of SS and FF) | flat timing |
| skew between top and lane flops | 100 ps | func_a 42.8 ps, func_b 38.1 ps | flat timing |
| insertion delay, mode's clock port to any flop | 595 ps | func_a 427.3 ps, func_b 425.6 ps (SS) | flat timing |
| lane utilization | 52% | 49.8% placed, 52.2% after tree and repair | floorplan check; sign-off placement |
| outline (goal) | lane 2,821 um2, top 52,000 um2 | 2,820.4 um2, 50,438.1 um2 | sign-off goals |
| top channels | every gap between hard blocks at most 12 um | 23 channels, 2.40 to 11.90 um | floorplan check |
| SLVT share | at most 25% of cells | lane 0.0%, top 0.0% | SLVT check |
| static IR drop (lane 1%, top 2% of the 3%) | 3% per rail | lane 0.13%, top 0.82% | sign-off ir |
| mode switch under traffic | no pulse under 450 ps (470 ps our own goal at SS) | 476.1 ps at SS (lane 0) and 492.5 ps at FF (routed netlists, SDF, 14 scenarios a corner) | timed mode-switch check |
| no unknown control output after reset | four-state run | every watched output known by cycle 100 | four-state check |
| scan shift | every chain | lane 2 x 832, top 16 x 966 to 967 flops intact | scan shift check |
| no SRAM access during shift | no chip enable high at a clock edge with `scan_en` high | none in the `shift_access` run on the ECO's RTL and final netlist; all six macros on release 1.1's | bench (ECO); `make eco1-assert-eco`, `eco1-assert-release11` |
| scan dump in test mode | resumes exactly | samples of 81,949 cycles, 1,024 capture words, 512 store entries and the coefficients equal the run without the dump; release 1.1's stores (276 of 512) and capture buffer (13 words) differ | scan dump check |
| ECO frozen table | placement, clock tree, pins, pin order, outline kept | 0 changes; 12 cells added, 0 removed, resized or moved; 70 nets routed again | sign-off frozen |
| cells added by the ECO (goal) | at most 12 (specification's bound) | 12: six `AND2x2`, six `INVx1` | sign-off goals |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | top (ECO's RTL) 99.2% lines, 98.8% branches, 100% and 95% of mutants; lane 100%, 100%, 100% and 95% | sign-off coverage, mutants |
| lane cells | about 8,000 planned, at most 16,000 | 7,705 synthesized at TAPS 39, 8,854 placed | sign-off size, placement |
| top cells | about 12,000 planned, at most 24,000 | 11,169 synthesized from the ECO's RTL, 19,772 placed (19,760 at release 1.1) | sign-off size, placement |
| whole-block power at the workload (TT) | | 91.6 mW: lanes 34.5, top logic 4.2, SRAMs 52.9 (estimates) | sign-off power; integration notes |

In func_b and shift the worst setup path of each level is a path into the
first flop of side A of the clock mux, which runs on `clk_a` in every mode,
so the two modes read alike. SRAM power, and the timing of every path into or
out of an SRAM, rests on the kit's typical-only abstract models, so those
figures are estimates. The top's 91.6 mW counts each lane with its own run's
4.31 mW, and the SRAMs with their Liberty figures (16.9 mW) plus the
specification's allowance (36 mW); the integration notes give the table.

Against release 1.1 (sign-off 06), these figures moved. Every other figure
in the table is the same to the digits given; the router moved a few wires
beside the new ones, and sign-off's worst hold moved from +10.754 to +10.763
ps and its worst setup from +51.985 to +51.988 ps.

| figure | 1.1 | 1.2 | reason |
|---|---|---|---|
| top placed cells | 19,760 | 19,772 | the ECO's six gates and six inverters |
| top cell area | 2,609.03 um2 | 2,609.82 um2 | the same twelve cells |
| top synthesized cells | 11,281 | 11,169 | synthesis of the ECO's RTL, which sign-off's equivalence uses as its reference; the layout keeps release 1.1's netlist |
| worst setup at the SRAM enable pins, func_a SS (router's timer) | +131.2 ps (cap2) | +88.5 ps (cap2) | the `AND2x2` takes 59.0 ps at the SRAM's pin, and the buffer ahead of it gains 12.3 ps on its now short net; the worst top path (+52.0 ps) is elsewhere |
| `scan_en` timed in shift | not timed | setup +6,454 ps, hold +26.0 ps | the ECO's shift constraints |
| top branch coverage | 98.5% | 98.8% | the bench's `shift_access` run |

The figures that moved from release 1.0 to 1.1 are in run record sign-off 06.

## Status

Release 1.2 is commit ab0be3b, signed off on `tic_lane` and
`tic_top_eco1` with nothing open (`signoff/pending` is empty). Release 1.1
is commit 23218fc, and release 1.0 is commit a84ff20.

Closed:

* ECO 1: each SRAM's chip enable is its release 1.1 enable AND NOT
  `scan_en`, made by a scripted stage on release 1.1's routed top database
  (`eco/`). Sign-off's frozen check finds placement, clock tree, pins, pin
  order and outline unchanged, with 12 cells added against the
  specification's bound of 12. The start check finds the rebuilt release
  1.1 top equal to release 1.1's hand-off (its GDS but for the stream's time
  fields). Both edges of `scan_en` are timed to the six gates at SS and FF.
* The bench's `shift_access` run and the scan dump check pass on the ECO and
  fail on release 1.1, its RTL and its final netlists (run record sign-off
  07). Sign-off's faults drop the gate at each macro in turn, and the bench
  catches every one.
* The lane and the ECO's top pass the sign-off command and its release bars
  in every mode (`func_a`, `func_b`, `shift`) at the slow and fast corners,
  with extracted parasitics and 5% OCV, on the locked limits, and every
  project check passes on the ECO's database. Release 1.1's top is not
  signed off again in each run; the start check shows it equal to the one
  that sign-off 06 passed.
* Every gap between two hard blocks of the top is at most 12 um, and the
  floorplan check measures each one by name (it fails on release 1.0's
  placement). The die is 50,438 um2 against the goal of 52,000 um2.
* The narrowest pulse at the nine clock muxes is 476.1 ps at SS and 492.5 ps
  at FF, against our goal of 470 ps and the limit of 450 ps. `make
  duty-cycle` gives each stage's share for both clocks (run record top 10).
* Detailed routing starts only when the global route's demand fits the
  tracks. The top's global route has gcells over the derated capacity (88 in
  the release build) and routes clean. Its congestion picture is
  `doc/images/tic_top_congestion.png` (run record top 09).
* `make handoff` builds every view for chip integration at both levels, with
  a manifest: the top's from the ECO's database, and the lane's, each equal
  to release 1.1's (the GDS but for its time fields). The integration notes
  describe them and how to use them.
* RTL freeze is declared at commit eda6eed (the last change to `rtl/`). The
  outlines are: lane die 84.24 x 33.48 um (2,820 um2), core 82.08 x 32.40 um;
  top die 132.30 x 381.24 um (50,438 um2), core 127.98 x 376.92 um.

Open or noted:

* The GDS files of a rebuild differ from release 1.1's in the time fields of
  the stream's library and structure records, which record when each was
  written, so their checksums differ. The start check compares them without
  those fields.
* `shift_access` reaches the coefficient stores only through `INIT`. Loads,
  write-backs and the register port's accesses are not made while `scan_en`
  is high, nor is a capture readback (`eco/README.rst`).
* The scan dump check covers one dump point in mode A during a capture and a
  write-back, from a four-state start without cell delays. A dump taken
  during a mode switch resumes correctly but not cycle for cycle, because the
  sequencer's wait restarts while the mux status differs.
* The bench took 22.3 s at both levels in sign-off 07 (the ECO's top runs
  ten, its own `shift_access` included), but 42.6 and 43.2 s in the release
  run of 1.0 and 38.5 and 46.4 s in CI on c6e5cb2, with other runs sharing
  the cores. The sign-off command notes a bench slower than 40 s. The bench
  is locked, so its time is taken up when it next changes. Where the time
  goes was not profiled.
* The narrowest pulse is set by the join cell, which falls about 19 ps slower
  than it rises at SS. The feeds now take -3.9 to +0.4 ps of the budget.
* The top's global route exceeds the derated capacity in rows of the east
  channel at the SRAM and lane edges, where the SRAMs' read ports, the lanes'
  estimates and the capture write data share 11.9 um. It routes clean, but
  it has the least routing margin of the die (run record top 09).
* The lane is far smaller than first planned: 7,705 cells at the longest
  accepted differentiator (TAPS 39). The specification's planned counts are
  the measured ones, so the whole block has about 90 thousand placed
  instances. TAPS 39 needs a third future word, so the latency is 14 cycles.
* Mutant survivors that the ports cannot show are listed in `tb/README.rst`:
  a reset synchronizer's first stage in one lane, and the `a2` term of side B
  of the lane clock mux, which the timed mode-switch check does not catch
  either.
* The router's timer misses slew on long resistive nets. Only sign-off shows
  such a miss, and the ECO stage cannot see one.
* The bench changes `test_mode` sooner after the resets fall than the
  interface note's procedure allows, so it checks a harsher case than the
  procedure itself.
* In flat timing the reset bound to the lanes' `rst_n` pins is not a valid
  endpoint and does not apply; the block-level sign-off times it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants) on the lane, release 1.1's top and the ECO's top (its patches
applied to a copy), the model's and the project checks' own tests, the lane's
flow through global placement with the floorplan and scan check and an
equivalence proof of that netlist, and the early sign-off of both levels.
`.ci/run` on a clean checkout of 678a10b with an empty HOME passed in 13.5
minutes on this machine with nothing else running (7.3 minutes for 721bc24 at
release 1.1, before the ECO's function checks joined it). Four tests of the
timed mode-switch check and three of the scan dump check are skipped there,
as they need a routed build, and say so.

    make signoff

rebuilds the lane, release 1.1's top and ECO 1 on it from a clean checkout to
GDS, runs the sign-off command on `tic_lane` and `tic_top_eco1`, checks that
the ECO started from release 1.1's top, and then runs the project's own
checks (`checks/`) on the ECO's database with the ECO's demonstrations
(`make checks-eco1`). `SIGNOFF_FLAGS=--record` records the figures in
`runs/signoff.csv`. `make release` then runs the release bars on both, and
`make handoff` writes the views for chip integration to `build/handoff` with
a manifest. `make signoff-top` signs off release 1.1's top on its own. `make
lane`, `make top`, `make eco1` or a single stage (`make lane-cts`, `make
top-eco`) build parts of the layout. On a built layout, `make duty-cycle`
reports the rise and fall arrivals of both core clocks at the nine clock
muxes by stage, and `make pictures` redraws the floorplan and congestion
pictures in `doc/images`.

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
| `checks/` | the project's own checks |
| `eco/` | ECO 1: patches on the RTL, bench, SRAM models and shift constraints, the ECO stage and its checks |
| `designs/` | design descriptions of each level and of the ECO's top |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface note, design review, integration notes |
