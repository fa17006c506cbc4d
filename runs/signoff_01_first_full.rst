Sign-off 01: first whole runs of both levels
============================================

We took both levels from a clean checkout to GDS and ran the sign-off command
on each, first as a trial on the layouts of commit 3d2255d and then again on a
fresh checkout of commit 84c0ee2, with the fixes below.

Trial
-----

The lane's trial run failed four checks, and the top's the same ones:

::

   FAIL  crossings    2 of 4 items passed
           fail unlisted/func_a: 9 crossings with no [[crossing]] entry: clk_sel (asynchronous) to u_clk_mux.b1 (clk_b), ...
   FAIL  equiv        3 of 5 items passed
           fail registers: 1664 of 1673 registers' next states differ from the synthesised netlist: dump_pipe[0], ...
   FAIL  rtl          3 of 5 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for tic_lane: run once with --record, and commit it

* The crossings were real and intended: the reset synchronizers, the clock
  mux's cross-coupled enables, the register port's go and done
  synchronizers, the mux status into the sequencer and the request and read
  words that they qualify. Each now has a ``[[crossing]]`` entry with its
  scheme and reason. The mux is listed as ``other``, because its first flops
  take several signals of the other side by design; the mode-switch netlist
  simulation covers it.
* Equivalence compared the scan chains as logic. The scan swap and stitch are
  now listed under ``[[inserted]]`` with ``scan_en`` held at 0. At the top the
  chains reach the lanes' ``scan_in`` pins through the top's own flops, so
  those pins are held as well in the functional compare, and the chains are
  flushed by the scan shift simulation.
* The figures were recorded with ``--record``.

The trial top passed DRC after 2,438 s on 122 of its windows, the longest
check, and every timing check with the lanes timed by their views.

Final runs
----------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (ps)
     - hold (ps)
     - drop
     - power
     - run time
   * - ``tic_lane``
     - SIGNOFF PASS, 26 checks
     - 27.8 (func_a, SS)
     - 15.7 (func_a, FF)
     - 0.12%
     - 4.41 mW
     - 18 min
   * - ``tic_top``
     - SIGNOFF PASS, 29 checks
     - 60.0 (func_a, SS)
     - 7.8 (FF)
     - 0.78%
     - 91.9 mW, 88.2 of it SRAM estimates
     - 24 min

The project's own checks (``make checks``) then passed on the same build:
flat timing in every mode and corner (worst setup +29.8 ps in ``func_a`` at
SS, worst hold +7.4 ps at FF, lane skew 11.8 ps, top-to-lane skew 52.3 ps,
insertion 396 ps), the floorplan and scan targets, the SLVT share, the mode
switch, the four-state start, the scan shift of every chain and the latency
on the netlists.
