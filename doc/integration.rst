Browallia-TIC integration notes
===============================

Browallia-TIC is delivered as one hardened block, ``tic_top``, which contains
eight placed copies of the hardened lane ``tic_lane`` and six SRAM macros.
From release 1.6 it comes as two products: the base product and the
derivative ``tic_top_wide``, whose capture buffer is two 256x256 SRAMs (see
Derivative with wide capture memories). Everything below describes the base
product and holds for the derivative unless that section says otherwise.
The receiver places four copies of ``tic_top``, one behind each converter. These
notes give what the chip must provide to each copy and what it receives. The
ports, registers and their timing in cycles are in the Browallia-TIC
interface note, and the structure behind them in the Browallia-TIC
specification.

The views describe release 1.7. Its lane and both tops are laid out from
the RTL, in which every SRAM's chip enable is gated with NOT ``scan_en``
(ECO 1), ``CTRL.cal_hold`` holds calibration rounds out of a capture (ECO
2) and the core reset asserts at a clock edge, and all carry groups of
spare cells for fixes in metal (see ECO resources). One layout serves both
speed grades of the converter (see Speed grades). Each level keeps the
outline, pins and pin order of release 1.4, which are those of release 1.2
(the lane's of release 1.1) and which its sign-off holds frozen; the
derivative keeps the base's ports and pin order.

The figures come from sign-off 12, the release build of release 1.7
(``make signoff`` on a clean checkout, with the commits named in the
README), and from the project's own checks on that same build. Sign-off 12
signs off the lane and each product's top at both grades: ``tic_lane``,
``tic_top`` and ``tic_top_wide`` at the standard grade and
``tic_lane_1050``, ``tic_top_1050`` and ``tic_top_wide_1050`` at the fast
grade. Where a paragraph below still gives an earlier run's figures, it
names that run. The project's checks that depend on the clock periods ran at
both grades. A figure that names no grade holds at both.

Speed grades
------------

The converter family has two speed grades, and every copy of the block
works with a converter of either grade. The block's layout is the same at
both, and only the core clock periods differ.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_a``
     - ``clk_b``
     - samples in mode A and mode B
     - constraints
   * - standard
     - 1,000 ps (1,000 MHz)
     - 1,250 ps (800 MHz)
     - 8.0 and 6.4 GS/s
     - ``<level>_standard_<mode>.sdc``
   * - fast
     - 952 ps (1,050.4 MHz)
     - 1,190 ps (840.3 MHz)
     - 8.4 and 6.72 GS/s
     - ``<level>_fast_<mode>.sdc``

The fast grade's periods are 952 and 1,190 ps as written, which is how the
block is signed off, and not 1/1,050 MHz and 1/840 MHz. The fast SDCs of
the hand-off give ``clk_a`` and each bound of one ``clk_a`` cycle as
952.0001 ps, since the timer writes the stored period back with four
decimals. ``cfg_clk`` (50 MHz),
``scan_clk`` (100 MHz), the port budgets, which are in ps, and the clock
uncertainties are the same at both grades.

The block is signed off at these two sets of periods only. At the fast
grade the slow corner leaves +30.3 ps of setup slack in the lane (``clk_sel``
into the first flop of its mux's side B, a bound of one ``clk_a`` cycle),
+12.3 ps in the base top (lane 1's capture data into the write data of
``u_cap.u_cap3``) and +21.4 ps in the derivative (lane 2's capture data into
the half-pair register). The base's clock muxes narrow a phase of
``clk_a`` by 8.4 ps at the slow corner at both grades (see Bring-up and mode
switch), so the 450 ps pulse limit would be reached at a ``clk_a`` period of
916.8 ps, and setup in the base top at about 940 ps. No run has timed the block at a period
shorter than 952 ps.

Against release 1.4, an integrator sees this change:

* Nothing at the pins. The outline, pins, pin order, signal layers and
  supply pins are release 1.4's.
* Nothing in latency. A word leaves 14 cycles after it enters, in both
  modes, at both grades and after every reset, so the down-converter's NCO
  phase and sync settings serve both grades.
* Nothing in the registers. The map is release 1.4's, and ``ID`` reads
  0x71C0_0002.
* The same layout files serve both grades: GDS, abstract, netlist,
  parasitics and timing views.
* The constraints come as one set for each grade, three modes for each
  level (see Views).
* The layout may hold SLVT cells, up to 25% of each level's cells, and the
  join of each core clock mux is an LVT cell (see Threshold voltages).
  Power is given at each grade's period (see Power).
* In test mode the ``cal_hold`` register is on a scan chain (see Test).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - signal layers
     - supply pins
   * - ``tic_top``
     - 132.30 x 381.24 (50,438.1 um2)
     - 127.98 x 376.92
     - M2 to M7
     - M9
   * - ``tic_lane``
     - 84.24 x 33.48 (2,820.4 um2)
     - 82.08 x 32.40
     - M2 to M6
     - M6

The lanes stack north to south in one column with their west edges at x
17.28 um, ``u_lane0`` at the north, 7.56 um apart. The four capture SRAMs
stand in one column against the east edge with their west edges at x 113.42
um, 2.4 um apart, from ``u_cap.u_cap0.u_ram`` at the north to
``u_cap.u_cap3.u_ram`` on the south edge of the core. Their pins face west
into the 11.9 um channel between them and the lanes. The two coefficient
stores stand 9.72 um above the east end of ``u_lane0``, with their south
edges at y 341.28 um and their west edges at x 57.57 um (store A,
``u_cal.u_coef_a.u_ram``) and 84.93 um (store B), and their pins also face
west. Every macro has a keep-out of 2.16 um east and west and 3.78 um north
and south, in which no row is placed.

Pins of ``tic_top``, with positions measured from the south-west corner of
the die:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
   * - west
     - M4
     - ``adc_data[0:47]``, ``clk_a``, ``clk_b``, ``rst_n``, ``adc_valid``,
       ``adc_data[48:95]``, in this order from the south
     - y 126.40 to 215.96 (``clk_a`` 169.84, ``clk_b`` 170.75)
   * - east
     - M6
     - ``cor_data[0:111]``, ``cor_valid``, in this order from the south
     - y 156.24 to 186.13
   * - north
     - M5
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``,
       ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``, in this order from the west
     - x 28.19 to 104.08
   * - south
     - M5
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - x 16.43 to 115.88

The sample and clock pins sit at the middle of the lane column, so the spines
reach every lane alike. The output pins are on M6, because their wires run
east over the capture SRAMs, which block M1 to M4. The lane's pins are all on
M4: inputs on the west edge with the clocks, ``clk_sel`` and ``rst_n`` at
mid-height (y 14.65 to 15.47 um), and outputs on the east edge.
``tic_lane_pins.csv`` gives each lane pin's edge, position, direction and
layer.

Layers over the block
---------------------

The block's signals route on M2 to M7 in the top and M2 to M6 in the lanes,
and M8 and M9 carry only the top's supply grid (sign-off 10 routing check: no
net above M7 in the top, none above M6 in the lane). The abstract
``tic_top.lef`` obstructs M1 to M9 over the whole outline, so the chip routes
no wire across the block on any of those layers. Only the Pad layer above M9
is left free. The lane abstract obstructs M1 to M6, and the top routes M7
and its M7 straps over the lanes.

Supply grid
-----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - width (um)
     - pitch (um)
     - where
   * - ``tic_lane``
     - M1, M2
     - 0.018
     - 0.54
     - rails on every row
   * -
     - M5
     - 0.12
     - 2.7
     - over the whole core
   * -
     - M6
     - 0.288
     - 2.7
     - over the whole core; 12 VDD and 12 VSS straps are the lane's pins
   * - ``tic_top``
     - M1, M2
     - 0.018
     - 0.54
     - rails on every row
   * -
     - M5, M6
     - 0.12, 0.288
     - 2.7
     - wherever there are rows
   * -
     - M5
     - 0.12
     - 2.16
     - over each SRAM, onto its M4 supply pins
   * -
     - M7
     - 0.544
     - 10.8
     - over the whole die, lanes included, onto each lane's M6 pins
   * -
     - M8
     - 1.6
     - 21.6
     - over the whole die
   * -
     - M9
     - 1.6
     - 21.6
     - over the whole die; these straps are the block's supply pins

The pitch is that of one net, and the VSS strap of each pair lies beside its
VDD strap. The chip's grid must connect to the top's M9 straps: six VDD
straps with their west edges at x 14.76, 36.36, 57.96, 79.56, 101.16 and
122.76 um and six VSS straps 2.6 um west of each (x 12.16 to 120.16 um), each
1.6 um wide and running from y 2.151 to 379.089 um. They end inside the
outline, so they are reached from above, through V9 from the Pad layer, which
is the only layer that the abstract leaves free.

IR drop
-------

The specification shares the 3% static drop of each rail between the levels,
whose drops add: 1% in the lane, from its M6 pins to its cells, and 2% in the
top, from its M9 pins to the lanes' M6 pins and to its own cells and SRAMs.
Both analyses are static and take ideal supplies at the level's own pins.

.. list-table::
   :header-rows: 1

   * - level
     - grade
     - share
     - VDD
     - VSS
     - power drawn
   * - ``tic_lane``
     - standard
     - 1%
     - 0.128% (0.893 mV)
     - 0.116% (0.809 mV)
     - 4.36 mW, its own workload run, over its 12 M6 pin shapes of each net
   * -
     - fast
     - 1%
     - 0.134% (0.937 mV)
     - 0.121% (0.849 mV)
     - 4.53 mW, as above
   * - ``tic_top``
     - standard
     - 2%
     - 0.801% (5.61 mV)
     - 0.825% (5.77 mV)
     - 91.95 mW, lanes and SRAMs included, over its 6 M9 pin shapes of each net
   * -
     - fast
     - 2%
     - 0.840% (5.88 mV)
     - 0.865% (6.05 mV)
     - 96.09 mW, as above
   * - sum
     - standard
     - 3%
     - 0.93%
     - 0.94%
     -
   * -
     - fast
     - 3%
     - 0.97%
     - 0.99%
     -

The figures are those of the sign-off command's IR check in sign-off 10,
each grade at its own workload power. The worst points of the top are at
coefficient store B (``u_cal.u_coef_b.u_ram``) for VDD and at store A
(``u_cal.u_coef_a.u_ram``) for VSS, and those of the lane at the west end of
the strip near mid-height, at both grades. The drop in the chip's own grid
up to the M9 straps is not in these analyses. No file of the project gives
the chip a share of the 3%, so the chip's grid needs a budget of its own.
Dynamic drop was not analysed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - standard grade
     - fast grade
     - source
     - use
   * - ``clk_a``
     - 1,000 MHz
     - 1,050.4 MHz
     - converter clock divider
     - core clock in mode A
   * - ``clk_b``
     - 800 MHz
     - 840.3 MHz
     - second divider output, asynchronous to ``clk_a``
     - core clock in mode B
   * - ``cfg_clk``
     - 50 MHz
     - 50 MHz
     - control processor, asynchronous to all
     - register port
   * - ``scan_clk``
     - 100 MHz
     - 100 MHz
     - tester
     - every clock with ``test_mode`` high

Nine glitch-free muxes, one in the top and one in each lane, choose between
``clk_a`` and ``clk_b``. Their own flops run on both clocks in every mode, so
both must run whenever ``rst_n`` is high. A mux cannot finish a switch to a
stopped clock. Each mux keeps the cells of its RTL (``ICGx1_ASAP7_75t_R``
gates and an ``OR3x1_ASAP7_75t_R`` join), except that the layout swaps the
join of each core clock mux to the LVT cell of the same function and
footprint (``OR3x1_ASAP7_75t_L``), which narrows the clock's phases less at
the fast grade. The feeds from the ``clk_a`` and ``clk_b`` ports to the nine
muxes are built from inverters only.

In the project's flat timing check of sign-off 12 at the slow corner (late
arrivals, with the 5% derate), the clock reaches the flops of the base top
and its lanes 364.2 to 433.3 ps after its port in mode A and 380.1 to 443.3
ps in mode B. The latest is in both modes the output register
(``u_out.cor_data[91]``), and the earliest in mode A is side A's first flop
of the top's mux. The skew within a lane is 9.7 ps in both modes, and
between the top's and the lanes' flops 47.7 ps (mode A) and 61.9 ps (mode
B). The check gives the same clock figures at both grades.

Resets
------

* ``rst_n`` resets the core of the top and of every lane. ``cfg_rst_n``
  resets only the register port's handshake.
* Both are active low and asynchronous. Each must be held low for at least
  100 ns, which covers two mux switches, the synchronizers and the register
  port's view of the reset. Neither the fall nor the release needs a
  timing relation to any clock, since every level synchronizes both on its
  own clock. Inside the
  block the raw reset reaches the nine core synchronizers within one
  ``clk_a`` cycle (1,000 ps at the standard grade, 952 ps at the fast
  grade).
* A core reset returns every mux to ``clk_a`` and the sequencer to mode A.
  The interface note gives what each reset clears, and the rules for a
  reset in test mode.
* ``test_mode`` and ``scan_en`` are tied low in functional use.

Bring-up and mode switch
------------------------

After ``rst_n`` the block writes nominal entries into both coefficient
stores (128 cycles) and waits in ``HOLD`` with mode A selected. Software
then:

1. writes the coefficient stores and ``LOAD`` if calibrated values are kept,
2. checks that the converter runs at the rate that ``STATE.mode`` (bit 0 of
   ``STATE``, address 0x0002) shows,
3. writes 1 to ``CONFIRM`` (address 0x0003), after which valid words leave
   with ``cor_valid`` high.

A mode switch is a write of ``MODE`` (address 0x0001, bit 0, 1 for mode B).
The block stops marking words valid, finishes any calibration round, drains
the pipeline for 17 cycles, switches all nine muxes, waits 8 cycles of the
new clock after its own mux reports, loads the active band's coefficients
from the new mode's store and waits in ``HOLD`` again. Software must then
confirm once the converter runs at the new rate. ``CONFIRM`` outside
``HOLD`` is ignored. The same confirmation is needed after every core reset,
because the block returns to mode A while the converter may still run at the
mode B rate. ``STATE.seq`` (bits 3 to 1) reads 1 in ``HOLD`` and 2 in
``RUN``.

Each mux switches within 2.5 cycles of the old clock and 3 of the new one.
No mux output may carry a pulse under 450 ps, at the slow and the fast
corner, in both directions, at both grades. The project's own goal at the
slow corner is 470 ps at the standard grade and 460 ps at the fast grade.
The timed mode-switch check on the routed netlists of sign-off 12, with SDF,
found no pulse under 450 ps at any mux output of the base in 14 scenarios
at each corner and each grade. The narrowest pulse at the slow corner is
486.8 ps at the standard grade and 462.8 ps at the fast grade, a low phase
at lane 0's mux, each above its grade's goal. At the fast corner it is 494.1
and 470.1 ps, at the top's mux. The table gives sign-off 10's figures at
each mux of release 1.5's layout; the narrowest pulse at each mux was a low
phase in every case:

.. list-table:: Narrowest pulse at each mux output over 14 scenarios (ps)
   :header-rows: 1

   * - mux
     - standard grade, SS
     - standard grade, FF
     - fast grade, SS
     - fast grade, FF
   * - top (``u_clk_mux``)
     - 491.3
     - 493.9
     - 467.3
     - 469.9
   * - ``u_lane0``
     - 490.5
     - 494.6
     - 466.5
     - 470.6
   * - ``u_lane1``
     - 490.5
     - 494.6
     - 466.5
     - 470.6
   * - ``u_lane2``
     - 490.9
     - 493.5
     - 466.9
     - 469.5
   * - ``u_lane3``
     - 490.9
     - 493.5
     - 466.9
     - 469.5
   * - ``u_lane4``
     - 486.3
     - 495.8
     - 462.3
     - 471.8
   * - ``u_lane5``
     - 486.3
     - 495.8
     - 462.3
     - 471.8
   * - ``u_lane6``
     - 485.7
     - 495.2
     - 461.7
     - 471.2
   * - ``u_lane7``
     - 485.7
     - 495.2
     - 461.7
     - 471.2

Latency
-------

A word sampled with ``adc_valid`` high at rising edge ``n`` of the core clock
is sampled by the down-converter at edge ``n + 14``, in both modes, at both
grades and after every reset, since the pipeline never stalls. The bound is
17 cycles. Every copy of ``tic_top`` runs the same netlist, so the four
converters see the same latency. In sign-off 10 the testbench measures
14 cycles in its streaming runs of both modes at both grades, on the RTL and
on the synthesized and routed netlists, and the project's latency check
measures 14 cycles on the synthesized netlists at the standard grade.

Constraints
-----------

The constraints of each level are kept by mode in ``constraints/`` and
delivered as one self-contained file a mode for each grade (see Views).
Every mode defines ``clk_a`` and ``clk_b`` at the grade's periods (1,000 and
1,250 ps at the standard grade, 952 and 1,190 ps at the fast grade) and
``scan_clk`` (10,000 ps), and the top also ``cfg_clk`` (20,000 ps), because the mux flops run on the
converter clocks and the port's clock select on ``cfg_clk`` whatever the
core clock is. Setup uncertainty is 30 ps in ``func_a`` and 38 ps in
``func_b`` and ``shift``, and hold uncertainty 8 ps. Cell and net delays are
derated by 5% each way, and the SRAMs' own delays by 10% each way, since the
kit gives them one view for every corner. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 10 fF.

Case analysis picks the mode's clock:

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``, ``scan_en``
     - gates closed by case analysis 0 on their enable
     - lane clock pins held at 0
   * - ``func_a``
     - 0, 0
     - ``clk_b`` and ``scan_clk`` gates of the core mux, ``scan_clk`` gate
       of the port's clock select
     - ``clk_b``, ``scan_clk``
   * - ``func_b``
     - 0, 0
     - ``clk_a`` and ``scan_clk`` gates of the core mux, ``scan_clk`` gate
       of the port's clock select
     - ``clk_a``, ``scan_clk``
   * - ``shift``
     - 1, 1 (see below)
     - ``clk_a`` and ``clk_b`` gates of the core mux, ``cfg_clk`` gate of
       the port's clock select
     - ``clk_a``, ``clk_b``

In ``shift`` the constant 1 of ``scan_en`` sits on the shift sinks and not
on the port. These are the ``SE`` pins of the scan flops and clock gates and
the lanes' ``scan_en`` pins, found as the pins on ``scan_en``'s fan-out that
are an ``SE`` pin or a lane's ``scan_en``. ``scan_en`` itself is then an
input on ``scan_clk`` with the scan ports' budget, timed to the six SRAM chip
enables, so that both of its edges are checked against the SRAMs' clock.
Release 1.2 put the constant on the outputs of the shift enable tree's leaf
buffers instead. In a rebuild that would leave no path from ``scan_en`` to an
SRAM (see the specification's ECO 1 section).

The lane's constraints close the same gates of its own mux. The timer does
not take a constant enable as a closed gate, so each closed
gate's clock arc is disabled as well. No clock groups are set between
``clk_a`` and ``clk_b``, because they would remove the bound on the crossings
into each mux.

Port budgets of ``tic_top`` count from the mean arrival of the clock at the
block's registers, not from the clock port:

.. list-table::
   :header-rows: 1

   * - ports
     - ``func_a``
     - ``func_b``
     - ``shift``
   * - ``adc_data``, ``adc_valid`` (input delay)
     - 450 ps after ``clk_a``
     - 560 ps after ``clk_b``
     - 2,000 ps after ``scan_clk``
   * - ``cor_data``, ``cor_valid`` (output delay)
     - 400 ps before ``clk_a``
     - 500 ps before ``clk_b``
     - 2,000 ps before ``scan_clk``
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - 10,000 ps after ``cfg_clk``
     - 10,000 ps after ``cfg_clk``
     - 2,000 ps after ``scan_clk``
   * - ``scan_en``
     - 0 by case analysis
     - 0 by case analysis
     - 2,000 ps after ``scan_clk``
   * - ``cfg_ack``, ``cfg_rdata``
     - 10,000 ps before ``cfg_clk``
     - 10,000 ps before ``cfg_clk``
     - 2,000 ps before ``scan_clk``
   * - ``scan_in``, ``scan_out``
     - bounded at 5,000 ps, no hold
     - bounded at 5,000 ps, no hold
     - 2,000 ps after and before ``scan_clk``

Every budget has a minimum of 0 ps. The lane's own constraints set 500 ps
of input delay and 450 ps of output delay on every port against the mode's
clock (``scan_clk`` in ``shift``). These are the top's share of each path:
its register, up to 300 um of spine and up to 100 ps of skew between top and
lane, estimated at 490 ps and 430 ps.

The exceptions are listed below. Each has its reason beside it in the
constraint files, and in sign-off 10 the sign-off command found none of the
64 in the top and the 30 in the lane without a reason or without a path, in
all four configurations. Release 1.5 adds the bounds between ``cfg_clk``
and the core clocks. A bound of one ``clk_a`` cycle is 1,000 ps at the
standard grade and 952 ps at the fast grade. The specification's section
"Bounds of one clk_a cycle" gives the reason for each at both grades.

.. list-table::
   :header-rows: 1

   * - paths
     - bound
     - modes
     - reason
   * - ``rst_n``, ``cfg_rst_n`` to their synchronizers, and ``rst_n`` to the
       lanes' pins
     - one ``clk_a`` cycle, no hold
     - all
     - asynchronous resets, resolved by the synchronizers; the bound keeps
       the nine core synchronizers within a cycle of each other. Each core
       reset leaves its synchronizer's last stage and is timed as an
       ordinary path
   * - each mux side's flops to the other side's first flop
     - 300 ps, no hold
     - all
     - the first flop is a synchronizer; 300 ps, under the shorter phase
       (500 ps at the standard grade, 476 ps at the fast grade), lets it see
       a change at its next or second edge
   * - ``u_mode.clk_sel`` (top) or ``clk_sel`` (lane) to the first flop of
       the side that is not the mode's clock
     - one ``clk_a`` cycle, no hold
     - all (both sides in ``shift``)
     - the select crosses into a synchronizer; one ``clk_a`` cycle keeps the
       nine muxes within a cycle of each other
   * - top mux's ``b2`` to the sequencer's status synchronizer
     - one ``clk_a`` cycle, no hold
     - ``func_a``, ``shift``
     - status on ``clk_b`` read through a synchronizer
   * - register port: ``go`` and the held request words into the core, and
       ``done``, the held read data and the core's reset into the port side
     - one ``clk_a`` cycle, no hold
     - ``func_a``, ``func_b``
     - ``go`` and ``done`` cross through synchronizers, and the held words
       settle within one ``clk_a`` cycle, before the two synchronizer stages
       that follow each change
   * - every other path between ``cfg_clk`` and ``clk_a`` or ``clk_b``, in
       either direction
     - one ``clk_a`` cycle, no hold
     - ``func_a``, ``func_b``
     - scan links between the port side's flops and the core's flops, which
       carry nothing with ``scan_en`` at 0, between asynchronous clocks; at
       the fast grade the timer would otherwise take the nearest edges of
       the two clocks, 20 ps apart or less
   * - ``scan_in`` and ``scan_out`` ports
     - 5,000 ps, no hold
     - ``func_a``, ``func_b``
     - the chains carry nothing in the functional modes

In ``shift`` the register port and the core share ``scan_clk``, so the
port's crossings are timed as ordinary paths. No mode is constrained for
``test_mode`` high with ``scan_en`` low. The scan flops keep their data-pin
checks with ``scan_en`` at 1, so the ``shift`` constraints also time the
functional paths and ports on ``scan_clk``.

Views
-----

``make handoff`` writes the views into ``build/handoff/tic_lane`` and
``build/handoff/tic_top``. ``build/handoff/MANIFEST.txt`` lists every
delivered file with the run that made it. ``<level>`` stands for
``tic_lane`` or ``tic_top``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``<level>.gds``
     - layout; that of ``tic_top`` contains the lanes' layout, and its SRAM
       cells are empty because the kit has no layout for them
   * - ``<level>.lef``
     - abstract with pins, supply pins and obstructions
   * - ``<level>.v``
     - routed netlist without taps, fillers and decaps; ``tic_top.v``
       instantiates ``tic_lane`` and the SRAMs as cells
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - timing views, one corner a file, for both grades; written at the fast
       grade's periods, on which their arcs do not depend
   * - ``<level>_slow.spef``, ``<level>_typical.spef``,
       ``<level>_fast.spef``
     - parasitics of the final layout; the kit has one set of extraction
       rules, so the three files are copies of one extraction
   * - ``<level>_<grade>_func_a.sdc``, ``<level>_<grade>_func_b.sdc``,
       ``<level>_<grade>_shift.sdc``
     - constraints of each mode at each grade (``<grade>`` is ``standard``
       or ``fast``), written by the timer from the project's
       constraints on the final layout at the slow corner, each port budget
       with the register that the extracted clock tree puts nearest the mean
       arrival as its reference pin; they source no other file, and ``make
       handoff`` reads each back against the delivered netlist at the slow
       and the fast corner
   * - ``tic_lane_pins.csv`` (``tic_lane`` only)
     - the lane's pin order: edge, position, pin, direction, layer
   * - ``<level>_spares.csv``
     - the spare list: instance, cell, group, region, position (um) and
       orientation of every spare cell as placed, and the fix that uses it,
       empty for every cell of release 1.5 (see ECO resources)

The SRAM macros' own views are the kit's (``fakeram_256x128``,
``fakeram7_128x64``) and are not part of the hand-off.

What the views leave out
------------------------

* The SRAMs have only typical timing views. Every path into or out of an
  SRAM is timed on them, derated by 10%, so its slack is an estimate. Their
  power is an estimate as well (see Power).
* A timing view holds only the block's boundary: checks from each input to
  its first register, arcs from a clock to each output, and port-to-port
  arcs. The paths inside the block, the clock muxes' crossings and their
  exceptions are not in it; they are signed off by the project at both
  corners in every mode.
* The timing views are written with every clock defined and propagated and
  no case analysis, so they carry the arcs of all modes at once. To time one
  mode, the chip's constraints must leave out the arcs of the other
  converter clock, for example by defining only that mode's clock at the
  block's pins. The arcs include the 5% derate of the block's sign-off (10%
  on the SRAMs), and the views were written without a driving cell and with
  no output load.
* The top's sign-off times the lanes through the lane's timing views, and
  the project's flat timing check times the whole block flat, at both
  grades from release 1.5. The top's timing views are written by ``make
  handoff`` from the same build, and no sign-off run has read them.
* The kit's Liberty makes the clock arc of its clock gate depend on ``ENA``,
  so OpenSTA passes no clock through a gate whose enable is held at 1 (the
  port's clock select in ``func_a`` and ``func_b``, the scan clock gates in
  ``shift``). The delivered SDC files were written from a session that read
  the gate without that condition, so those registers' ports have reference
  pins. A timer that reads the stock Liberty leaves the registers behind such
  a gate unclocked. How many endpoints that leaves unconstrained was not
  counted, on sign-off 10's views or on any earlier release's. The sign-off
  command times these registers.
* The hand-off holds no test patterns. The chains were checked by shift
  simulation only (see Test).

Power
-----

The table gives the whole block's power at the sustained workload (the
bench's ``workload_a`` run, mode A, typical corner, activity from the RTL
simulation without cell delays) at each grade's periods, from sign-off 10.
The top's power run at each grade counts every lane with that grade's own
lane run. The SRAM figures are estimates: the abstracts have typical views
only, and sign-off adds the specification's allowance per macro to what
their Liberty states, 8 mW a 256x128 and 2 mW a 128x64 at the standard grade
and 8.4 mW and 2.1 mW at the fast grade.

.. list-table::
   :header-rows: 1

   * - part
     - standard grade, 1,000 ps (mW)
     - fast grade, 952 ps (mW)
     - source
   * - one lane
     - 4.359
     - 4.531
     - the lane's own power run on its routed parasitics
   * - eight lanes
     - 34.88
     - 36.25
     - 8 x one lane
   * - the top's own logic and clock tree
     - 4.16
     - 4.32
     - computed: the whole block less the macro power of the top's power
       run (87.79 and 91.77 mW, which hold the lanes, the SRAMs and the
       allowance)
   * - six SRAMs, from their Liberty (estimate)
     - 16.91
     - 17.72
     - the top's power run, 2.818 and 2.954 mW each
   * - six SRAMs, the specification's allowance (estimate)
     - 36.00
     - 37.80
     - ``power.macro_mw`` of the top's limits at each grade
   * - whole block
     - 91.95
     - 96.09
     - the top's power run

Glitch power is left out, because the activity comes from a simulation
without cell delays. Power in mode B and in test mode was not measured.

Threshold voltages
------------------

Synthesis maps the logic to RVT and LVT cells. The layout may use SLVT
cells in setup repair alone, and at most 25% of each level's cells may be
SLVT. SLVT cells leak several times more than LVT, so leakage is given by
threshold voltage. The join of each core clock mux is LVT (see Clocks), and
the spare cells are RVT. Sign-off 10's layout holds no SLVT cell at either
level.

.. list-table:: Cells and their leakage at TT by threshold voltage, sign-off 10
   :header-rows: 1

   * - level
     - RVT
     - LVT
     - SLVT
     - all cells
     - SLVT share (at most 25%)
   * - ``tic_lane``
     - 5,837 (0.674 uW)
     - 3,209 (2.914 uW)
     - 0
     - 9,046
     - 0.0%
   * - ``tic_top``, its own cells
     - 14,371 (1.532 uW)
     - 5,911 (8.051 uW)
     - 0
     - 20,282
     - 0.0%

Fill, decap and tap cells and the macros are not counted, and the top's
count leaves out the lanes. The counts are those of the project's SLVT
check. The leakage comes from the project's leakage count (``make
leakage``) on the same layout. It reads no activity, so it holds at both
grades. The power runs take each cell's state from the workload and give a
little more, 4.02 uW (standard) and 4.04 uW (fast) for the lane's cells.

Test
----

The block has 16 scan chains, ``scan_in[j]`` to ``scan_out[j]``, shifted on
``scan_clk`` with ``test_mode`` and ``scan_en`` high. Chain ``2k + c`` runs
through 134 or 135 of the top's own flops and then through lane ``k``'s chain
``c`` of 832 flops, 966 or 967 flops in all. Every scan flop drives the chain
from its inverting output, so a bit is inverted once for every flop that it
passes. The chain order files in the build (``scan_chains.txt`` of each
level) give each chain's flops in order with their inversion count. The
clock muxes' flops, the reset synchronizers and the spare flops are not in
the chains. The lengths are those of sign-off 10, in which the top's chains
hold 2,154 of its own scan flops and each lane's two chains 1,664. From
release 1.5 the ``cal_hold`` register (``u_regs.ctl_cal_hold``) is an
ordinary scan flop, on chain 3 at position 96 counted from 0 at
``scan_in[3]``, so a scan test can set and observe it. The project's scan
shift check shifted every chain of the sign-off 10 netlists at 10 ns without
cell delays, with no wrong or unknown bit.

With ``scan_en`` high no SRAM is read or written, so the SRAMs draw no
access power during shift, and a scan dump that shifts the state out and the
same state back in resumes exactly. The project's scan dump check shows this
on the final netlists. In sign-off 10 it passed with ``cal_hold`` set and a
capture write due at the dump, and no SRAM enable was high at a rising shift
edge. In sign-off 07 it also showed release 1.1's stores and capture buffer
changed by the same dump. The first edge after a shift of any other state
can write one word into each SRAM, as the interface note says.

With ``test_mode`` high every core clock and the register port's clock is
``scan_clk``, and the block works on it as on the core clock. The interface
note gives what holds in test mode and the rule for changing ``test_mode``,
which may change only while ``rst_n`` and ``cfg_rst_n`` are low.

ECO resources
-------------

Both levels carry groups of spare cells, so that a logic fix of a few gates
changes only the metal and via layers. Each group holds two ``NAND2xp5``,
two ``NOR2xp33``, two ``INVx1``, one ``AO22x1``, one ``BUFx4``, one
``SDFHx1`` and one ``TIELOx1``, all RVT. Every input of a group, the flop's
clock, data, scan input and scan enable included, is tied to its
``TIELOx1``, and every output is open. An unused group has no timing path
and never switches. The specification's spare cells section gives how the
groups are placed and held.

* The lane has six groups, two in each of its regions along the data flow,
  one in the north half of the strip and one in the south: ``wd_n`` and
  ``wd_s`` at the west among the window and differentiator, ``cor_n`` and
  ``cor_s`` in the middle among the correction, and ``est_n`` and ``est_s``
  at the east among the estimator and outputs.
* The top has 24 groups, ``band_NN`` in the north band (register port,
  mode sequencer, calibration engine), ``west_NN`` in the west spine (input
  registers and broadcast) and ``east_NN`` in the east channel (output
  stage, capture unit, neighbour feed), in proportion to the logic of each.
  No group stands in a channel that carries only wires.
* Every spare cell is named ``spare_<group>_<role>``, with the roles
  ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``, ``inv_1``,
  ``ao22``, ``buf``, ``flop`` and ``tie``.
* The hand-off's spare lists ``tic_lane_spares.csv`` and
  ``tic_top_spares.csv`` give each spare cell's instance, cell, group,
  region, position and orientation.

A metal-only fix can use the groups near the logic that it changes:

* a NAND, NOR or inverter, a 2:1 select from the ``AO22x1`` and an inverter,
  a stronger driver from the ``BUFx4`` and one register bit from the
  ``SDFHx1``;
* a used cell's inputs are cut from the tie net and wired into the logic,
  and its output drives the net that the fix needs.

It cannot do the following, each of which needs new base layers:

* cross the lane boundary, since the lane has no spare ports;
* add a clock gate or a new clock;
* use more cells than the groups near it hold.

A fix inside the lane changes the lane's layout, and so all eight copies.

A used spare flop needs two more connections. It is on no chain, and its
clock comes from a leaf of the core clock tree, so in test mode it runs on
``scan_clk`` like every core flop. With its scan enable and scan input still
tied low it would take its data input at every shift edge and load
functional data during the shift, and a scan dump would no longer resume.
The fix therefore connects:

* its ``SE`` to the nearest ``scan_en`` leaf (the output of one of the shift
  enable tree's leaf buffers, ``scan_en_leaf*``);
* its ``SI`` to its own state through a spare inverter of the group, since
  the flop has only ``QN``.

With ``scan_en`` high the flop then takes its own value at every shift edge
and holds it, so a scan dump resumes with it unchanged. Its ``SE`` pin is on
``scan_en``'s fan-out, so the shift constraints hold it at 1 like every other
shift sink.

Every spare that a fix uses goes into the committed list of used spares of
its level, ``flow/tic_lane/spares_used.csv`` or
``flow/tic_top/spares_used.csv``, one line a cell with the fix and its reason
(columns ``instance``, ``fix``, ``reason``). ``make check-spares`` accepts
the changed connections of a listed cell. It still fails if a listed cell
was moved, resized or removed, or if a spare that is not listed is no longer
tied and open.

Release 1.5 uses no spare cell. Every group of both levels is tied and
open, and both lists of used spares hold only their header.

``make spare-trial`` shows the metal-only flow on a scratch copy of the
routed top, outside the release. Two spare inverters of one group go in
series into a non-critical net, only the changed nets are routed again, and
the sign-off command's frozen check is run against the routed top with
``keep = ["base_layers", "logic"]``.

Calibration held during a capture
---------------------------------

Release 1.4 added one register bit, and ``ID`` reads a new revision of the
register map, by which software can tell whether the bit exists. Release
1.5 keeps both:

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bit
     - name
     - access
     - reset
   * - 0x0004
     - ``CTRL``
     - 2
     - ``cal_hold``
     - RW
     - 0

While ``cal_hold`` is set, a block whose round would be granted during a
capture gives no round. To take 1,024 words with no coefficient write among
them, software sets the bit once, then starts each capture, waits until
``STATE[4]`` reads 0 and starts it again, with no ``LOAD`` and no store,
``COEF`` or ``EST`` access between the two starts. The interface note's
section "Calibration held during a capture" gives the rule and its limits.
With ``cal_hold`` at 0 the block behaves exactly as release 1.3.

Release 1.4 made the change as ECO 2, in the metal and via layers of
``tic_top`` alone, with 14 spare cells of four north-band groups, and held
the bit in a spare flop on no scan chain. Release 1.5 holds the change in
the RTL. Its register is an ordinary flop on a scan chain, and no spare cell
is used, so every group of both levels is free for later fixes.

Derivative with wide capture memories
-------------------------------------

The derivative is delivered in ``tic_top_wide/`` of the hand-off, with its
files named by product (``tic_top_wide.gds``, ``tic_top_wide.lef`` and so
on). They hold the module and cell ``tic_top``, so a chip takes one product
or the other, never both under one name. The lane views are the same
files for both products.

What does not differ:

* the ports, their names, directions and order along each edge, and the
  edge and layer of each interface (``adc_*``, clocks and ``rst_n`` west on
  M4, ``cor_*`` east on M6, ``cfg_*`` north on M5, ``scan_*`` and
  ``test_mode`` south on M5);
* the registers, their reset values and ``ID`` (0x71C0_0002);
* the latency of 14 cycles in both modes, the modes, the speed grades, the
  clocks and the constraints, which are the same SDC text;
* test mode, the scan chains' count and order through the lanes, and the
  bring-up sequence.

What differs:

.. list-table::
   :header-rows: 1

   * - item
     - base product
     - derivative
   * - die (um)
     - 132.30 x 381.24 (50,438 um2)
     - 149.04 x 342.36 (51,025 um2)
   * - capture SRAMs
     - four ``fakeram_256x128``
     - two ``fakeram7_256x256``
   * - SRAM power allowance, standard and fast grade
     - 4 x 8 mW, 4 x 8.4 mW
     - 2 x 16 mW, 2 x 16.8 mW
   * - ``adc_*`` and clock pins, west edge (um from the south)
     - 126.40 to 215.96
     - 131.00 to 211.36
   * - ``cor_*`` pins, east edge
     - 156.24 to 186.13
     - 157.78 to 184.59
   * - ``cfg_*`` pins, north edge (um from the west)
     - 28.19 to 104.08
     - 89.29 to 143.68
   * - ``scan_*`` and ``test_mode`` pins, south edge
     - 16.43 to 115.88
     - 18.30 to 130.76

Timing, clocks and power of the derivative beside the base, from sign-off
11 (SS unless named; standard grade / fast grade where they differ):

.. list-table::
   :header-rows: 1

   * - figure
     - base product
     - derivative
   * - setup, func_a
     - +83.3 / +35.3 ps
     - +75.3 / +27.3 ps
   * - hold, FF
     - +15.7 ps
     - +12.4 ps
   * - insertion delay, func_a / func_b
     - 447.5 / 415.0 ps
     - 478.5 / 479.4 ps
   * - top to lane skew, func_a / func_b
     - 49.5 / 43.9 ps
     - 37.7 / 33.6 ps
   * - narrowest mode-switch pulse, SS
     - 485.7 / 461.7 ps
     - 485.6 / 461.6 ps
   * - power at the workload (TT)
     - 91.95 / 96.09 mW
     - 86.32 / 90.20 mW
   * - of which SRAMs, Liberty plus allowance
     - 52.9 / 55.5 mW
     - 47.3 / 49.6 mW
   * - static IR drop
     - 0.82% / 0.86%
     - 1.01% / 1.06%
   * - cells placed (RVT, LVT, SLVT)
     - 14,371, 5,911, 0
     - 14,998, 5,233, 0

The capture buffer behaves as the base's in every completed capture. A
core reset or a ``CAP_CTRL`` start while the derivative holds an even word
of a capture drops that word, so that buffer word keeps the previous
capture's contents. Software that reads only completed captures sees no
difference. The interface note states the case under Derivative with wide
capture memories.

