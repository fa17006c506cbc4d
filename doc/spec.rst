Browallia-TIC specification
===========================

Browallia-TIC corrects the timing skew, gain and offset of an 8-way
time-interleaved ADC. Eight 12-bit samples arrive every core cycle, and eight
corrected 14-bit samples leave 14 cycles later. At the standard speed grade
that is 8 GS/s at 1 GHz in mode A and 6.4 GS/s at 800 MHz in mode B, and at
the fast grade 8.4 and 6.72 GS/s. One layout serves both grades (see Speed
grades). The block is built on ASAP7 as two levels.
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

Speed grades
------------

The converter family comes in two speed grades, and the receiver takes a
converter of either grade with the same block. Release 1.5 is one layout,
signed off at both grades.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_a``
     - ``clk_b``
     - samples in mode A and mode B
   * - standard
     - 1,000 ps (1,000 MHz)
     - 1,250 ps (800 MHz)
     - 8.0 and 6.4 GS/s
   * - fast
     - 952 ps (1,050.4 MHz)
     - 1,190 ps (840.3 MHz)
     - 8.4 and 6.72 GS/s

The fast grade is defined by these periods and not by 1/1,050 MHz
(952.381 ps), which would exceed the period of 0.952 ns that the fast
grade is signed off at. Only the two core clock periods depend on the
grade. The uncertainties (30 ps in mode A, 38 ps in mode B and shift, 8 ps
for hold), the 5% OCV, the register port's 10 ns budgets, ``cfg_clk`` at
50 MHz and ``scan_clk`` at 100 MHz are the same at both. The port delays stay
in ps (450 and 560 ps in, 400 and 500 ps out), because they are the
converter's and the down-converter's own delays, which do not scale with the
clock. The SRAM power allowance grows with the access rate, from 8 mW to
8.4 mW for a 256x128 and from 2 mW to 2.1 mW for a 128x64 (estimates at both
grades). Every other target holds unchanged at both grades.

The function, the register map and the latency of 14 cycles do not depend
on the grade, so the down-converter's NCO phase and sync settings serve
both, and a part of either grade drops into the receiver unchanged.

We stop at 5% because of the narrowest clock pulse. A mode switch must give
no pulse under 450 ps at any mux output. At 952 ps the half period is
476.0 ps, which leaves 26 ps for the duty-cycle distortion of the clock
feeds and the mux, against 50 ps at the standard grade. Release 1.4 spent
19.8 ps of it at SS (narrowest pulse 480.2 ps), most of it in the mux's
join. A grade 10% above the standard one would have a half period of
454.5 ps, and no real tree keeps its distortion within the 4.5 ps left.

How the grade is applied:

* The constraints are one SDC per level and mode. Each reads the core clock
  periods from the grade table in ``constraints/grade.sdc``, selected by the
  environment variable ``GRADE`` (``standard`` or ``fast``).
* The layout is synthesized, placed, clocked, routed and repaired at the
  fast grade. The standard grade is timed on the same files.
* Four sign-off configurations read the same layout files: ``tic_lane`` and
  ``tic_top`` at the standard grade, on release 1.4's limits, and
  ``tic_lane_1050`` and ``tic_top_1050`` at the fast grade, on limits of
  their own (0.952 and 1.190 ns in every mode, and the fast grade's SRAM
  power).
* Each grade has its own design descriptions, whose clock periods are the
  grade's, because the sign-off command runs every bench run, the power
  workload included, at the period of the description's first clock, and
  the power check wants the workload at the SDC's period.
  ``designs/fast_grade.py`` generates the fast descriptions from the
  standard ones and changes only the periods of ``clk_a`` and ``clk_b``.
* The fast top takes its lanes' power from the fast lane's sign-off report,
  so each lane counts with its own grade's power.
* The project's checks that depend on the clock (flat timing with skew and
  insertion, the timed mode-switch check, the timing of ``scan_en`` to the
  SRAM enables and the duty-cycle report) run at both grades with the
  periods of the grade table. Each fails when the periods that it uses
  differ from the SDC's. The other checks run once.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - standard grade
     - fast grade
     - source
   * - ``clk_a``
     - 1,000 ps
     - 952 ps
     - converter clock divider, mode A
   * - ``clk_b``
     - 1,250 ps
     - 1,190 ps
     - second divider output, mode B, asynchronous to ``clk_a``
   * - ``cfg_clk``
     - 20 ns
     - 20 ns
     - control processor, asynchronous to all
   * - ``scan_clk``
     - 10 ns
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
  either input clock (500 ps and 625 ps at the standard grade, 476 ps and
  595 ps at the fast grade).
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
3 of the new one, under 10 ns at either grade. The select reaches the first
flops of all nine muxes within one ``clk_a`` cycle (see Bounds of one clk_a
cycle), and each mux takes it through its own synchronizers, so the nine
finish within one old and one new cycle of each other. That spread is
1,000 + 1,250 ps = 2.25 ns at the standard grade and 952 + 1,190 ps =
2.142 ns at the fast grade, in either direction. After its own mux reports,
the sequencer's status synchronizer adds 2 cycles, and it then waits 8 more.
These are cycles of the new clock, at least 7.6 ns at the fast grade, which
covers the spread and the difference in insertion delay between top and
lanes with margin.

Every phase of ``clk_a`` and ``clk_b`` shrinks on its way from the port to a
mux output, because cells rise and fall at different speeds. The 450 ps bound
on the narrowest pulse holds at SS and FF, in both directions of a switch, at
both grades. At SS it leaves 50 ps of distortion at the standard grade and
26 ps at the fast grade. We keep part of it unused: the narrowest pulse at SS
must be at least 470 ps at the standard grade and at least 460 ps at the
fast grade, so the fast grade allows 16 ps of distortion.

* The mux keeps the cells that its RTL instantiates (``ICGx1_ASAP7_75t_R``
  and ``OR3x1_ASAP7_75t_R``), held from resizing in layout, since an upsized
  join falls far slower than it rises (an ``OR3x4`` 32 ps slower). The one
  change is the join swap below.
* The feeds from the clock ports to the nine muxes are built from inverters,
  so rise and fall alternate at every stage. Their delay is set by the
  balance against the top's core tree.
* ``make duty-cycle`` reports each stage's share for both clocks at SS and
  FF at both grades (the method is in run record top 10).

The join swap. The join is most of the distortion. In place (2.5 to 2.7 fF
of load, 10 to 20 ps of input slew, SS) its fall is slower than its rise by
19 to 20 ps for the RTL's RVT cell, 13.3 to 13.6 ps for the LVT cell and
10.4 to 11.3 ps for the SLVT cell. The RVT join alone spends more than the
16 ps that the fast grade allows. The floorplan step of the layout flow
therefore swaps the core clock mux's join (``u_clk_mux.u_join``, in the top
and in the lane) to ``OR3x1_ASAP7_75t_L``, the same function and footprint
at another threshold voltage, before the mux cells are held. The SLVT cell
(``OR3x1_ASAP7_75t_SL``) is the fallback if the LVT join misses the goal.

The swap is a named step, set per level in its design settings
(``join_swaps``), because the mux cells are held and no repair may change
them. The step fails unless the new cell is the same cell at another
threshold voltage, so the function and the footprint are kept and the
equivalence, which reads all three threshold voltages, still pairs the
netlist with the RTL. The gates stay RVT, and the register port's clock
select keeps its RVT cells.

In timing analysis each mode keeps ``clk_a`` and ``clk_b`` defined at their own
periods, since every mux's flops run on them. Case analysis 0 on the enable of
the unselected clock gate picks the mode's clock inside a level. At the top,
case analysis 0 on the lane clock pins of the unused clocks does the same for
the lanes. We use no clock groups between ``clk_a`` and ``clk_b``, because they
would remove the bound on the crossings into each mux.

Bounds of one clk_a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

The crossings below are bounded by one cycle of ``clk_a``, the faster
converter clock, and have no hold relation. The bound follows the grade:
1,000 ps at the standard grade and 952 ps at the fast grade. Each reason
holds for one cycle at either grade.

.. list-table::
   :header-rows: 1

   * - paths
     - modes
     - reason
   * - ``rst_n`` and ``cfg_rst_n`` to their synchronizers, and ``rst_n`` to
       the lanes' pins
     - all
     - the synchronizers resolve the raw resets; one cycle keeps the
       assertion and the release of the nine core synchronizers within a
       cycle of each other. Each core reset leaves its synchronizer's last
       stage and is timed as an ordinary path
   * - the select (``u_mode.clk_sel`` in the top, the ``clk_sel`` pin in a
       lane, its input budget included) to the first flop of the side that
       is not the mode's clock
     - all (both sides in ``shift``)
     - the first flop is a synchronizer; one cycle lets every mux see a new
       select within a cycle of the others, which bounds the spread of a
       switch
   * - the top mux's status flop (``b2``) to the sequencer's status
       synchronizer
     - ``func_a``, ``shift``
     - the status on ``clk_b`` is read through a synchronizer
   * - register port: ``go`` and the held request words into the core, and
       ``done``, the held read data and the core's reset into the port side
     - ``func_a``, ``func_b``
     - ``go`` and ``done`` cross through synchronizers; one cycle is shorter
       than the two synchronizer stages that follow every change, so the
       held words have settled before they are taken
   * - every other path between ``cfg_clk`` and ``clk_a`` or ``clk_b``, in
       either direction
     - ``func_a``, ``func_b``
     - these are the scan links between the port side's flops and the
       core's flops, which carry nothing while ``scan_en`` is 0, between
       asynchronous clocks (see below)

At the standard grade ``cfg_clk``'s 20 ns is a whole number of core cycles
(20 of ``clk_a``, 16 of ``clk_b``), so the timer takes a full core cycle for
the scan links. At the fast grade the edges drift and the timer takes the
nearest pair of edges, 20 ps apart or less. Without a bound of their own
those links failed by up to 624 ps, so they keep the crossings' bound of one
``clk_a`` cycle. In ``shift`` they are timed on ``scan_clk`` alone, with
hold.

The bound between each mux side's flops and the other side's first flop is
300 ps at both grades. It must stay under the shorter phase (500 ps at the
standard grade, 476 ps at the fast grade), so that the first stage sees a
change at its next or second edge, as the switch's cycle count assumes.

Resets
------

``rst_n`` resets the core. It reaches each lane and the top raw, and each level
has its own ``tic_rst_sync`` on its core clock. Its first two stages are
cleared at once by the raw reset and release it after two edges. A third
stage without a clear takes their output at every edge, and its output is
the level's core reset, so the reset changes only at a clock edge and its net
is an ordinary timed path. The core reset falls at the first edge after
``rst_n`` falls, and every register, output and SRAM control of the level
takes it at the next edge. Core registers use it synchronously, so that scan
flops without a reset pin serve every register. The raw reset itself reaches
only the synchronizer and the clock muxes' select.
Datapath registers that only carry samples have no reset, because the valid
pipeline qualifies them, except the top output register, which clears to 0.
``cfg_rst_n`` resets the register port's own side in the ``cfg_clk`` domain
through ``tic_port_rst_sync``, which asserts at once, so that the port
acknowledges nothing from the first ``cfg_clk`` edge of the reset. A reset
that reaches some port registers one edge before the others leaves no state
behind it: the port registers all take it at the next edge, and the only
port state that the core reads is ``go`` with the held request words. Those
words have no reset and are taken when a request is accepted, which does not
depend on the reset, so the worst case is one ``go`` pulse for a request
that the requester had made, with its own address and data. The core does
that access wholly or not at all, as the interface note states for an access
cut by ``cfg_rst_n``.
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
fail on any other flop that is off a chain or unclocked. Release 1.5 uses no
spare flop, so every spare flop is tied and unclocked.

``CTRL.cal_hold`` (``u_regs.ctl_cal_hold``) is an ordinary register of the
RTL from release 1.5, a scan flop on a chain like every other, so a scan test
can set and observe it and a scan dump shifts it out and back in. In release
1.4 it was a used spare flop on no chain (see ECO 2).

Floorplan
---------

The lane core is sized from the cell area after scan, as
``area x 1.08 / 0.52``, at an aspect of 1:2.5 (height to width), with inputs on
the west edge and outputs on the east. From release 1.5 the lane's outline is
frozen, and its core is the fixed figure that this sizing gave release 1.3's
netlist, 82.08 x 32.40 um, whatever the size of the netlist. Lanes route M1 to M6 with their power on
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
From release 1.5 the sign-off of each level keeps its ports, pins, pin
order and outline frozen against release 1.4's final layout (the top's is
ECO 2's, the lane's release 1.3's), which keeps release 1.2's outline and
pins.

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

Threshold voltages
------------------

Synthesis maps to RVT and LVT. SLVT cells leak several times more than LVT,
so the layout uses them only on paths that need them:

* SLVT is free only during setup repair, in whichever stage of the layout it
  runs. Every other step is barred from it, placement's own sizing and
  buffering, hold repair and electrical repair among them.
* Setup repair first swaps threshold voltages alone, which keeps every
  footprint, and only then upsizes and buffers. The lane's outline is frozen
  and its placed utilization was 50.0% in sign-off 08, close to the 52% that
  it is planned at, so time is found by swaps and placement before area is
  spent. The floorplan check and the run record give the lane's utilization
  after placement and after repair.
* The only other SLVT cell that the layout may hold is the join swap's
  fallback (see Clocks).
* At most 25% of the cells of each level are SLVT. The SLVT share check
  counts each level's cells by threshold voltage on its final netlist and
  fails above 25%.
* The equivalence check reads all three threshold voltages.
* The power report gives leakage by threshold voltage.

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
       buffers; with the lane's port budgets (500 ps in, 450 ps out) and
       30 ps of uncertainty, the lane keeps 470 and 520 ps of a 1,000 ps
       cycle for its own side, and 422 and 472 ps of a 952 ps cycle
   * - insertion delay, clock port to any flop
     - 595 ps
     - about 170 ps to a lane pin, 250 ps in the lane
   * - skew
     - 80 ps in a lane, 100 ps top to lane, both modes
     - top tree balanced to the lane's pin-to-flop latency
   * - SLVT
     - at most 25% of cells
     - RVT and LVT in synthesis, SLVT in setup repair only, threshold-voltage
       swaps first
   * - IR drop
     - 3% per rail
     - 1% in the lane, 2% in the top
   * - SRAM power
     - 8 mW a 256x128, 2 mW a 128x64 at the standard grade; 8.4 and 2.1 mW
       at the fast grade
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
  never in a channel that carries only wires. Its anchor is a register of
  its own units with at least six of its eight nearest registers in those
  units, and the stage fails a group whose centre has four or fewer, the
  spare check's rule.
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

``CTRL[2]`` (``cal_hold``) keeps calibration rounds out of captures. While it
is set, a block whose round would be granted during a capture gives no round,
so that software can take 1,024 words corrected with one set of
coefficients without clearing ``CAL_EN`` around every capture. ``ID`` reads
0x71C0_0002, whose revision tells software that the bit exists. The function
and the capture procedure are given in the interface note's section
"Calibration held during a capture".

In the RTL, ``top_regs`` holds ``ctl_cal_hold``, reset 0, written and read at
``CTRL`` beside ``bypass`` and ``cap_raw`` on the register file's clock, and
the new ``ID`` value. ``top_cal`` takes ``cal_hold`` and ``cap_busy`` and
gates ``round_fire`` with ``!(cal_hold && cap_busy)``. The register is an
ordinary scan flop on a chain (see Scan). The top's sign-off applies a fault
to ``rtl/`` that drops the gate from the round grant, and the bench's
``cal_hold`` run must catch it.

Release 1.4 made the change as a metal-only ECO on release 1.3's routed top.
Its RTL change was a patch applied to a copy, and spare cells of four
north-band groups formed the register, its read path, the ``ID`` bits and
the round grant, with no cell added, removed, moved or resized, so only
metal and via masks changed. The register was a spare flop on no chain,
which scan could neither set nor observe. Release 1.5 holds the change in
the RTL and rebuilds both levels from it, so the RTL, the netlists and the
layout agree without patches, and that test gap is closed. Release 1.4 still
builds from its own commit, with its ECO stage and its configuration
``tic_top_eco2``.

Spares used
~~~~~~~~~~~

Release 1.5's layouts use no spare cells. The committed lists of used spares
of both levels (``flow/tic_lane/spares_used.csv``,
``flow/tic_top/spares_used.csv``) hold only their header, so every group
of both levels is tied and open and the spare check accepts no changed
connection. The 14 spares that ECO 2 used in release 1.4 are listed in that
release's commit.

Derivative with wide capture memories
-------------------------------------

Release 1.6 has two products built from one checkout. The base product is
release 1.5's. The derivative, ``tic_top_wide``, holds the 1,024-word
capture buffer in two ``fakeram7_256x256`` SRAMs (33.25 x 84.0 um, pins on
the west edge on M4) in place of four ``fakeram_256x128``. Its module is
``tic_top`` with the same ports, registers, latency and modes, and it places
the same hardened lanes.

Capture unit
~~~~~~~~~~~~

The derivative's design descriptions replace ``rtl/top_cap.sv`` and
``rtl/tic_sram_cap.sv`` with ``rtl_wide/top_cap.sv`` (the same module name
and ports) and ``rtl_wide/tic_sram_cap_wide.sv``. Every other file is the
base's.

* An SRAM row holds two consecutive words, the even one in its low half. The
  SRAM is pointer bit 9, the row bits 8 to 1 and the half bit 0.
* The even word waits in a 128-bit register (``even_word``) and is written
  with the odd word, in the cycle in which the odd word leaves on
  ``cor_data``. A completed capture ends on a full pair, so ``busy`` falls
  and ``done`` rises at the edge that writes the last pair. The east-column
  floorplan needs no register stage on the pair's way to the SRAMs.
* The readback reads the row of ``CAP_ADDR``, selects the half by bit 0 and
  then the 32-bit part, as the base does.
* A start or a core reset while an even word waits drops it, so that buffer
  word keeps the previous capture's contents (see the interface note).
* Each SRAM enable is gated with NOT ``scan_en``, as in the base. The
  half-pair register is an ordinary scan flop on a chain.

Floorplan
~~~~~~~~~

The derivative's top is 149.04 x 342.36 um (51,025 um2), against the base's
132.30 x 381.24 um. The lane column, the west spine, the lane pitch of
41.04 um with ``u_lane0`` at the north, the pins' edges and their order by
interface are the base's. The east column replaces the base's north band:

* The two wide SRAMs stand at the south end of the east column, ``u_cap1``
  below ``u_cap0``, 2.16 um apart, across the 11.88 um east channel from the
  lanes, with their pins facing west into it.
* The coefficient stores stack on ``u_cap0``, 2.16 um above it and each
  other, at the same x, so that they too face the lanes across the east
  channel.
* The register file and the calibration engine are held above the stores
  in the east channel and the column (43.2 x 112.3 um, about 4,850 um2 for
  about 1,700 um2 of cells), under the ``cfg_*`` pins, which stand over the
  column (0.6 to 0.98 of the north edge). An 8.64 um strip above lane 0
  carries the port's wires.
* The core is 144.72 x 338.04 um. Rounded up to whole sites it is 0.23 um
  wider than its parts, and the column is placed from the lanes, so the
  east channel keeps its 11.88 um.

The north-band candidate of the plan was placed and globally routed on the
same netlist and compared with the east column; run record top 11 gives both
candidates' figures and the reason for the choice. Its settings stay in
``flow/tic_top_wide_north`` and it is never routed.

Constraints and power
~~~~~~~~~~~~~~~~~~~~~

The base's SDCs serve both products with the same text. The 10% derate on
the SRAMs' own delays takes every loaded SRAM cell by the pattern
``*/fakeram*``, since each product loads only its own SRAMs and a named cell
that is not loaded fails sign-off.

A 256x256 holds the bits of two 256x128s, so its allowance is theirs
together: 16 mW at the standard grade and 16.8 mW at the fast grade. The
capture buffer's total is the base's 32 mW (33.6 mW), and the top keeps 2%
of the 3% IR drop. The layout's IR analysis draws 16 mW from each wide SRAM.

Configurations and checks
~~~~~~~~~~~~~~~~~~~~~~~~~

``tic_top_wide`` and ``tic_top_wide_1050`` are signed off on their own
limits, which are the base top's with the wide SRAM's allowance, and each
names the lane as hardened with the same grade's lane report. ``[frozen]``
keeps the ports and pin order of release 1.5's top. Every project check of
the base top runs on the derivative: flat timing, the timed mode switch,
the ``scan_en`` timing to its four SRAM enables and the duty-cycle report at
both grades, and the scan shift, the scan dump (with ``cal_hold`` set and
half a pair held), spares, floorplan and channels, SLVT share, latency and
four-state once. Its spare groups keep the base's shares: 16 in the east
column over the register file and the calibration engine, 3 in the west
spine and 5 in the east channel.
