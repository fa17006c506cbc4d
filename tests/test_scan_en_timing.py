import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))

import scan_en_timing  # noqa: E402

SRAMS = scan_en_timing.SRAMS
SETUP = [6870.81, 6936.65, 7059.22, 7016.49, 6718.16, 6757.99]
HOLD = [706.51, 648.31, 539.13, 588.48, 841.38, 782.05]


def figures(hold=None, drop=(), no_path=()):
    """Figure lines of one timer session, as the Tcl script writes them on a passing layout."""
    hold = hold or {}
    lines = ["section read", "section parasitics", "section constraints", "se_free u_clk_mux.u_gate_scan/SE X 0",
             "count se 2163", "count se_held 2158", "count se_one 0", "count lane 8", "count lane_held 8",
             "count lane_one 0", "count other_held 0", "section sinks"]
    for k, sram in enumerate(SRAMS):
        cells = ("rebuffer7023:BUFx2_ASAP7_75t_R,scan_en_trunk9661:BUFx8_ASAP7_75t_R,"
                 f"scan_en_leaf9590:BUFx4_ASAP7_75t_R,_12713_:INVx2_ASAP7_75t_R,u_gate{k}:AND2x2_ASAP7_75t_R")
        if sram in drop:
            continue
        lines.append(f"endpoint {sram}/ce_in X {'0' if sram in no_path else 'X'}")
        if sram in no_path:
            lines += [f"no_path max {sram}/ce_in none", f"no_path min {sram}/ce_in none"]
            continue
        slack = hold.get(sram, HOLD[k])
        lines.append(f"path max {sram}/ce_in {SETUP[k]:.2f} {10300 - SETUP[k]:.2f} 10300.00 scan_clk {cells}")
        lines.append(f"path min {sram}/ce_in {slack:.2f} {slack + 520:.2f} 520.00 scan_clk {cells}")
    lines += ["section paths", "section end"]
    return [f"FIGURE {line}" for line in lines]


def judged(lines, code=0):
    corner = scan_en_timing.parse("slow", code, lines, SRAMS, "ce_in")
    scan_en_timing.judge(corner, SRAMS, "scan_clk")
    return corner


# PARSING

def test_passing_report():
    corner = judged(figures())
    assert corner.broken == [] and corner.faults == []
    assert corner.paths[("u_cap.u_cap2.u_ram", "min")]["slack"] == 539.13
    assert corner.paths[("u_cap.u_cap2.u_ram", "max")]["cells"][-1] == "u_gate2:AND2x2_ASAP7_75t_R"
    assert corner.counts["se_held"] == 2158


def test_no_path_for_one_sram_fails():
    corner = judged(figures(no_path=["u_cap.u_cap2.u_ram"]))
    assert corner.broken == []
    assert len(corner.faults) == 2
    assert all("u_cap.u_cap2.u_ram/ce_in" in fault for fault in corner.faults)


def test_sram_left_out_of_report_fails():
    corner = judged(figures(drop=["u_cal.u_coef_b.u_ram"]))
    assert any("nothing reported for the setup path to u_cal.u_coef_b.u_ram" in text for text in corner.broken)


def test_negative_hold_fails():
    corner = judged(figures(hold={"u_cap.u_cap3.u_ram": -12.5}))
    assert corner.faults == ["hold at u_cap.u_cap3.u_ram misses by 12.5 ps"]


def test_unparsed_line_and_missing_section_fail():
    corner = judged(figures() + ["Error: scan_en_timing.tcl, 40 STA-2204"])
    assert any("unparsed line" in text for text in corner.broken)
    corner = judged([line for line in figures() if line != "FIGURE section end"])
    assert any("without its end figures" in text for text in corner.broken)


def test_timer_crash_fails():
    corner = judged(figures(), code=1)
    assert any("ended with 1" in text for text in corner.broken)


# EXIT STATUS
# The check runs end to end with a stand-in timer that writes the given
# figures, so that the verdict and exit status are seen without a layout.

def run_check(tmp_path, lines, missing=None):
    case = tmp_path / "case.figures"
    case.write_text("\n".join(lines) + "\n")
    timer = tmp_path / "timer.py"
    timer.write_text("import os, shutil, sys\n"
                     f"shutil.copy({str(case)!r}, os.environ['SCAN_EN_FIGURES'])\n")
    kit = tmp_path / "flow"
    nldm = kit / "platforms" / "asap7" / "lib" / "NLDM"
    nldm.mkdir(parents=True)
    for corner in ("slow", "fast"):
        for path in scan_en_timing.kit_liberty(corner, ["R", "L"]):
            (nldm / path.name).write_text("")
    for name in ("top.def", "top.spef", "tech.lef", "shift.sdc", "lane_slow.lib", "lane_fast.lib"):
        if name != missing:
            (tmp_path / name).write_text("")
    command = [sys.executable, ROOT / "checks" / "scan_en_timing.py", "--def", tmp_path / "top.def",
               "--spef", tmp_path / "top.spef", "--lef", tmp_path / "tech.lef", "--sdc", tmp_path / "shift.sdc",
               "--lane-liberty", tmp_path / "lane_{corner}.lib", "--timer", f"{sys.executable} {timer}",
               "--out", tmp_path / "out"]
    result = subprocess.run([str(item) for item in command], capture_output=True, text=True, timeout=120,
                            env={**os.environ, "FLOW_HOME": str(kit)})
    return result.returncode, result.stdout + result.stderr


def test_check_passes_on_good_report(tmp_path):
    code, out = run_check(tmp_path, figures())
    assert code == 0, out
    assert "PASS scan_en_timing" in out
    assert (tmp_path / "out" / "report.txt").read_text().splitlines()[-1].startswith("PASS scan_en_timing")


def test_check_fails_without_path_for_one_sram(tmp_path):
    code, out = run_check(tmp_path, figures(no_path=["u_cap.u_cap1.u_ram"]))
    assert code == 1, out
    assert "FAIL scan_en_timing slow: no path from the port to u_cap.u_cap1.u_ram/ce_in for setup" in out


def test_check_cannot_judge_incomplete_report(tmp_path):
    code, out = run_check(tmp_path, figures(drop=["u_cap.u_cap0.u_ram"]))
    assert code == 2, out
    assert "could not be judged" in out


def test_check_fails_on_missing_input(tmp_path):
    code, out = run_check(tmp_path, figures(), missing="top.spef")
    assert code == 2, out
    assert "missing inputs" in out and "top.spef" in out


# PERIODS
# The stand-in timer reports the standard grade's clocks, which a run at the
# fast grade's periods must not judge. A run whose periods differ from the
# top's clock constraints stops before the timer starts.

PERIODS = ["FIGURE period clk_a 1000.000", "FIGURE period clk_b 1250.000"]


def graded_check(tmp_path, lines, *extra):
    case = tmp_path / "case.figures"
    case.write_text("\n".join(lines) + "\n")
    started = tmp_path / "timer_started"
    timer = tmp_path / "timer.py"
    timer.write_text("import os, pathlib, shutil\n"
                     f"pathlib.Path({str(started)!r}).touch()\n"
                     f"shutil.copy({str(case)!r}, os.environ['SCAN_EN_FIGURES'])\n")
    kit = tmp_path / "flow"
    nldm = kit / "platforms" / "asap7" / "lib" / "NLDM"
    nldm.mkdir(parents=True)
    for corner in ("slow", "fast"):
        for path in scan_en_timing.kit_liberty(corner, ["R", "L"]):
            (nldm / path.name).write_text("")
    for name in ("top.def", "top.spef", "tech.lef", "shift.sdc", "lane_slow.lib", "lane_fast.lib"):
        (tmp_path / name).write_text("")
    command = [sys.executable, ROOT / "checks" / "scan_en_timing.py", "--def", tmp_path / "top.def",
               "--spef", tmp_path / "top.spef", "--lef", tmp_path / "tech.lef", "--sdc", tmp_path / "shift.sdc",
               "--lane-liberty", tmp_path / "lane_{corner}.lib", "--timer", f"{sys.executable} {timer}",
               "--out", tmp_path / "out", *extra]
    result = subprocess.run([str(item) for item in command], capture_output=True, text=True, timeout=120,
                            env={**os.environ, "FLOW_HOME": str(kit)})
    return result.returncode, result.stdout + result.stderr, started.exists()


def test_check_passes_on_the_grade_periods(tmp_path):
    code, out, _ = graded_check(tmp_path, figures() + PERIODS, "--grade", "standard", "--periods", "1000", "1250")
    assert code == 0, out
    assert "grade standard: clk_a 1000 ps and clk_b 1250 ps, equal to" in out


def test_check_cannot_judge_session_at_other_periods(tmp_path):
    code, out, _ = graded_check(tmp_path, figures() + PERIODS, "--grade", "fast", "--periods", "952", "1190")
    assert code == 2, out
    assert "FAIL scan_en_timing slow: the constraints create clk_a at 1000 ps, the check uses 952 ps" in out
    assert "FAIL scan_en_timing slow: the constraints create clk_b at 1250 ps, the check uses 1190 ps" in out
    assert "could not be judged" in out


def test_check_cannot_judge_session_without_periods(tmp_path):
    code, out, _ = graded_check(tmp_path, figures(), "--grade", "standard", "--periods", "1000", "1250")
    assert code == 2, out
    assert "FAIL scan_en_timing slow: the constraints create no clk_a" in out


def test_check_stops_on_periods_other_than_the_grade(tmp_path):
    code, out, started = graded_check(tmp_path, figures() + PERIODS, "--grade", "fast", "--periods", "1000", "1250")
    assert code == 2, out
    assert "FAIL scan_en_timing: the periods used differ from the constraints at grade fast: " \
           "clk_a 1000 ps against the SDC's 952 ps; clk_b 1250 ps against the SDC's 1190 ps" in out
    assert not started
