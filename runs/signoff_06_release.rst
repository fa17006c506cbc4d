Sign-off 06: release 1.1
========================

Sign-off 06 is the first on the floorplan with every channel at most 12 um
(run record top 09), with the clock mux cells held at the RTL's and the
feeds to the nine muxes built from inverters (top 10). Each round ran on a
clean checkout with ``make -k -j2 signoff SIGNOFF_FLAGS=--record THREADS=8
PNR_THREADS=8``, then ``make release``, ``make handoff`` and ``make
pictures``.

First round, 70bd9c0
--------------------

Both levels gave SIGNOFF PASS, every project check passed, both levels
passed the release bars and the hand-off was written (43 minutes in all:
sign-off and checks 26, release bars 14, hand-off 3). Later commits shared
code between two checks and between the two picture scripts, with outputs
that were compared byte for byte, and the round was made again on the
commit that holds them.

A round on caf6bf9 was stopped a minute in, when the floorplan picture got
short labels for the two stores, whose names overlapped. Its sign-off process
was missed when it was stopped and went on writing into the same folder, so
the next round there, on 22442ff, ended with::

   SIGNOFF ERROR: build/signoff/tic_lane holds files that signoff did not write; give another --out

That round was discarded and made again in a new folder.

Release round, 22442ff
----------------------

::

   SIGNOFF PASS tic_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS floorplan tic_top: every item met
   PASS flat_timing: 6 sessions met every limit
   PASS mode_switch: 2 corners x 14 runs, every pulse at the nine mux outputs at least 476.1 ps (limit 450 ps), 273 s
   PASS latency: 14 cycles from input port to output port on the netlist (the specification's 14, at most 17)

Every project check passed (floorplan, SLVT share, flat timing, scan shift,
timed mode switch, four-state start, latency), the release bars passed at
both levels (lane 28 checks, top 30) and the hand-off was written. It took
41 minutes: sign-off and checks 25, release bars 13, hand-off 2. The layouts
and the recorded figures are those of the first round byte for byte.

The recorded figures were committed as 23218fc, whose tree is that of
this checkout after the run, and that commit is release 1.1. The ECO stage
found nothing to fix at either level.

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.0
     - lane 1.1
     - top 1.0
     - top 1.1
   * - die (um2)
     - 2,820.4
     - 2,820.4
     - 59,038.5
     - 50,438.1
   * - setup, func_a, SS (ps)
     - +41.8
     - +41.7
     - +68.9
     - +52.0
   * - setup, func_b and shift, SS (ps)
     - +117.30
     - +36.9, +37.7
     - +156.0
     - +120.5
   * - hold, FF (ps)
     - +13.6
     - +15.0
     - +13.5
     - +10.8
   * - placed cells
     - 8,808
     - 8,854
     - 18,780
     - 19,760
   * - utilization (%)
     - 52.1
     - 52.2
     - 55.6
     - 65.7
   * - power (mW, TT workload)
     - 4.304
     - 4.314
     - 91.07
     - 91.59
   * - IR drop (%)
     - 0.11
     - 0.13
     - 0.79
     - 0.82
   * - SLVT share (%)
     - 0.0
     - 0.0
     - 0.0
     - 0.0

Project checks on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0
     - 1.1
   * - widest channel between hard blocks
     - 42.41 um (not measured then; 7.56 um between lanes)
     - 11.90 um, 23 channels
   * - narrowest mode-switch pulse, SS / FF
     - 450.6 / 477.8 ps
     - 476.1 / 492.5 ps
   * - lane skew, func_a / func_b
     - 11.4 / 11.4 ps
     - 14.3 / 14.4 ps
   * - top-to-lane skew, func_a / func_b
     - 42.6 / 27.5 ps
     - 42.8 / 38.1 ps
   * - insertion, func_a / func_b
     - 479.6 / 518.2 ps
     - 427.3 / 425.6 ps
   * - flat setup / hold
     - +44.7 / +13.4 ps
     - +44.2 / +13.1 ps
   * - scan shift
     - lane 2 x 832, top 16 x 966 to 967
     - the same
   * - latency
     - 14 cycles
     - 14 cycles

The README gives the reason for each figure that moved. The bench's nine
runs took 21.7 s (lane) and 19.7 s (top) in this run's bench items.

Excerpts::

   PASS block_channels: 23 channels between 14 blocks, 2.40 to 11.90 um (at most 12)
   PASS floorplan tic_top: every item met
   worst of func_a over slow, fast: lane skew 14.3, top-lane skew 42.8, insertion 427.3, setup WNS +44.2, hold WNS +13.1 ps
   worst of func_b over slow, fast: lane skew 14.4, top-lane skew 38.1, insertion 425.6, setup WNS +121.1, hold WNS +13.1 ps
   PASS mode_switch: 2 corners x 14 runs, every pulse at the nine mux outputs at least 476.1 ps (limit 450 ps), 285 s
   PASS scan_shift tic_top: 16 chains of 966 to 967 flops shift 96 bits intact
   PASS latency: 14 cycles from input port to output port on the netlist (the specification's 14, at most 17)
   SIGNOFF PASS tic_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run or not judged: the sign-off command's DRC ran on 110 of the top's
546 windows, as it samples; the SRAMs are black boxes in DRC and LVS, and
their timing and power rest on typical-only views.
