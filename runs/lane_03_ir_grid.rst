Lane 03: M5 strap pitch for the 1% drop budget
==============================================

The lane's share of the static drop is 1% of 0.63 V, 6.3 mV. The flow's own
analysis (the timer's default activity, the slow corner, each supply fed over
the M6 pins) read 1.75% on the first grid, with M5 straps every 10.8 um:

::

   Total power      : 7.71e-03 W
   Worstcase IR drop: 1.10e-02 V
   Percentage drop  : 1.75 %

The worst cells lay halfway between two M5 straps, in the densest part of the
datapath, and the drop barely followed the distance to the M6 straps, so the
rails and their via stacks up to M5 carried most of it. Feeding the M6 pins at
a point every micron in place of the whole strap gave the same figure, so
the M6 straps themselves are not at fault.

Three grids were compared on the placed lane (3.7 mW before the clock tree),
then the chosen one on the routed lane:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - drop, placed
     - drop, routed
   * - 0.12 um every 10.8 um
     -
     - 1.75 %
   * - 0.12 um every 5.4 um
     - 0.70 %
     - 1.09 %
   * - 0.216 um every 5.4 um
     - 0.63 %
     -
   * - 0.12 um every 2.7 um
     - 0.39 %
     - 0.59 % (VDD), 0.61 % (VSS)

Halving the pitch nearly halved the drop, while doubling the width gained
a tenth, which confirms that the rails between straps dominate. The lane now
has M5 straps every 2.7 um, which take about 12% of the M5 tracks. Setup
after routing went from 14.3 ps to 34.0 ps in mode A on the same netlist, so
the extra straps cost no timing here.

Not checked: the drop under the workload's activity, since the sign-off
command could not run the workload yet. With the default activity the
margin is 0.4 points, so a workload drawing under 1.6 times the default
power stays inside the budget.
