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

<img src="doc/images/tic_top.png" alt="tic_top layout" width="180">

The documents are in `doc/`: the specification, the interface note (ports,
registers and every collision), the design review and the integration notes.

## Targets and results

Figures are from the sign-off runs of commit c0537c4 on a clean checkout
(`make signoff`), where both levels gave SIGNOFF PASS, and from the project's
own checks on the same build (`make checks`). The runs and their records are
in `runs/`.

| target | specification | measured | from |
|---|---|---|---|
| setup, SS, 5% OCV, mode A (30 ps uncertainty) | slack >= 0 | lane +41.8 ps, top +43.0 ps, flat +44.7 ps | sign-off slack; flat timing |
| setup, SS, mode B (38 ps) | slack >= 0 | lane +117.3 ps, top +157.9 ps, flat +157.8 ps | sign-off slack; flat timing |
| setup, SS, shift | slack >= 0 | lane +117.3 ps, top +157.9 ps | sign-off slack |
| hold, SS and FF, every mode (8 ps) | slack >= 0 | lane +13.6 ps, top +14.0 ps, flat +15.0 ps (FF) | sign-off slack; flat timing |
| latency, input port to output port | at most 17 cycles | 14 cycles in both modes, RTL and netlist | bench; latency check |
| throughput | 8 samples a cycle | 8.0 | bench |
| clock skew within a lane | 80 ps | 11.4 ps | flat timing |
| skew between top and lane flops | 100 ps | 26.7 ps | flat timing |
| insertion delay, clock port to any flop | 595 ps | 454.7 ps | flat timing |
| lane utilization | 52% | 49.7% placed, 52.1% after tree and repair | floorplan check; sign-off placement |
| top channels | at most 12 um | 7.56 um | floorplan check |
| SLVT share | at most 25% of cells | lane 0.0%, top 0.0% | SLVT check |
| static IR drop (lane 1%, top 2% of the 3%) | 3% per rail | lane 0.11%, top 0.79% | sign-off ir |
| mode switch under traffic | no pulse under 450 ps | narrowest 500 ps at all nine mux outputs, 22 runs | mode-switch check |
| no unknown control output after reset | four-state run | every watched output known by cycle 100 | four-state check |
| scan shift | every chain | lane 2 x 832, top 16 x 966 to 967 flops intact | scan shift check |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | top 99.2% lines, 98.2% branches, 100% and 95% of mutants | sign-off coverage, mutants |
| lane cells (plan) | about 24,000 | 7,705 synthesized at TAPS 39, 8,808 placed | sign-off size, placement |
| top cells (plan) | about 12,000 | 11,281 synthesized, 19,744 placed | sign-off size, placement |
| all placed instances (plan) | about 204,000 | 90,208 (eight lanes and the top, taps and fill aside) | sign-off placement |

SRAM power, and the timing of every path into or out of an SRAM, rests on the
kit's typical-only abstract models, so those figures are estimates; the top's
power of 91.3 mW includes 87.3 mW of SRAM estimates.

## Status

Closed:

* Both levels pass the sign-off command in every mode (`func_a`, `func_b`,
  `shift`) at the slow and fast corners, with extracted parasitics and 5% OCV,
  and every project check passes on the same build.
* RTL freeze is declared at commit eda6eed (the last change to `rtl/`).
  The outlines are: lane die 84.24 x 33.48 um (2,820 um2), core 82.08 x 32.40
  um; top die 155.52 x 379.62 um (59,039 um2), core 151.20 x 375.30 um. Later RTL
  changes need a reason from a report, a review or a failing test.

Open:

* The lane is far smaller than planned: 7,705 cells at the longest accepted
  differentiator (TAPS 39, chosen because it comes nearest the planned 24,000),
  against 6,541 at TAPS 23 and 7,017 at the planned 31. The planned sizes of
  the specification are corrected to the measured ones; nothing was padded,
  so the whole block has about 90 thousand placed instances instead of
  204,000. TAPS 39 needs a third future word, so the latency is 14 cycles
  rather than the plan's 13.
* The locked limits plan 48,000 cells a lane and 24,000 for the top, twice the
  specification's figures; this stands in `signoff/pending`.
* The bench's nine runs take about 40 s together, at the sign-off bench's
  limit of 40 s, so a loaded machine prints a note that mutants and gate-level
  runs slow down.
* Mutant survivors that the ports cannot show are listed in `tb/README.rst`:
  a reset synchronizer's first stage in one lane, and two clock mux terms
  (one needs a timed netlist simulation, the other a functional rule for
  `test_mode`, which the interface note now gives but the bench does not yet
  check).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants) at both levels, the model's and the project checks' own tests, the
lane's flow through global placement with the floorplan and scan check and an
equivalence proof of that netlist, and the early sign-off of both levels.

    make signoff

rebuilds both levels from a clean checkout to GDS, runs the sign-off command
at each level and then the project's own checks (`checks/`). `make handoff`
collects the views for chip integration, and `make lane`, `make top` or a
single stage (`make lane-cts`, `make top-route`) build parts of the layout.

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
