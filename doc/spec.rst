Browallia-TIC specification
===========================

Browallia-TIC corrects the timing skew, gain and offset of an 8-way
time-interleaved ADC. Eight 12-bit samples arrive every core cycle, 8 GS/s at
1 GHz in mode A and 6.4 GS/s at 800 MHz in mode B, and eight corrected 14-bit
samples leave 14 cycles later. The block is built on ASAP7 as two levels.
``tic_lane`` corrects one sub-ADC and is hardened once and placed eight times
(``u_lane0`` to ``u_lane7``). ``tic_top`` holds the sample spine, the capture
buffer, the calibration engine, the register port and six SRAMs.

The ports, registers, number formats, latency and the outcome of every
collision are given in the Browallia-TIC interface note. This note gives the
structure behind them.

Data flow
---------

* The top registers the converter word every cycle (``top_in``). An invalid word
  is registered as zeros. A second register holds the previous word.
* For lane ``k`` the top forms ``smp_data`` from the two registers: slot ``j``
  holds interleaved sample ``8t + k - 7 + j``, so the lane's own sample is in
  slot 7. All eight lanes then run the same netlist.
* Each lane keeps the words that its window spans. ``TAPS`` is 39, set at the
  first synthesis as the length that comes nearest the planned lane size, so
  the window reaches 19 samples either side and needs three future words. A
  length of 33 or less would need two and give one cycle less.
* The differentiator pre-subtracts the 19 antisymmetric pairs, multiplies each
  difference by its constant as a sum of shifted terms, and adds the terms in a
  carry-save tree with one final adder.
* The correction takes the skew product and the Farrow subtraction, then the
  offset subtraction and the gain product, then rounding and saturation.
* The lane's estimator takes the lane's own corrected output, the preceding
  channel's corrected output (``nbr_data``) and the block marker.
* The top registers all eight corrected samples and ``cor_valid`` in its output
  register, feeds each lane its neighbour, and writes the capture buffer.

Pipeline
--------

Edge numbers count from the edge at which the top input register takes a word.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 0
     - top input register, previous-word register
     - ``top_in``
   * - 1
     - lane input register
     - ``lane_window``
   * - 2 to 4
     - three future words arrive; the window is complete after edge 4
     - ``lane_window``
   * - 5
     - pre-subtracted pairs, own sample
     - ``lane_diff``
   * - 6
     - carry-save tree, reduced to four rows
     - ``lane_diff``
   * - 7
     - rest of the tree and final add, derivative ``d``
     - ``lane_diff``
   * - 8, 9
     - skew product in two halves, then ``v = 16x - e - offset`` as one sum
     - ``lane_corr``
   * - 10, 11
     - gain product in two halves, then the rounded quotient
     - ``lane_corr``
   * - 12
     - saturate, bypass, lane output register
     - ``lane_corr``
   * - 13
     - top output register
     - ``top_out``

The downstream device samples the word at edge 14, which is the latency of 14
cycles. The bound is 17. We keep the three spare cycles for timing fixes that a
placed path justifies, one at a time.

Estimators
----------

The estimator takes ``z`` from the lane output register. ``nbr_data`` is
registered at the lane edge and ``z`` is delayed by one cycle to meet it. The
notch and the squares follow in registered stages. The sums of squares are wide
(42 and 46 bits), so each is kept as a 16-bit low part and an upper part. The
low part's carry is registered and enters the upper part one cycle later. No
adder in a one-cycle loop is then wider than 32 bits, and no precision is lost,
so small signals still give a nonzero estimate.

``est_dump`` is sampled with the word and travels along the valid pipeline to
the estimator. When it arrives the sums, including that cycle's sample, are
moved to the hold registers divided by ``2^K``, and the sums restart. The top
sends one ``est_dump`` with ``smp_valid`` low when it enters ``RUN``, which
clears the sums of the previous stream; that first block is not used.

The top counts the valid words that it sends in ``RUN`` and marks every
``2^K``-th one with ``est_dump``. It takes ``K`` from ``BLOCK`` at the start of
each block and passes it to ``ctl_block_k`` 24 cycles after the block's marker,
when the lanes have taken the previous block's division, so a change of
``BLOCK`` applies cleanly to the next whole block.

Calibration engine
------------------

The engine keeps a shadow of every lane's gain, offset, skew and integrator
state. Each round it reads the three estimates of all eight lanes through
``est_sel`` (eight words at a time), computes the means, signs, updates and
re-centring of the interface note, writes the changed coefficients to each lane
over its own ``cal_*`` bus, and writes the active band's eight entries back into
the active mode's store. A round starts 24 cycles after a block's marker and
ends within 64 cycles, before the next block (at least 64 samples) ends.
From release 1.4, while ``cal_hold`` is set, a block whose round would be
granted during a capture gives none (see ECO 2).

The eight signs of a round need not add to zero, so without re-centring the
mean coefficient would wander as a random walk. Re-centring after every round
holds each eight-lane mean within one LSB of nominal.

Coefficient stores and capture buffer
-------------------------------------

Each coefficient store is one ``fakeram7_128x64`` behind the wrapper
``tic_sram_coef``: entry ``band * 8 + lane``, 16 band plans of eight lanes. Store
A serves mode A and store B mode B. After reset both are written with nominal
entries, 128 cycles, before the port can reach them. The capture buffer is four
``fakeram_256x128`` behind ``tic_sram_cap``, one 128-bit word a cycle and 256
words a macro, addressed as one memory of 1,024 words.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk_a``
     - 1.000 ns
     - converter clock divider, mode A
   * - ``clk_b``
     - 1.250 ns
     - second divider output, mode B, asynchronous to ``clk_a``
   * - ``cfg_clk``
     - 20 ns
     - control processor, asynchronous to all
   * - ``scan_clk``
     - 10 ns
     - tester, shift only

Each of the nine core clocks (one in the top, one in each lane) comes from its
own ``tic_clk_mux``:

* Side A has two flops on ``clk_a``. The first takes
  ``~sel & ~b1 & ~b2``, where ``sel`` is the select and ``b1``, ``b2`` are
  side B's flops. The second enables an ICG on ``clk_a``. Side B is the mirror.
* Because each side looks at both flops of the other side, a side that has
  started to turn on blocks the other side even if the select reverses in the
  middle of a switch. The output never shows a pulse shorter than a phase of
  either input clock (500 ps and 625 ps).
* ``sel`` is the registered clock select ANDed with the raw ``rst_n``, so a
  core reset requests ``clk_a`` at once and the mux goes there by an ordinary
  switch. No mux flop has a reset.
* A third ICG passes ``scan_clk`` while ``test_mode`` is high, and
  ``test_mode`` closes the A and B gates. An OR cell joins the three gated
  clocks.
* Side B's second flop is the mux's status, which the top's sequencer reads
  through a synchronizer to know that its own mux has switched.

The register port's side has one functional clock, so ``tic_test_clk_mux``
serves it: two ICGs, ``cfg_clk`` behind ``~test_mode`` and ``scan_clk`` behind
``test_mode``, joined by an OR cell, with no flops.

The mode sequencer holds the lanes' inputs low, drains the pipeline, drives the
new select to all nine muxes, waits for its own mux and then for the slowest
lane's, loads the new mode's coefficients and waits for software to confirm the
converter's rate. Each mux switches in at most 2.5 cycles of the old clock plus
3 of the new one, under 10 ns. The nine muxes take the select through their own
synchronizers, so they finish within one old and one new cycle of each other
(2.25 ns). After its own mux reports, the sequencer's status synchronizer adds
2 cycles, and it then waits 8 more, which covers the spread and the difference
in insertion delay between top and lanes with margin.

Every phase of ``clk_a`` and ``clk_b`` shrinks on its way from the port to a
mux output, because cells rise and fall at different speeds. The 450 ps bound
on the narrowest pulse leaves 50 ps of this at SS, and we keep at least 20 ps
of it unused (narrowest phase at least 470 ps at SS):

* The mux keeps the cells that its RTL instantiates (``ICGx1_ASAP7_75t_R`` and
  ``OR3x1_ASAP7_75t_R``), held from resizing in layout. The join falls about
  19 ps slower than it rises at SS; an ``OR3x4`` falls 32 ps slower.
* The feeds from the clock ports to the nine muxes are built from inverters,
  so rise and fall alternate at every stage. Their delay is set by the
  balance against the top's core tree.
* ``make duty-cycle`` reports each stage's share for both clocks at SS and
  FF (run record top 10).

In timing analysis each mode keeps ``clk_a`` and ``clk_b`` defined at their own
periods, since every mux's flops run on them. Case analysis 0 on the enable of
the unselected clock gate picks the mode's clock inside a level. At the top,
case analysis 0 on the lane clock pins of the unused clocks does the same for
the lanes. We use no clock groups between ``clk_a`` and ``clk_b``, because they
would remove the bound on the crossings into each mux.

Resets
------

``rst_n`` resets the core. It reaches each lane and the top raw, and each level
has its own ``tic_rst_sync`` on its core clock, which asserts at once and
releases after two edges. Core registers use the synchronized reset
synchronously, so that scan flops without a reset pin serve every register.
Datapath registers that only carry samples have no reset, because the valid
pipeline qualifies them, except the top output register, which clears to 0.
``cfg_rst_n`` resets the register port's own side in the ``cfg_clk`` domain.
The reset lengths and their effects are in the interface note.

Register port crossing
----------------------

The port side in the ``cfg_clk`` domain registers the request, and if the core
is ready it latches address, direction and data and raises ``go``. The core
side synchronizes ``go``, performs the access once, holds the read data and
raises ``done``. The port side synchronizes ``done``, registers the read data,
raises ``cfg_ack`` and lowers ``go`` once ``cfg_req`` falls. The core lowers
``done`` when it sees ``go`` low. A new request is taken only with ``done``
seen low. Address, data and read data are held stable while they cross, so they
need no synchronizer. The core's synchronized reset reaches the port side
through a synchronizer as the core ready flag.

Scan
----

Every flop but those of the clock muxes and reset synchronizers is a scan flop.
Each lane has two chains and the top sixteen; top chain ``2k + c`` runs through
the top's own flops and then lane ``k``'s chain ``c``. The scan ports are in the
RTL of both levels, with the outputs tied low until the chains are stitched.

The spare flops are the one exception. Each is a scan flop (``SDFHx1``) on no
chain, and its clock pin is tied low, so it has no clock (see Spare cells).
The floorplan check's chain item and flat timing read the spare list of each
level, exclude exactly the spare flops listed there and count them, and still
fail on any other flop that is off a chain or unclocked. From release 1.4 one
spare flop of the top holds ``CTRL.cal_hold`` (see ECO 2). It is clocked and
still on no chain, and the checks know it from the list of used spares as a
clocked register off the chains.

Floorplan
---------

The lane core is sized from the cell area after scan, as
``area x 1.08 / 0.52``, at an aspect of 1:2.5 (height to width), with inputs on
the west edge and outputs on the east. Lanes route M1 to M6 with their power on
M6, the top routes up to M7, and M8 and M9 carry the top's power.

Every gap between two hard blocks of the top is a channel of at most 12 um:
lane and lane, the lane column and each capture SRAM, two SRAMs, and lane 0
and each coefficient store. The floorplan check measures each of them by
name.

* The lanes stack north to south in one column, ``u_lane0`` at the north,
  7.56 um apart. The inter-lane channels carry ``nbr_data`` back to the next
  lane's west edge.
* The west spine (15.1 um) holds the input registers by the ``adc_*`` pins at
  mid-height and the clock feeds.
* The east channel (11.9 um) holds the output registers, the neighbour feed
  and the capture logic. The four capture SRAMs stand in one column against
  the east edge, 2.4 um apart, pins facing west. The ``cor_*`` pins are on M6
  at mid-height, so the corrected samples pass over the SRAMs, which block M4
  and below.
* The two coefficient stores stand 9.7 um above the east end of lane 0 and
  10.6 um apart, both facing west, so that store B faces the top capture SRAM
  across the east channel. The register file and the calibration engine fill
  the north band beside and above them under the ``cfg_*`` pins.
* The north band is 47.52 um tall. Release 1.1 sized it from the measured
  cell area of the register file and the calibration engine, scan flops
  included (1,474 um2), at 40%, plus the rows that the stores and the top
  capture SRAM take.

The top's die is 132.30 x 381.24 um (50,438 um2) and its core 127.98 x
376.92 um. From release 1.3 the die, the core and the north band are fixed
figures, those of release 1.2, and the floorplan no longer sizes the band
from the synthesized area. ECO 1's gates in the RTL change that area, and a
band one 2.16 um step taller or shorter would move the die and every pin.
The sign-off of each level keeps its ports, pins, pin order and outline
frozen against release 1.2's final layout (the lane's is release 1.1's).

The readback multiplexer of the capture buffer is placed with the register
port, so the SRAMs' read ports, the lanes' estimates and the capture write
data share the east channel. Its global route exceeds the derated capacity
in rows at the SRAM and lane edges, but its demand fits the tracks and it
routes clean (run record top 09).

.. image:: images/tic_lane.png

The picture shows the lane's die and core outlines, its placed logic cells,
the pin groups on the west and east edges and the cells of ``u_clk_mux`` and
``u_rst_sync``, drawn by ``make pictures`` from the final DEF of the lane's
layout build.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
     - plan
   * - cells
     - lane 24,000, top 12,000 in the first plan
     - measured at the first synthesis as 7,017 a lane at ``TAPS`` 31 and
       7,705 at 39, the nearest accepted length, and 11,281 in the top; the
       planned size is corrected to these figures, with nothing padded
   * - spine path, top register to lane register
     - 1 cycle
     - up to 300 um from the mid-height registers, about 300 ps of wire and
       buffers
   * - insertion delay, clock port to any flop
     - 595 ps
     - about 170 ps to a lane pin, 250 ps in the lane
   * - skew
     - 80 ps in a lane, 100 ps top to lane, both modes
     - top tree balanced to the lane's pin-to-flop latency
   * - SLVT
     - at most 25% of cells
     - LVT and RVT first, SLVT on critical paths only
   * - IR drop
     - 3% per rail
     - 1% in the lane, 2% in the top
   * - SRAM power
     - 8 mW a 256x128, 2 mW a 128x64
     - estimates

ECO 1: no SRAM access during shift
----------------------------------

At release 1.1 the enables of the six SRAMs are decoded from scan flops
(``macro_en`` in the capture unit and ``store_ce`` in the calibration engine),
so a shift enables the SRAMs at random. It writes random words at random
addresses, a scan dump in test mode cannot resume because the stores and the
capture buffer do not come back with the flops, and the SRAMs add their
access power to every shift edge.

Each SRAM's chip enable is therefore its release 1.1 enable AND NOT
``scan_en``, at all four capture SRAMs and both coefficient stores. Write
enable, address and data are unchanged, since a macro does nothing with its
chip enable low. With ``scan_en`` low the SRAMs work as before, in functional
use and in the capture cycles of a scan test. The gate is on the ``en`` input
of each SRAM wrapper instance in ``top_cap`` and ``top_cal``, and the capture
unit has a ``scan_en`` input.

Release 1.2 made this change as an ECO on release 1.1's routed top database.
Release 1.1's sources stayed as they were, and the changes to the RTL, the
bench and the shift constraints were patches applied to a copy. A scripted
stage placed six ``AND2x2`` and six ``INVx1`` beside the macros, took the
inverters' input from the trunk of the shift enable tree, and moved or
resized no other cell. The lane was release 1.1's.

From release 1.3 the gate is in the RTL, and the flow builds both levels
from it, so the RTL, the netlists and the layout agree without patches. The
behaviour is that of release 1.2. Synthesis may merge the gates into the
enable decode. Release 1.2 still builds from its own commit.

Timing. In ``func_a`` and ``func_b`` ``scan_en`` is 0 by case analysis, so
each enable path gains one gate. In ``shift`` ``scan_en`` is an input on
``scan_clk`` with the scan ports' budget of 0 to 2,000 ps, and both of its
edges are timed to the six chip enables, setup and hold at SS and FF.
Rising, it must close every enable before the first shift edge at its SRAM.
Falling, it must open none before that edge's hold time at the SRAM has
passed.

The shift mode's constant 1 therefore cannot sit on ``scan_en`` itself. It
sits on the shift sinks, which are the ``SE`` pins of the scan flops and
clock gates and the lanes' ``scan_en`` pins. The shift constraints find them
as the pins on ``scan_en``'s fan-out that are an ``SE`` pin or a lane's
``scan_en``. This query matches from synthesis on, before the shift enable
tree exists, whatever cells synthesis and the tree put between the port and
the sinks.

Release 1.2 put the constant on the outputs of the tree's leaf buffers
(``scan_en_leaf*``), which suited an ECO whose inverters hung on the trunk.
In a rebuild the tree builder gives every reader of ``scan_en`` a leaf, the
gates included, so the constant on the leaves would hold every chip enable
at 0 in ``shift``. No path from ``scan_en`` would reach an SRAM, and sign-off
would pass with nothing to report. ``make check-scan-en`` therefore fails
unless each of the six chip enables has a timed path from ``scan_en`` in
``shift`` at both corners, and ``make check-scan-en-leaves`` shows it failing
with the constant on the leaves.

Verification. Equivalence holds ``scan_en`` at 0, where the gate cannot be
seen, so it proves only that functional use is unchanged. The shift
behaviour rests on simulation:

* The SRAM models fail a run when a chip enable is high at a clock edge
  while ``scan_en`` is high. The macros have no ``scan_en`` pin, so the
  models read it from the bench's package ``tic_tb_scan_pkg``. Every other
  simulation that compiles the models (scan shift, scan dump, mode switch,
  four-state start and the checks' own tests) compiles a one-package file of
  its own ahead of them and drives its ``scan_en`` from its stimulus, so its
  shifts are checked for SRAM accesses as well.
* The bench run ``shift_access`` raises ``scan_en`` while the capture unit
  and the calibration engine would access all six SRAMs, in RTL and netlist
  runs.
* The top's sign-off applies six faults to the RTL, each of which drops one
  macro's gate, and ``shift_access`` must catch every one.
* The scan dump check shifts every chain of the final netlists out and the
  same state back in during a capture and a store write-back in test mode,
  and compares the run with the same run without the dump.

On release 1.2, ``shift_access`` and the scan dump were also seen to fail on
release 1.1's RTL and netlists (run record sign-off 07).

Spare cells
-----------

From release 1.3 both levels carry groups of spare cells, so that a logic fix
of a few gates after tape-out is a change of metal and via layers only.
Releases 1.0 to 1.2 carry none, and ECO 1's twelve cells took sites from the
fill, which changed the base layers.

A group holds what a typical fix needs: a two-input function of either
polarity, a 2:1 select, one register bit and one stronger driver. Every cell
is RVT, like most of the logic. Each is named ``spare_<group>_<role>``.

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - width (um)
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2xp5_ASAP7_75t_R``
     - 0.216 each
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2xp33_ASAP7_75t_R``
     - 0.216 each
   * - ``inv_0``, ``inv_1``
     - ``INVx1_ASAP7_75t_R``
     - 0.162 each
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 0.486
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - 0.378
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1.350
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 0.162

A group is nine logic cells and the tie cell, 3.56 um of row or 0.96 um2.

* Every input of a group, the flop's ``CLK``, ``D``, ``SI`` and ``SE``
  included, is tied to the group's ``TIELOx1``, and every output is open.
* A group therefore has no timing path and does not switch, and it is not in
  the equivalence compare.
* The flop is outside the clock tree, since a tied clock pin is no sink, and
  outside the scan chains (see Scan).

Placement. The stage ``3_spares`` inserts the groups after placement, once
the logic is legalized and the chains are stitched, and before the clock
tree:

* Each group goes on free legal sites inside the logic that it would serve,
  never in a channel that carries only wires.
* Every spare cell is placed FIRM, so that no later legalization moves it.
  The gates and the tie cell are also dont_touch, so that repair neither
  removes nor resizes them. The flop is held by its firm placement alone,
  because a dont_touch flop stops the tree builder.
* Fill goes in around the groups as usual.
* The plan of each level's groups is ``flow/<level>/spares.txt``. The stage
  writes the spare list ``spares.csv``, which gives each spare cell's
  instance, cell, group, region, position and orientation.

The lane's logic follows the data flow from west to east. It has six
groups, two in each of three regions, one in the north half of the strip and
one in the south, so each group serves about a sixth of the core (about 27 x
16 um):

.. list-table::
   :header-rows: 1

   * - groups
     - region
     - logic served
   * - ``wd_n``, ``wd_s``
     - west
     - window and differentiator (``u_window``, ``u_diff``)
   * - ``cor_n``, ``cor_s``
     - middle
     - correction (``u_corr``)
   * - ``est_n``, ``est_s``
     - east
     - estimator and outputs (``u_est``, ``u_coef``)

The top has 24 groups, shared between its three regions of logic in
proportion to the cells that each holds:

.. list-table::
   :header-rows: 1

   * - groups
     - region
     - logic served
   * - ``band_NN``
     - north band
     - register port, mode sequencer, calibration engine (``u_regs``,
       ``u_mode``, ``u_cal``)
   * - ``west_NN``
     - west spine
     - input registers and broadcast (``u_in``)
   * - ``east_NN``
     - east channel
     - output stage, capture unit, neighbour feed (``u_out``, ``u_cap``)

The groups add:

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - area (um2)
     - share
     - placed utilization with the spares
   * - ``tic_lane``
     - 6
     - 60
     - 5.8
     - 0.22% of the core (2,659 um2)
     - 50.0% (49.8% without them), sign-off 08
   * - ``tic_top``
     - 24
     - 240
     - 23.1
     - 1.2% of the top's 20,176 placed cells
     - 65.2% (65.1% without them), sign-off 08

What spares cannot do:

* The lane has no spare ports, so a fix that crosses the lane boundary needs
  new base layers.
* No group holds a clock gate, so a fix that needs one or a new clock needs
  new base layers, as does a fix larger than the groups near it.
* A spare flop used in a fix is on no chain. Hung on a core clock leaf, it
  runs on ``scan_clk`` in test mode, so it must take its scan enable from
  the nearest ``scan_en`` leaf and its scan input from its own state through
  a spare inverter (the flop has only ``QN``). Otherwise it loads functional
  data at every shift edge, and a scan dump no longer resumes. The
  integration notes give the connection.

``make check-spares`` lists every group with its cells, its place and the
region that it serves. It fails when a group is missing or incomplete,
stands in a channel that carries only wires or away from its logic, or has
a cell moved, resized or removed since insertion, an input not tied or an
output connected. A spare named in the committed lists of used spares
(``flow/tic_lane/spares_used.csv``, ``flow/tic_top/spares_used.csv``) may
have its connections changed, and nothing else.

ECO 2: calibration held during a capture
----------------------------------------

Release 1.4 adds one register bit, ``CTRL[2]`` (``cal_hold``). While it is
set, a block whose round would be granted during a capture gives no round,
so that software can take 1,024 words corrected with one set of
coefficients without clearing ``CAL_EN`` around every capture. ``ID`` reads
a new revision of the register map. The function and the capture procedure
are given in the interface note's section "Calibration held during a
capture".

In the RTL, ``top_regs`` gets ``ctl_cal_hold``, reset 0, written and read at
``CTRL``, and the new ``ID`` value. ``top_cal`` gets the inputs ``cal_hold``
and ``cap_busy`` and gates ``round_fire`` with ``!(cal_hold && cap_busy)``.
``rtl/`` stays release 1.3's. The change is the patch ``eco/rtl.patch``,
which ``make`` applies to a copy, as release 1.2 did with ECO 1.

The change is made as a metal-only ECO on release 1.3's routed top. It uses
spare cells only. No cell is added, removed, moved or resized, fill
included, so release 1.3's base layers are kept and only metal and via masks
change. The lane is release 1.3's.

* The ECO stage starts from release 1.3's routed top, rebuilt by ``make``
  from the same commit. A start check shows that the rebuilt top equals
  release 1.3's hand-off before anything is changed.
* A committed gate-level patch, a Tcl stage, names each spare that it uses
  (``spare_<group>_<role>``), cuts its inputs from the tie net and wires it
  to nets found by query from their function, never by the net names that
  synthesis gave. It uses groups of the north band next to the logic that it
  changes. The used spares go into ``flow/tic_top/spares_used.csv``.

The register bit is a spare ``SDFHx1``, built like ``CTRL[1:0]``:

* Its clock is the ``CTRL`` flops' own clock net, the register file's gated
  clock, which runs only on a write or in reset, found from those flops. The
  other leaves near them are free-running or gated for other work (rounds,
  estimates, shadow, bus). On a leaf gated for rounds a write of ``CTRL``
  while the engine is idle would give no edge, and on a free-running leaf
  with the decode as its strobe a read of ``CTRL`` would load bit 2 of the
  read's write data.
* Its data input is that of the ``CTRL`` flops for bit 2: 0 in reset,
  ``cmd_wdata[2]`` when the address decode selects ``CTRL``, else its own
  value. ``SDFHx1`` has no reset pin and only ``QN``. An ``AO22`` takes the
  decode with ``cmd_wdata[2]`` and the inverted decode with the bit, a
  ``NAND2`` gates it with the synchronized reset (active low) and an
  inverter restores the polarity, so the flop stores the bit itself, as the
  RTL's register does, and a second inverter turns ``QN`` into
  ``cal_hold``. A flop that stored the inverse (the ``NAND2`` alone) would
  save a cell, but the sign-off command's equivalence does not pair a
  register with its inverse.
* Its ``SE`` comes from the nearest ``scan_en`` leaf and its ``SI`` from its
  own state, the output of the inverter on ``QN``. With ``scan_en``
  high it takes its own value at every shift edge, so a scan dump resumes
  with the bit unchanged. Its ``SE`` pin is on ``scan_en``'s fan-out, so the
  shift constraints hold it at 1 like every other shift sink.
* The flop is on no chain, so scan can neither control nor observe it. This
  is a test gap of release 1.4.

The rest of the patch:

* Read path. The read data register (``core_rdata``) takes its new value
  when an access completes. For bit 2 its input is ORed (an ``AO22`` with
  its inputs paired) with ``exec`` AND the ``CTRL`` address AND no answer
  from the engine or the capture unit AND ``cal_hold`` (two ``NAND2`` and a
  ``NOR2``). Before the change that input is 0 whenever the term is 1, so
  the OR changes nothing else.
* ``ID``. Synthesis shares the address terms of the read mux, so bit 0 of
  ``ID`` cannot be cut out. The change is made at the inputs of
  ``core_rdata[1:0]``: a ``NAND2`` forms NOT (``exec`` AND an ``ID`` read),
  an ``AO22`` ANDs bit 0 with it, and an inverter and a ``NAND2`` OR bit 1
  with an ``ID`` read.
* Round grant. The inverted grant of the marker timer, which feeds every
  use of the grant in the engine, is ORed with ``cal_hold`` AND ``busy`` in
  an ``AO22``. ``busy`` also drives the capture SRAMs' write enable, so a
  long branch on its x1 output would slow the capture unit's own paths,
  which no repair may fix. In release 1.3's placement the busy flop lies in
  the north band, and the gate takes ``busy`` from its net where it feeds
  the band's read mux, 40 um from the flop.

The nets that the patch reads are found by their logic function. A script
simulates every combinational net of the start's netlist with random and
address-biased register values against each function written from the RTL,
and the stage takes, of the nets that match, the copy nearest to the spare
that reads it. Each function takes the free north-band group nearest to the
registers it changes.

Routing and timing:

* Only the changed nets are routed: incremental global route, the changed
  nets' old wires removed, then detailed route. The router may move a
  neighbour's wire, and the run record lists what moved.
* An antenna violation is fixed by the route (a layer jump), not by a diode,
  which would add a cell.
* No repair runs, because repair adds or resizes cells. Every new path must
  close with the project's margins in every mode at SS and FF as wired. If a
  path misses, the fix is another choice of spares or wiring. If no choice
  closes it, the ECO is not metal-only, and the run record says so with the
  figures. The target is not eased.

The sign-off configuration is ``tic_top_eco2``, on its own copy of the top's
limits. Its ``files.synth`` is the patched RTL synthesized, with the ``cal_hold``
register given its spare's name, because the command pairs registers by
name. ``equiv`` proves the ECO netlist against it, and ``rtl`` checks
against the patched RTL, where that one register's pairing rests on random
cycles (``[[retimed]]``). Its
``[frozen]`` table keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``base_layers`` and ``clock_tree`` against release 1.3's routed top, with
the used spare flop excepted from the tree and its reason given. Its
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
are all 0.

Spares used
~~~~~~~~~~~

Each spare cell that ECO 2 uses, with its role in the change (sign-off 09):

.. list-table::
   :header-rows: 1

   * - group
     - role
     - cell
     - function
   * - band_04
     - flop
     - ``SDFHx1``
     - the ``cal_hold`` register
   * - band_04
     - ao22
     - ``AO22x1``
     - next value: ``cmd_wdata[2]`` on a ``CTRL`` write, else the bit
   * - band_04
     - nand2_0, inv_1
     - ``NAND2xp5``, ``INVx1``
     - reset gate of the data input
   * - band_04
     - inv_0
     - ``INVx1``
     - ``cal_hold`` from ``QN``, and the flop's scan input
   * - band_12
     - nand2_0, nand2_1, nor2_0
     - ``NAND2xp5``, ``NOR2xp33``
     - a completed local read of ``CTRL`` with ``cal_hold`` set
   * - band_12
     - ao22
     - ``AO22x1``
     - ORs it into read data bit 2
   * - band_10
     - nand2_0
     - ``NAND2xp5``
     - NOT (``exec`` AND an ``ID`` read)
   * - band_10
     - ao22
     - ``AO22x1``
     - clears read data bit 0 on an ``ID`` read
   * - band_10
     - inv_0, nand2_1
     - ``INVx1``, ``NAND2xp5``
     - sets read data bit 1 on an ``ID`` read
   * - band_00
     - ao22
     - ``AO22x1``
     - round grant held while ``cal_hold`` and ``busy``
