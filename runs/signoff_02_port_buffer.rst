Sign-off 02: a port buffer lost in repair
=========================================

After the first whole sign-off the layout flow changed: the layout keeps to
the RVT and LVT cells that synthesis uses, the lane's full adders get a site of
padding for the drop budget, the overflow gate reads the count that the global
route writes, the coefficient stores are spaced, and the tool's own options
moved into the hooks. We ran the sign-off command again on a clean checkout of
commit c56aab8.

The lane passed again (SIGNOFF PASS, setup +39.0 ps, hold +12.4 ps, 4.31 mW).
The top failed one item:

::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: adc_data[85]

Setup repair after global placement had removed the input buffer of
``adc_data[85]``, so the port drove logic directly. Commit c0537c4 marks the
port buffers so that repairs keep them, and we stopped that run and started
again on a clean checkout of the commit after it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - lane
     - top
   * - sign-off 01
     - 84c0ee2
     - PASS
     - PASS
   * - sign-off 02
     - c56aab8
     - PASS
     - FAIL (electrical, port_buffers)
   * - sign-off 03
     - c0537c4
     - PASS
     - PASS

Sign-off 03 passed at both levels, and every project check passed on its
build. The figures are in the README.

.. list-table::
   :header-rows: 1

   * - level
     - setup A, B (ps)
     - hold (ps)
     - drop
     - power
   * - ``tic_lane``
     - 41.8, 117.3
     - 13.6
     - 0.11%
     - 4.30 mW
   * - ``tic_top``
     - 43.0, 157.9
     - 14.0
     - 0.79%
     - 91.3 mW (87.3 of it SRAM estimates)
