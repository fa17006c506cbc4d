ECO 1
=====

ECO 1 gates each SRAM's chip enable with NOT ``scan_en``, so that no SRAM is
read or written during a scan shift. It is made on release 1.1's routed top
database, and release 1.1's RTL, bench, SRAM models, constraints and flow
stay as they are. The specification's section on ECO 1 gives the change, the
bound on the cells added and the timing of ``scan_en``.

Sources
-------

``make eco1-src`` copies ``rtl/``, ``macros/``, ``tb/`` and
``constraints/tic_top`` into ``build/tic_top_eco1/src`` and applies the
patches below in name order. The ECO's design description
(``designs/tic_top_eco1.json``), synthesis and sign-off read that copy.

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``constraints.patch``
     - In ``shift``, the constant 1 of ``scan_en`` moves from the port to the
       outputs of the shift enable tree's leaf buffers, and ``scan_en`` gets
       the scan ports' budget, so that it is timed through the tree's trunk
       to the six gates.
   * - ``macros.patch``
     - Each SRAM model fails the run when its chip enable is high at its
       clock edge while the bench's ``scan_en`` is high. The bench publishes
       that level in ``tic_tb_scan_pkg``, because the macro has no
       ``scan_en`` pin.
   * - ``rtl.patch``
     - The ``en`` input of each SRAM wrapper instance in ``top_cap`` and
       ``top_cal`` becomes its enable AND NOT ``scan_en``.
   * - ``tb.patch``
     - The run ``shift_access``: in test mode, ``scan_en`` is raised for
       three cycles where an access is due at the next edge, once during
       ``INIT`` (both stores) and once before a capture word of each capture
       SRAM. After each, both resets act, and at the end the block is shown
       working again (stores read nominal, 200 words of traffic pass the
       scoreboard, ``STATE`` reads ``RUN``).

Layout
------

``make eco1`` runs ``eco1.tcl`` on release 1.1's final top database and
parasitics, with ``settings.tcl``, then the final stage, and ``make
eco1-views`` writes the timing views, all into ``build/tic_top_eco1/pnr``.
The stage's report ``reports/eco1.rpt`` lists the cells added, the fill
removed and added, the nets routed again, and the slack of every enable pin
in every scene. ``reports/eco1_scan_en.rpt`` gives ``scan_en`` to the six
gates in ``shift``.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - passes when
   * - ``make eco1-start``
     - release 1.1's rebuilt top GDS and netlist, and the lane's views,
       equal their entries in release 1.1's hand-off manifest
       (``release_1_1_manifest.txt``). A GDS is compared without the time
       fields of its library and structure records, whose hashes are in
       ``release_1_1_gds.txt``; ``start_check.py`` writes both kinds.
   * - ``make eco1-assert-eco``
     - ``shift_access`` passes on the ECO's RTL and final netlist, with no
       SRAM access during shift
   * - ``make eco1-assert-release11``
     - ``shift_access`` fails on release 1.1's RTL and final netlists at all
       six macros, and on nothing else
   * - ``make check-scan-dump`` on the ECO's build, ``make
       check-scan-dump-release11``
     - a scan dump resumes exactly on the ECO, and changes the SRAMs on
       release 1.1

``make checks-eco1`` runs all of these with every project check on the
ECO's database. The faults in ``tests/faults/eco1_drop_gate_*.patch`` each
drop the gate at one macro, and sign-off requires the bench's
``shift_access`` run to catch each one.

``shift_access`` reaches the coefficient stores only through ``INIT``, which
enables both at once. Loads, write-backs and the register port's store
accesses are not made while ``scan_en`` is high, and neither is a capture
readback. The gate sits on the macro's pin, after every source of its
enable, so it covers them, but the run does not show each kind. In a
netlist only the first edge after ``scan_en`` rises is a functional access.
The later ones come from the shifted state.
