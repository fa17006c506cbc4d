Top 05: the overflow gate across sessions, and the stores' pin faces
====================================================================

On the first top built from the RVT and LVT lane, the global route stage
printed ``global route: 4 congested gcells``, yet the detailed route stage
passed its gate (``check route_gate: clean``) and routed. The router's
congestion markers do not outlive the session, so the gate, which read them
from the saved database, always saw none. The count now goes to a file of
its own at the end of the global route stage, and the gate reads that file
and fails when it is missing or unreadable. On the same layout the gate then
stopped the run:

::

   ERROR: route_gate: 2 congested gcells, see .../reports/5_1_congestion.rpt
   Error: detailed_route.tcl, 27 global route: not ready for detailed routing

The congested gcells lay in the north band, first between the two
coefficient stores and then at store B's pin face (``capacity:4 usage:5`` at
77.52 to 78.09 um, a gcell half inside the store). In each case the router
noted that every such gcell edge still had free tracks: it was over the
capacity that the layer adjustments leave, not over the tracks.

.. list-table::
   :header-rows: 1

   * - change
     - congested gcells
     - setup A (ps)
   * - stores 25.9 um apart
     - 4
     - 83.7 (routed before the gate held)
   * - stores 34.6 um apart, density 0.4
     - 2
     -
   * - M2 adjustment 0.2
     - 1
     - 29.1
   * - stores' pin edges on the router's 0.57 um gcells (a trial with
       routability-driven placement)
     - 2
     - 57.0
   * - M4 and M6 adjustments 0
     - 0
     - 33.1 (final)

The stores now stand 34.56 um apart with their pin edges on gcell
boundaries, the top's placement density is 0.4, and the top's layer
adjustments leave M4, the stores' pin layer, and M6 whole. Detailed routing
ended with no violation. With the hold margin of the top's repair on the
global routes at 20 ps, the final top read:

.. list-table::
   :header-rows: 1

   * - scene
     - setup (ps)
     - hold (ps)
   * - mode A, slow
     - 34.8
     - 26.9
   * - mode A, fast
     - 228.9
     - 6.2
   * - mode B, slow
     - 157.5
     - 26.9
   * - shift, fast
     - 228.9
     - 6.2

The worst hold is on scan inputs timed in mode A
(``u_in.word_previous[12]$_DFF_P_/SI``), which had 15.4 ps on the global
routes. Drop 0.67% (VDD) and 0.71% (VSS) with the lanes' and SRAMs' power.

Not checked: the top's full sign-off and flat timing.
