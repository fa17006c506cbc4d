Lane 05: drop margin against the workload's activity
====================================================

The lane's drop by the flow's own analysis was 0.85% on the TAPS 39 lane at
the timer's default activity, close to the lane's 1%. The sign-off command's
workload could not run yet, so the input activity was set by hand to bound
what a busy stream draws:

.. list-table::
   :header-rows: 1

   * - grid
     - input activity
     - power (mW)
     - drop
   * - M5 and M6 straps every 2.7 and 5.4 um
     - 0.1
     - 10.4
     - 0.95 %
   * -
     - 0.25
     - 12.7
     - 1.02 %
   * -
     - 0.5
     - 16.4
     - 1.13 %
   * - the same, placement density 0.55
     - 0.5
     - 16.4
     - 1.02 % (VSS 1.06 % at the default)
   * - M5 and M6 straps every 2.7 um
     - 0.1
     - 10.5
     - 0.70 %
   * -
     - 0.25
     - 12.9
     - 0.73 %
   * -
     - 0.5
     - 16.5
     - 0.78 %

The worst cells were full adders of the differentiator (``_13780_
FAx1_ASAP7_75t_R`` at 23.1, 21.9 um, 0.6240 V), a dense patch in which the
current along each M5 strap to the next M6 strap and through its M5 to M6
vias adds to the rails' share. Spreading the cells (density 0.55) gained
0.1 point on VDD and lost on VSS. Halving the M6 pitch shortens the M5 run
and splits the via current, and took the worst case to 0.78% at an input
activity of 0.5.

The M6 straps now take about a quarter of the M6 tracks. Setup in mode A
after routing moved from 31.2 to 21.3 ps, detailed routing ended with no
violation, and hold stayed at 14.2 ps at the fast corner.

Not checked: the drop under the real workload, which still waits on the
sign-off command's workload run.
