import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))

import grade  # noqa: E402

TABLE = ROOT / "constraints" / "grade.sdc"
TOP_CLOCKS = ROOT / "constraints" / "tic_top" / "clocks.sdc"
LANE_CLOCKS = ROOT / "constraints" / "tic_lane" / "clocks.sdc"


def table_file(tmp_path, rows):
    path = tmp_path / "grade.sdc"
    path.write_text("set grade_periods {\n" + "".join(f"{row}\n" for row in rows) + "}\n")
    return path


# GRADE TABLE

def test_table_gives_both_grades():
    assert grade.table(TABLE) == {"standard": {"clk_a": 1000.0, "clk_b": 1250.0},
                                  "fast": {"clk_a": 952.0, "clk_b": 1190.0}}
    assert grade.periods_ns(TABLE, "fast") == {"clk_a": 0.952, "clk_b": 1.19}


def test_table_fails_on_unparsed_line(tmp_path):
    path = table_file(tmp_path, ["  standard {1000 1250}", "  fast {952 1190 840}"])
    with pytest.raises(ValueError, match="unparsed line in the grade table: '  fast {952 1190 840}'"):
        grade.table(path)


def test_table_fails_without_table(tmp_path):
    path = tmp_path / "grade.sdc"
    path.write_text("set clk_a_period 1000\n")
    with pytest.raises(ValueError, match="no 'set grade_periods {' table"):
        grade.table(path)


def test_table_fails_when_empty(tmp_path):
    with pytest.raises(ValueError, match="the grade table is empty"):
        grade.table(table_file(tmp_path, []))


def test_unknown_grade_fails():
    with pytest.raises(ValueError, match="no grade 'slow'; the table has standard, fast"):
        grade.periods_ps(TABLE, "slow")


# CONSTRAINTS

@pytest.mark.parametrize("name, periods", [("standard", (1000.0, 1250.0)), ("fast", (952.0, 1190.0))])
def test_clock_constraints_follow_the_grade(name, periods):
    for clocks in (TOP_CLOCKS, LANE_CLOCKS):
        assert grade.sdc_periods(clocks, TABLE, name) == dict(zip(grade.CORE_CLOCKS, periods))


def test_require_match_passes_on_equal_periods():
    used = {"clk_a": 952.0, "clk_b": 1190.0}
    assert grade.require_match("check", used, TOP_CLOCKS, TABLE, "fast") == used


def test_require_match_fails_on_other_periods():
    used = {"clk_a": 1000.0, "clk_b": 1190.0}
    with pytest.raises(ValueError, match="check: the periods used differ from the constraints at grade fast: "
                                         "clk_a 1000 ps against the SDC's 952 ps$"):
        grade.require_match("check", used, TOP_CLOCKS, TABLE, "fast")


def test_require_match_fails_on_missing_clock(tmp_path):
    clocks = tmp_path / "clocks.sdc"
    clocks.write_text("create_clock -name clk_a -period $clk_a_period [get_ports clk_a]\n")
    with pytest.raises(ValueError, match="no create_clock for clk_b"):
        grade.require_match("check", {"clk_a": 952.0, "clk_b": 1190.0}, clocks, TABLE, "fast")


def test_require_match_fails_on_unknown_variable(tmp_path):
    clocks = tmp_path / "clocks.sdc"
    clocks.write_text("create_clock -name clk_a -period $clk_a_period [get_ports clk_a]\n"
                      "create_clock -name clk_b -period $period_b [get_ports clk_b]\n")
    with pytest.raises(ValueError, match=r"period \$period_b of clk_b is no grade variable"):
        grade.require_match("check", {"clk_a": 952.0, "clk_b": 1190.0}, clocks, TABLE, "fast")


def test_created_faults_name_each_difference():
    used = {"clk_a": 952.0, "clk_b": 1190.0}
    assert grade.created_faults(used, {"clk_a": 952.0, "clk_b": 1190.0}) == []
    assert grade.created_faults(used, {"clk_a": 1000.0}) == [
        "the constraints create clk_a at 1000 ps, the check uses 952 ps", "the constraints create no clk_b"]


# COMMAND LINE

def periods_command(name):
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "grade.py"), "--periods", name],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout, result.stderr


def test_command_prints_the_periods():
    assert periods_command("fast") == (0, "952 1190\n", "")
    assert periods_command("standard") == (0, "1000 1250\n", "")


def test_command_fails_on_unknown_grade():
    code, out, err = periods_command("slow")
    assert code == 2 and out == ""
    assert "no grade 'slow'" in err
