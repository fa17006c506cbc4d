Lane 06: synthesis's threshold voltages, and padding on the adders
=================================================================

Equivalence of the global placement's netlist against the RTL, as CI runs
it, was rejected at once:

::

   Verdict: REJECTED (exit 3): candidate-undefined-module in/net.v:9544:
   instance _08992_ (INVx1_ASAP7_75t_SL) in module tic_lane

Synthesis maps to RVT and LVT only, and the equivalence job reads those
libraries, but the layout's repairs were free to pick SLVT cells (2.4% of
the lane, 8.5% of the top). Both levels now keep to synthesis's threshold
voltages. Timing still met with margin, and the same check then passed
(``Verdict: EQUIVALENT (exit 0)``, about 8 minutes).

Without SLVT the lane drew a little more and its worst VSS drop at an input
activity of 0.5 rose to 0.97%, at the differentiator's full adders. A site
of padding on each side of every full adder (1,288 of them) spreads that
patch:

.. list-table::
   :header-rows: 1

   * - run
     - setup A (ps)
     - setup B (ps)
     - hold, fast (ps)
     - drop VDD, activity 0.1 / 0.5
     - drop VSS, activity 0.1 / 0.5
   * - RVT, LVT and SLVT, no padding
     - 21.3
     - 139.5
     - 14.2
     - 0.70 / 0.78 %
     - 0.79 % at the default
   * - RVT and LVT, no padding
     - 36.2
     - 86.2
     - 13.3
     - 0.80 / 0.89 %
     - 0.89 / 0.97 %
   * - RVT and LVT, adders padded
     - 33.7
     - 113.4
     - 13.7
     - 0.70 / 0.77 %
     - 0.65 / 0.77 %

The top on the padded lane read setup 83.7 ps (A) and 157.7 ps (B), hold
11.2 ps, and a drop of 0.71%. The project's floorplan and SLVT checks
passed on both levels (``0 of 8802 cells are SLVT``,
``channels 7.56 to 7.56 um``).
