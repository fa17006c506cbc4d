Top 01: the calibration engine in the north band
================================================

The first top layout placed the eight lanes, the four capture SRAMs and the
two coefficient stores by script, and left the standard cells free. Timing
met (setup 64 ps in mode A after global routing, no overflow), but the
placer put the calibration engine and the register file in the east spine
beside lanes 0 to 2, between the lanes' outputs and the capture SRAMs,
rather than in the north band under the ``cfg_*`` pins.

First try: a region by module name
----------------------------------

A region over the north band took every cell whose name began with
``u_cal.`` or ``u_regs.``. Global routing then ended with 4,019 congested
gcells, all at the east end of the band, and repair took setup to -245 ps:

::

   scene func_a_slow    setup    -294.6 tns    -23364.9
   probe: 4019 congested gcells

The nets in the worst gcells were internal to the calibration engine. The
synthesized netlist is flat and only registers keep their module's name, so
the region held the registers and none of their logic. The placer closes a
region to every other cell, so all of the engine's logic was packed just
outside the band, at its corner nearest the lanes.

Fix
---

The region now takes the registers by name and then every cell whose loads
all lie in the region (9,179 cells), and it is released before legalization,
so that clock and repair buffers may go anywhere. Global routing then left
4 congested gcells at lane 0's upper corners. A routing channel of 8.64 um
between lane 0 and the band, the band stretched east to the capture SRAMs,
and layer adjustments of 0.1 on M4 and M6 cleared them.

.. list-table::
   :header-rows: 1

   * - run
     - congested gcells after repair
     - setup A (ps)
     - setup B (ps)
   * - region by name
     - 20,000 (report cut off)
     - -245.2
     - -3.2
   * - region grown by loads
     - 14
     - 53.4
     - 138.3
   * - channel of 8.64 um
     - 1
     - 30.7
     - 91.6
   * - band stretched east, adjustments 0.1
     - 0
     - 56.8
     - 151.0

The router reports old congestion markers with new ones, so the overflow is
now read from its markers in the database, which are cleared before each
route. Detailed routing then ended with no violation, and the final top read
setup 61.7 ps (A) and 152.7 ps (B), hold 12.1 ps at the fast corner.

Not checked: these runs used the top constraints from before the register
port's clock gate was renamed, because the synthesized netlist still had the
old name. Clock skew between the top's and the lanes' registers and the
top's IR drop are not yet measured.
