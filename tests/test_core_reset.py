"""The core reset asserts at a clock edge, so every register takes it at the same edge.

tests/unit/reset/core_reset_tb.sv runs the core reset synchronizer alone,
with a bank of registers whose reset arrives spread over most of a clock
period, and the whole top, whose core reset and each lane's must change only
at an edge of the clock that takes them. Both levels run on the RTL and on a
fault that gives the synchronizer's asynchronously cleared stage as its
output, on which both must fail. Each simulation takes about a second.
"""
import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "unit" / "reset"
SYNC = ROOT / "rtl" / "tic_rst_sync.sv"
ASYNC_FAULT = BENCH / "tic_rst_sync_async.sv"
sys.path.insert(0, str(ROOT / "checks"))

from gatesim import simulate  # noqa: E402


def simulator():
    command = os.environ.get("NETLIST_SIM", "")
    assert command, "NETLIST_SIM, the netlist simulator's command, is not set"
    return command


def run_bench(level, out_dir, seed, replace=None):
    files = [ROOT / name for name in (BENCH / "core_reset.f").read_text().split()]
    files = [(replace or {}).get(path, path) for path in files]
    out_dir.mkdir(parents=True, exist_ok=True)
    name = f"{level}_{seed}" + ("_fault" if replace else "")
    return simulate(simulator(), "core_reset_tb", files, out_dir / f"{name}.log", timeout=120,
                    plusargs=[f"+level={level}", f"+seed={seed}"], cwd=ROOT)


def passed(code, text, level):
    lines = [line for line in text.splitlines() if line.strip()]
    return (code == 0 and bool(lines) and lines[-1].startswith(f"PASS core_reset_tb: level {level}")
            and not any(line.startswith("FAIL") for line in lines))


@pytest.mark.parametrize("seed", [1, 2, 3])
@pytest.mark.parametrize("level", ["sync", "top"])
def test_core_reset_changes_only_at_an_edge(tmp_path, level, seed):
    code, text = run_bench(level, tmp_path, seed)
    assert passed(code, text, level), text[-3000:]


def test_fault_spreads_the_reset_over_two_edges(tmp_path):
    code, text = run_bench("sync", tmp_path, 1, replace={SYNC: ASYNC_FAULT})
    assert not passed(code, text, "sync"), text[-3000:]
    assert "the reset acted at different edges" in text, text[-3000:]
    assert "away from a rising clock edge" in text, text[-3000:]


def test_fault_is_seen_at_the_top_and_in_every_lane(tmp_path):
    code, text = run_bench("top", tmp_path, 1, replace={SYNC: ASYNC_FAULT})
    assert not passed(code, text, "top"), text[-3000:]
    for name in ["top core reset"] + [f"lane {lane} core reset" for lane in range(8)]:
        assert f"FAIL {name} changed to 0" in text, (name, text[-3000:])
