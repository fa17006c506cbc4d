Browallia-TIC hand-off

commit 22442ffe3d63602c797f17dfcaaa702d6d8c04f2
working tree not clean: 1 paths differ from the commit
   M runs/signoff.csv
written 2026-12-24 00:47 UTC

tic_lane: layout build/tic_lane/pnr
tic_top: layout build/tic_top/pnr
tic_lane: sign-off run build/signoff/tic_lane, verdict PASS, judged this GDS (build/tic_lane/pnr/6_final.gds)
tic_top: sign-off run build/signoff/tic_top, verdict PASS, judged this GDS (build/tic_top/pnr/6_final.gds)

file                                 bytes  sha256                                                            made by
tic_lane/tic_lane.gds             10829966  5c278930a7a0fe7897f0fe77c5b5b867eba6a90ad0c74a2628dabada1261113f  build/tic_lane/pnr/logs/6_gds.log
tic_lane/tic_lane.lef                33370  d6845d5970f4e8659739b1f67ecab0eac75ff0bb09d391ab10badde491546baa  build/tic_lane/pnr/logs/6_final.log
tic_lane/tic_lane.v                1040909  241d7b2ac8bd4fa85eb191a743f6909a65bd9bb957e073988a63f3bd79d6b7c6  build/tic_lane/pnr/logs/6_final.log
tic_lane/tic_lane_slow.lib         1558211  8c7eb83bbd402a1989ff15bc151cf34e72f2f10dacf61358b93875f19a985176  build/tic_lane/pnr/logs/views_slow.log
tic_lane/tic_lane_typical.lib      1554466  13cfe09e4a284d2f4668cffc82823a22fbb0bf468fb8d56897bf5a3f1b3d5c51  build/tic_lane/pnr/logs/views_typical.log
tic_lane/tic_lane_fast.lib         1565542  a4e71c4b23eebf4ecf2a8ef4ebd8d84d8282d581eed92bfdb7ab8a80802af811  build/tic_lane/pnr/logs/views_fast.log
tic_lane/tic_lane_slow.spef        6214876  2f261e2af7b69e20bd30ca545fc55dc781387623b8f37375018108bbb31c9e20  build/tic_lane/pnr/logs/6_final.log
tic_lane/tic_lane_typical.spef     6214876  2f261e2af7b69e20bd30ca545fc55dc781387623b8f37375018108bbb31c9e20  build/tic_lane/pnr/logs/6_final.log
tic_lane/tic_lane_fast.spef        6214876  2f261e2af7b69e20bd30ca545fc55dc781387623b8f37375018108bbb31c9e20  build/tic_lane/pnr/logs/6_final.log
tic_lane/tic_lane_func_a.sdc         90018  22fae315f6b30efae497f462ac88d9eee86b31fe432ff18cdad3da684da089a9  build/tic_lane/pnr/logs/handoff_func_a.log
tic_lane/tic_lane_func_b.sdc         90018  ae32135fe92dcba823bd995357b396896fd773d9097aa6c9da83ef6ac0e21b44  build/tic_lane/pnr/logs/handoff_func_b.log
tic_lane/tic_lane_shift.sdc          91011  6ef22f9623170fb777adfc9ac55ed370ccdcff7aadc7aab972ce28a10658bcc9  build/tic_lane/pnr/logs/handoff_shift.log
tic_lane/tic_lane_pins.csv            7345  715a4128696cd9177e7aefb2641ae5fc6d90b2ae8cb1852d4412c16e0affc92a  build/tic_lane/pnr/logs/6_final.log
tic_top/tic_top.gds               58613790  5a538c7ef09052572bb97b4345af366deda18d2a49798f061b009d971f75c470  build/tic_top/pnr/logs/6_gds.log
tic_top/tic_top.lef                  52595  d269b5773c3e06df2054314372ab231c1fd38c4821aa473c3d6778cb6e4bd9c3  build/tic_top/pnr/logs/6_final.log
tic_top/tic_top.v                  2252801  67e84245254aa777c514894183619ea41abb055c17ea133466f4e8adf7297dc1  build/tic_top/pnr/logs/6_final.log
tic_top/tic_top_slow.lib           2209371  9d644512ba7bb6990dc25a57d626dd0b1a304261d252456be15b712327627379  build/tic_top/pnr/logs/views_slow.log
tic_top/tic_top_typical.lib        2247988  140621992da7ea951c15101c4d4617dc13f545e8575328c80d6947598f6a4e62  build/tic_top/pnr/logs/views_typical.log
tic_top/tic_top_fast.lib           2141231  b0d88d2cf0842e66d566d5b76519b53e7eccd9c378b19df3625779194f89c7a8  build/tic_top/pnr/logs/views_fast.log
tic_top/tic_top_slow.spef         68846931  efefea70f3d8fa4f6cd5f912dab12666f7b5aa6abe9a5fb14b7ad82d3fc79dcd  build/tic_top/pnr/logs/6_final.log
tic_top/tic_top_typical.spef      68846931  efefea70f3d8fa4f6cd5f912dab12666f7b5aa6abe9a5fb14b7ad82d3fc79dcd  build/tic_top/pnr/logs/6_final.log
tic_top/tic_top_fast.spef         68846931  efefea70f3d8fa4f6cd5f912dab12666f7b5aa6abe9a5fb14b7ad82d3fc79dcd  build/tic_top/pnr/logs/6_final.log
tic_top/tic_top_func_a.sdc          150562  16a659977cdafaa8ec8ce8402ca14df84e9742a6adc1bdb4f97459d5358e5652  build/tic_top/pnr/logs/handoff_func_a.log
tic_top/tic_top_func_b.sdc          150275  1f277b0cb2fa925526c83f30238ba45589326eaa3029a9a68dca6153f1b6cd54  build/tic_top/pnr/logs/handoff_func_b.log
tic_top/tic_top_shift.sdc           142858  e097a05d5b3a8ea25b85a33386bd0d3c9c6f3199726bbc01ce27653aa9d8d22a  build/tic_top/pnr/logs/handoff_shift.log

- Times are in ps and capacitances in fF, as in the ASAP7 libraries.
- The three SPEF files of a level are one extraction with the kit's single rule set, copied once for each corner, so their checksums are equal.
- Each Liberty view was written in a session of its own corner, from constraints that define every clock with no case analysis and no driving cell.
- Each SDC was written by OpenSTA's write_sdc in openroad, which runs the same branch of the port budget helper as sign-off, from the final DEF and SPEF at the slow corner. It names no file, and it was read back in a fresh sta session against the delivered netlist at the slow and the fast corner with no warning.
- The kit's clock gate makes its clock arc depend on ENA, so OpenSTA passes no clock through a gate whose ENA is constant 1 (the port clock mux in func_a and func_b, the scan clock gates in shift). The SDC files were written with that condition removed, so that those registers' ports have reference pins. A timer that reads the stock Liberty leaves those registers unclocked.
- The SRAM views are the kit's, with one timing view for every corner, so figures that rest on them are estimates.
