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

<img src="doc/images/tic_top.png" alt="tic_top floorplan" width="420">

Floorplan of `tic_top`, drawn from its final DEF by `make pictures`: the eight
lanes `u_lane0` to `u_lane7` stacked north to south, the four capture SRAMs on
the east spine, the two coefficient SRAMs in the north band, and the pin
groups on each edge (`adc_*` west, `cor_*` east, `cfg_*` north, `scan_*`
south). The die is 155.5 x 379.6 um.

The documents are in `doc/`: the specification, the interface note (ports,
registers and every collision), the design review and the integration notes.

## Targets and results

Figures are from sign-off 05, the release build: `make signoff` on a clean
checkout of bd22d7f, whose recorded figures make up release 1.0 (a84ff20),
then `make release` and `make handoff` on the same build. Both levels gave
SIGNOFF PASS and passed the release bars, and every project check passed.
The runs and their records are in `runs/` (sign-off 05).

| target | specification | measured | from |
|---|---|---|---|
| setup, SS, 5% OCV, func_a (30 ps uncertainty) | slack >= 0 | lane +41.8 ps (`u_coef.skew` to `u_corr.skew_high`), top +68.9 ps (`u_cal.gen_unit[1].negate` to `u_cal.est_q[58]`), flat +44.7 ps | sign-off slack; flat timing |
| setup, SS, func_b (38 ps) | slack >= 0 | lane +117.30 ps (`clk_sel` to `u_clk_mux.a1`), top +156.0 ps (`u_clk_mux.b2` to `u_clk_mux.a1`), flat +156.1 ps | sign-off slack; flat timing |
| setup, SS, shift (38 ps) | slack >= 0 | lane +117.31 ps (`clk_sel` to `u_clk_mux.a1`), top +156.0 ps (`u_clk_mux.b2` to `u_clk_mux.a1`), flat +156.1 ps | sign-off slack; flat timing |
| hold, SS and FF, every mode (8 ps) | slack >= 0 | lane +13.6 ps, top +13.5 ps, flat +13.4 ps (FF) | sign-off slack; flat timing |
| latency, input port to output port | at most 17 cycles | 14 cycles in both modes, RTL and netlist | bench; latency check |
| throughput | 8 samples a cycle | 8.0 | bench |
| clock skew within a lane | 80 ps | func_a 11.4 ps, func_b 11.4 ps (worst of SS and FF) | flat timing |
| skew between top and lane flops | 100 ps | func_a 42.6 ps, func_b 27.5 ps | flat timing |
| insertion delay, mode's clock port to any flop | 595 ps | func_a 479.6 ps, func_b 518.2 ps (SS, at the lanes' mux flops) | flat timing |
| lane utilization | 52% | 49.7% placed, 52.1% after tree and repair | floorplan check; sign-off placement |
| outline (goal) | lane 2,821 um2, top 59,039 um2 | 2,820.4 um2, 59,038.5 um2 | sign-off goals |
| top channels | at most 12 um | 7.56 um | floorplan check |
| SLVT share | at most 25% of cells | lane 0.0%, top 0.0% | SLVT check |
| static IR drop (lane 1%, top 2% of the 3%) | 3% per rail | lane 0.11%, top 0.79% | sign-off ir |
| mode switch under traffic | no pulse under 450 ps | 450.6 ps at SS (lane 5) and 477.8 ps at FF (routed netlists, SDF, 14 scenarios a corner) | timed mode-switch check |
| no unknown control output after reset | four-state run | every watched output known by cycle 100 | four-state check |
| scan shift | every chain | lane 2 x 832, top 16 x 966 to 967 flops intact | scan shift check |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | top 99.2% lines, 98.5% branches, 100% and 95% of mutants; lane 100%, 100%, 100% and 95% | sign-off coverage, mutants |
| lane cells | about 8,000 planned, at most 16,000 | 7,705 synthesized at TAPS 39, 8,808 placed | sign-off size, placement |
| top cells | about 12,000 planned, at most 24,000 | 11,281 synthesized, 18,780 placed (1,265 hold cells) | sign-off size, placement; run record top 08 |
| whole-block power at the workload (TT) | | 91.1 mW: lanes 34.4, top logic 3.7, SRAMs 52.9 (estimates) | sign-off power; integration notes |

In func_b and shift the worst setup path of each level is the same path, into
the first flop of side A of the clock mux, which runs on `clk_a` in every
mode, so the two modes read alike. SRAM power, and the timing of every path
into or out of an SRAM, rests on the kit's typical-only abstract models, so
those figures are estimates. The top's 91.1 mW counts each lane with its own
run's 4.30 mW, and the SRAMs with their Liberty figures (16.9 mW) plus the
specification's allowance (36 mW); the integration notes give the table.

## Status

Release 1.0 is commit a84ff20 (tag `v1.0`): the tree of the release build,
signed off at both levels with nothing open. `signoff/pending` was empty
there. After the release it gained one row of the project's own,
`bench_time`, which the sign-off command does not judge: the bench's time
is not yet well under 40 s (below).

Closed:

* Both levels pass the sign-off command and its release bars in every mode
  (`func_a`, `func_b`, `shift`) at the slow and fast corners, with extracted
  parasitics and 5% OCV, on the locked limits, and every project check passes
  on the same build.
* The flow has an ECO stage between detailed routing and the final stage. It
  mended a lane routed with a -25 ps hold margin (setup -25.8 to +19.5 ps,
  hold -18.8 to +20.2 ps, run record lane 07). On the release build it found
  nothing to fix at either level.
* `make handoff` builds every view for chip integration at both levels, with
  a manifest. The integration notes describe them and how to use them.
* The top's added cells are cut at their causes: the scan chains cross from
  the register port's clock tree to the core's once, setup repair touches
  only failing paths, hold repair may use delay cells, and the scan enable
  gets its own tree built by location, since the router's timer reads far
  too little slew on long resistive nets (run records top 07 and 08).
* RTL freeze is declared at commit eda6eed (the last change to `rtl/`).
  The outlines are: lane die 84.24 x 33.48 um (2,820 um2), core 82.08 x 32.40
  um; top die 155.52 x 379.62 um (59,039 um2), core 151.20 x 375.30 um.

Open or noted:

* The mode switch has 0.6 ps of margin at the slow corner (454.4 ps in
  sign-off 04). The narrowest pulse is the low phase of `clk_a` at a lane's
  mux, shortened by the rise and fall imbalance of the clock gate and the
  join cell. The lane is unchanged, so the loss comes from the top's new
  clock tree into the lanes, which was not traced further.
* The bench's nine runs took 42.6 and 43.2 s in the release run and 38.5
  and 46.4 s in CI on c6e5cb2, with the sign-off call's other items beside
  them. That is not well under the 40 s at which the sign-off command notes
  a slow bench (row `bench_time` in `signoff/pending`).
* The lane is far smaller than first planned: 7,705 cells at the longest
  accepted differentiator (TAPS 39). The specification's planned counts are
  the measured ones, so the whole block has about 90 thousand placed
  instances. TAPS 39 needs a third future word, so the latency is 14 cycles.
* Mutant survivors that the ports cannot show are listed in `tb/README.rst`:
  a reset synchronizer's first stage in one lane, and the `a2` term of side B
  of the lane clock mux, which the timed mode-switch check does not catch
  either (it shortens the switch's dead time from 1.69 to 1.07 ns).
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
mutants) at both levels, the model's and the project checks' own tests, the
lane's flow through global placement with the floorplan and scan check and an
equivalence proof of that netlist, and the early sign-off of both levels.
`.ci/run` on a clean checkout of c6e5cb2 with an empty HOME passed in 13.2
minutes on this machine with nothing else running (21.7 minutes for e81c3dc
with the release build's sign-off beside it).

    make signoff

rebuilds both levels from a clean checkout to GDS, the ECO stage included,
runs the sign-off command at each level and then the project's own checks
(`checks/`). `SIGNOFF_FLAGS=--record` records the figures in
`runs/signoff.csv`. `make release` then runs the release bars at both levels
on that build, and `make handoff` writes the views for chip integration to
`build/handoff` with a manifest. `make lane`, `make top` or a single stage
(`make lane-cts`, `make top-eco`) build parts of the layout.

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
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface note, design review, integration notes |
