Top 07: where the top's added cells come from
=============================================

The top synthesizes to 11,281 cells and its final layout of run 06 held
19,758 logic cells (taps, fill and the 14 macros aside), 75% more, where the
lane grows by 14%. Run 07 is a trial flow built on the same synthesized netlist and floorplan. We counted the final DEF's instances by the name that each
step of the flow gives its cells, traced every hold cell to the endpoint it
pads, and timed the top at the clock tree stage with its hold cells taken out
(``remove_buffers`` in a scratch session on ``4_cts.odb``).

Classes
-------

.. list-table::
   :header-rows: 1

   * - class (instance names)
     - run 06
     - run 07
     - what adds them
   * - synthesized logic and scan inverters
     - 11,303
     - 11,289
     - synthesis, scan swap
   * - placement and setup buffers (``rebuffer``)
     - 5,433
     - 5,350
     - timing-driven placement, setup repair
   * - hold (``hold``)
     - 2,156
     - 1,364
     - hold repair at the tree and on the routes
   * - clock tree (``clkbuf``)
     - 317
     - 304
     - tree builder
   * - long nets (``max``, ``slew``)
     - 230
     - 260
     - length repair at placement, electrical repair on the routes
   * - ports (``input``, ``output``)
     - 305
     - 305
     - one buffer a switching port
   * - load and fanout (``load``)
     - 14
     - 11
     - repair of placement
   * - total
     - 19,758
     - 18,883
     -

The 10 tie cells are part of the synthesized logic in both runs.

Hold cells
----------

With the hold cells of run 06 removed, the worst hold at the tree stage was
-269 ps, at the scan inputs of core registers (``u_regs.cmd_addr``,
``u_regs.core_rdata``, ``u_cal.entry``) whose chain predecessor is a
register-port flop. In the functional modes such a link is a path from
``cfg_clk`` to the core clock, and the core tree is balanced to the lanes
(about 450 ps at the slow corner) while the port's tree is about 180 ps, so
every link where the location-ordered chains stepped between the two trees
needed the whole difference in delay cells. 28 such links took about 700
buffers. In run 07 the stitch grouped each chain's flops by the clock mux that their
clock comes from, the register port's first, so a chain crossed once. One
link remained and took 12 cells.

The rest of the hold cells pad real paths that the budgets and the SRAMs
require:

* the 512 write-data pins of the four capture SRAMs, whose abstract asks for
  50 ps of hold against lane outputs (395 cells);
* the converter inputs into ``u_in.word`` (265 cells) and the register
  port's inputs (``port_wdata`` 98, ``port_addr`` 50), whose minimum input
  delay of 0 counts from the mean clock arrival, taken early, while the
  capturing flop's clock is taken late, so the 5% derates alone cost about
  28 ps at the fast corner;
* the core side of the register port's handshake (``cfg_rdata`` 57,
  ``cmd_wdata`` and ``cmd_addr`` 56) and ``u_cal.est_q`` (62).

Two flow causes added to them. Setup repair on the tree and on the routes
resized cells on paths that already met (1,862 and 1,971 instances in run
06, 1,640 of them upsized on the routes), and the faster paths then took
about 1,000 hold buffers on the routes. In run 07, setup repair there changed only
cells of failing paths (the router's ``-few_cells``). Hold repair used ``BUFx2`` cells of about 10 ps each,
because the library's ``xp67`` cells are kept out of the layout; in run 07 it
may use the four ``HB`` delay cells, which do the work of several buffers on
these short paths.

On the first trials with these changes, the routes showed four slew misses on
one 17-pin net, and the repair pass that the flow runs on any electrical miss
then buffered 8,300 nets, 9,200 cells, against crosstalk that no limit asks
for. Run 07 put a buffer by the failing loads of each such net, and
ran the full pass only if a miss remained. One net needed it.

Placement buffers
-----------------

Most of the 5,350 ``rebuffer`` cells come from the timing-driven global
placement, which buffers long and heavy nets of the top (the converter's
valid bit into 96 input gates, the coefficient and estimate buses that run
the 380 um column of lanes, the scan enable). A trial with that buffering
turned off (``-keep_resize_below_overflow 0``) left 4,582 repair buffers
after the tree instead of 5,620, and setup at the slow corner on the routes
went from +18.6 to -12.3 ps. The class is what those nets need, so it stays.

Results
-------

Both runs from the same synthesized netlist and floorplan, the flow's own
report at the last stage:

.. list-table::
   :header-rows: 1

   * - run
     - logic cells
     - hold cells
     - setup mode A slow (ps)
     - hold fast (ps)
   * - 06
     - 19,758
     - 2,156
     - 39.5
     - 14.6
   * - 07
     - 18,883
     - 1,364
     - 23.6
     - 18.7

The hold margin on the routes stayed at 20 ps: a trial at 10 ps saved only 69
more cells.

Sign-off of the trial
---------------------

The sign-off command's electrical, slack, clocks and placement groups on run
07 (a clean checkout of efd5dc9) passed slack, clocks and placement, and
failed the slew limit at the slow corner in every mode:

::

   fail slew/func_a/SS: 14 pins over; worst rebuffer6996/A 0.4393 ns (at most 0.32), rebuffer7005/A 0.4376 ns (at most 0.32)

All 14 pins are loads of one net of the scan enable's buffer tree, a
``BUFx2`` that drives 13 buffers spread over about 100 x 170 um, with 6.5 kOhm
and 48 fF of wire. The flow's own extraction of the same layout gives the same
resistance and capacitance but reads 81 ps at that pin, so the repairs never
see the miss. The net is a constant in the functional modes and untimed in
shift, so only the slew limit shapes it. The new scan order changed the
placement, and with it this tree; the flow of run 06 happened to build a tree
that passes.

Two trials on the same placement did not cure it. A length limit of 60 um in
the placement's repair left the net as it was, and splitting the net's loads
into 30 um tiles with a buffer each (18 buffers) moved the miss to the new
buffers' inputs (566 ps).

Decision
--------

The layout that is signed off keeps the flow of run 06, which passed every
sign-off check. The causes above stand, with the measured gain of each change
(about 800 hold cells and 875 cells in all), and stay open until the scan
enable's tree is built for sign-off's slew, for example as its own buffered
tree with strong drivers by location, ahead of the scan order change.
