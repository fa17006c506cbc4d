Sign-off 09: release 1.4, ECO 2 with spare cells on release 1.3's routed top
============================================================================

Release 1.4 adds ``CTRL[2]`` ``cal_hold`` and the new ``ID`` by a change of
metal and vias alone, made with spare cells of release 1.3's routed top. The
release round ran on a clean checkout of 9d62642 with ``make -k -j2 signoff
SIGNOFF_FLAGS=--record THREADS=8 PNR_THREADS=8``, then ``make release``,
``make handoff`` and ``make eco2-layers``. It built the lane and release
1.3's top from the RTL, ran the start check, made the ECO on that top,
signed off ``tic_lane`` and ``tic_top_eco2`` and ran every project check on
the lane and the ECO. Both gave SIGNOFF PASS (lane 28 checks,
``tic_top_eco2`` 31), the start check passed 12 of 12, and every project
check passed. The recorded figures were committed as b2e91cb, whose tree
is that of this checkout after the run, and that commit is release 1.4.

The release bars then passed on both (lane 29 checks, ``tic_top_eco2``
32), and ``make handoff`` wrote every view with the top from the ECO's
database. The hand-off's spare lists were first written with a wrong
``used_by`` column (an awk field escaped once too often in the make rule);
2b648ec fixes the rule, and the hand-off was written again from that commit
on the same build, which changed only the two spare lists.

Two earlier rounds were stopped. The first, on a6b87fa, lacked
``[[retimed]]`` for the ``cal_hold`` register, so the ``rtl`` check would
have failed, and was stopped during the lane's sign-off. The second, on
9d62642, stopped at once on a clean build because no rule named release
1.3's final SPEF, which the ECO stage reads; 657e102 adds the rule. Both
rounds' folders were discarded.

Start
-----

The ECO starts from release 1.3's top as ``make`` rebuilds it from main,
whose RTL, constraints and flow are release 1.3's. ``make eco2-start``
compares the rebuilt files with release 1.3's hand-off manifest. That
manifest is committed in ``eco/``. It was written by a rebuild of 81ff16c
in a clean clone at the start of this work, because the release build's
own folder was not kept, and that rebuild gave release 1.3's recorded
figures (top setup +44.4 ps in ``func_a``, flat insertion 459.1 ps, skew
51.7 ps)::

   equal tic_top/tic_top.gds: ... differs from b248805b7e7a only in the GDS time fields
   equal tic_top/tic_top.v: build/tic_top/pnr/6_final.v f26000daaac0...
   equal tic_top/tic_top_spares.csv, tic_top/tic_top_{slow,typical,fast}.spef
   equal tic_lane/tic_lane.gds (time fields), .v, .lef, _slow/_typical/_fast.lib
   PASS start check: 12 of 12 equal
   equal tic_top 6_final.def: the rebuilt top's DEF equals release 1.3's committed DEF

The committed DEF (``signoff/start/tic_top_release_1_3.def.xz``) is the
frozen check's start.

The change
----------

``eco/eco2.tcl`` finds the nets it reads by their logic function.
``eco/eco2_nets.py`` simulates every combinational net of the start's
netlist with random register values, drawn uniformly and towards ten
addresses, against each function written from the RTL, and keeps the nets
that match in every round. A first version drew only towards the two
decoded addresses and took an AND of the reset with a term that is almost
always 1 near those addresses for the reset itself. The sign-off command's
``equiv`` found the flop's next state wrong at address 0x000D, and the
uniform and other-address rounds now reject such nets (31 reset nets
remain, all buffered copies)::

   eco2 nets: capture_busy: 3 nets, _04193_, net9859, net8238
   eco2 nets: ctrl_address: 1 nets, _04764_
   eco2 nets: ctrl_write: 1 nets, _11636_
   eco2 nets: ctrl_write_n: 1 nets, _11637_
   eco2 nets: execute: 1 nets, _04202_
   eco2 nets: id_read: 2 nets, _05479_, net6788
   eco2 nets: local_ack_n: 3 nets, _04714_, _04802_, net6763
   eco2 nets: reset_n: 31 nets, _03533_, net9945, net10468, ...
   eco2 nets: round_fire_n: 1 nets, _07190_
   eco2 nets: write_data_2: 5 nets, _03408_, net9926, ...

Each function took the free north-band group nearest to the registers it
changes. The stage moved 52 pins and used 14 spares:

.. list-table::
   :header-rows: 1

   * - group (flop's place, um)
     - spares
     - function
   * - band_04 (26.5, 366.4)
     - flop, ao22, nand2_0, inv_0, inv_1
     - ``cal_hold`` register on ``clknet_leaf_2__03294_``, the clock leaf
       of ``u_regs.ctl_cap_raw`` behind the register file's clock gate;
       ``SE`` on ``scan_en_leaf9472``
   * - band_12 (97.8, 373.7)
     - nand2_0, nand2_1, nor2_0, ao22
     - read data bit 2 of a ``CTRL`` read
   * - band_10 (75.8, 374.0)
     - nand2_0, ao22, inv_0, nand2_1
     - ``ID`` bits 0 and 1
   * - band_00 (13.9, 368.3)
     - ao22
     - round grant with ``cal_hold`` AND ``busy``; ``busy`` taken from
       ``_04193_`` where it feeds the band's read mux

The capture busy flop lies in the north band in release 1.3's placement
(61.7, 374.8 um), so the plan's concern of a 200 um branch from the east
channel did not arise, and no ``BUFx4`` was used.

The first layout stored the inverse of the bit in the flop (a ``NAND2``
alone ahead of ``D``, as the plan had it). ``equiv`` and ``rtl`` then
failed on the 16 registers that the bit feeds, since the command pairs
registers by name and the spare keeps its own. With the flop storing the
bit itself (one more inverter) and the ECO's synthesized netlist giving the
register its spare's name (``eco/register_names.py``), ``equiv`` proves
every register and ``rtl`` passes with that one register under
``[[retimed]]``.

Routing
-------

Only the 19 nets whose pins changed and the 14 new nets were routed. The
router moved no other net. The stage's own DEF comparison found no section
changed but ``NETS`` and no wiring off the metal and via layers::

   nets with changed pins 19, new nets 14
   nets whose wiring changed: 33, of which 33 edited and 0 others
   routing statements changed by layer: M1 250, M2 926, M3 770, M4 455, M5 386, M6 204,
     M7 60, V1 125, V2 262, V3 129, V4 95, V5 68, V6 40
   DEF sections changed other than NETS: none
   antenna violations 0, routing violations 0, electrical violations 0

Each changed net is routed again in whole, so the long ones (``_04193_``,
``_04714_``, ``_04764_``, ``_04867_``, ``eco2_cal_hold``) changed shapes on
up to M7. ``make eco2-layers`` on the release build compares release 1.3's top GDS
with the ECO's layer by layer (an analysis, not a check). Every metal and via layer
from M2 and V1 to M7 and V6 changed, 12 masks to remake. M1 got 15 more
shapes, all inside existing M1, so its drawn area is unchanged and its mask
is kept. No other layer changed::

   43 layer/datatype pairs compared by hierarchical region XOR in 179.5 s, 13 changed
   19/0 M1: shapes 1891678 -> 1891693, XOR 0.000000 um2
   20/0 M2: shapes 1205712 -> 1205836, XOR 1.934802 um2
   21/0 V1: shapes 4009075 -> 4009090, XOR 0.035964 um2
   25/0 V2: shapes 501786 -> 501854, XOR 0.081648 um2
   30/0 M3: shapes 920657 -> 920832, XOR 1.337382 um2
   35/0 V3: shapes 213751 -> 213796, XOR 0.054864 um2
   40/0 M4: shapes 385385 -> 385517, XOR 3.574584 um2
   45/0 V4: shapes 158396 -> 158433, XOR 0.052416 um2
   50/0 M5: shapes 243051 -> 243217, XOR 1.347384 um2
   55/0 V5: shapes 63135 -> 63179, XOR 0.052224 um2
   60/0 M6: shapes 115026 -> 115148, XOR 8.137824 um2
   65/0 V6: shapes 116635 -> 116671, XOR 0.040960 um2
   70/0 M7: shapes 44161 -> 44215, XOR 0.493312 um2

Fewer masks would need the held nets' wiring kept as special wires and only
the new branches routed. That was not tried.

New paths
---------

Worst slack of the paths through each new pin, in ps, by the router's timer
on the stage's extraction (setup over the slow scenes, hold over the fast
ones)::

   pin                           setup SS   setup FF   hold SS   hold FF
   spare_band_04_flop/D             314.1      665.1     169.1      69.2
   spare_band_04_flop/SI            689.1      851.5     160.2      73.3
   spare_band_04_inv_0/Y            123.9      572.7     160.2      73.3
   u_regs.core_rdata[2]/D            70.0      363.7     125.9      56.5
   u_regs.core_rdata[0]/D            30.4      353.1     163.4      77.8
   u_regs.core_rdata[1]/D            29.0      331.9     199.8      90.9
   spare_band_00_ao22/Y              97.1      551.4     262.2     116.1

The two ``ID`` bits now hold the router's worst setup path of the top
(29.0 ps in ``func_a``, from capture SRAM 3's read port through the read
mux and the inverter and ``NAND2`` of bit 1). Sign-off's own timer puts the top's worst setup path in
``func_a`` at +36.6 ps, from capture SRAM 3's read port to
``u_regs.core_rdata[1]``, through those gates (release 1.3's was +44.4 ps,
``u_lane0`` to SRAM 3's write port). Every other worst figure of the top is
release 1.3's: setup +152.5 ps in ``func_b`` and ``shift``, hold +12.7 ps
at FF::

   PASS  slack        63 of 63 items passed
   setup_slack_func_a_SS_ns=0.036559 setup_slack_func_b_SS_ns=0.152538 hold_slack_func_a_FF_ns=0.012705
   PASS  frozen       7 of 7 items passed (ports, pins, pin_order, outline, base_layers, clock_tree 0 changes)
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS tic_top_eco2: 31 passed; not applicable: antenna, rebuilt, record

The capture busy net gained one load in the band. The capture unit's
write paths kept their slack: the next worst setup paths in ``func_a`` are
release 1.3's, ``u_lane0`` to SRAM 3's write port at +44.4 ps.

Figures against release 1.3
---------------------------

Every figure of the lane is release 1.3's, since the lane is the same
build. Of the top's, only these moved:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (sign-off 08)
     - 1.4 (sign-off 09)
     - reason
   * - top setup, ``func_a`` SS
     - +44.4 ps
     - +36.6 ps
     - read data bit 1 behind ECO 2's inverter and ``NAND2``
   * - synthesized top cells
     - 11,169
     - 11,287
     - ECO 2's RTL, synthesized for the equivalence proof only
   * - used spares, top
     - 0 of 240
     - 14 of 240
     - ECO 2

Unchanged to the digits given: top setup ``func_b`` and ``shift`` +152.5
ps, hold +12.7 ps (FF), flat timing +33.5 / +152.6 ps and hold, insertion
delay 459.1 / 455.6 ps, top-to-lane skew 51.7 / 45.7 ps (SS), narrowest
mode-switch pulse 480.2 ps (SS), power 91.71 mW, IR drop 0.82%, placed
cells 20,176, coverage 99.2% lines and 98.8% branches, mutants 100% and
95%, SLVT 0%.

Carried from the review of release 1.3
--------------------------------------

Clock tree growth from release 1.2 to release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's top tree grew two buffer levels on the branch that carries the
core clock from the trunk into the north band. That branch gives most of the
growth of insertion delay and of skew, and a smaller inverter in the root
chain gives the rest of the insertion delay. We rebuilt release 1.2's tree
(release 1.1's top, which ECO 1 left alone) with ``make top`` from ab0be3b. We
took release 1.3's tree from a rebuild of 81ff16c. We then ran the project's
flat timing check (``make check-flat-timing``) on both. It gives exactly the
recorded figures, 427.3 and 459.1 ps insertion and 42.8 and 51.7 ps
top-to-lane skew in mode A. Release 1.1's top therefore gives the same figures
as release 1.2's ECO top, and ECO 1 moved none of them.

The two skew figures of the release record come from different corners.
Release 1.2's 42.8 ps is the fast corner. At SS it was 35.0 ps in mode A and
29.4 ps in mode B. Release 1.3's 51.7 and 45.7 ps are SS, and at FF it gives
44.2 and 32.4 ps. Corner for corner, the skew grew by 16.7 ps (A) and 16.3 ps
(B) at SS and by 1.4 and -5.7 ps at FF.

The latest register changed as well. In release 1.2 it was
``u_out.lane7_previous[12]`` in the east channel at 427.3 ps, with
``u_cal.est_q[238]`` at 412.9 ps. In release 1.3 ``u_cal.est_q[238]`` rose by
46.3 ps to 459.1 ps and passed ``u_out.lane7_previous[12]``, which rose only
by 14.2 ps to 441.5 ps. We traced the launch clock path from ``clk_a`` to
both registers, to every lane's clock pin and to each lane's earliest flop.
We used OpenSTA with the SS libraries, the lane's slow view or its netlist,
the extracted parasitics of the flat check and mode A's constraints, and the
5% late derate. The table lines up the stages. Each stage includes the wire
into its cells, so the gate row holds the wire from the last branch buffer.

.. list-table:: Late clock arrival by stage at SS, mode A (ps)
   :header-rows: 1

   * - stage
     - cells 1.2 / 1.3
     - 1.2
     - 1.3
     - change
     - what changed
   * - ``clk_a`` port drive
     - 0 / 0
     - 28.1
     - 29.5
     - +1.4
     - port net 7.64 to 7.97 fF
   * - root inverter chain
     - 3 / 3
     - 51.9
     - 62.0
     - +10.1
     - second inverter ``INVx11`` became ``INVx4`` (its slew 22.0 to
       40.6 ps)
   * - feed to the top clock mux
     - 1 / 1
     - 26.2
     - 23.1
     - -3.1
     - shorter wire
   * - top clock mux (``ICGx1`` gate, ``OR3x1`` join)
     - 2 / 2
     - 59.9
     - 63.3
     - +3.4
     - same cells, moved under 2 um, join load 2.45 to 2.72 fF
   * - trunk (tree levels 0 and 2)
     - 2 / 2
     - 55.7
     - 53.0
     - -2.7
     - a ``BUFx16f`` became a ``BUFx12f``
   * - branch to the north band
     - 2 / 4
     - 70.0
     - 123.8
     - +53.8
     - two more buffer levels (+50.9 ps of cells, +2.9 ps of wire, wire
       load 28.7 to 41.6 fF)
   * - clock gate ``u_cal.u_gate_est``
     - 1 / 1
     - 30.9
     - 34.1
     - +3.1
     - ``ICGx6p67DC`` became ``ICGx8DC`` and drives two buffers (14.3 fF)
       where it drove one (2.4 fF)
   * - leaf buffers to ``u_cal.est_q[238]``
     - 3 / 2
     - 90.2
     - 70.5
     - -19.8
     - one level fewer behind the gate
   * - **u_cal.est_q[238]**
     - 14 / 15
     - 412.9
     - 459.1
     - +46.3
     -
   * - feed to the earliest lane (lane 5, then lane 2)
     - 5 / 5
     - 110.9
     - 114.0
     - +3.1
     - same depth, other inverter sizes
   * - lane tree to ``u_corr.skew_low[1]``
     - 7 / 7
     - 201.4
     - 201.9
     - +0.5
     - unchanged
   * - **earliest lane flop**
     - 15 / 15
     - 392.3
     - 407.4
     - +15.1
     -

Most of the growth sits on the branch to the north band. In release 1.2 the
branch was one ``BUFx12f`` and a ``BUFx24`` leaf that drove the estimate gate
and six other loads. In release 1.3 it is four buffers (``clkbuf_3_1_0``,
``clkbuf_4_1__f`` and two leaf buffers in series), so the gate sits one
level deeper. The tree builder moved one level from behind the gate to ahead
of it, and the gated subtree lost a level, which returns 19.8 ps. The net
change at ``u_cal.est_q[238]`` is +34.8 ps past the root chain and +46.3 ps in
all. The builder's own log shows the whole core tree a level deeper:

* maximum level 13 became 14, path depth 5 to 13 became 6 to 14
* leaf buffers 168 became 158, buffers created 221 became 224
* wire 5,978 um became 6,134 um, and the builder's estimated skew 20.0 ps
  became 32.8 ps

The root chain and the port add 11.5 ps to every sink, top and lanes alike,
so they move insertion delay but not skew. Past the last common cell
(``clkbuf_2_0__f_clk_a``), the latest top register's path grew 20.4 ps
(``u_out.lane7_previous[12]`` at 347.3 ps, then ``u_cal.est_q[238]`` at
367.7 ps). The earliest lane's path grew 3.7 ps (lane 5 at 312.3 ps, then
lane 2 at 316.0 ps). That gives the 16.7 ps of skew growth at SS. The lanes'
own trees are unchanged to within 0.5 ps. Timed with the lane's view, the lane
clock pins lay between 190.7 and 195.7 ps in release 1.2 and lie between
205.4 and 213.7 ps in release 1.3, mostly through the root chain.

Mode B shows the same pattern. ``u_cal.est_q[238]`` rose from 411.2 to 455.6
ps. The core tree past the mux is shared, so the branch (+53.8), gate
(+3.1), leaf (-19.8) and trunk (-2.7) rows equal mode A's. ``clk_b``'s root
chain gave +6.0 ps (its second inverter ``INVx11`` became ``INVx8``), its mux
feed -3.9 ps and the mux +6.2 ps. The earliest lane flop (lane 6) rose from
396.2 to 409.9 ps, of which 7.7 ps is the port and root chain and 6.0 ps the
lane feed.

Positions moved only a little. The top mux moved under 2 um and the estimate
gate 3.4 um. The band's registers moved 10.9 um on average (median 7.2 um),
and ``u_cal.est_q[238]`` moved 31.4 um east and 5.7 um south, to (78.3, 339.7)
um. The band now holds 160 spare cells. No cell on the traced paths changed
its threshold voltage. The trees compare as follows (mode A, cells counted
from the ``clk_a`` port):

* core tree past the join: 199 buffers and 5 clock gates in release 1.2,
  196 buffers and 5 gates in release 1.3
* feeds ahead of the join (root, mux and lane feeds, the mux flops' chain):
  44 inverters, then 47
* core flops at 13 to 14 levels (1,774 of 2,066 at 14), then 15 to 16
  (1,815 at 15), SRAM clock pins at 13 to 14, then 14
* lane clock pins at 8 to 10 levels, then 8 (mode B had 8, then 8 to 10)

Flat and top-only timing agree when they read the same parasitics. With the
lanes as their slow view, ``u_cal.est_q[238]`` arrives at the same 412.9 and
459.1 ps, and every lane pin 0.09 to 0.16 ps ahead of the flat arrival at the
lane's first buffer, which is the lane's own wire. The final SPEF of the
layout flow, from the router's own extraction, puts every arrival later.
``u_cal.est_q[238]`` arrives 13.6 ps later in release 1.2 and 14.5 ps later in
release 1.3 (473.6 ps, close to the 473.5 ps of the final stage's clock
report), and the lane pins 6.9 to 9.2 ps later. The wire delays on the path
to ``u_cal.est_q[238]`` account for 14.9 and 14.2 ps of that, and the cell
delays for under 1.3 ps.

What we did not trace:

* Why the tree builder chose the deeper branch. We can show only its own
  figures and the moved placement, not its clustering decisions.
* The fast corner and the shift mode, stage by stage. Only the flat check's
  totals were read at FF.
* Why the router's extraction gives the longer wire delays.

The ``a2`` mutant
~~~~~~~~~~~~~~~~~


The lane mux's ``a2`` mutant lets side B's first flop rise once
``a1`` alone is low, which matters only if a ``clk_b`` edge reaches ``b1``
after ``a1``'s fall has reached its ``D`` and before ``a2``'s has. Release
1.3's tree stage put three hold buffers between the ``AND4`` and ``b1``'s
``D``, which lengthened the ``clk_a``-edge-to-``D`` path from 102.9 to
180.6 ps at SS (51.1 to 91.7 ps at FF). In run 0 the ``clk_b`` edge arrives
about 127 ps after ``clk_a``, so at SS it now comes before the path and the
mutant does not act, while at FF it comes after. At SS the window in which
the mutant gives a gap under 1,200 ps is about 38 ps of a 1,250 ps cycle,
and none of the 22 runs lands in it. At FF run 0 the mutant gives 1,121.3 ps
against 1,981.6 ps unmutated, and a new test catches it there. The SS test
stays as a listed miss.

Unchecked
---------

* The spare flop is on no chain, so scan can neither set nor observe
  ``cal_hold``.
* ``rtl`` pairs the ``cal_hold`` register with the RTL through random
  cycles (``[[retimed]]``); ``equiv`` proves it against the synthesized
  RTL under the spare's name.
* The bench's ``cal_hold`` run makes no ``LOAD`` or store access between
  the two starts (finding C5 rests on the interface note), never saw a round
  under way at a first start, and covers one ``cfg_clk`` phase. It ran on
  the RTL and the ECO's netlists in the sign-off bench.
* The nets were found by simulation against their functions, not by a
  proof. ``equiv`` proves the result.
* Holding the unchanged part of each changed net's wiring, which would save
  masks, was not tried.
* The typical corner and the shift mode were not traced stage by stage for
  the tree growth, nor why the tree builder chose the deeper branch.
* The spare trial was not run on this build.
