Top 06: port buffers kept through the repairs
=============================================

The sign-off command's layout, timing and deck groups on the top of run 05
passed every item but one:

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: adc_data[85]

After the timing-driven placement ``adc_data[85]`` already drove a single
buffer that the placement had made, so the port buffering left it, and the
setup repair of the placement stage later took that buffer out. Every
buffer that stands alone on a port's net after the port buffering (208 in
the lane, 329 in the top) is now kept from the repairs.

.. list-table::
   :header-rows: 1

   * - level
     - electrical
     - setup (ps)
     - hold (ps)
   * - lane
     - pass
     - 41.8
     - 13.6
   * - top
     - pass
     - 43.0
     - 14.0

These are the sign-off command's figures on the layout, with the lanes
timed by their views at the top. The same top run had passed placement,
grid, macros, routing, LVS, DRC (122 of 608 windows), clocks, constrained
and sdc.
