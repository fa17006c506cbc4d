Top 02: buffers added on the global routes
==========================================

The top's cell count rose from 15,900 at global placement to 25,800 at the
end, and the share of SLVT cells to 19%, most of it in one step. The design
repair on the first global route resized 4,210 cells and added 7,091
buffers on 6,700 nets, and reported 334 nets as meeting their limits too
narrowly for what routing may add.

On the same routes the timer found only 11 slew violations, all on the net
of ``test_mode``. That port is under case analysis in every mode, so the
port buffering had left it alone, and its one net runs from the south edge
to both clock muxes and all eight lanes. The repair pass, once started,
buffered every net that lay near a limit.

Fix
---

* Placement repair buffers nets of ports under case analysis as well, and
  cuts nets longer than 100 um in the top (293 buffers on 175 nets), so
  ``test_mode`` and ``scan_en`` get trees before routing.
* The design repair on the global routes runs only when the timer finds a
  design rule broken there. On this run it found none and was skipped.

.. list-table::
   :header-rows: 1

   * - run
     - cells, final
     - SLVT
     - setup A (ps)
     - setup B (ps)
     - hold, fast (ps)
   * - full repair on the routes
     - 27,321
     - 14.6 %
     - 34.6
     - 133.0
     - 8.9
   * - repair only where a rule fails
     - 18,846
     - 8.7 %
     - 16.0
     - 122.6
     - 10.8

Mode A lost 18 ps of setup and stays met. Hold repair still adds about
990 buffers at the global route, mostly on the sample spine, where each
input has a hold budget of 0 at the lanes' mean clock arrival.

Drop
----

With each lane drawing its own final run's power (7.6 mW, by the timer's
default activity) and the SRAMs the specification's estimates, the top's
grid read ``Total power : 1.01e-01 W`` and ``Percentage drop : 1.25 %`` on
both supplies, against the top's share of 2%.

Not checked: the run used the top constraints from before the register
port's clock gate was renamed, as in the previous record.
