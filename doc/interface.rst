Browallia-TIC interface
=======================

This note gives what is seen at the ports and registers of ``tic_top`` and of
the lane partition ``tic_lane``. It is the contract that the testbench checks.
Release 1.6 has two products with this interface: the base product and a
derivative whose capture buffer is two 256x256 SRAMs. They behave alike at
every port and register except in one aborted-capture case (see Derivative
with wide capture memories). The rest of this note describes the base
product of release 1.6, which is release 1.5's. Release 1.5 behaves as release 1.4 at every port and
register in functional use, at both speed grades of the converter (see Top
ports), and whose scan chains also carry ``cal_hold``. Release 1.4 added one
register bit, ``CTRL.cal_hold``, and a new revision in ``ID`` (see
Calibration held during a capture). With that bit at 0, release 1.4 behaves
exactly as release 1.3. Release 1.3 behaves as release 1.2 at every port and
register, and both differ from release 1.1 only in test mode (see Test mode).
Cycle numbers count rising edges of the core clock, which is ``clk_a`` in mode A
and ``clk_b`` in mode B.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``adc_data``
     - 96
     - in
     - core
     - sub-ADC samples, sample ``k`` in ``adc_data[12k+11:12k]``, two's complement
   * - ``adc_valid``
     - 1
     - in
     - core
     - the word on ``adc_data`` is a converter word
   * - ``cor_data``
     - 112
     - out
     - core
     - corrected samples, lane ``k`` in ``cor_data[14k+13:14k]``, two's complement
   * - ``cor_valid``
     - 1
     - out
     - core
     - ``cor_data`` holds the correction of a valid input word
   * - ``cfg_req``, ``cfg_we``
     - 1, 1
     - in
     - ``cfg_clk``
     - register request and direction (1 is a write)
   * - ``cfg_addr``, ``cfg_wdata``
     - 16, 32
     - in
     - ``cfg_clk``
     - word address and write data
   * - ``cfg_ack``, ``cfg_rdata``
     - 1, 32
     - out
     - ``cfg_clk``
     - acknowledge, and read data while ``cfg_ack`` is high
   * - ``clk_a``, ``clk_b``
     - 1, 1
     - in
     -
     - converter clocks, asynchronous to each other: 1,000 and 800 MHz at
       the standard grade, 1,050.4 and 840.3 MHz (952 and 1,190 ps) at the
       fast grade
   * - ``cfg_clk``
     - 1
     - in
     -
     - 50 MHz register port clock
   * - ``rst_n``, ``cfg_rst_n``
     - 1, 1
     - in
     -
     - core reset and register port reset, active low, asynchronous to every
       clock
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - 1, 1, 1
     - in
     -
     - scan shift clock, shift enable, test clock select
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - ``scan_clk``
     - scan chains (chain ``2k+c`` passes lane ``k``'s chain ``c``)

In functional use ``test_mode`` and ``scan_en`` are held at 0. Test mode is
described in its own section below. Both ``clk_a`` and ``clk_b`` must run
whenever ``rst_n`` is high, in functional use and in test mode, because a
glitch-free clock mux cannot finish a switch to a stopped clock.

Sample stream and latency
-------------------------

The converter presents one word of eight samples per core cycle. Samples are
ordered in time as sample 0 to 7 of a word, then sample 0 of the next word. The
pipeline runs every cycle and never stalls. A word with ``adc_valid`` low enters
the pipeline as eight zero samples, so the filter window of nearby valid samples
sees zeros there.

The latency is exactly 14 core cycles in both modes and after every reset. A
word sampled with ``adc_valid`` high at rising edge ``n`` leaves on
``cor_data`` with ``cor_valid`` high so that the downstream device samples it at
rising edge ``n + 14``. The latency follows from ``TAPS``, which is 39: a
window of 19 samples either side of the lane's own sample needs three future
words (a length of 33 or less needs two and gives 13 cycles).

``cor_valid`` is high for exactly those words that were
valid at the input while the block was in the ``RUN`` state (see the mode
sequencer below), and low for every other cycle. ``cor_data`` is 0 whenever
``cor_valid`` is low.

A corrected sample is exact, as the reference model computes it, when the two
input words before and after its own word were valid as well. At the edges of a
stream the zero samples enter the differentiator.

Corrected sample
----------------

For each lane the corrected output is computed from the lane's own sample
``x`` (12-bit), the derivative ``d`` and the lane's coefficients, with exact
integer arithmetic (``floor`` rounds toward minus infinity):

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - width
   * - ``p[i]``
     - ``y[i] - y[-i]`` for ``i = 1 .. M``, ``y[0] = x``
     - 13 signed
   * - ``d``
     - ``floor(sum(h[i] * p[i]) / 2^8)``
     - 17 signed
   * - ``e``
     - ``floor(skew * d / 2^16)``
     - 16 signed
   * - ``xs``
     - ``16 * x - e``
     - 18 signed
   * - ``v``
     - ``xs - offset``
     - 19 signed
   * - ``w``
     - ``v * gain``
     - 35 signed
   * - ``z``
     - ``sat14(floor((w + 2^15) / 2^16))``
     - 14 signed

``y[i]`` is the interleaved sample ``i`` places after the lane's own sample
(negative ``i`` is earlier), ``M = (TAPS - 1) / 2``, and ``sat14`` clips to
-8,192 and 8,191. ``gain`` is unsigned with 14 fractional bits (16,384 is 1.0),
``offset`` is signed in quarters of an output LSB, and ``skew`` is signed in
units of 2^-18 of the interleaved sample period, with a positive value
correcting a lane that samples late. With nominal coefficients the output is
``4 * x``. When ``CTRL.bypass`` is set the output is ``4 * x`` whatever the
coefficients are.

The differentiator coefficients are

``h[i] = (-1)^(i+1) * floor(1024 * cos^2(pi * i / (TAPS + 1)) / i + 1/2)``

which for ``TAPS`` = 39 gives

.. list-table::
   :header-rows: 1

   * - ``i``
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
   * - ``h[i]``
     - 1018
     - -499
     - 323
     - -232
     - 175
     - -135
     - 106
     - -84
     - 66
     - -51
     - 39
     - -29
     - 22
     - -15
     - 10
     - -6
     - 3
     - -1
     - 0

Capture data for lane ``k`` is ``z`` or, with ``CTRL.cap_raw`` set, ``x``
sign-extended to 14 bits.

Estimates
---------

Each lane keeps three sums over a block of valid samples, taken on its own
corrected sample ``z``:

* ``S0``, the sum of ``z`` (offset estimate),
* ``S1``, the sum of ``z^2`` (gain estimate),
* ``S2``, the sum of ``q^2`` (skew estimate), where ``r = z - z_prev_channel``
  and ``q = r - r_last``.

``z_prev_channel`` is the corrected sample of the preceding channel in time: for
lane ``k > 0`` lane ``k - 1``'s sample of the same word, and for lane 0 lane 7's
sample of the previous word. ``r_last`` is ``r`` of the previous cycle, whether
that cycle was valid or not, so ``q`` is the fs/4 notch of the full-rate stream
(a zero at DC at the lane rate). ``r_last`` is 0 after reset. Every cycle's ``z`` is the free-running output of the
pipeline, also in cycles without a valid word, and only cycles with a valid
output add to the sums. In bypass the estimators see the bypassed output. Squares are summed at full precision: a block
holds at most 2^16 samples, so the sums need 30, 43 and 46 bits (a block of
2^16 samples of -8,192 gives ``S1`` = 2^42).

A block ends with the word that the top marks with ``est_dump``. The lane then
holds ``H0 = floor(S0 / 2^K)``, ``H1 = floor(S1 / 2^K)``, ``H2 = floor(S2 / 2^K)``
and ``H3 = N`` (the number of valid samples in the block), and restarts its sums
at zero. ``K`` is ``BLOCK.k``. Blocks count the valid words sent in ``RUN``, so
every block holds exactly 2^K valid samples. On entering ``RUN`` the top sends
one marker with ``smp_valid`` low. Like any marker it moves the sums into the
hold registers and restarts them, so the first block of a stream starts clean.
The sums restart at reset, and no valid word passes before ``RUN``, so after a
reset every ``EST`` register reads 0 until the first block of 2^K words ends.

Calibration rule
----------------

When a block ends in ``RUN`` with any bit of ``CAL_EN`` set, the calibration
engine runs one round, using the estimates ``E[k][s]`` (``s`` = 0 offset,
1 gain, 2 skew) of the eight lanes. From release 1.4 ``CTRL.cal_hold`` can
hold a block's round during a capture (see Calibration held during a
capture).

1. Mean: ``m[s] = floor(sum over k of E[k][s] / 8)``.
2. Sign: ``t[k][s]`` is +1 if ``E[k][s] - m[s] > DZ[s]``, -1 if
   ``E[k][s] - m[s] < -DZ[s]``, else 0. ``DZ[s]`` is the dead zone register.
3. Offset (if enabled): ``offset[k] += t[k][0] * STEP_OFFSET``.
4. Gain (if enabled): ``gain[k] -= t[k][1] * STEP_GAIN``.
5. Skew (if enabled): ``integ[k] += t[k][2]``. If ``integ[k] >= THR`` then
   ``skew[k] += STEP_SKEW`` and ``integ[k] = 0``; if ``integ[k] <= -THR`` then
   ``skew[k] -= STEP_SKEW`` and ``integ[k] = 0``. ``THR`` is ``SKEW_THR``, and 0
   acts as 1.
6. Re-centre each enabled coefficient set: ``c = floor(sum over k of coef[k] / 8)
   - nominal`` and ``coef[k] -= c`` for every lane, with nominal 16,384 for gain
   and 0 for offset and skew. The eight-lane mean then lies in
   ``[nominal, nominal + 1)``, within one step of nominal.

Every update saturates: gain to 0 .. 65,535, offset and skew to
-32,768 .. 32,767, ``integ`` to -32,768 .. 32,767. Saturation applies after each
of steps 3 to 6. The new coefficients are written to the lanes and to the active
band's eight entries of the active mode's coefficient store before the next
block ends. ``ROUNDS`` counts the rounds.

Mode sequencer
--------------

The mode sequencer in the core domain owns the clock select of all nine clock
muxes. Its states, as ``STATE.seq`` reads them:

.. list-table::
   :header-rows: 1

   * - code
     - state
     - what happens
   * - 0
     - ``INIT``
     - after ``rst_n``: both coefficient stores are written with nominal
       entries (gain 16,384, offset 0, skew 0, integrator 0), 128 cycles
   * - 1
     - ``HOLD``
     - inputs are ignored (``cor_valid`` stays low) until software writes
       ``CONFIRM`` to state that the converter runs on the selected clock
   * - 2
     - ``RUN``
     - valid words are corrected and leave as valid; blocks and calibration run
   * - 3
     - ``DRAIN``
     - a mode request differs from the mode: inputs are ignored, the last
       calibration round finishes, then 17 cycles pass so that the pipeline is
       empty
   * - 4
     - ``SWITCH``
     - the new select is driven to the nine muxes; the sequencer waits for its
       own mux to report the new clock, then 8 more cycles of the new clock
   * - 5
     - ``LOAD``
     - the active band's eight entries of the new mode's store are loaded into
       the lanes, then ``HOLD``

Both after reset and after a switch the block waits in ``HOLD``, because the
block cannot know when the converter has changed its own rate. A ``MODE`` write
that differs from the current mode starts a switch from ``HOLD`` or ``RUN``. A
``MODE`` write during ``DRAIN``, ``SWITCH`` or ``LOAD`` is kept and acted on in
``HOLD``, so the last written mode always wins. ``CONFIRM`` outside ``HOLD`` is
ignored. The wait of 8 cycles in ``SWITCH`` covers the spread between the nine
muxes, which finish within one cycle of the old clock and one of the new clock
of each other, plus 2 cycles of the status synchronizer.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it resets
   * - ``rst_n``
     - 100 ns
     - the core of the top and every lane: registers, sequencer (to ``INIT``,
       mode A), pipelines, estimates, coefficients (nominal); every mux
       returns to ``clk_a``
   * - ``cfg_rst_n``
     - 100 ns
     - the register port's handshake and ``PORT_STATUS``, nothing in the core

The top and each lane synchronize ``rst_n`` on their own core clock, and
every register, output and SRAM control of a level takes the core reset at
the same core clock edge. Counted in edges of the core clock, whichever input
clock it runs on:

* The reset acts at the second edge after ``rst_n`` falls, or at the third
  if the fall meets the first edge inside its setup window. ``cor_valid`` and
  ``cor_data`` are 0 after that edge. Until then the core works normally.
* The core leaves reset at edge ``r + 3``, where ``r`` is the first edge at
  which ``rst_n`` is high: that edge is the first at which registers take
  new values.
* The register port reads core ready (``PORT_STATUS[1]``) as 0 from at most
  4 ``cfg_clk`` cycles after ``rst_n`` falls, and as 1 at most 4 ``cfg_clk``
  cycles after the core has left reset.

A core reset also returns every mux to ``clk_a``, and the edges above are
counted across that switch. A mux that is switching when ``rst_n`` falls
first finishes that switch and then switches back to ``clk_a``. 100 ns covers two whole switches
(each at most 10 ns), the synchronizers and the register port's view of the
reset. The capture buffers keep their contents
through any reset (in the derivative, with the exception given in Derivative
with wide capture memories). With ``test_mode`` high the lengths and the conditions of
Test mode below apply.

Register port
-------------

The handshake is four-phase and synchronous to ``cfg_clk``. The requester raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable and holds
them until ``cfg_ack`` is high. The block raises ``cfg_ack``, with
``cfg_rdata`` valid on a read, and holds it until ``cfg_req`` falls, then
lowers it. ``cfg_rdata`` is 0 except while ``cfg_ack`` is high after a read.
A new request may start once ``cfg_ack`` is low again. Accesses are executed one
at a time, in order.

While the port reads core ready as 0 (see Resets), the port refuses
requests: it acknowledges them with read data 0, discards writes and sets
``PORT_STATUS.refused``. An access under way when ``rst_n`` falls ends in one
of two ways. If the core had finished it before the reset, and the port sees
that within about three ``cfg_clk`` cycles, it is acknowledged normally, with
the read data from before the reset. Otherwise it is refused as above. A write
that was done before the reset is then cleared by the reset, so either outcome
leaves the registers at their reset values. While ``cfg_rst_n`` is low the port acknowledges nothing. An access
cut by ``cfg_rst_n`` is done in the core either wholly or not at all.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
RW registers read back what was written, within their fields, and WO registers
read 0. A round reads ``STEP_*``, ``DZ_*`` and ``SKEW_THR`` as given in Where
requests meet, and ``BLOCK`` is taken by the next block.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x71C0_0002
     - [31:16] 0x71C0, [15:0] revision of the register map: 2 from release
       1.4, 1 in releases 1.0 to 1.3 (``ID`` reads 0x71C0_0001 there)
   * - 0x0001
     - ``MODE``
     - RW
     - 0
     - [0] requested mode, 0 is A and 1 is B
   * - 0x0002
     - ``STATE``
     - RO
     - 0
     - [0] current mode, [3:1] ``seq``, [4] calibration round under way,
       [5] capture under way
   * - 0x0003
     - ``CONFIRM``
     - WO
     -
     - a write with [0] set ends ``HOLD``
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ``bypass``, [1] ``cap_raw``, [2] ``cal_hold`` from release 1.4.
       In releases 1.0 to 1.3 bit 2 reads 0 and ignores writes.
   * - 0x0005
     - ``BLOCK``
     - RW
     - 10
     - [4:0] ``k``; a write stores ``wdata[4:0]`` clipped to 6 .. 16
   * - 0x0006
     - ``CAL_EN``
     - RW
     - 0
     - [0] offset, [1] gain, [2] skew
   * - 0x0007 to 0x0009
     - ``STEP_OFFSET``, ``STEP_GAIN``, ``STEP_SKEW``
     - RW
     - 1
     - [15:0] unsigned step
   * - 0x000A to 0x000C
     - ``DZ_OFFSET``, ``DZ_GAIN``, ``DZ_SKEW``
     - RW
     - 0
     - [31:0] unsigned dead zone
   * - 0x000D
     - ``SKEW_THR``
     - RW
     - 4
     - [15:0] integrator threshold; the integrator saturates at 32,767, so a
       threshold above that is never reached
   * - 0x000E
     - ``BAND``
     - RW
     - 0
     - [3:0] active band plan
   * - 0x000F
     - ``LOAD``
     - WO
     -
     - a write with [0] set loads the active band's entries of the current
       mode's store into the lanes and the engine's shadow, integrator
       included
   * - 0x0010
     - ``ROUNDS``
     - RO
     - 0
     - calibration rounds since reset
   * - 0x0011
     - ``BLOCKS``
     - RO
     - 0
     - blocks of 2^K valid words ended in ``RUN`` since reset (the marker on
       entering ``RUN`` is not counted)
   * - 0x0020
     - ``CAP_CTRL``
     - RW
     - 0
     - write [0] = 1 starts a capture; read [0] busy, [1] done (cleared by a
       start), [2]
       ``read_busy`` (sticky, cleared by a start)
   * - 0x0021
     - ``CAP_ADDR``
     - RW
     - 0
     - [9:0] capture word to read
   * - 0x0024 to 0x0027
     - ``CAP_DATA0`` to ``CAP_DATA3``
     - RO
     -
     - bits [32j+31:32j] of capture word ``CAP_ADDR``
   * - 0x0100 + 4k + f
     - ``COEF``
     - RO
     - nominal
     - lane ``k``'s coefficient ``f``: 0 gain (zero-extended), 1 offset,
       2 skew, 3 integrator (each sign-extended)
   * - 0x0200 + 4k + s
     - ``EST``
     - RO
     - 0
     - lane ``k``'s held estimate ``s`` (``H0`` to ``H3``), sign-extended for
       ``H0``
   * - 0x1000 + 2e + h
     - ``STORE_A``
     - RW
     - nominal
     - mode A coefficient store, entry ``e`` = band x 8 + lane, half ``h``
   * - 0x1100 + 2e + h
     - ``STORE_B``
     - RW
     - nominal
     - mode B coefficient store, laid out alike
   * - 0xFFFF
     - ``PORT_STATUS``
     - RW
     - 0
     - [0] ``refused``, sticky, a write of 1 clears it; [1] core ready (RO).
       Served by the port itself, also while the core is in reset

A store entry is 64 bits: gain [15:0], offset [31:16], skew [47:32] and
integrator [63:48]. Half 0 holds bits [31:0] and half 1 bits [63:32]. A write
of one half leaves the other half as it was.

Where requests meet
-------------------

* Register port and calibration engine on a store. The engine has priority; a
  port access waits for it, at most one round. While any ``CAL_EN`` bit is set,
  the engine owns the active band's entries of the active store: a port write
  there is done, and the next round overwrites it with the engine's values. A
  port write never changes the lanes' coefficients directly; ``LOAD`` does.
* ``LOAD`` during a round is done after the round. A ``LOAD`` written in
  ``DRAIN``, ``SWITCH``, ``LOAD`` or ``INIT`` is ignored, since the switch loads
  anyway; one written earlier and still waiting for a round is done before the
  drain ends.
* A block's marker leaves the top with its last word. For a last word sampled
  at edge ``n``, ``CAL_EN`` is taken at edge ``n + 1``, and the round is
  granted at edge ``n + 24`` from ``cal_hold`` and ``CAP_CTRL.busy`` as they
  stand after edge ``n + 23``. It starts then, or once the engine has
  finished a ``LOAD`` or an access that it is serving.
* ``CAL_EN`` is taken at each block's marker, so a change applies from the next
  round on. Each step, dead zone and the threshold is read once during the
  round's first 18 cycles, so a write that lands then applies to that round or
  to the next. ``BAND`` is taken at each write-back
  and each ``LOAD``. The active store is that of the current mode
  (``STATE[0]``): store A in mode A and store B in mode B, also in test mode,
  where the core runs on ``scan_clk``.
* ``EST`` reads wait while the sequencer is in ``SWITCH``, and for a round
  that is reading the estimates.
* Words that arrive outside ``RUN`` enter the filter window as they are (only
  ``adc_valid`` low makes a word zero), but never leave as valid.
* Readback during a capture. A read of ``CAP_DATA`` while a capture runs is
  answered at once with 0 and sets ``CAP_CTRL.read_busy``; the capture goes on
  undisturbed. A start during a capture restarts it at word 0, and
  ``CAP_CTRL.busy`` stays 1 across the restart.
* A mode request during a switch is kept, as described for the sequencer.
* Store accesses during ``INIT`` wait until ``INIT`` ends.
* Coefficient writes to the lanes take effect from the next cycle on for every
  sample not yet past the correction stages, so a few samples around a write
  may use either the old or the new value of each coefficient. A capture
  that spans a round can therefore hold words corrected with either set.
* Readback at the end of a capture (derivative). The derivative writes the
  last two words of a capture together, at the edge at which ``CAP_CTRL.busy``
  falls and ``done`` rises. A ``CAP_DATA`` read that the core takes from that
  edge on reads the completed capture, and one that it takes before is
  answered as a read during a capture. No read meets a write still under way.
* ``cal_hold`` and a capture (from release 1.4). Whether a block's round is
  held is decided at its grant point from ``cal_hold`` and
  ``CAP_CTRL.busy`` as they stand there, after every access that the core
  has done by then. A ``CTRL`` write or a capture start that reaches the
  core after that point does not act on that block's round.

Capture
-------

A capture writes 1,024 consecutive valid output words into the capture buffer,
words 0 to 1,023, from the first valid output word after the start is done in
the core. Word bits [14k+13:14k] hold lane ``k``'s capture data and bits
[127:112] a core cycle count: a word sampled at edge ``n`` carries
``n - r + 10`` (modulo 2^16), where ``r`` is the first core edge at which
``rst_n`` is high. Consecutive words of an unbroken stream differ by 1 in
this field. A core reset that cuts a capture can leave one word more in the
buffer than left on ``cor_data``: the word that the output register would
have taken at the edge at which the reset acts. The buffer's contents are undefined
after power-up until a capture has written them.

Derivative with wide capture memories
-------------------------------------

The derivative (release 1.6) holds the capture buffer in two 256x256 SRAMs
where the base product has four 256x128 SRAMs. Its ports, registers, reset
values, latency, modes and test mode are the base's, and a completed capture
holds, reads back and is started, stopped and reported exactly as described
above.

Each SRAM row holds two consecutive buffer words, the even one in its low
half. The SRAM has no write mask, so an even word waits in a register and is
written with the odd word that follows it. A core reset or a start while an
even word waits drops that word: the buffer word keeps what the previous
capture wrote there (undefined if none has), where the base product holds the
new word. Every other word of the aborted capture is as in the base product,
and a capture that completes overwrites all 1,024 words. This is the one
difference at the ports, and it is seen only in a capture that a reset or a
restart cuts short.

Calibration held during a capture
---------------------------------

From release 1.4 ``CTRL[2]`` (``cal_hold``) keeps calibration rounds out of
captures. A round writes new coefficients into the lanes, and a capture that
spans a round mixes two corrections, which an analysis of the captured
stream sees as a step that is not in the converter. Releases 1.0 to 1.3
have no such bit. Software can tell from the revision in ``ID`` whether the
bit exists.

While ``cal_hold`` is 1 and a capture is under way (``CAP_CTRL.busy``), a
block's round is not granted at the point where it would be, 24 cycles
after the block's marker:

* that block gives no round, ``ROUNDS`` does not count it and ``BLOCKS``
  does;
* the next block's estimates are taken as usual, and its round is granted
  if the capture has ended by its grant point;
* raw captures (``cap_raw`` 1) hold rounds alike, although a round cannot
  change their words;
* a round that was granted, or is under way, before the capture starts runs
  to its end;
* ``LOAD``, port accesses and the mode sequencer are unchanged, so a
  ``LOAD`` or the load that ends a mode switch still writes the lanes during
  a capture.

With ``cal_hold`` at 0 the block behaves exactly as release 1.3.

A start travels through the register port and takes several ``cfg_clk``
cycles to reach the core, and ``busy`` rises only then. A round granted in
that time is not held, and its writes land in the first words of the
capture. Reading ``STATE[4]`` before a start therefore does not keep a round
out.

Software that needs 1,024 words with no coefficient write among them sets
``cal_hold`` once. For each capture it then:

1. writes 1 to ``CAP_CTRL`` [0] to start the capture,
2. reads ``STATE`` until bit 4 reads 0,
3. writes 1 to ``CAP_CTRL`` [0] again, which restarts the capture at word 0.

The restart keeps ``busy`` at 1, so no round is granted between the two
starts, and a round granted before the first start has ended once
``STATE[4]`` reads 0. The 1,024 words then follow the last coefficient
write. Between the two starts software must make no ``LOAD`` write and no
access to ``STORE_A``, ``STORE_B``, ``COEF`` or ``EST``. The engine serves
those, and a round granted while it serves one is due but not yet under
way. ``STATE[4]`` shows a round only once it is under way, so it reads 0
for a due round, which then starts inside the capture.

The second start must be done in the core before the first capture has
taken its 1,024 words, which is 1,024 core cycles after the first start at
the earliest (1.024 us in mode A at the standard grade with every word
valid). If the first capture ends before that, ``busy`` falls between the
starts, and a round granted in that gap is not held.

Test mode
---------

``test_mode`` is static: it is held at 0 in functional use and at 1 for the
whole of a test, and changes only as described below. With ``test_mode``
high:

* Every core clock (the top's and each lane's) and the register port's clock
  is ``scan_clk``. ``cfg_clk`` is gated off and may stop.
* The clock muxes' own flops still run on ``clk_a`` and ``clk_b`` and follow
  the select: the clock of ``STATE[0]`` while ``rst_n`` is high, and
  ``clk_a`` while it is low. Only their outputs are replaced by
  ``scan_clk``.
* With ``scan_en`` low the block works on ``scan_clk`` as it does on the core
  clock. Cycle numbers in this note then count rising edges of ``scan_clk``,
  the latency is 14 of them, and the register port's handshake is
  synchronous to ``scan_clk``.
* A mode switch runs as in functional use. The sequencer still waits for the
  top's mux to report the new clock, so it stays in ``SWITCH`` if the clock
  to be selected is stopped.
* The active coefficient store is that of ``STATE[0]``. With mode B selected,
  store B is active: ``LOAD``, the load that ends a switch and the
  calibration's write-backs all use store B.
* With ``scan_en`` high every scan flop takes its scan input at each rising
  edge of ``scan_clk``, and no SRAM is read or written: each SRAM's chip
  enable is its functional enable AND NOT ``scan_en``. A shift therefore
  leaves both coefficient stores and the capture buffer as they were, and
  their read data outputs hold the word of their last read.
* A scan dump that shifts the state out and the same state back in, and then
  lowers ``scan_en``, resumes exactly. The access that was due at the first
  shift edge is made at the first rising edge after ``scan_en`` falls, and
  its read data arrive one cycle later, as they would have without the dump.
* From release 1.5 ``cal_hold`` is a scan flop on a chain like every other
  register, so a scan test can set and observe it, and a scan dump shifts
  it out and back in and resumes with it. In release 1.4 it was held in a
  flop on no chain, which kept its own value through a shift and which a
  scan test could neither set nor observe.
* The first rising edge with ``scan_en`` low uses the SRAM enables that the
  last shift loaded. After a shift of any other state (a test pattern or a
  chain test) that edge can write one arbitrary word into each SRAM, even
  with ``rst_n`` low, because the resets act through the flops' data inputs
  at that same edge. The contents survive a shift only if its last load has
  every enable low, as a restored dump has.
* ``INIT`` still writes both coefficient stores with nominal entries after
  every core reset, and a ``test_mode`` change still loses the capture
  buffer (see below). A shift keeps neither across those.
* The resets act on the scan flops through their data inputs, so ``rst_n``
  and ``cfg_rst_n`` reset the registers only while ``scan_en`` is low. In test
  mode each must last at least 100 ns and at least five ``scan_clk`` cycles
  (the second bound matters only below 50 MHz), because the register port
  and the core both run on ``scan_clk``, and the port must see the reset as
  it sees it in five ``cfg_clk`` cycles in functional use.

Port timing with ``test_mode`` high. Every budget counts from the mean
arrival of ``scan_clk`` at the block's registers:

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``adc_data``, ``adc_valid``, ``cfg_req``, ``cfg_we``, ``cfg_addr``,
       ``cfg_wdata``, ``scan_in``, ``scan_en``
     - may change from 0 ps after a rising edge of ``scan_clk`` and are stable
       from 2,000 ps after it
   * - ``cor_data``, ``cor_valid``, ``cfg_ack``, ``cfg_rdata``, ``scan_out``
     - change no earlier than 0 ps after a rising edge of ``scan_clk`` and are
       stable from 2,000 ps before the next one

These budgets apply with ``scan_en`` high or low. Both edges of ``scan_en``
are timed to the six SRAM chip enables, so that it closes every enable before
the first shift edge and opens none before the last shift edge's hold time at
the SRAMs has passed.

Release 1.2 added the gate on each SRAM's chip enable as an ECO on release
1.1's layout. From release 1.3 the gate is in the RTL, and the behaviour is
that of release 1.2.

Release 1.1 differs in the SRAM enables alone. Its enables are decoded from
scan flops with no gate, so a shift writes arbitrary words into both
coefficient stores and the capture buffer at arbitrary addresses, and the
SRAMs draw access power at every shift edge. After a shift of release 1.1 the
capture buffer is undefined until a capture has written it, and the
coefficient stores until the next core reset, whose ``INIT`` writes them with
nominal entries. A scan dump of release 1.1 does not resume: the flops come
back and the SRAMs do not. Release 1.1 gives ``scan_en`` no timing budget.

Changing ``test_mode``. ``test_mode`` reaches the clock gates of the nine
clock muxes and of the register port's clock select without a synchronizer,
and nothing orders the last pulse of the old clock against the first pulse
of ``scan_clk`` (or the reverse). A change while the block runs can therefore
put a pulse of any width on every core clock and on the port's clock. It
must change only inside a reset of both clock domains:

1. Lower ``rst_n`` and ``cfg_rst_n`` with ``scan_en`` low, and keep
   ``scan_en`` low until both resets have ended.
2. After both have been low for at least a reset's minimum length (100 ns,
   and in test mode also five ``scan_clk`` cycles), change ``test_mode``.
3. Hold both low for at least that minimum again, counted in the use that
   the change has entered.
4. Release them. The block starts as after any core reset, in ``INIT`` with
   mode A selected, and waits in ``HOLD`` for ``CONFIRM``.

The first part of the reset lets every mux finish its switch to ``clk_a``
and every register take its reset on a running clock, so the outputs are
already at their reset values when ``test_mode`` changes. ``clk_a``,
``clk_b``, ``cfg_clk`` and ``scan_clk`` must all run from the fall of the
resets to their release. While ``test_mode`` changes:

* every mux's own flops select ``clk_a``, since the select is low during
  ``rst_n``, and a mux left on ``clk_b`` in test mode has switched back
  within the first part of the reset;
* ``cor_valid``, ``cor_data``, ``cfg_ack`` and ``cfg_rdata`` stay at 0,
  because their registers take 0 at every clock edge of the reset;
* the coefficient stores are written with nominal entries by ``INIT`` after
  the reset, as after every reset;
* the capture buffer's contents are not kept, since its SRAMs' clock can see
  a short pulse at the change.

Lane ports
----------

``tic_lane`` is the same for all eight positions. The top rewires the stream so
that the lane's own sample is the last (slot 7) of an eight-sample word.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk_a``, ``clk_b``, ``scan_clk``
     - 1 each
     - in
     - clocks into the lane's own mux
   * - ``rst_n``, ``clk_sel``, ``test_mode``
     - 1 each
     - in
     - raw core reset, clock select (1 is ``clk_b``), test clock select
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 2, 2
     - in, in, out
     - two scan chains
   * - ``smp_data``, ``smp_valid``
     - 96, 1
     - in
     - rewired word, slot ``j`` in ``[12j+11:12j]``, own sample in slot 7
   * - ``est_dump``
     - 1
     - in
     - marks the word that ends a block; travels with the word
   * - ``nbr_data``
     - 14
     - in
     - corrected sample of the preceding channel
   * - ``cal_data``, ``cal_addr``, ``cal_we``
     - 16, 2, 1
     - in
     - coefficient write: address 0 gain, 1 offset, 2 skew, 3 ignored
   * - ``est_sel``
     - 2
     - in
     - estimate select
   * - ``ctl_bypass``, ``ctl_cap_raw``, ``ctl_block_k``
     - 1, 1, 5
     - in
     - static controls
   * - ``cor_data``, ``cor_valid``
     - 14, 1
     - out
     - corrected own sample
   * - ``cap_data``
     - 14
     - out
     - capture data, aligned with ``cor_data``
   * - ``est_data``
     - 32
     - out
     - held estimate selected by ``est_sel``

Lane timing, counted from the lane edge ``m`` at which a word is sampled on
``smp_data`` (for ``TAPS`` = 39; a length of 33 or less moves every figure one
edge earlier):

* ``cor_data``, ``cor_valid`` and ``cap_data`` of that word's own sample change
  after edge ``m + 11``.
* ``nbr_data`` is sampled at edge ``m + 12`` and must then carry the preceding
  channel's corrected sample of the same position in the stream.
* ``est_data`` changes to the held estimates of a block that ends with that
  word after edge ``m + 19``. ``est_data`` is registered and shows the
  value selected by ``est_sel`` one cycle after ``est_sel`` is presented.
* ``cal_*`` is sampled at every edge, and a write takes effect from the next
  cycle on. ``ctl_block_k`` is read when a block ends and must then be stable.
