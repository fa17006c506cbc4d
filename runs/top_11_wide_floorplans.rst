Top 11: the derivative's two floorplans
=======================================

The derivative (``tic_top_wide``) holds its capture buffer in two
``fakeram7_256x256`` SRAMs, so the base's column of four SRAMs against the
east edge does not carry over. The plan gives two floorplans around the
base's lane column. Both were built on the same synthesized netlist (11,771
cells) through global route at the fast grade, with the base's flow
settings, and compared by ``make wide-candidates``. That target reroutes
each candidate's ``5_1_grt`` database in a session of the slow corner alone
and reports the figures below, with a congestion picture that has the east
channel and the lane gaps as regions.

* East column (``flow/tic_top_wide``). The wide SRAMs stand at the south
  end of a column across the east channel from the lanes, the coefficient
  stores stack on them, and the register file and the calibration engine
  are held above the stores under the ``cfg_*`` pins.
* North band (``flow/tic_top_wide_north``). The wide SRAMs stand side by
  side 8.64 um above lane 0 with the stores stacked east of them, and the
  register file and the calibration engine are held in the band around
  them. There is no east column. The pair has no register stage of its own
  on its way north, to see whether one cycle reaches.

Figures
-------

Slow corner, fast grade (``clk_a`` 952 ps), at global route:

.. list-table::
   :header-rows: 1

   * - figure
     - east column
     - north band
   * - die (um)
     - 149.04 x 342.36
     - 115.56 x 433.08
   * - die area (um2, goal 52,000)
     - 51,025
     - 50,046
   * - logic cells after repair
     - 20,201
     - 21,030
   * - worst setup, ``func_a`` (ps)
     - -20.7 (``u_cap.even_word[41]``)
     - -88.2 (``u_regs.core_rdata[9]``)
   * - capture write into the SRAMs (ps)
     - -7.9 (``u_cap0`` ``wd_in[221]``)
     - +2.0 (``u_cap1`` ``addr_in[6]``)
   * - readback through the SRAMs into ``u_regs`` (ps)
     - -3.8
     - +152.4
   * - worst setup, ``func_b`` (ps)
     - +134.6
     - +141.8
   * - gcells over the derated capacity
     - 33
     - 958
   * - east channel, vertical use, mean and 95th percentile
     - 72.2%, 114.3%
     - 43.4%, 100.0%
   * - lane gaps, horizontal use, mean and 95th percentile
     - 12.5%, 46.6%
     - 13.2%, 60.6%
   * - ``clk_a`` rising at the lanes' pins (ps)
     - 308.3 to 318.7
     - 200.5 to 211.1
   * - ``clk_a`` rising at the top's registers (ps)
     - 504.2 to 629.6
     - 399.1 to 516.7
   * - IR drop, VDD and VSS, 16 mW in each wide SRAM
     - 0.89%, 0.98%
     - 0.75%, 0.79%

The clock arrivals leave out the lanes' own trees, which are the same in
both candidates, so they compare the top's trees and do not give the
top-to-lane skew. The flat timing check gives that on the routed layout.

Choice
------

The east column is routed. Its global route has 33 gcells over the
derated capacity against 958, and its worst path misses by 20.7 ps where
the north band's misses by 88.2 ps, at the same stage and in the same
session.

The north band crowds the register file and the calibration engine (about
1,700 um2 of cells) into about 2,900 um2 beside and over the SRAMs, which is
where its overflow lies. Its worst path is the register file's own read
decode, from ``u_regs.cmd_addr[5]`` through 18 stages to
``u_regs.core_rdata[9]``, with its launch clock 79 ps later than its capture
clock and a length buffer on the address. Its capture write met at global
route only after repair had added 829 cells of buffering, and with no
margin (+2.0 ps), so a routed layout would need the register stage on the
pair that W2 describes, with ``busy`` held one cycle longer.

The east column's misses are the capture write data at the half-pair
register and the SRAMs, 20 um from the lanes' east edge, and the detailed
route and the routed repair closed them: the routed layout has +25.7 ps
in ``func_a`` at SS in the flow's own report. Its east channel is the
busier of the two, since both SRAMs' 1,046 pins face it, but its demand fits
the tracks and it routed with no violation left. The die is 979 um2 larger,
and both are under the 52,000 um2 goal. The IR drop is higher by 0.19
points and within the top's 2%.

Pictures
--------

.. image:: ../doc/images/wide_candidate_east_column.png

.. image:: ../doc/images/wide_candidate_north_band.png

Placement after the clock tree, with the spare groups, drawn from each
candidate's ``4_cts.def``.

.. image:: ../doc/images/wide_candidate_east_column_congestion.png

.. image:: ../doc/images/wide_candidate_north_band_congestion.png

Global-route use from each candidate's guide, with the regions above.

Unchecked
---------

* The north band was not built with a register stage on the pair, so its
  figures are those of the RTL that the east column needs.
* Neither candidate's top-to-lane skew was measured before routing.
* The candidates' IR drop is the flow's static analysis with the timer's
  default activity, not sign-off's.
