import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))

from layout import read_lef  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_LEF = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef", PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"]
LANE_BLOCK_LEF = ROOT / "tests" / "cases" / "checks" / "tic_lane_block.lef"
LIBRARY = read_lef(KIT_LEF)

RECIPE = [("nand2_0", "NAND2xp5"), ("nand2_1", "NAND2xp5"), ("nor2_0", "NOR2xp33"), ("nor2_1", "NOR2xp33"),
          ("inv_0", "INVx1"), ("inv_1", "INVx1"), ("ao22", "AO22x1"), ("buf", "BUFx4"), ("flop", "SDFHx1"),
          ("tie", "TIELOx1")]


def kit(cell):
    return f"{cell}_ASAP7_75t_R"


def pins(cell, direction):
    return [p for p, (way, _, use) in LIBRARY.macros[cell].pins.items()
            if way == direction and use not in ("POWER", "GROUND")]


# SYNTHETIC LEVELS

class Case:
    """A small level with registers by unit, spare groups and the files the check reads."""

    def __init__(self, name, die):
        self.name = name
        self.die = die
        self.components = {}    # name -> [cell, x um, y um, orient]
        self.nets = {}    # name -> [(inst, pin)]
        self.groups = {}    # name -> (region, units, box)
        self.listed = {}    # instance -> [cell, group, region, x um, y um, orient]
        self.used = []

    def registers(self, unit, xs, ys):
        for i, x in enumerate(xs):
            for j, y in enumerate(ys):
                self.components[f"{unit}.r{i}_{j}_reg"] = [kit("DFFHQNx1"), x, y, "N"]

    def group(self, name, region, units, x, y, box=None):
        self.groups[name] = (region, units, box)
        tie = f"spare_{name}_low"
        self.nets[tie] = []
        for role, cell in RECIPE:
            instance = f"spare_{name}_{role}"
            self.components[instance] = [kit(cell), round(x, 3), y, "N"]
            self.listed[instance] = [kit(cell), name, region, round(x, 3), y, "N"]
            x += LIBRARY.macros[kit(cell)].width
            if role == "tie":
                self.nets[tie].append((instance, "L"))
            else:
                self.nets[tie] += [(instance, pin) for pin in pins(kit(cell), "INPUT")]

    def place(self, name, x, y, with_list=True):
        """Shift a whole group, as if it had been inserted there."""
        instances = [i for i in self.components if i.startswith(f"spare_{name}_")]
        x0 = min(self.components[i][1] for i in instances)
        y0 = min(self.components[i][2] for i in instances)
        for instance in instances:
            self.components[instance][1] = round(self.components[instance][1] - x0 + x, 3)
            self.components[instance][2] = round(self.components[instance][2] - y0 + y, 3)
            if with_list:
                self.listed[instance][3:5] = self.components[instance][1:3]

    def connect(self, inst, pin, net):
        for connections in self.nets.values():
            if (inst, pin) in connections:
                connections.remove((inst, pin))
        self.nets.setdefault(net, []).append((inst, pin))

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {self.die[0] * 1000} {self.die[1] * 1000} ) ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, (cell, x, y, orient) in self.components.items():
            lines.append(f"    - {name} {cell} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
        lines += ["END COMPONENTS", f"NETS {len(self.nets)} ;"]
        for name, connections in self.nets.items():
            lines.append(f"    - {name} " + " ".join(f"( {i} {p} )" for i, p in connections) + " + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        (folder / "6_final.def").write_text("\n".join(lines) + "\n")

        plan = ["# spare groups", *(f"cell {role} {kit(cell)}" for role, cell in RECIPE)]
        for name, (region, units, box) in self.groups.items():
            plan.append(f"group {name} {region} {','.join(units)}" + (" " + " ".join(map(str, box)) if box else ""))
        (folder / "spares.txt").write_text("\n".join(plan) + "\n")

        rows = ["instance,cell,group,region,x_um,y_um,orient"]
        rows += [f"{i},{cell},{group},{region},{x:.3f},{y:.3f},{orient}"
                 for i, (cell, group, region, x, y, orient) in self.listed.items()]
        (folder / "spares.csv").write_text("\n".join(rows) + "\n")
        (folder / "spares_used.csv").write_text("\n".join(["instance,fix,reason", *self.used]) + "\n")


def lane_case():
    case = Case("tic_lane", (60, 20))
    rows = [2.16, 5.4, 14.04, 17.28]
    case.registers("u_window", [2.0, 4.0, 6.0, 8.0], rows)
    case.registers("u_diff", [11.0, 13.0, 15.0, 17.0], rows)
    case.registers("u_corr", [24.0, 28.0, 32.0, 36.0], rows)
    case.registers("u_est", [44.0, 48.0, 52.0, 56.0], rows)
    case.nets["est_next"] = [("u_est.r0_0_reg", "QN"), ("u_est.r1_0_reg", "D")]
    case.group("wd", "window_diff", ["u_window", "u_diff"], 8.0, 9.72)
    case.group("cor", "correction", ["u_corr"], 28.0, 9.72, box=(20, 0, 40, 20))
    case.group("est", "estimator_outputs", ["u_est"], 48.0, 9.72)
    return case


def top_case():
    case = Case("tic_top", (60, 60))
    case.components["u_lane0"] = ["tic_lane", 8.0, 40.0, "N"]
    case.components["u_lane1"] = ["tic_lane", 8.0, 25.0, "N"]
    case.registers("u_in", [2.0, 4.5], [26.0, 32.0, 38.0, 44.0, 50.0])
    case.registers("u_regs", [10.0, 16.0, 22.0, 28.0, 34.0], [54.0, 57.0])
    case.registers("u_out", [40.0, 44.0], [26.0, 32.0, 38.0, 44.0, 50.0])
    case.group("west_00", "west_spine", ["u_in"], 2.0, 35.1)
    case.group("band_00", "north_band", ["u_regs", "u_mode"], 18.0, 55.35)
    case.group("east_00", "east_channel", ["u_out"], 39.5, 35.1)
    return case


def run_check(folder, level="tic_lane", lef=(), regions=(), fixes=()):
    command = [sys.executable, str(ROOT / "checks" / "spares.py"), "--level", level,
               "--plan", folder / "spares.txt", "--inserted", folder / "spares.csv",
               "--used", folder / "spares_used.csv", "--def", folder / "6_final.def",
               "--lef", *KIT_LEF, *lef, "--out", folder / "out"]
    if regions:
        command += ["--regions", *regions]
    for fix in fixes:
        command += ["--fix", fix]
    result = subprocess.run([str(c) for c in command], capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout + result.stderr


LANE_REGIONS = ["window_diff", "correction", "estimator_outputs"]
TOP_REGIONS = ["north_band", "west_spine", "east_channel"]


def lane(case, tmp_path, fixes=()):
    case.write(tmp_path)
    return run_check(tmp_path, regions=LANE_REGIONS, fixes=fixes)


def top(case, tmp_path):
    case.write(tmp_path)
    return run_check(tmp_path, level="tic_top", lef=[LANE_BLOCK_LEF], regions=TOP_REGIONS)


# CLEAN LEVELS

def test_spares_pass_on_clean_lane(tmp_path):
    code, out = lane(lane_case(), tmp_path)
    assert code == 0, out
    assert "PASS spares tic_lane: every item met" in out
    assert "PASS wire_channels: the level has no hard block" in out
    assert "PASS inputs_tied: 57 spare inputs on their group's tie net\n" in out
    assert "rule: a group is inside its logic when more than half of the 8 registers" in out
    table = (tmp_path / "out" / "spare_groups.csv").read_text().splitlines()
    assert table[0] == "group,region,units,cells,x_um,y_um,near_own,reach_um,result"
    assert table[1].startswith("wd,window_diff,\"u_window,u_diff\",\"2 NAND2xp5, 2 NOR2xp33, 2 INVx1, AO22x1, "
                               "BUFx4, SDFHx1, TIELOx1\",")
    assert table[1].endswith(",9.782,9.855,8/8,5.73,ok")


def test_spares_pass_on_clean_top(tmp_path):
    code, out = top(top_case(), tmp_path)
    assert code == 0, out
    assert "PASS wire_channels: 1 of the 1 channels between 2 hard blocks hold no register" in out
    assert "PASS regions: north_band 1, west_spine 1, east_channel 1" in out


def used_inverter(case):
    case.connect("spare_est_inv_0", "A", "est_next")
    case.connect("spare_est_inv_0", "Y", "est_fixed")
    case.connect("u_est.r1_0_reg", "D", "est_fixed")
    return case


def test_spares_pass_with_used_spare(tmp_path):
    case = used_inverter(lane_case())
    case.used = ["spare_est_inv_0,eco 2,inverts the estimator's next flag"]
    code, out = lane(case, tmp_path, fixes=["eco 2"])
    assert code == 0, out
    assert "used spare spare_est_inv_0, a INVx1 (fix eco 2)" in out
    assert "PASS used_list: 1 spare cells listed as used by the fixes that the layout holds, each in use" in out


# USED SPARES
# A spare flop used as a register on a clock of the estimator, and the rows
# of the used list by fix.
def used_flop(case):
    case.nets["est_clock"] = [("u_est.r0_0_reg", "QN")]
    case.connect("spare_est_flop", "CLK", "est_clock")
    case.connect("spare_est_flop", "D", "est_next")
    case.connect("spare_est_flop", "QN", "est_held")
    case.connect("u_est.r2_0_reg", "D", "est_held")
    return case


def test_spares_pass_with_used_flop(tmp_path):
    case = used_flop(lane_case())
    case.used = ["spare_est_flop,eco2,holds the estimator's next flag"]
    code, out = lane(case, tmp_path, fixes=["eco2"])
    assert code == 0, out
    assert "fixes that the layout holds: eco2" in out
    assert "used spare flop spare_est_flop, clocked by est_clock (fix eco2)" in out


def test_spares_fail_on_used_spare_of_a_fix_not_held(tmp_path):
    case = used_flop(lane_case())
    case.used = ["spare_est_flop,eco2,holds the estimator's next flag"]
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "note: spare_est_flop is listed as used by fix eco2, which this layout does not hold, " \
           "so it is judged as an unused spare" in out
    assert "FAIL inputs_tied: 55 spare inputs on their group's tie net: spare_est_flop/CLK is on est_clock; " \
           "spare_est_flop/D is on est_next" in out
    assert "spare_est_flop/QN drives est_held to u_est.r2_0_reg/D" in out


def test_spares_fail_on_used_spare_missing_from_list(tmp_path):
    case = used_inverter(lane_case())
    case.used = ["spare_est_flop,eco2,holds the estimator's next flag"]
    code, out = lane(case, tmp_path, fixes=["eco2"])
    assert code == 1, out
    assert "spare_est_inv_0/A is on est_next" in out
    assert "FAIL outputs_open: outputs of unused spare cells connected: spare_est_inv_0/Y drives est_fixed" in out


def test_spares_fail_on_listed_spare_still_tied(tmp_path):
    case = lane_case()
    case.used = ["spare_est_inv_0,eco2,inverts the estimator's next flag"]
    code, out = lane(case, tmp_path, fixes=["eco2"])
    assert code == 1, out
    assert "FAIL used_list: 1 spare cells listed as used by the fixes that the layout holds, each in use: " \
           "spare_est_inv_0 is listed as used by fix eco2 but is still tied, every input on its group's tie " \
           "net and its output open" in out
    assert "FAIL spares tic_lane: 1 items failed (used_list)" in out
    rows = (tmp_path / "out" / "spare_groups.csv").read_text().splitlines()
    assert rows[3].endswith(",inv_0 listed as used but still tied"), rows[3]


def test_spares_fail_on_used_flop_without_clock(tmp_path):
    case = used_flop(lane_case())
    case.connect("spare_est_flop", "CLK", "spare_est_low")
    case.used = ["spare_est_flop,eco2,holds the estimator's next flag"]
    code, out = lane(case, tmp_path, fixes=["eco2"])
    assert code == 1, out
    assert "used spare flop spare_est_flop (fix eco2) has its clock pin on spare_est_low, which no clock drives" in out


# EACH FAILURE

def test_spares_fail_on_missing_group(tmp_path):
    case = lane_case()
    case.groups["est_s"] = ("estimator_outputs", ["u_est"], None)
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "FAIL groups_complete: 4 groups of 10 cells against the plan's masters: group est_s is missing" in out
    assert "FAIL spare_list: 40 planned cells against 30 listed: group est_s is not in the spare list" in out


def test_spares_fail_on_incomplete_group(tmp_path):
    case = lane_case()
    del case.components["spare_wd_ao22"]
    del case.listed["spare_wd_ao22"]
    case.nets["spare_wd_low"] = [c for c in case.nets["spare_wd_low"] if c[0] != "spare_wd_ao22"]
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "group wd is incomplete, spare_wd_ao22 is absent" in out
    assert "FAIL spares tic_lane: 2 items failed (spare_list, groups_complete)" in out


def test_spares_fail_on_moved_cell(tmp_path):
    case = lane_case()
    case.components["spare_cor_nand2_0"][1] += 0.054
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "FAIL unchanged: 30 listed spare cells against their master, place and orientation at insertion: " \
           "spare_cor_nand2_0 was moved from (28.000, 9.720) N to (28.054, 9.720) N" in out
    assert "FAIL spares tic_lane: 1 items failed (unchanged)" in out


def test_spares_fail_on_moved_group(tmp_path):
    case = lane_case()
    case.place("est", 48.54, 9.72, with_list=False)
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "spare_est_ao22 was moved from (49.188, 9.720) N to (49.728, 9.720) N" in out
    assert "  and 2 more" in out
    rows = (tmp_path / "out" / "spare_groups.csv").read_text().splitlines()
    assert rows[3].endswith(",10 cells moved"), rows[3]


def test_spares_fail_on_flipped_cell(tmp_path):
    case = lane_case()
    case.components["spare_est_flop"][3] = "FN"
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "spare_est_flop was moved from (50.052, 9.720) N to (50.052, 9.720) FN" in out


def test_spares_fail_on_resized_cell(tmp_path):
    case = lane_case()
    case.components["spare_wd_buf"][0] = kit("BUFx2")
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "spare_wd_buf was resized from BUFx4 to BUFx2" in out
    assert "group wd is incomplete, spare_wd_buf is BUFx2 where the plan has BUFx4" in out


def test_spares_fail_on_removed_cell(tmp_path):
    case = lane_case()
    del case.components["spare_est_nor2_1"]
    case.nets["spare_est_low"] = [c for c in case.nets["spare_est_low"] if c[0] != "spare_est_nor2_1"]
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "FAIL unchanged: 30 listed spare cells against their master, place and orientation at insertion: " \
           "spare_est_nor2_1 was removed" in out


@pytest.mark.parametrize("pin", ["CLK", "SE"])
def test_spares_fail_on_untied_flop_input(tmp_path, pin):
    case = lane_case()
    case.connect("spare_wd_flop", pin, "scan_en_leaf")
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert f"FAIL inputs_tied: 56 spare inputs on their group's tie net: spare_wd_flop/{pin} is on scan_en_leaf" in out


def test_spares_fail_on_floating_input(tmp_path):
    case = lane_case()
    case.nets["spare_cor_low"].remove(("spare_cor_ao22", "B2"))
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "spare_cor_ao22/B2 is on no net" in out


def test_spares_fail_on_tie_net_load_outside_group(tmp_path):
    case = lane_case()
    case.connect("u_est.r1_0_reg", "D", "spare_est_low")
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "spare_est_low has loads outside its group: u_est.r1_0_reg/D" in out


def test_spares_fail_on_tie_net_second_driver(tmp_path):
    case = lane_case()
    case.connect("u_est.r2_0_reg", "QN", "spare_est_low")
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "spare_est_low has another driver u_est.r2_0_reg/QN" in out


def test_spares_fail_on_lost_tie_cell(tmp_path):
    case = lane_case()
    del case.components["spare_cor_tie"]
    del case.listed["spare_cor_tie"]
    case.nets["spare_cor_low"].remove(("spare_cor_tie", "L"))
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "FAIL inputs_tied: 57 spare inputs on their group's tie net: group cor has no tie cell" in out


def test_spares_fail_on_tie_cell_off_its_net(tmp_path):
    case = lane_case()
    case.connect("spare_cor_tie", "L", "spare_cor_other")
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "spare_cor_tie does not drive spare_cor_low" in out


def test_spares_fail_on_unplanned_spare_cell(tmp_path):
    case = lane_case()
    case.components["spare_wd_inv_2"] = [kit("INVx1"), 30.0, 2.16, "N"]
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "FAIL groups_complete: 3 groups of 10 cells against the plan's masters: " \
           "spare_wd_inv_2 is a spare cell of no planned group" in out


def test_spares_fail_on_connected_output(tmp_path):
    case = lane_case()
    case.connect("spare_est_inv_0", "Y", "est_next")
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "FAIL outputs_open: outputs of unused spare cells connected: " \
           "spare_est_inv_0/Y drives est_next to u_est.r0_0_reg/QN, u_est.r1_0_reg/D" in out
    assert "FAIL spares tic_lane: 1 items failed (outputs_open)" in out


def test_spares_pass_on_dangling_output_net(tmp_path):
    case = lane_case()
    case.connect("spare_est_inv_0", "Y", "spare_est_inv_0_out")
    code, out = lane(case, tmp_path)
    assert code == 0, out


def test_spares_fail_on_group_in_wire_only_channel(tmp_path):
    case = top_case()
    case.place("west_00", 14.0, 37.8)
    code, out = top(case, tmp_path)
    assert code == 1, out
    assert "FAIL wire_channels: 1 of the 1 channels between 2 hard blocks hold no register: " \
           "group west_00 stands in the wire-only channel u_lane0 north of u_lane1" in out
    assert "channel u_lane0 north of u_lane1: 3.00 um, 0 registers, groups west_00\n" in out
    assert "PASS inside_logic" in out
    assert "FAIL spares tic_top: 1 items failed (wire_channels)" in out


def test_spares_pass_in_channel_with_registers(tmp_path):
    case = top_case()
    case.registers("u_in", [20.0], [38.0])
    case.place("west_00", 14.0, 37.8)
    code, out = top(case, tmp_path)
    assert code == 0, out
    assert "PASS wire_channels: 0 of the 1 channels" in out


def test_spares_fail_on_group_away_from_its_logic(tmp_path):
    case = lane_case()
    case.place("wd", 44.0, 9.72)
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "FAIL inside_logic: 3 placed groups judged: group wd has 0 of its 8 nearest registers in " \
           "u_window,u_diff, the rest in u_est" in out
    assert "FAIL spares tic_lane: 1 items failed (inside_logic)" in out


def test_spares_fail_on_group_outside_its_box(tmp_path):
    case = lane_case()
    case.groups["cor"] = ("correction", ["u_corr"], (20, 0, 28, 20))
    code, out = lane(case, tmp_path)
    assert code == 1, out
    assert "group cor spans (28.000, 9.720) to (31.564, 9.990), outside its box 20 0 28 20" in out
    assert "FAIL spares tic_lane: 1 items failed (boxes)" in out


def test_spares_fail_on_region_without_group(tmp_path):
    case = lane_case()
    case.write(tmp_path)
    code, out = run_check(tmp_path, regions=[*LANE_REGIONS, "spare_region"])
    assert code == 1, out
    assert "FAIL regions: window_diff 1, correction 1, estimator_outputs 1, spare_region 0: " \
           "no group serves spare_region" in out


def test_spares_used_spare_must_stay_in_place(tmp_path):
    case = lane_case()
    case.connect("spare_est_inv_0", "Y", "est_next")
    case.components["spare_est_inv_0"][2] += 0.27
    case.used = ["spare_est_inv_0,eco 2,inverts the estimator's next flag"]
    code, out = lane(case, tmp_path, fixes=["eco 2"])
    assert code == 1, out
    assert "PASS outputs_open" in out
    assert "spare_est_inv_0 was moved" in out


# FILES THAT CANNOT BE READ

@pytest.mark.parametrize("edit, message", [
    (lambda f: (f / "6_final.def").unlink(), "cannot check (FileNotFoundError"),
    (lambda f: (f / "spares.csv").unlink(), "cannot check (FileNotFoundError"),
    (lambda f: (f / "spares_used.csv").unlink(), "cannot check (FileNotFoundError"),
    (lambda f: (f / "spares.txt").write_text("cell tie TIELOx1_ASAP7_75t_R\n"), "the plan has no group"),
    (lambda f: (f / "spares.txt").open("a").write("group est_s estimator_outputs\n"),
     "spares.txt line 15: not understood: group est_s estimator_outputs"),
    (lambda f: (f / "spares.txt").open("a").write("group est_s estimator_outputs u_est 1 2 3\n"),
     "not understood"),
    (lambda f: (f / "spares.csv").write_text("instance,cell\n"), "the first line must be instance,cell,group"),
    (lambda f: (f / "spares.csv").open("a").write("spare_wd_buf,BUFx4_ASAP7_75t_R,wd,window_diff,1.0,2.0\n"),
     "6 fields, expected 7"),
    (lambda f: (f / "spares.csv").open("a").write("spare_x,BUFx4_ASAP7_75t_R,x,y,1.0,two,N\n"),
     "is not two numbers"),
    (lambda f: (f / "spares_used.csv").write_text("instance,fix,reason\nspare_zz_buf,eco 2,none\n"),
     "spare_zz_buf is no spare cell of the plan"),
    (lambda f: (f / "spares_used.csv").write_text("instance,fix,reason\nspare_wd_buf,eco 2,\n"),
     "needs its fix and a reason"),
    (lambda f: (f / "spares_used.csv").write_text("instance,fix,reason\nspare_wd_buf,eco2,drives\n"
                                                  "spare_wd_buf,eco3,drives\n"),
     "spare_wd_buf is listed again"),
    (lambda f: (f / "6_final.def").write_text("not a DEF\n"), "not a DEF that this reader knows"),
])
def test_spares_fail_on_unreadable_input(tmp_path, edit, message):
    case = lane_case()
    case.write(tmp_path)
    edit(tmp_path)
    code, out = run_check(tmp_path)
    assert code == 2, out
    assert "FAIL spares tic_lane: cannot check" in out
    assert message in out


def test_spares_fail_without_block_lef(tmp_path):
    case = top_case()
    case.write(tmp_path)
    code, out = run_check(tmp_path, level="tic_top")
    assert code == 2, out
    assert "no LEF for tic_lane" in out



def test_spares_note_layout_older_than_list(tmp_path):
    case = lane_case()
    case.write(tmp_path)
    os.utime(tmp_path / "6_final.def", (1_000_000, 1_000_000))
    code, out = run_check(tmp_path)
    assert code == 0, out
    assert "6_final.def is older than" in out
