Top 04: the top's own grid under the calibration engine
=======================================================

With the lanes' power taken from their own runs at the timer's default
activity (10.5 mW each) and the SRAMs' estimates, the top's drop rose to
1.54% on VSS, against the top's 2%. The lanes' supply pins stood at 0.6256 V
(0.7%); the worst cells were in the north band beside store A
(``rebuffer6230`` at 49.5, 362.1 um, 0.6207 V), where the calibration engine
is densest and the top's core grid still had M5 straps every 10.8 um and M6
straps every 5.4 um.

The top's core grid now follows the lane's: M5 and M6 straps every 2.7 um
wherever there are rows. The lanes and SRAMs keep their own grids, as
before.

.. list-table::
   :header-rows: 1

   * - core grid (M5, M6 pitch)
     - drop VDD
     - drop VSS
     - setup A (ps)
     - hold, fast (ps)
     - overflow
   * - 10.8 um, 5.4 um
     - 1.48 %
     - 1.54 %
     - 81.1
     - 10.4
     - 0
   * - 2.7 um, 2.7 um
     - 0.69 %
     - 0.73 %
     - 61.6
     - 8.6
     - 0

Hold at the fast corner came to 8.6 ps, so the hold margin of the top's
repair on the global routes went from 10 to 15 ps, for the few ps that flat
timing takes off a block's own hold.

The sign-off command's layout and deck groups on this top passed
placement, grid, macros, routing, LVS and DRC (on 122 of the die's 608
windows), so the denser grid's vias keep the deck's spacing.

Not checked: the drop at the lanes' workload power.
