import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checks"
CHECKS = ROOT / "checks"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_LEF = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef", PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"]


def run(script, *args):
    result = subprocess.run([sys.executable, str(CHECKS / script), *map(str, args)],
                            capture_output=True, text=True, cwd=ROOT, timeout=600)
    return result.returncode, result.stdout + result.stderr


# SLVT SHARE

def test_slvt_share_fails_on_heavy_netlist():
    code, out = run("slvt_share.py", CASES / "slvt_heavy.v", "--top", "tic_lane")
    assert code == 1, out
    assert "FAIL slvt_share tic_lane: 3 of 4 cells are SLVT, 75.0%" in out


def test_slvt_share_passes_at_limit():
    code, out = run("slvt_share.py", CASES / "slvt_light.v", "--top", "tic_lane")
    assert code == 0, out
    assert "PASS slvt_share tic_lane: 1 of 4 cells are SLVT, 25.0%" in out


def test_slvt_share_fails_on_missing_module():
    code, out = run("slvt_share.py", CASES / "slvt_light.v", "--top", "tic_top")
    assert code == 2, out
    assert "FAIL slvt_share tic_top: cannot read" in out


# FLOORPLAN

LANE_ARGS = ["--util-max", "52", "--aspect", "0.4", "--inputs-west", "--outputs-east", "--max-layer", "M6",
             "--chains", "2", "--sync-first", r"u_sync\w*/stage1",
             "--setting", "core_utilization", "le", "0.52", "--setting", "core_aspect", "eq", "0.4",
             "--setting", "scan_exclude", "within", "u_clk_mux u_rst_sync", "--setting", "scan_chains", "eq", "2",
             "--setting", "signal_layers", "le", "M6", "--setting", "clock_layers", "le", "M6"]


def lane_floorplan(case, settings="lane_settings.tcl"):
    return run("floorplan.py", "--def", CASES / case, "--lef", *KIT_LEF,
               "--settings", CASES / settings, *LANE_ARGS)


def test_floorplan_passes_on_good_lane():
    code, out = lane_floorplan("lane_good.def")
    assert code == 0, out
    assert "PASS floorplan tic_lane" in out


@pytest.mark.parametrize("case, item", [
    ("lane_dense.def", "FAIL utilization"),
    ("lane_square.def", "FAIL aspect"),
    ("lane_input_east.def", "FAIL pin_sides: 1 misplaced: smp_data[0] on east"),
    ("lane_plain_flop.def", "FAIL scan_flops"),
    ("lane_unbalanced.def", "FAIL scan_balance: chain lengths differ by 4"),
    ("lane_sync_end.def", "FAIL scan_chain_ends: scan_in[0] leaves its level after u_sync_go/stage1_reg"),
])
def test_floorplan_fails_on_bad_lane(case, item):
    code, out = lane_floorplan(case)
    assert code == 1, out
    assert item in out
    assert "FAIL floorplan tic_lane: 1 items failed" in out


def test_floorplan_fails_on_routing_layer_setting():
    code, out = lane_floorplan("lane_good.def", "lane_settings_m7.tcl")
    assert code == 1, out
    assert "FAIL setting signal_layers: M2-M7 (at most M6)" in out


def test_floorplan_fails_on_unreadable_def():
    code, out = lane_floorplan("slvt_light.v")
    assert code == 2, out
    assert "FAIL floorplan: cannot read" in out


# A spare group in the lane: a tie cell and a scan flop whose every input it
# ties, off the chains.
SPARE_HEADER = "instance,cell,group,region,x_um,y_um,orient\n"
SPARE_TIE = "spare_wd_n_tie,TIELOx1_ASAP7_75t_R,wd_n,window_diff,1.188,2.160,N\n"
SPARE_FLOP = "spare_wd_n_flop,SDFHx1_ASAP7_75t_R,wd_n,window_diff,1.404,2.160,N\n"


def lane_with_spares(tmp_path):
    text = (CASES / "lane_good.def").read_text()
    cells = ("    - spare_wd_n_tie TIELOx1_ASAP7_75t_R + FIXED ( 1188 2160 ) N ;\n"
             "    - spare_wd_n_flop SDFHx1_ASAP7_75t_R + FIXED ( 1404 2160 ) N ;\n")
    net = ("    - spare_wd_n_tie ( spare_wd_n_tie L ) ( spare_wd_n_flop CLK ) ( spare_wd_n_flop D ) "
           "( spare_wd_n_flop SE ) ( spare_wd_n_flop SI ) + USE SIGNAL ;\n")
    for section, extra in (("COMPONENTS", 2), ("NETS", 1)):
        text = re.sub(rf"^{section} (\d+) ;", lambda m: f"{section} {int(m.group(1)) + extra} ;", text, flags=re.M)
    text = text.replace("END COMPONENTS", cells + "END COMPONENTS").replace("END NETS", net + "END NETS")
    path = tmp_path / "lane_spares.def"
    path.write_text(text)
    return path


def spare_list(tmp_path, *rows):
    path = tmp_path / "spares.csv"
    path.write_text(SPARE_HEADER + "".join(rows))
    return path


# The small case's core is too small for the group at 52%.
SPARE_LANE_ARGS = [("60" if word == "52" else word) for word in LANE_ARGS]


def lane_spares_floorplan(tmp_path, *rows, case=None):
    design = case or lane_with_spares(tmp_path)
    extra = ["--spares", spare_list(tmp_path, *rows)] if rows else []
    return run("floorplan.py", "--def", design, "--lef", *KIT_LEF,
               "--settings", CASES / "lane_settings.tcl", *SPARE_LANE_ARGS, *extra)


def test_floorplan_passes_on_listed_spare_flop(tmp_path):
    code, out = lane_spares_floorplan(tmp_path, SPARE_TIE, SPARE_FLOP)
    assert code == 0, out
    assert "PASS spares: 2 spares listed in" in out
    assert "1 of them flops, which the scan items exclude" in out
    assert "PASS scan_chains: 2 chains of 4 to 4 flops, 1 listed spare flops off the chains" in out
    assert "PASS floorplan tic_lane" in out


def test_floorplan_fails_on_spare_flop_missing_from_list(tmp_path):
    code, out = lane_spares_floorplan(tmp_path, SPARE_TIE)
    assert code == 1, out
    assert "FAIL scan_enable: 8 of 9 scan flops shift on scan_en; not: spare_wd_n_flop" in out
    assert "1 scan flops on no chain, such as spare_wd_n_flop" in out


def test_floorplan_fails_on_listed_spare_not_in_design(tmp_path):
    code, out = lane_spares_floorplan(tmp_path, SPARE_TIE, SPARE_FLOP, case=CASES / "lane_good.def")
    assert code == 1, out
    assert "FAIL spares: 2 spares listed in" in out
    assert "2 not in the design, such as spare_wd_n_tie" in out


def test_floorplan_fails_on_spare_flop_on_a_chain(tmp_path):
    chained = "u_est/sum_reg_1_,SDFHx1_ASAP7_75t_R,est_n,estimator_outputs,1.188,1.890,FS\n"
    code, out = lane_spares_floorplan(tmp_path, SPARE_TIE, SPARE_FLOP, chained)
    assert code == 1, out
    assert "1 listed spare flops on a chain, such as u_est/sum_reg_1_" in out


def test_floorplan_fails_on_unreadable_spare_list(tmp_path):
    path = tmp_path / "spares.csv"
    path.write_text("instance,cell\nspare_wd_n_tie,TIELOx1_ASAP7_75t_R\n")
    code, out = run("floorplan.py", "--def", lane_with_spares(tmp_path), "--lef", *KIT_LEF,
                    "--settings", CASES / "lane_settings.tcl", *SPARE_LANE_ARGS, "--spares", path)
    assert code == 2, out
    assert "FAIL floorplan: cannot read the inputs" in out
    assert "the first line is not 'instance,cell,group,region,x_um,y_um,orient'" in out


# The same group with a spare inverter, and the flop used as a register: its
# clock on clk_a, its scan enable on scan_en's buffer and its scan input its
# own state through the inverter, so that it holds through a shift.
SPARE_INV = "spare_wd_n_inv_0,INVx1_ASAP7_75t_R,wd_n,window_diff,1.620,2.160,N\n"
USED_HEADER = "instance,fix,reason\n"
USED_ROWS = ("spare_wd_n_flop,eco2,holds a new register bit\n"
             "spare_wd_n_inv_0,eco2,feeds the new register's state back to its scan input\n")


def lane_with_used_flop(tmp_path, used=True, hold=True):
    text = lane_with_spares(tmp_path).read_text()
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 1} ;", text, flags=re.M)
    text = text.replace("END COMPONENTS", "    - spare_wd_n_inv_0 INVx1_ASAP7_75t_R + FIXED ( 1620 2160 ) N ;\n"
                                          "END COMPONENTS")
    if not used:
        return tmp_path / "lane_spares.def", text.replace("( spare_wd_n_flop SI )", "( spare_wd_n_flop SI ) "
                                                          "( spare_wd_n_inv_0 A )")
    text = text.replace("( spare_wd_n_flop CLK ) ( spare_wd_n_flop D ) ( spare_wd_n_flop SE ) ( spare_wd_n_flop SI ) ",
                        "" if hold else "( spare_wd_n_flop SI ) ")
    text = text.replace("( PIN clk_a )", "( spare_wd_n_flop CLK ) ( PIN clk_a )")
    text = text.replace("( u_se_buf Y )", "( u_se_buf Y ) ( spare_wd_n_flop SE )")
    text = text.replace("( u_sync_go/stage2_reg D )", "( u_sync_go/stage2_reg D ) ( spare_wd_n_flop D )")
    loop = ("    - spare_hold_q ( spare_wd_n_flop QN ) ( spare_wd_n_inv_0 A ) + USE SIGNAL ;\n"
            + ("    - spare_hold_si ( spare_wd_n_inv_0 Y ) ( spare_wd_n_flop SI ) + USE SIGNAL ;\n" if hold else ""))
    text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1 + hold} ;", text, flags=re.M)
    return tmp_path / "lane_spares.def", text.replace("END NETS", loop + "END NETS")


def used_floorplan(tmp_path, used=True, hold=True, rows=USED_ROWS, fixes=("eco2",)):
    path, text = lane_with_used_flop(tmp_path, used, hold)
    path.write_text(text)
    listed = tmp_path / "spares_used.csv"
    listed.write_text(USED_HEADER + rows)
    options = ["--used", listed] + [word for fix in fixes for word in ("--fix", fix)]
    return run("floorplan.py", "--def", path, "--lef", *KIT_LEF, "--settings", CASES / "lane_settings.tcl",
               *SPARE_LANE_ARGS, "--spares", spare_list(tmp_path, SPARE_TIE, SPARE_FLOP, SPARE_INV), *options)


def test_floorplan_passes_on_used_spare_flop(tmp_path):
    code, out = used_floorplan(tmp_path)
    assert code == 0, out
    assert "PASS spares: 3 spares listed in" in out
    assert "1 of them flops, which the scan items exclude, 2 of them used by eco2 (1 flops)" in out
    assert "used spare flop spare_wd_n_flop, clocked, off the chains (fix eco2)" in out
    assert "PASS scan_chains: 2 chains of 4 to 4 flops, 1 listed spare flops off the chains, 1 of them used" in out
    assert "PASS used_spare_flops: 1 used spare flops" in out


def test_floorplan_passes_on_unused_spares_with_empty_used_list(tmp_path):
    code, out = used_floorplan(tmp_path, used=False, rows="", fixes=())
    assert code == 0, out
    assert "PASS used_spare_flops: 0 used spare flops" in out


def test_floorplan_fails_on_used_spare_missing_from_list(tmp_path):
    code, out = used_floorplan(tmp_path, fixes=())
    assert code == 1, out
    assert "note: spare_wd_n_flop is listed as used by fix eco2, which this layout does not hold" in out
    assert "spare_wd_n_flop is in use (CLK on clk_a, D on d_0_2, SE on se) but not listed as used by a fix " \
           "that the layout holds" in out
    assert "1 scan flops on no chain, such as spare_wd_n_flop" in out
    assert "FAIL floorplan tic_lane: 2 items failed (spares, scan_chains)" in out


def test_floorplan_fails_on_listed_spare_still_tied(tmp_path):
    code, out = used_floorplan(tmp_path, used=False)
    assert code == 1, out
    assert "spare_wd_n_flop is listed as used by fix eco2 but is still tied, every input on its group's tie " \
           "net and its output open" in out
    assert "FAIL floorplan tic_lane: 2 items failed (spares, used_spare_flops)" in out


def test_floorplan_fails_on_used_spare_flop_that_shifts_in_data(tmp_path):
    code, out = used_floorplan(tmp_path, hold=False)
    assert code == 1, out
    assert "FAIL used_spare_flops: 1 used spare flops, each clocked, off the chains and holding through a shift: " \
           "used spare flop spare_wd_n_flop (fix eco2): its scan input is not its own state" in out


TOP_ARGS = ["--side", "west", "adc_*", "--side", "west", "clk_*", "--side", "west", "rst_n",
            "--side", "east", "cor_*", "--side", "north", "cfg_*", "--side", "south", "scan_*",
            "--every-pin-ruled", "--max-layer", "M7", "--macro-pins", "fakeram*", "west",
            "--channel-max", "12", "--block-order", "u_lane0", "u_lane1", "--no-halo", "tic_lane",
            "--chains", "4", "--chain-through", "u_lane{n//2}/scan_in[{n%2}]",
            "--setting", "signal_layers", "le", "M7"]


def top_floorplan(case):
    return run("floorplan.py", "--def", CASES / case,
               "--lef", *KIT_LEF, PLATFORM / "lef" / "fakeram_256x128.lef", CASES / "tic_lane_block.lef",
               "--settings", CASES / "top_settings.tcl", *TOP_ARGS)


def test_floorplan_passes_on_good_top():
    code, out = top_floorplan("top_good.def")
    assert code == 0, out
    assert "PASS channels: 2 tic_lane north to south u_lane0, u_lane1; channels 6.00 to 6.00 um" in out


@pytest.mark.parametrize("case, item", [
    ("top_wide_channel.def", "FAIL channels"),
    ("top_ram_flipped.def", "FAIL macro_pins fakeram*"),
    ("top_cell_in_halo.def", "FAIL halos"),
])
def test_floorplan_fails_on_bad_top(case, item):
    code, out = top_floorplan(case)
    assert code == 1, out
    assert item in out


# The full top's fourteen blocks, with the channel rules of make check-floorplan-top.
BLOCK_LEF = [PLATFORM / "lef" / "fakeram_256x128.lef", PLATFORM / "lef" / "fakeram7_128x64.lef",
             CASES / "tic_lane_outline.lef"]
LANES = [f"u_lane{k}" for k in range(8)]
CAPTURE = [f"u_cap.u_cap{k}.u_ram" for k in range(4)]
CHANNEL_ARGS = ["--channel-max", "12", "--block-order", *LANES]
for upper, lower in [*zip(LANES, LANES[1:]), *zip(CAPTURE, CAPTURE[1:])]:
    CHANNEL_ARGS += ["--channel-required", lower, upper]
CHANNEL_ARGS += ["--channel-required", "u_cap.u_cap*.u_ram", "u_lane*",
                 "--channel-required", "u_cal.u_coef_*.u_ram", "u_lane0",
                 "--channel-required", "u_cal.u_coef_a.u_ram", "u_cal.u_coef_b.u_ram"]


def top_blocks(case):
    return run("floorplan.py", "--def", CASES / case, "--lef", *BLOCK_LEF,
               "--settings", CASES / "top_settings.tcl", *CHANNEL_ARGS)


def test_floorplan_passes_on_planned_top_blocks():
    code, out = top_blocks("top_planned.def")
    assert code == 0, out
    assert "PASS block_channels: 23 channels between 14 blocks, 2.16 to 10.80 um (at most 12)" in out
    assert "channel u_cal.u_coef_b.u_ram north of u_lane0: 7.56 um\n" in out
    assert "PASS channel_required u_cal.u_coef_*.u_ram to u_lane0: " \
           "u_cal.u_coef_a.u_ram faces u_lane0; u_cal.u_coef_b.u_ram faces u_lane0" in out


# Release 1.0's block placement, taken from its 1_floorplan.def.
def test_floorplan_fails_on_release_1_0_top_blocks():
    code, out = top_blocks("top_release_1_0.def")
    assert code == 1, out
    assert "PASS channels: 8 tic_lane north to south" in out
    for line in ["channel u_lane0 west of u_cap.u_cap0.u_ram: 34.56 um, over 12 um",
                 "channel u_lane7 west of u_cap.u_cap3.u_ram: 34.56 um, over 12 um",
                 "channel u_cal.u_coef_a.u_ram west of u_cal.u_coef_b.u_ram: 34.77 um, over 12 um",
                 "channel u_cap.u_cap1.u_ram north of u_cap.u_cap2.u_ram: 26.16 um, over 12 um",
                 "channel u_cal.u_coef_a.u_ram north of u_lane0: 22.68 um, over 12 um",
                 "channel u_cal.u_coef_b.u_ram north of u_lane0: 22.68 um, over 12 um",
                 "channel u_cal.u_coef_b.u_ram west of u_cap.u_cap0.u_ram: 42.41 um, over 12 um",
                 "channel u_cap.u_cap0.u_ram north of u_cap.u_cap1.u_ram: 2.40 um\n"]:
        assert line in out
    assert "FAIL block_channels: 14 of the 23 channels between 14 blocks are over 12 um" in out
    assert "FAIL floorplan tic_top: 1 items failed (block_channels)" in out


def test_floorplan_fails_on_store_away_from_lane_0():
    code, out = top_blocks("top_store_west.def")
    assert code == 1, out
    assert "PASS block_channels" in out
    assert "FAIL channel_required u_cal.u_coef_*.u_ram to u_lane0: " \
           "u_cal.u_coef_a.u_ram faces no u_lane0, only u_lane4" in out
    assert "FAIL channel_required u_cal.u_coef_a.u_ram to u_cal.u_coef_b.u_ram: " \
           "u_cal.u_coef_a.u_ram faces no u_cal.u_coef_b.u_ram, only u_lane4" in out


def test_floorplan_fails_on_overlapping_rams():
    code, out = top_blocks("top_ram_overlap.def")
    assert code == 1, out
    assert "FAIL block_overlap: u_cap.u_cap0.u_ram and u_cap.u_cap1.u_ram overlap" in out


def test_floorplan_fails_on_block_without_lef():
    code, out = run("floorplan.py", "--def", CASES / "top_planned.def", "--lef", *BLOCK_LEF[:2],
                    "--settings", CASES / "top_settings.tcl", *CHANNEL_ARGS)
    assert code == 2, out
    assert "FAIL block_channels: cannot check, no LEF for tic_lane" in out


# FLAT TIMING

FLAT = CASES / "flat"


def flat_timing(tmp_path, *extra, lane="lane.v", lane_spef=None, top="top.v", top_spef=None, sdc_dir=FLAT):
    lane_spef = lane_spef or lane.replace(".v", ".spef")
    top_spef = top_spef or top.replace(".v", ".spef")
    return run("flat_timing.py", "--top-netlist", FLAT / top, "--lane-netlist", FLAT / lane,
               "--top-spef", FLAT / top_spef, "--lane-spef", FLAT / lane_spef, "--sdc-dir", sdc_dir,
               "--lanes", "2", "--flavours", "R", "--jobs", "4", "--out", tmp_path, *extra)


def fake_timer(kind):
    return f"{sys.executable} {FLAT / 'fake_timer.py'} {kind}"


def test_flat_timing_passes_on_balanced_lanes(tmp_path):
    code, out = flat_timing(tmp_path, "--clock-tree")
    assert code == 0, out
    for label in ("func_a/slow", "func_a/fast", "func_b/slow", "func_b/fast"):
        assert f"PASS flat_timing {label} lane skew: 0.0 ps" in out
        assert f"PASS flat_timing {label} top to lane skew" in out
        assert f"PASS flat_timing {label} insertion" in out
    assert "func_b/slow clk_b: 5 core flops, 3 flops of the muxes' side B, 1 on cfg_clk" in out
    assert "worst of func_b over slow, fast: lane skew 0.0" in out
    assert "both corners use the same parasitics" in out
    assert "PASS flat_timing: 6 sessions met every limit" in out


def test_flat_timing_fails_on_skewed_lane(tmp_path):
    code, out = flat_timing(tmp_path, "--clock-tree", "--modes", "func_a", "func_b", lane="lane_skewed.v")
    assert code == 1, out
    for label in ("func_a/slow", "func_a/fast", "func_b/slow"):
        assert f"FAIL flat_timing {label} lane skew" in out
        assert f"FAIL flat_timing {label} top to lane skew" in out
    assert "FAIL flat_timing func_a/slow hold" in out


def test_flat_timing_fails_on_late_insertion(tmp_path):
    code, out = flat_timing(tmp_path, "--clock-tree", "--modes", "func_b", "--corners", "slow",
                            "--insertion-ps", "40")
    assert code == 1, out
    assert "FAIL flat_timing func_b/slow insertion" in out
    assert "(at most 40)" in out


def test_flat_timing_fails_on_unclocked_lane(tmp_path):
    code, out = flat_timing(tmp_path, "--clock-tree", "--modes", "func_a", "func_b", "--corners", "slow",
                            sdc_dir=FLAT / "unclocked")
    assert code == 1, out
    assert "FAIL flat_timing func_a/slow clock: 3 flops not reached by clk_a alone, such as u_lane1/" in out
    assert "FAIL flat_timing func_b/slow clock: 2 flops not reached by clk_b alone, such as u_lane1/" in out
    assert "(no clock)" in out


def test_flat_timing_fails_on_falling_edge_flop(tmp_path):
    code, out = flat_timing(tmp_path, "--clock-tree", "--modes", "func_a", "--corners", "slow",
                            lane="lane_falling.v", lane_spef="lane.spef")
    assert code == 1, out
    assert "FAIL flat_timing func_a/slow clock: 2 flops not reached by clk_a alone, " \
           "such as u_lane0/u_second/CLK (falling edge)" in out


def test_flat_timing_fails_on_missing_parasitics(tmp_path):
    code, out = flat_timing(tmp_path, "--clock-tree", "--modes", "func_a", "--corners", "slow",
                            top_spef="top_partial.spef")
    assert code == 1, out
    assert "FAIL flat_timing func_a/slow parasitics: 1 drivers with loads but no parasitics, such as u_in_reg/QN" in out


def test_flat_timing_fails_without_clock_trees(tmp_path):
    code, out = flat_timing(tmp_path, "--modes", "func_a", "--corners", "slow")
    assert code == 1, out
    assert "FAIL flat_timing func_a/slow clock: skew and insertion delay need the clock trees" in out


@pytest.mark.parametrize("kind, item", [
    ("truncated", "FAIL flat_timing func_a/slow session: the timer ended with 0 without its clock, end figures"),
    ("garbled", "FAIL flat_timing func_a/slow figures: 1 unparsed lines, such as 'Error: half a line'"),
    ("bad_number", "FAIL flat_timing func_a/slow figures: cannot be measured, arrival line"),
])
def test_flat_timing_fails_on_bad_report(tmp_path, kind, item):
    code, out = flat_timing(tmp_path, "--clock-tree", "--modes", "func_a", "--corners", "slow",
                            "--timer", fake_timer(kind))
    assert code == 1, out
    assert item in out


def test_flat_timing_fails_without_timer(tmp_path):
    code, out = flat_timing(tmp_path, "--clock-tree", "--modes", "func_a", "--corners", "slow",
                            "--timer", "no_such_timer")
    assert code == 1, out
    assert "FAIL flat_timing func_a/slow session: the timer ended with no timer" in out


def test_flat_timing_fails_on_missing_inputs(tmp_path):
    code, out = flat_timing(tmp_path, top_spef="none.spef")
    assert code == 2, out
    assert "FAIL flat_timing: missing inputs" in out


# The case constraints create clk_a at 1000 ps and clk_b at 1250 ps, so a
# run told the fast grade's periods must fail on the clocks that the timer
# created, and a run whose periods differ from the top's clock constraints
# must fail before any timer starts.
def test_flat_timing_fails_on_periods_other_than_the_constraints(tmp_path):
    code, out = flat_timing(tmp_path, "--clock-tree", "--modes", "func_a", "--corners", "slow",
                            "--grade", "fast", "--periods", "952", "1190")
    assert code == 1, out
    assert "FAIL flat_timing func_a/slow periods: the constraints create clk_a at 1000 ps, the check uses 952 ps; " \
           "the constraints create clk_b at 1250 ps, the check uses 1190 ps" in out
    assert "FAIL flat_timing: 1 items failed at grade fast: func_a/slow periods" in out


def test_flat_timing_fails_on_periods_other_than_the_grade(tmp_path):
    code, out = flat_timing(tmp_path, "--clock-tree", "--grade", "fast", "--periods", "1000", "1250",
                            "--clocks-sdc", ROOT / "constraints" / "tic_top" / "clocks.sdc")
    assert code == 1, out
    assert "FAIL flat_timing: the periods used differ from the constraints at grade fast: " \
           "clk_a 1000 ps against the SDC's 952 ps; clk_b 1250 ps against the SDC's 1190 ps" in out
    assert "flat timing of" not in out


# Spare groups in the top and in each lane, each a scan flop whose clock is
# tied low.
def spare_timing(tmp_path, *lists):
    return flat_timing(tmp_path, "--clock-tree", "--modes", "func_a", "shift", "--corners", "slow", *lists,
                       top="top_spare.v", lane="lane_spare.v")


def test_flat_timing_passes_on_listed_spare_flops(tmp_path):
    code, out = spare_timing(tmp_path, "--spares", FLAT / "top_spares.csv", "--lane-spares", FLAT / "lane_spares.csv")
    assert code == 0, out
    assert "spares: 6 listed in" in out
    assert "3 of them flops" in out
    assert "PASS flat_timing func_a/slow spares: 6 listed spares found as listed, 3 spare flops without a clock" in out
    assert "3 listed spare flops without a clock (excluded)" in out
    assert "PASS flat_timing shift/slow spares" in out
    assert "PASS flat_timing: 2 sessions met every limit" in out


def test_flat_timing_fails_on_spare_flop_missing_from_list(tmp_path):
    code, out = spare_timing(tmp_path, "--spares", FLAT / "top_spares.csv")
    assert code == 1, out
    assert "1 listed spare flops without a clock (excluded)" in out
    assert "FAIL flat_timing func_a/slow clock: 2 flops not reached by clk_a alone, " \
           "such as u_lane0/spare_est_n_flop/CLK (no clock)" in out


def test_flat_timing_fails_on_listed_spare_not_in_design(tmp_path):
    code, out = flat_timing(tmp_path, "--clock-tree", "--modes", "func_a", "--corners", "slow",
                            "--lane-spares", FLAT / "lane_spares.csv")
    assert code == 1, out
    assert "FAIL flat_timing func_a/slow spares: 4 listed spares are not in the design, " \
           "such as u_lane0/spare_est_n_tie" in out


def test_flat_timing_fails_on_clocked_spare_flop(tmp_path):
    listed = tmp_path / "clocked.csv"
    listed.write_text((FLAT / "lane_spares.csv").read_text()
                      + "u_second,DFFHQNx1_ASAP7_75t_R,est_n,estimator_outputs,2.0,1.0,N\n")
    code, out = spare_timing(tmp_path, "--spares", FLAT / "top_spares.csv", "--lane-spares", listed)
    assert code == 1, out
    assert "FAIL flat_timing func_a/slow spares: 2 listed spare flops see a clock, " \
           "such as u_lane0/u_second (clk_a)" in out


# The top's spare flop used as a register on the top's clock, with its data
# input on d, and the list of used spares that names it or not.
def used_timing(tmp_path, top="top_spare_used.v", rows="spare_band_00_flop,eco2,holds a new register bit\n",
                fixes=("eco2",)):
    listed = tmp_path / "spares_used.csv"
    listed.write_text("instance,fix,reason\n" + rows)
    options = ["--used", listed] + [word for fix in fixes for word in ("--fix", fix)]
    return flat_timing(tmp_path, "--clock-tree", "--modes", "func_a", "shift", "--corners", "slow",
                       "--spares", FLAT / "top_spares.csv", "--lane-spares", FLAT / "lane_spares.csv", *options,
                       top=top, lane="lane_spare.v")


def test_flat_timing_passes_on_used_spare_flop(tmp_path):
    code, out = used_timing(tmp_path)
    assert code == 0, out
    assert "used spares: 1 in use by the fixes that the layouts hold (eco2)" in out
    assert "func_a/slow: used spare flop spare_band_00_flop, clocked by clk_a, judged as a register (fix eco2)" in out
    assert "PASS flat_timing func_a/slow spares: 6 listed spares found as listed, 2 spare flops without a clock, " \
           "1 used spares in use, 1 of them flops with a clock" in out
    assert "func_a/slow clk_a: 6 core flops" in out
    assert "2 listed spare flops without a clock (excluded), 1 used spares judged as the design's own cells" in out
    assert "PASS flat_timing: 2 sessions met every limit" in out


def test_flat_timing_passes_on_tied_spares_with_other_fix(tmp_path):
    code, out = used_timing(tmp_path, top="top_spare.v", fixes=())
    assert code == 0, out
    assert "note: spare_band_00_flop is listed as used by fix eco2, which this layout does not hold, " \
           "so it is judged as an unused spare" in out
    assert "PASS flat_timing func_a/slow spares: 6 listed spares found as listed, 3 spare flops without a clock" in out


def test_flat_timing_fails_on_used_spare_missing_from_list(tmp_path):
    code, out = used_timing(tmp_path, fixes=())
    assert code == 1, out
    assert "FAIL flat_timing func_a/slow spares: 1 spares in use are not listed as used, such as spare_band_00_flop " \
           "is in use (CLK driven by u_clk_buf/Y, D driven by d) but not listed as used by a fix that the layout " \
           "holds" in out
    assert "FAIL flat_timing shift/slow spares: 1 spares in use are not listed as used" in out


def test_flat_timing_fails_on_listed_spare_still_tied(tmp_path):
    code, out = used_timing(tmp_path, top="top_spare.v")
    assert code == 1, out
    assert "FAIL flat_timing func_a/slow spares: 1 spares listed as used are still tied, such as spare_band_00_flop " \
           "is listed as used by fix eco2 but is still tied" in out
    assert "FAIL flat_timing func_a/slow spares: 1 used spare flops see no clock, such as spare_band_00_flop " \
           "(fix eco2)" in out
    assert "FAIL flat_timing func_a/slow clock: 1 flops not reached by clk_a alone, " \
           "such as spare_band_00_flop/CLK (no clock)" in out


def test_flat_timing_fails_on_used_list_of_unknown_spare(tmp_path):
    code, out = used_timing(tmp_path, rows="spare_band_09_flop,eco2,holds a new register bit\n")
    assert code == 2, out
    assert "FAIL flat_timing: cannot read the spare lists" in out
    assert "spare_band_09_flop is no spare of" in out


# DUTY CYCLE

DUTY = CASES / "duty_cycle"


def duty_cycle(tmp_path, *extra, lane="lane.v", top_spef="top.spef"):
    return run("duty_cycle.py", "--top-netlist", DUTY / "top.v", "--lane-netlist", DUTY / lane,
               "--top-spef", DUTY / top_spef, "--lane-spef", DUTY / lane.replace(".v", ".spef"),
               "--lanes", "2", "--flavours", "R", "--out", tmp_path, *extra)


def test_duty_cycle_measures_every_stage(tmp_path):
    code, out = duty_cycle(tmp_path)
    assert code == 0, out
    assert "ENA is left free at all 6 gates, SE is held low at 6 of them" in out
    for clock in ("clk_a", "clk_b"):
        for corner in ("slow (SS)", "fast (FF)"):
            rows = re.findall(rf"^{clock}\s+u_lane1\s+([+-][\d.]+|-)\s+([+-][\d.]+)\s+([+-][\d.]+)\s+([+-][\d.]+)\s+"
                              rf"([+-][\d.]+)\s+[\d.]+ (?:low|high)$", out[out.index(f"{corner}: distortion"):], re.M)
            assert rows, out
            top_tree, feed, gate, join, total = map(float, rows[0])
            assert abs(top_tree + feed + gate + join - total) < 0.25, rows[0]
    assert "clock paths to each gate, both edges" in out


def test_duty_cycle_fails_on_missing_gate(tmp_path):
    code, out = duty_cycle(tmp_path, "--corners", "slow", lane="lane_renamed.v")
    assert code == 1, out
    assert "FAIL duty_cycle slow: no pin: clk_b u_lane0 gate_clk u_lane0/u_clk_mux.u_gate_b/CLK" in out
    assert "FAIL duty_cycle: slow could not be measured" in out
    assert "narrowest phase" not in out


def test_duty_cycle_fails_without_arrival(tmp_path):
    code, out = duty_cycle(tmp_path, "--corners", "slow", lane="lane_crossed.v")
    assert code == 1, out
    assert "FAIL duty_cycle slow: no arrival of clk_b at u_lane0/u_clk_mux.u_gate_b/GCLK" in out
    assert "narrowest phase" not in out


def test_duty_cycle_fails_on_unparsed_arrival(tmp_path):
    timer = f"{sys.executable} {DUTY / 'garbling_timer.py'} sta -no_init -exit"
    code, out = duty_cycle(tmp_path, "--corners", "slow", "--timer", timer)
    assert code == 1, out
    assert "FAIL duty_cycle slow: unparsed arrival at u_clk_mux.u_gate_a/GCLK: '(clk_a ^) rise" in out


def test_duty_cycle_fails_without_parasitics(tmp_path):
    code, out = duty_cycle(tmp_path, top_spef="none.spef")
    assert code == 2, out
    assert "FAIL duty_cycle: missing inputs" in out
    assert "none.spef" in out


def test_duty_cycle_fails_on_periods_other_than_the_grade(tmp_path):
    code, out = duty_cycle(tmp_path, "--corners", "slow", "--grade", "fast", "--periods", "1000", "1250")
    assert code == 1, out
    assert "FAIL duty_cycle: the periods used differ from the constraints at grade fast: " \
           "clk_a 1000 ps against the SDC's 952 ps; clk_b 1250 ps against the SDC's 1190 ps" in out
    assert "narrowest phase" not in out


# The last create_clock puts its options in another order, which the reading
# of the file before the timer starts does not take, so only the timer's
# clock shows the difference.
def test_duty_cycle_fails_on_period_that_the_timer_creates(tmp_path):
    sdc = tmp_path / "duty_cycle.sdc"
    sdc.write_text(f"source {ROOT / 'constraints' / 'grade.sdc'}\n"
                   "create_clock -name clk_a -period $clk_a_period [get_ports clk_a]\n"
                   "create_clock -name clk_b -period $clk_b_period [get_ports clk_b]\n"
                   "create_clock -period 1000 -name clk_a [get_ports clk_a]\n"
                   "set_propagated_clock [all_clocks]\n"
                   "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_a clk_b}]\n")
    code, out = duty_cycle(tmp_path, "--corners", "slow", "--grade", "fast", "--sdc", sdc)
    assert code == 1, out
    assert "FAIL duty_cycle slow: the constraints create clk_a at 1000 ps, the check uses 952 ps" in out
    assert "create clk_b" not in out


# SCAN SHIFT

def simulator():
    command = os.environ.get("NETLIST_SIM", "")
    assert command, "NETLIST_SIM, the netlist simulator's command, is not set"
    return command


def scan_shift(netlist, tmp_path, *extra):
    scan = CASES / "scan"
    return run("scan_shift.py", "--top", "scan_mini", "--netlist", scan / netlist, "--chains", scan / "chains.txt",
               "--simulator", simulator(), "--out", tmp_path / "scan", *extra)


def test_scan_shift_passes_on_intact_chains(tmp_path):
    code, out = scan_shift("mini.v", tmp_path)
    assert code == 0, out
    assert "PASS chain 1: 3 flops, 97 bits out inverted after 2 cycles" in out


def test_scan_shift_fails_on_crossed_chain(tmp_path):
    code, out = scan_shift("mini_crossed.v", tmp_path)
    assert code == 1, out
    assert "FAIL chain 1" in out
    assert "FAIL scan_shift scan_mini: 1 of 2 chains lose the pattern" in out


# A coefficient store beside the chains, its chip enable gated by scan_en or
# not. The SRAM model reports each clock edge at which it is enabled in shift.
STORE_MODEL = ROOT / "macros" / "fakeram7_128x64.sv"


def test_scan_shift_passes_with_gated_store_enable(tmp_path):
    code, out = scan_shift("mini_sram_gated.v", tmp_path, "--models", STORE_MODEL)
    assert code == 0, out
    assert "SRAM accesses during shift" not in out
    assert "PASS scan_shift scan_mini" in out


def test_scan_shift_fails_on_store_enabled_in_shift(tmp_path):
    code, out = scan_shift("mini_sram.v", tmp_path, "--models", STORE_MODEL)
    assert code == 1, out
    assert "PASS chain 1" in out
    assert "FAIL scan_shift scan_mini: 99 SRAM accesses during shift (ce_in not low at a clock edge with " \
           "scan_en high): scan_shift_tb.dut.u_store 99" in out


def test_scan_shift_fails_on_second_scan_package(tmp_path):
    code, out = scan_shift("mini_sram_gated.v", tmp_path, "--models", CHECKS / "tic_tb_scan_pkg.sv", STORE_MODEL)
    assert code == 2, out
    assert "FAIL scan_shift scan_mini: tic_tb_scan_pkg is declared in 2 files" in out


def test_scan_shift_fails_without_simulator(tmp_path):
    scan = CASES / "scan"
    code, out = run("scan_shift.py", "--top", "scan_mini", "--netlist", scan / "mini.v", "--chains", scan / "chains.txt",
                    "--simulator", "", "--out", tmp_path / "scan")
    assert code == 2, out
    assert "no simulator command is set" in out


# MODE SWITCH

def top_rtl(replace=None):
    import json
    files = json.loads((ROOT / "designs" / "tic_top.json").read_text())["files"]
    packages = [str(p.relative_to(ROOT)) for p in sorted((ROOT / "rtl").glob("*_pkg.sv")) if str(p.relative_to(ROOT)) not in files]
    files = packages + files + ["macros/fakeram_256x128.sv", "macros/fakeram7_128x64.sv"]
    if replace:
        files = [replace.get(f, f) for f in files]
    return [ROOT / f for f in files]


def mode_switch(files, tmp_path):
    return run("mode_switch.py", "--rtl", *files, "--simulator", simulator(), "--runs", "0", "3", "10", "16",
               "--jobs", "4", "--out", tmp_path / "mode_switch")


def test_mode_switch_passes_on_glitch_free_mux(tmp_path):
    code, out = mode_switch(top_rtl(), tmp_path)
    assert code == 0, out
    assert "the top's RTL with the lanes' RTL" in out
    assert "PASS mode_switch: 4 runs" in out


def test_mode_switch_fails_on_plain_mux(tmp_path):
    unsafe = str(CASES / "mode_switch" / "tic_clk_mux.sv")
    code, out = mode_switch(top_rtl({"rtl/tic_clk_mux.sv": unsafe}), tmp_path)
    assert code == 1, out
    assert "pulses under 450 ps" in out
    assert "FAIL mode_switch" in out


def test_mode_switch_fails_on_periods_other_than_the_grade(tmp_path):
    code, out = run("mode_switch.py", "--rtl", *top_rtl(), "--simulator", "", "--grade", "fast",
                    "--periods", "1000", "1250", "--out", tmp_path / "mode_switch")
    assert code == 1, out
    assert "FAIL mode_switch: the periods used differ from the constraints at grade fast: " \
           "clk_a 1000 ps against the SDC's 952 ps; clk_b 1250 ps against the SDC's 1190 ps" in out
    assert "simulator:" not in out


# MODE SWITCH, TIMED
# These run on the routed build of both levels and are skipped, with a
# printed reason, where it is absent. Each test makes one simulation of about
# two minutes at the slow corner, or at the fast one where its name says so.
LANE_PNR = ROOT / "build" / "tic_lane" / "pnr"
TOP_PNR = ROOT / "build" / "tic_top" / "pnr"
ROUTED = [LANE_PNR / "6_final.def", LANE_PNR / "6_final.v", TOP_PNR / "6_final.def", TOP_PNR / "6_final.v"]
SWITCH_CASES = CASES / "mode_switch"


def corner_sdf(tmp_path_factory, corner):
    needed = ROUTED + [LANE_PNR / f"tic_lane_{corner}.lib"]
    missing = [str(p.relative_to(ROOT)) for p in needed if not p.exists()]
    if missing:
        pytest.skip(f"no routed build ({', '.join(missing)} missing), timed mode-switch tests not run")
    out = tmp_path_factory.mktemp("checks")
    sdf = out / "mode_switch_timed" / "sdf"
    targets = [sdf / f"tic_lane_{corner}.sdf", sdf / f"tic_top_{corner}.sdf"]
    result = subprocess.run(["make", "-s", "-j2", *map(str, targets), f"CHECKS_OUT={out}"], cwd=ROOT,
                            capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
    return {"top": targets[1], "lane": targets[0]}


@pytest.fixture(scope="module")
def slow_sdf(tmp_path_factory):
    return corner_sdf(tmp_path_factory, "slow")


@pytest.fixture(scope="module")
def fast_sdf(tmp_path_factory):
    return corner_sdf(tmp_path_factory, "fast")


def timed_switch(tmp_path, top_sdf, lane_sdf, lane_netlist=LANE_PNR / "6_final.v", runs=("0",),
                 corner=("slow", "max")):
    command = os.environ.get("NETLIST_SIM_TIMED", "")
    assert command, "NETLIST_SIM_TIMED, the timed netlist simulator's command, is not set"
    return run("mode_switch.py", "--netlist", TOP_PNR / "6_final.v", lane_netlist,
               "--models", ROOT / "macros" / "fakeram_256x128.sv", ROOT / "macros" / "fakeram7_128x64.sv",
               "--simulator", command, "--corner", *corner, top_sdf, lane_sdf, "--runs", *runs,
               "--jobs", "4", "--out", tmp_path / "mode_switch")


def sdf_without(path, instance, out):
    lines = path.read_text().splitlines(keepends=True)
    start = next(n for n, line in enumerate(lines) if line.strip() == f"(INSTANCE {instance})") - 2
    end = next(n for n in range(start + 1, len(lines)) if lines[n] == " )\n")
    out.write_text("".join(lines[:start] + lines[end + 1:]))
    return out


def sdf_with(path, fragment, out):
    text = path.read_text().rstrip()
    assert text.endswith(")")
    out.write_text(text[:-1] + fragment.read_text() + ")\n")
    return out


def test_mode_switch_timed_passes_on_routed_netlists(slow_sdf, tmp_path):
    code, out = timed_switch(tmp_path, slow_sdf["top"], slow_sdf["lane"])
    assert code == 0, out
    assert "kit cell models timed from SDF" in out
    assert "every cell with timing paths annotated" in out
    assert "PASS mode_switch: 1 corners x 1 runs" in out
    assert min(lane_gaps(out)) > 1800.0, out


def test_mode_switch_timed_passes_on_routed_netlists_fast(fast_sdf, tmp_path):
    code, out = timed_switch(tmp_path, fast_sdf["top"], fast_sdf["lane"], corner=("fast", "min"))
    assert code == 0, out
    assert "every cell with timing paths annotated" in out
    assert "PASS mode_switch: 1 corners x 1 runs" in out
    assert min(lane_gaps(out)) > 1800.0, out


def test_mode_switch_timed_fails_on_missing_sdf_cell(slow_sdf, tmp_path):
    lane_sdf = sdf_without(slow_sdf["lane"], "u_clk_mux\\.u_join", tmp_path / "lane.sdf")
    code, out = timed_switch(tmp_path, slow_sdf["top"], lane_sdf)
    assert code == 1, out
    assert "annotation incomplete" in out
    assert "1 cells without delays" in out
    assert "FAIL mode_switch" in out


def test_mode_switch_timed_fails_on_late_join_fall(slow_sdf, tmp_path):
    lane_sdf = sdf_with(slow_sdf["lane"], SWITCH_CASES / "late_join_fall.sdf", tmp_path / "lane.sdf")
    code, out = timed_switch(tmp_path, slow_sdf["top"], lane_sdf)
    assert code == 1, out
    assert "annotation incomplete" not in out
    assert "pulses under 450 ps" in out
    assert "FAIL mode_switch" in out


def without_a2_term(netlist, out):
    """The lane netlist with side B's first flop no longer waiting for side A's second.

    The flop's D comes, through buffers, from an AND of the inverted flop
    outputs and the select, so the input from a2 is tied high.
    """
    text = netlist.read_text()
    flop = re.search(r"\\u_clk_mux\.a2\$_DFF_P_\s*\((.*?)\);", text, re.S)
    a2 = re.search(r"\.QN\((\w+)\)", flop.group(1)).group(1)
    b1 = re.search(r"\\u_clk_mux\.b1\$_DFF_P_\s*\((.*?)\);", text, re.S)
    net = re.search(r"\.D\((\w+)\)", b1.group(1)).group(1)
    while True:
        gate = re.search(rf"^\s*(\w+) (\S+)\s*\(([^;]*?)\.Y\({net}\)\);", text, re.M | re.S)
        assert gate, f"no gate drives {net}"
        if not gate.group(1).startswith("BUF"):
            break
        net = re.search(r"\.A\((\w+)\)", gate.group(3)).group(1)
    assert gate.group(1).startswith("AND"), f"side B's first flop is fed by a {gate.group(1)}"
    assert f"({a2})" in gate.group(3), f"{gate.group(2)} does not take a2"
    mutant = gate.group(0).replace(f"({a2})", "(1'b1)")
    out.write_text(text.replace(gate.group(0), mutant))
    return out, gate.group(2)


def lane_gaps(out):
    rows = re.findall(r"^  \d u_lane\d\s+[\d.]+\s+[\d.]+\s+([\d.]+)$", out, re.M)
    assert len(rows) == 8, out
    return [float(gap) for gap in rows]


# The mutant survives the sign-off mutation run and this check as well: no
# pulse gets shorter. Only a switch from A to B can change, and only where a
# clk_b edge reaches b1 after the fall of a1 has and before that of a2. Side B
# then turns on one clk_b period early, and the lane's dead time drops by
# 1.25 ns. In run 0 that edge trails the clk_a edge at a1 by 120 to 133 ps.
# Release 1.2's lane took 103 ps from the clk_a edge to b1's D at SS, so run 0
# showed the mutant there (1.10 ns against 1.97 ns). Release 1.3's lane has
# three hold buffers after the AND, which make it 181 ps at SS and 92 ps at
# FF, so run 0 shows the mutant at FF only.
def test_mode_switch_timed_misses_lane_without_a2_term(slow_sdf, tmp_path):
    lane, _ = without_a2_term(LANE_PNR / "6_final.v", tmp_path / "lane.v")
    code, out = timed_switch(tmp_path, slow_sdf["top"], slow_sdf["lane"], lane_netlist=lane)
    assert code == 0, out
    assert "PASS mode_switch: 1 corners x 1 runs" in out
    assert min(lane_gaps(out)) < 1200.0, out


def test_mode_switch_timed_fast_misses_lane_without_a2_term(fast_sdf, tmp_path):
    lane, _ = without_a2_term(LANE_PNR / "6_final.v", tmp_path / "lane.v")
    code, out = timed_switch(tmp_path, fast_sdf["top"], fast_sdf["lane"], lane_netlist=lane, corner=("fast", "min"))
    assert code == 0, out
    assert "PASS mode_switch: 1 corners x 1 runs" in out
    assert min(lane_gaps(out)) < 1200.0, out


# FOUR-STATE START

def xprop(case, tmp_path):
    return run("xprop.py", "--files", CASES / "xprop" / case, "--simulator", simulator(), "--out", tmp_path / "xprop")


def test_xprop_passes_when_resets_clear_outputs(tmp_path):
    code, out = xprop("top_reset.v", tmp_path)
    assert code == 0, out
    assert "PASS cor_valid: known from cycle 1" in out


def test_xprop_fails_on_unreset_output(tmp_path):
    code, out = xprop("top_unreset.v", tmp_path)
    assert code == 1, out
    assert "FAIL cor_valid: still unknown" in out
    assert "FAIL xprop: cor_valid unknown after reset" in out


# LATENCY

def latency(netlist, tmp_path):
    case = CASES / "latency"
    return run("latency.py", "--design", case / "design.json", "--files", case / netlist,
               "--simulator", simulator(), "--out", tmp_path / "latency")


def test_latency_passes_at_13_cycles(tmp_path):
    code, out = latency("pipe13.v", tmp_path)
    assert code == 0, out
    assert "PASS latency: 13 cycles" in out


def test_latency_fails_at_14_cycles(tmp_path):
    code, out = latency("pipe14.v", tmp_path)
    assert code == 1, out
    assert "FAIL latency: 14 cycles" in out


# HAND-OFF CONSTRAINTS AND MANIFEST

HANDOFF = CASES / "handoff"
KIT_LIB = PLATFORM / "lib" / "NLDM"


def check_sdc(tmp_path, sdc, netlist="mini.v", timer="sta"):
    script = ROOT / "flow" / "scripts" / "check_sdc.py"
    result = subprocess.run([sys.executable, str(script), str(HANDOFF / sdc), "--top", "handoff_mini",
                             "--netlist", str(HANDOFF / netlist),
                             "--liberty", "slow", str(KIT_LIB / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"),
                             str(KIT_LIB / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"),
                             "--liberty", "fast", str(KIT_LIB / "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"),
                             str(KIT_LIB / "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz"),
                             "--timer", timer, "--work", str(tmp_path / "sdc")],
                            capture_output=True, text=True, cwd=ROOT, timeout=600)
    return result.returncode, result.stdout + result.stderr


def test_check_sdc_passes_on_plain_constraints(tmp_path):
    code, out = check_sdc(tmp_path, "good.sdc")
    assert code == 0, out
    assert "PASS check_sdc good.sdc read back at slow: 1 clocks" in out
    assert "PASS check_sdc good.sdc read back at fast: 1 clocks" in out


@pytest.mark.parametrize("sdc, item", [
    ("unmatched.sdc", "pin 'u_core.gate/ENA' not found"),
    ("machine_path.sdc", "line 5 names a path: /opt/tools/port_budgets.tcl"),
    ("library_comment.sdc", "line 1 names a file name: asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"),
    ("no_clock.sdc", "the file defines no clock"),
])
def test_check_sdc_fails_on_bad_constraints(tmp_path, sdc, item):
    code, out = check_sdc(tmp_path, sdc)
    assert code == 1, out
    assert item in out
    assert f"FAIL check_sdc {sdc}:" in out


def test_check_sdc_fails_on_unlinked_netlist(tmp_path):
    code, out = check_sdc(tmp_path, "good.sdc", netlist="mini_unknown_cell.v")
    assert code == 1, out
    assert "link: Warning" in out or "the netlist did not link" in out


def test_check_sdc_fails_on_stopped_timer(tmp_path):
    code, out = check_sdc(tmp_path, "good.sdc", timer=f"{sys.executable} {HANDOFF / 'stopping_timer.py'}")
    assert code == 1, out
    assert "the timer ended (0) before the end of the file" in out


def test_check_sdc_fails_without_timer(tmp_path):
    code, out = check_sdc(tmp_path, "good.sdc", timer="no_such_timer")
    assert code == 1, out
    assert "no timer 'no_such_timer' on this machine" in out


def manifest(tmp_path, *extra):
    script = ROOT / "flow" / "scripts" / "manifest.py"
    log = tmp_path / "stage.log"
    log.write_text("time 6_final: 1 s\n")
    result = subprocess.run([sys.executable, str(script), "--root", str(tmp_path / "handoff"),
                             "--out", str(tmp_path / "handoff" / "MANIFEST.txt"), "--repo", str(ROOT),
                             "--file", "lane/lane.v", str(log), "--file", "lane/lane.lef", str(log),
                             "--signoff", "lane", "lane", str(tmp_path / "no_signoff"), *extra],
                            capture_output=True, text=True, cwd=ROOT, timeout=60)
    return result.returncode, result.stdout + result.stderr


def handoff_folder(tmp_path, lef="MACRO lane\n"):
    folder = tmp_path / "handoff" / "lane"
    folder.mkdir(parents=True)
    (folder / "lane.v").write_text("module lane;\nendmodule\n")
    (folder / "lane.lef").write_text(lef)
    return folder


def test_manifest_lists_every_view(tmp_path):
    handoff_folder(tmp_path)
    code, out = manifest(tmp_path, "--note", "One extraction for every corner.")
    assert code == 0, out
    text = (tmp_path / "handoff" / "MANIFEST.txt").read_text()
    assert "lane/lane.v" in text and "lane/lane.lef" in text
    assert "lane: no sign-off run in this build" in text
    assert "- One extraction for every corner." in text


def test_manifest_fails_on_empty_view(tmp_path):
    handoff_folder(tmp_path, lef="")
    code, out = manifest(tmp_path)
    assert code == 1, out
    assert "FAIL manifest: lane/lane.lef is empty" in out
    assert not (tmp_path / "handoff" / "MANIFEST.txt").exists()


def test_manifest_fails_on_missing_and_unlisted_views(tmp_path):
    folder = handoff_folder(tmp_path)
    (folder / "lane.v").unlink()
    (folder / "lane_old.lib").write_text("library (old) {}\n")
    code, out = manifest(tmp_path)
    assert code == 1, out
    assert "FAIL manifest: lane/lane.v is missing" in out
    assert "FAIL manifest: lane/lane_old.lib is not a listed view" in out


# CONGESTION PICTURE

CONGESTION = CASES / "congestion"


def congestion_picture(tmp_path, guide, *extra):
    script = ROOT / "flow" / "scripts" / "congestion_picture.py"
    result = subprocess.run([sys.executable, str(script), "--guide", str(guide), "--def", str(CONGESTION / "top.def"),
                             "--tech-lef", str(KIT_LEF[0]), "--lef", str(CONGESTION / "ram_small.lef"),
                             "--settings", str(CONGESTION / "route.tcl"), "--out", str(tmp_path / "congestion.png"),
                             *extra],
                            capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_congestion_picture_draws_good_guide(tmp_path):
    code, out = congestion_picture(tmp_path, CONGESTION / "good.guide", "--region", "block", "2.28", "2.28",
                                   "3.42", "3.42")
    assert code == 0, out
    assert "4 nets, 13 boxes, 1 of them on layers outside M2-M7" in out
    assert re.search(r"0\.00\s+0\.00\s+0\.57\s+0\.57\s+H\s+4\s+33\.8\s+11\.8%", out), out
    assert re.search(r"block\s+1\s+4\s+5\.6%\s+11\.1%\s+0\.0%\s+0\.0%", out), out
    assert (tmp_path / "congestion.png").read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"


def test_congestion_picture_fails_on_unreadable_guide_line(tmp_path):
    code, out = congestion_picture(tmp_path, CONGESTION / "bad_line.guide")
    assert code == 1, out
    assert "bad_line.guide line 7 is not understood: 1140 0 1710 M3" in out
    assert not (tmp_path / "congestion.png").exists()


def test_congestion_picture_fails_on_guide_without_boxes(tmp_path):
    guide = tmp_path / "empty.guide"
    guide.write_text("net_a\n(\n)\n")
    code, out = congestion_picture(tmp_path, guide)
    assert code == 1, out
    assert "empty.guide has no guide boxes" in out
