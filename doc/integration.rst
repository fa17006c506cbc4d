Browallia-TIC integration notes
===============================

Browallia-TIC is delivered as one hardened top, ``tic_top``, that contains
eight placed copies of the hardened lane ``tic_lane`` and six SRAM macros. The
receiver places four copies of ``tic_top``, one behind each converter. These
notes list what the chip must provide and what it receives. The ports and
registers are given in the Browallia-TIC interface note.

Views
-----

``make handoff`` collects the views under ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - ``tic_lane``
     - ``tic_top``
   * - GDS
     - ``tic_lane.gds``
     - ``tic_top.gds`` (lanes included, SRAMs as the kit's abstracts)
   * - abstract
     - ``tic_lane.lef``
     - ``tic_top.lef``
   * - timing views
     - ``tic_lane_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timed flat by the project's own check
   * - pin order
     - ``tic_lane_pins.csv``
     - pins on their edges as the specification places them
   * - netlist and parasitics
     - ``tic_lane.v``, ``tic_lane.spef``
     - ``tic_top.v``, ``tic_top.spef``
   * - constraints
     - ``constraints/`` of the three modes
     - ``constraints/`` of the three modes

The lane's timing views carry ``clk_a``, ``clk_b`` and ``scan_clk`` arcs and
are written one corner a session, from constraints without a driving cell.
The SRAM macros have only typical timing views, and their power figures (8 mW
for a 256x128 and 2 mW for a 128x64) are estimates.

Clocks and resets
-----------------

* ``clk_a`` (1,000 MHz) and ``clk_b`` (800 MHz) must both run whenever
  ``rst_n`` is high. A glitch-free mux cannot finish a switch to a stopped
  clock, and every mux starts on ``clk_a`` after reset.
* ``cfg_clk`` (50 MHz) is asynchronous to both. ``scan_clk`` (10 MHz) is used
  only with ``test_mode`` high.
* ``rst_n`` and ``cfg_rst_n`` must be held low for at least 100 ns.
* In functional use ``test_mode`` and ``scan_en`` are tied low.

Bring-up and mode changes
-------------------------

After ``rst_n`` the block writes nominal coefficients into both stores and
waits in ``HOLD`` with mode A selected. Software then:

1. writes the coefficient stores and ``LOAD`` if calibrated values are kept,
2. checks that the converter runs on the clock that ``STATE.mode`` shows,
3. writes ``CONFIRM``, after which valid words leave with a fixed latency of
   14 core cycles.

A mode change is a write of ``MODE``. The block drains, switches all nine
clock muxes, loads the new mode's coefficients and waits in ``HOLD`` again, so
software must confirm once the converter runs at the new rate. The same holds
after every core reset, because the block returns to mode A while the
converter may still run at the mode B rate.

Interfaces
----------

* Samples enter on the west edge, corrected samples leave on the east edge,
  the register port is on the north edge and scan on the south edge.
* Input budgets are 450 ps (mode A) and 560 ps (mode B) after the clock at the
  block's registers, and output budgets 400 ps and 500 ps before it.
* The register port allows 10 ns on every input and output against
  ``cfg_clk``.

Power
-----

The top's grid runs on M8 and M9 over the lanes, which bring their supplies up
on M6. The chip must feed the M9 straps. Static IR drop is budgeted at 2% in
the top and 1% in each lane, so that the two together stay within 3% of the
supply.

The table gives the whole block's power at the sustained workload (the
bench's ``workload_a`` run, mode A at 1 GHz, typical corner, activity from the
RTL simulation without cell delays), from sign-off 04 on a clean checkout of
733c491. The SRAM figures are estimates: the abstracts have typical views
only, and sign-off adds the specification's allowance per macro (8 mW a
256x128, 2 mW a 128x64, 36 mW in all) to what their Liberty states.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - source
   * - eight lanes
     - 34.43
     - 8 x 4.304 mW, the lane's own power run on its routed parasitics
   * - the top's own logic and clock tree
     - 3.95
     - the top's power run
   * - six SRAMs, from their Liberty (estimate)
     - 16.91
     - the top's power run
   * - six SRAMs, the specification's allowance (estimate)
     - 36.00
     - power.macro_mw of the top's limits
   * - whole block
     - 91.29
     - the top's power run

The lane's IR analysis used its own 4.30 mW, fed over its 12 M6 pin shapes,
and read 0.11% of drop. The top's IR analysis used the whole 91.29 mW, the
lanes and both SRAM terms included, fed over its 7 M9 pin shapes, and read
0.79%. Both analyses are static, with ideal supplies at the pins.

Test
----

The block has 16 scan chains, ``scan_in[j]`` to ``scan_out[j]``. Chain
``2k + c`` runs through a share of the top's own flops and then through lane
``k``'s chain ``c``. Every scan flop drives the chain from its inverting
output, so a bit is inverted once for every flop that it passes; the chain
order files in the build (``scan_chains.txt`` of each level) give each chain's
flops in order with their inversion count. The clock muxes' own flops and
the reset synchronizers are not in the chains.
