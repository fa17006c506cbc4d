ECO 2
=====

ECO 2 adds ``CTRL[2]`` ``cal_hold`` and makes ``ID`` read 0x71C0_0002. It is
made on release 1.3's routed top with spare cells alone, so no cell or fill
cell is added, removed, moved or resized and only metal and via masks
change. Release 1.3's RTL, bench, constraints and flow stay as they are. The
specification's ECO 2 section gives the design and the spares used, and the
interface note's section "Calibration held during a capture" the function.

Sources
-------

``make eco2-src`` copies ``rtl/``, ``macros/`` and ``tb/`` into
``build/tic_top_eco2/src`` and applies the patches below in name order. The
ECO's design description (``designs/tic_top_eco2.json``), synthesis and
sign-off read that copy.

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``rtl.patch``
     - ``top_regs``: ``ctl_cal_hold``, reset 0, written and read as bit 2
       of ``CTRL``; ``ID`` 0x71C0_0002. ``top_cal``: the round grant is
       gated by NOT (``cal_hold`` AND the capture busy).
   * - ``tb.patch``
     - The bench's ``ID`` and ``CTRL`` mask, and the run ``cal_hold``.

Layout
------

``make eco2`` runs ``eco2.tcl`` with ``settings.tcl`` on release 1.3's final
top database, parasitics, netlist and spare list as make rebuilds them, then
the final stage and the GDS merge, into ``build/tic_top_eco2/pnr``. ``make
eco2-views`` writes the timing views.

* ``eco2_nets.py`` finds, in the start's netlist, the nets that carry each
  function the patch reads (the ``CTRL`` write decode and its complement,
  write data bit 2, the synchronized reset, ``exec``, the ``CTRL`` address,
  the local-answer qualifier of the read data, the ``ID`` read select, the
  capture busy and the inverted round grant). Each function is written from
  the RTL in terms of register states and every combinational net is
  simulated against it with random and address-biased register values. The
  stage takes, of the nets that match, the one nearest to the spare that
  reads it. No net is named in a script.
* Each of the four functions (register, read bit 2, ``ID``, round grant)
  takes the free north-band group nearest to the registers it changes. The
  stage moves 52 pins, fails unless the spares it used are exactly the
  committed list of used spares (``flow/tic_top/spares_used.csv``, fix
  ``eco2``), and fails on any cell change.
* Only the changed nets are routed: incremental global route, their wires
  destroyed, detailed route. Antennas are cured in metal (the router's own
  option, in ``tools/eco_hooks.tcl``). There is no repair step, and the
  stage fails on any negative slack, electrical, antenna or routing
  violation, or a DEF section other than ``NETS`` and ``VIAS`` changed.
* ``reports/eco2.rpt`` lists the groups, nets, every pin moved, the spares
  used, the nets whose wiring changed with their layers, and the new paths'
  setup and hold slack in every scene.

Equivalence
-----------

The sign-off command pairs registers by name, and the ``cal_hold`` register
is a spare flop that must keep its spare name. ``register_names.py`` gives
the register of the ECO's synthesized netlist the name of its spare
(``register_names.txt``), and ``files.synth`` is that netlist. The ``rtl``
check compares with the RTL itself, where the pairing rests on random
cycles.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - passes when
   * - ``make eco2-start``
     - the rebuilt release 1.3 top (GDS, netlist, spare list, SPEF) and
       lane views equal release 1.3's hand-off manifest
       (``release_1_3_manifest.txt``), GDS files compared without their time
       fields (``release_1_3_gds.txt``), and the rebuilt top's DEF equals
       the committed one that ``[frozen]`` reads
   * - ``make eco2-layers``
     - never fails on a difference: it lists the GDS layers whose shapes
       changed against release 1.3, each a mask to remake

Release 1.3's hand-off manifest was written by a rebuild of 81ff16c in a
clean clone, because the release build's own folder was not kept. Its
sign-off lines describe that rebuild (the lane's lock check failed there on
the new locked limits file, which 81ff16c predates).
