Browallia-TIC hand-off

commit 81ff16c0bf2cb7c809444bdd12173f884cc85977
working tree clean
written 2026-12-24 11:02 UTC

tic_lane: layout build/tic_lane/pnr
tic_top: layout build/tic_top/pnr
tic_lane: sign-off run build/signoff/tic_lane, verdict FAIL, judged this GDS (build/tic_lane/pnr/6_final.gds)
tic_top: no sign-off run in this build (build/signoff/tic_top is absent)

file                                 bytes  sha256                                                            made by
tic_lane/tic_lane.gds             10791322  c9d9fc5cd620095155d936eb1c30de10019e0f98e0c316d9488f7439fd7b29dd  build/tic_lane/pnr/logs/6_gds.log
tic_lane/tic_lane.lef                33370  d6845d5970f4e8659739b1f67ecab0eac75ff0bb09d391ab10badde491546baa  build/tic_lane/pnr/logs/6_final.log
tic_lane/tic_lane.v                1049734  60d872b08140f5a2806f6bcf74e859b68844d3922daf1e0247e2d8d5757b5d24  build/tic_lane/pnr/logs/6_final.log
tic_lane/tic_lane_slow.lib         1560819  13177bac446e81ecbbb2aecc10e984b54f007e8d1dd5ee9067c71fe81dce8bdc  build/tic_lane/pnr/logs/views_slow.log
tic_lane/tic_lane_typical.lib      1557259  e359b35a78c7f9cd39b39566d18a3f3d3d5ea6ff30e625c77680154229306c1e  build/tic_lane/pnr/logs/views_typical.log
tic_lane/tic_lane_fast.lib         1565172  eaebd9a4d3f309b7923308716e79640a68ff3863ce3c029846e8eae3731ac6b2  build/tic_lane/pnr/logs/views_fast.log
tic_lane/tic_lane_slow.spef        6305605  75acec84dd78b7b37a775026a5a1152c9e7ade2ad4cfb72b13826b3a86415c9f  build/tic_lane/pnr/logs/6_final.log
tic_lane/tic_lane_typical.spef     6305605  75acec84dd78b7b37a775026a5a1152c9e7ade2ad4cfb72b13826b3a86415c9f  build/tic_lane/pnr/logs/6_final.log
tic_lane/tic_lane_fast.spef        6305605  75acec84dd78b7b37a775026a5a1152c9e7ade2ad4cfb72b13826b3a86415c9f  build/tic_lane/pnr/logs/6_final.log
tic_lane/tic_lane_func_a.sdc         92490  7a70eed992b43b7374245e43bf7b3c89af2d89afa288c75be0a84e80600fd89d  build/tic_lane/pnr/logs/handoff_func_a.log
tic_lane/tic_lane_func_b.sdc         92490  45a278168081ba8cc902e2c85bc23d72f692193746dba40417eef76e7468ed4f  build/tic_lane/pnr/logs/handoff_func_b.log
tic_lane/tic_lane_shift.sdc          91423  176efcd34313efd470bd5d8360a4e12213cdf821a3ac2f5b06fd7942ed14eedd  build/tic_lane/pnr/logs/handoff_shift.log
tic_lane/tic_lane_pins.csv            7345  715a4128696cd9177e7aefb2641ae5fc6d90b2ae8cb1852d4412c16e0affc92a  build/tic_lane/pnr/logs/6_final.log
tic_lane/tic_lane_spares.csv          4399  4c1ec0bb31535cadc49f7fc1432e8d929e2a8d7258c989204dc5f2b30fa3a331  build/tic_lane/pnr/logs/3_spares.log
tic_top/tic_top.gds               58897210  b248805b7e7aa69a502c7f2be71d432dc8cf2bcc94c91cc03e0cdfbffde0a488  build/tic_top/pnr/logs/6_gds.log
tic_top/tic_top.lef                  52595  d269b5773c3e06df2054314372ab231c1fd38c4821aa473c3d6778cb6e4bd9c3  build/tic_top/pnr/logs/6_final.log
tic_top/tic_top.v                  2291583  f26000daaac0ada43f2ddff2d1b07090114da0aa0b18ca8781238069ce74bb79  build/tic_top/pnr/logs/6_final.log
tic_top/tic_top_slow.lib           2219048  dc3769d7ed9c74d63d249f81467242b8a49ccab6a9445da254c699f08a28d169  build/tic_top/pnr/logs/views_slow.log
tic_top/tic_top_typical.lib        2248922  ea4c50780d14f698d56fb36f192472eca4537c293bdad8551324f41391bb6426  build/tic_top/pnr/logs/views_typical.log
tic_top/tic_top_fast.lib           2140808  f2da993a43d759fcb007dae69f5f62bcae1493af7fba3e0db91c391976014271  build/tic_top/pnr/logs/views_fast.log
tic_top/tic_top_slow.spef         68584333  3664f173907863da3520337f3f89b9142327ead3738cb9a8ecc9cbf22a989fdc  build/tic_top/pnr/logs/6_final.log
tic_top/tic_top_typical.spef      68584333  3664f173907863da3520337f3f89b9142327ead3738cb9a8ecc9cbf22a989fdc  build/tic_top/pnr/logs/6_final.log
tic_top/tic_top_fast.spef         68584333  3664f173907863da3520337f3f89b9142327ead3738cb9a8ecc9cbf22a989fdc  build/tic_top/pnr/logs/6_final.log
tic_top/tic_top_func_a.sdc          153114  ef9f3aa6b59b0a9cd68f08c0867bff30834180f10984b70ba84217309a40403e  build/tic_top/pnr/logs/handoff_func_a.log
tic_top/tic_top_func_b.sdc          152827  14e0a4438e6e34234288b915c48a6bbb8e0c0424b86a98a24f2639f2a5fb7c6c  build/tic_top/pnr/logs/handoff_func_b.log
tic_top/tic_top_shift.sdc           284657  1e1b1a7a9a2828393343bbcf242255b9eac6f243c8aceef02e848ab831ce69b0  build/tic_top/pnr/logs/handoff_shift.log
tic_top/tic_top_spares.csv           18470  440fa336f22ca4ab9c3136840a83d682e75d2ddd4d645aeea37114305d47d7e5  build/tic_top/pnr/logs/3_spares.log

- Times are in ps and capacitances in fF, as in the ASAP7 libraries.
- The three SPEF files of a level are one extraction with the kit's single rule set, copied once for each corner, so their checksums are equal.
- Each Liberty view was written in a session of its own corner, from constraints that define every clock with no case analysis and no driving cell.
- Each SDC was written by OpenSTA's write_sdc in openroad, which runs the same branch of the port budget helper as sign-off, from the final DEF and SPEF at the slow corner. It names no file, and it was read back in a fresh sta session against the delivered netlist at the slow and the fast corner with no warning.
- The kit's clock gate makes its clock arc depend on ENA, so OpenSTA passes no clock through a gate whose ENA is constant 1 (the port clock mux in func_a and func_b, the scan clock gates in shift). The SDC files were written with that condition removed, so that those registers' ports have reference pins. A timer that reads the stock Liberty leaves those registers unclocked.
- The SRAM views are the kit's, with one timing view for every corner, so figures that rest on them are estimates.
- Release 1.3: both levels rebuilt from the RTL, which holds ECO 1, with spare groups. Each level's spare list gives every spare cell's instance, cell, group, region and origin in um.
