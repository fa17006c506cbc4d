Sign-off 04: both levels on the updated limits
==============================================

The locked limits now bound the lane at 16,000 cells and carry the frozen
outlines as goals (2,821 um2 for the lane, 59,039 um2 for the top). We built
both levels from a clean checkout of 733c491 with ``make lane`` and ``make
top`` and ran the sign-off command at each level with ``--record``. The
layout flow is that of c0537c4, and both final DEFs are byte for byte those
of sign-off 03. The trial flow of run 07 was not used (see its record).

::

   SIGNOFF PASS tic_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup, func_a, SS (ps)
     - 41.8
     - 43.0
   * - setup, func_b, SS (ps)
     - 117.3
     - 157.9
   * - setup, shift, SS (ps)
     - 117.3
     - 157.9
   * - hold, worst of every mode and corner (ps)
     - 13.6
     - 14.0
   * - cells (synthesized, placed)
     - 7,705, 8,808
     - 11,281, 19,744
   * - die area (um2), goal
     - 2,820.4, at most 2,821
     - 59,038.5, at most 59,039
   * - power at the workload, TT (mW)
     - 4.30
     - 91.29
   * - static IR drop
     - 0.11%
     - 0.79%
   * - bench run time (s)
     - 39.0
     - 37.5

In func_b and shift the worst setup path of each level is the same one, a
path into the first flop of side A of the clock mux on ``clk_a``, which runs
in every mode: ``clk_sel`` to ``u_clk_mux.a1`` in the lane (117.30 ps in
func_b, 117.31 ps in shift) and ``u_clk_mux.b2`` to ``u_clk_mux.a1`` in the
top. That is why the two modes read alike.

The lane run took 10.6 minutes and the top run 18 minutes at 12 jobs. The
bench in these runs is the one committed at 733c491.
