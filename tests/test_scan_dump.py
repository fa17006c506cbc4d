import os
import random
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECKS = ROOT / "checks"
sys.path.insert(0, str(CHECKS))

from scan_dump import PlanError, half_pair_faults, hold_faults, pair_lost, shift_plan  # noqa: E402


def run(*args):
    result = subprocess.run([sys.executable, str(CHECKS / "scan_dump.py"), *map(str, args)],
                            capture_output=True, text=True, cwd=ROOT, timeout=900)
    return result.returncode, result.stdout + result.stderr


# SHIFT PLAN
# The plan is replayed on a chain of the library's scan flops, each taking
# the previous flop's QN at its own clock edge, from a random state.

def replay(kinds, first, sources, edges, state):
    bits = list(state)
    invert = len(kinds) % 2
    read = []
    for edge in range(edges):
        read.append(1 - bits[-1])
        source = sources[edge]
        scan_in = 0 if source is None else read[source] ^ invert
        kind = first if edge % 2 == 0 else ("F" if first == "R" else "R")
        inputs = [scan_in] + [1 - bit for bit in bits[:-1]]
        bits = [new if own == kind else old for new, old, own in zip(inputs, bits, kinds)]
    return bits


@pytest.mark.parametrize("chains, first", [
    ({0: "RRRRR", 1: "RRR"}, "R"),
    ({0: "FFRRR", 1: "FR"}, "R"),
    ({0: "RRRRFF", 1: "RRFF", 2: "RRRRRRR"}, "F"),
])
def test_shift_plan_restores_every_chain(chains, first):
    kinds = {chain: list(text) for chain, text in chains.items()}
    start, edges, sources = shift_plan(kinds)
    assert start == first
    assert edges % 2 == 0
    generator = random.Random(7)
    for chain, text in chains.items():
        for _ in range(20):
            state = [generator.randint(0, 1) for _ in text]
            assert replay(text, first, sources[chain], edges, state) == state, (chain, state)


def test_shift_plan_pads_shorter_chain_first():
    _, edges, sources = shift_plan({0: list("RRRRR"), 1: list("RRR")})
    assert edges == 10
    assert sources[1][:4] == [None] * 4
    assert sources[0][0] == 0 and sources[1][4] == 0


# Falling-edge flops that close both the top's part of a chain and the
# lane's lose a bit whichever edge the shift starts with.
@pytest.mark.parametrize("chains", [{0: "RFRF"}, {0: "RRF", 1: "FRR"}])
def test_shift_plan_refuses_chains_that_lose_a_bit(chains):
    with pytest.raises(PlanError, match="no shift restores the state"):
        shift_plan({chain: list(text) for chain, text in chains.items()})


# INPUTS
MINI = """
module tic_lane (scan_clk, scan_en, scan_in, scan_out);
  input scan_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  SDFHx1_ASAP7_75t_R f0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R f1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule

module tic_top (scan_clk, scan_en, test_mode, scan_in, scan_out);
  input scan_clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] link;
  wire [63:0] store_data;
  wire [127:0] capture_data;
  SDFHx1_ASAP7_75t_R t0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(link[0]));
  SDFHx1_ASAP7_75t_R t1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(link[1]));
  fakeram7_128x64 u_store (.rd_out(store_data), .addr_in(7'd0), .we_in(1'b0), .wd_in(64'd0),
    .clk(scan_clk), .ce_in(test_mode));
  fakeram_256x128 u_capture (.rd_out(capture_data), .addr_in(8'd0), .we_in(1'b0), .wd_in(128'd0),
    .clk(scan_clk), .ce_in(test_mode));
  tic_lane u_lane0 (.scan_clk(scan_clk), .scan_en(scan_en), .scan_in(link), .scan_out(scan_out));
endmodule
"""


def mini_inputs(tmp_path, top_chains="0 0 t0 0\n1 0 t1 0\n"):
    netlist = tmp_path / "mini.v"
    netlist.write_text(MINI)
    chains = tmp_path / "top_chains.txt"
    chains.write_text(top_chains)
    lane_chains = tmp_path / "lane_chains.txt"
    lane_chains.write_text("0 0 f0 0\n1 0 f1 0\n")
    return ["--netlist", netlist, "--chains", chains, "--block-chains", lane_chains, "--out", tmp_path / "dump"]


def test_scan_dump_fails_without_simulator(tmp_path):
    code, out = run(*mini_inputs(tmp_path), "--simulator", "")
    assert code == 2, out
    assert "FAIL scan_dump tic_top: no simulator command is set" in out


def test_scan_dump_fails_on_flop_missing_from_netlist(tmp_path):
    code, out = run(*mini_inputs(tmp_path, "0 0 t0 0\n1 0 t9 0\n"), "--simulator", "")
    assert code == 2, out
    assert "FAIL scan_dump tic_top: cannot read the inputs (tic_top chain 1: t9 is not in the netlist)" in out


def test_scan_dump_fails_on_chain_through_missing_lane(tmp_path):
    code, out = run(*mini_inputs(tmp_path), "--block-of-chain", "u_lane1:{n}", "--simulator", "")
    assert code == 2, out
    assert "chain 0 passes u_lane1, which is not a tic_lane in tic_top" in out


def test_scan_dump_fails_on_missing_netlist(tmp_path):
    args = mini_inputs(tmp_path)
    args[1] = tmp_path / "none.v"
    code, out = run(*args, "--simulator", "")
    assert code == 2, out
    assert "cannot read the inputs" in out


# CAL_HOLD READS
def hold_run(ctrl, started="00000005", armed="00000006"):
    return {"groups": {"HOLD": {"rounds_started": started, "rounds_armed": armed, "ctrl": ctrl}}}


def test_hold_faults_accept_bit_set_and_one_round():
    assert hold_faults(hold_run("00000004")) == []
    assert hold_faults(hold_run("00000007")) == []


@pytest.mark.parametrize("ctrl", ["00000000", "00000003", "xxxxxxxx"])
def test_hold_faults_on_cal_hold_lost(ctrl):
    faults = hold_faults(hold_run(ctrl))
    assert faults == [f"CTRL reads {ctrl} after the capture, cal_hold (bit 2) is not 1"]


def test_hold_faults_on_rounds_during_capture():
    faults = hold_faults(hold_run("00000004", armed="0000000a"))
    assert faults == ["5 rounds end during the capture before the dump search, so rounds are not held"]


# FINAL NETLISTS
# These run on the layout builds and are skipped, with a printed reason,
# where they are absent. Each makes two simulations of about 30 s at once.
LANE_PNR = ROOT / "build" / "tic_lane" / "pnr"
TOP_PNR = ROOT / "build" / "tic_top" / "pnr"
RAM_MODELS = [ROOT / "macros" / "fakeram_256x128.sv", ROOT / "macros" / "fakeram7_128x64.sv"]
FINAL = [TOP_PNR / "6_final.v", TOP_PNR / "scan_chains.txt", LANE_PNR / "6_final.v", LANE_PNR / "scan_chains.txt"]


def final_build():
    missing = [str(p.relative_to(ROOT)) for p in FINAL if not p.exists()]
    if missing:
        pytest.skip(f"no final build ({', '.join(missing)} missing), scan dump not run")


def final_dump(tmp_path, top_netlist=TOP_PNR / "6_final.v", top_chains=TOP_PNR / "scan_chains.txt", flags=()):
    final_build()
    command = os.environ.get("NETLIST_SIM", "")
    assert command, "NETLIST_SIM, the netlist simulator's command, is not set"
    return run("--netlist", top_netlist, LANE_PNR / "6_final.v", "--chains", top_chains,
               "--block-chains", LANE_PNR / "scan_chains.txt", "--models", *RAM_MODELS,
               "--simulator", command, *flags, "--out", tmp_path / "dump")


def test_scan_dump_passes_on_final_netlists(tmp_path):
    code, out = final_dump(tmp_path)
    assert code == 0, out
    assert "shift: SRAM enables high at rising shift edges: none" in out
    assert "SRAM accesses during shift" not in out
    assert "PASS scan_dump tic_top" in out


def enabled_in_shift(netlist, instance, out):
    """The top's netlist with one SRAM's chip enable ORed with scan_en."""
    text = netlist.read_text()
    start = text.rfind("\n", 0, text.index(f"\\{instance} ")) + 1
    end = text.index(";", start)
    enable = re.search(r"\.ce_in\(([^)]*)\)", text[start:end])
    assert enable, f"{instance} has no ce_in connection"
    cell = text[start:end].replace(enable.group(0), ".ce_in(ce_in_shift)")
    added = ("  wire ce_in_shift;\n"
             f"  OR2x2_ASAP7_75t_R ce_in_shift_or (.A({enable.group(1)}), .B(scan_en), .Y(ce_in_shift));\n")
    out.write_text(text[:start] + added + cell + text[end:])
    return out


# The SRAM models report every clock edge at which the store is enabled
# during the shift, and the check fails on those reports.
def test_scan_dump_fails_on_store_enabled_in_shift(tmp_path):
    final_build()
    netlist = enabled_in_shift(TOP_PNR / "6_final.v", "u_cal.u_coef_a.u_ram", tmp_path / "top.v")
    code, out = final_dump(tmp_path, netlist)
    assert code == 1, out
    assert "FAIL run with the dump: " in out
    assert "SRAM accesses during shift (ce_in not low at a clock edge with scan_en high): " \
           "scan_dump_tb.dut.u_cal.u_coef_a.u_ram" in out
    assert "FAIL scan_dump tic_top: the SRAM models report" in out


# A chain order one flop short gives every chain of that length the wrong
# shift, so the state comes back wrong even where no SRAM is touched.
def test_scan_dump_fails_on_short_chain_order(tmp_path):
    final_build()
    lines = (TOP_PNR / "scan_chains.txt").read_text().splitlines()
    last = max(n for n, line in enumerate(lines) if line.startswith("3 "))
    short = tmp_path / "short_chains.txt"
    short.write_text("\n".join(lines[:last] + lines[last + 1:]) + "\n")
    code, out = final_dump(tmp_path, top_chains=short)
    assert code == 1, out
    assert "FAIL corrected samples" in out


# CAL_HOLD
# The cal_hold register is an ordinary scan flop of the RTL, so the dump
# shifts it out and back in like any other.
def test_scan_dump_cal_hold_passes_on_final_netlists(tmp_path):
    code, out = final_dump(tmp_path, flags=["--cal-hold"])
    assert code == 0, out
    assert "with a capture write due and cal_hold set" in out
    assert "PASS cal_hold and rounds: 3 reads equal" in out
    assert "PASS scan_dump tic_top" in out


def scan_input_tied(netlist, out):
    """The top's netlist with the cal_hold flop's scan input at 0, so that a shift clears cal_hold."""
    text = netlist.read_text()
    match = re.search(r"^\s*SDF\S+ \\?u_regs\.ctl_cal_hold\S*\s+\(", text, re.M)
    assert match, "the netlist has no scan flop u_regs.ctl_cal_hold"
    start = match.start()
    end = text.index(";", start)
    cell = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    assert cell != text[start:end], "the cal_hold flop has no SI connection"
    out.write_text(text[:start] + cell + text[end:])
    return out


def test_scan_dump_fails_when_cal_hold_is_lost(tmp_path):
    final_build()
    netlist = scan_input_tied(TOP_PNR / "6_final.v", tmp_path / "top.v")
    code, out = final_dump(tmp_path, netlist, flags=["--cal-hold"])
    assert code == 1, out
    assert "FAIL run with the dump: CTRL reads 00000000 after the capture, cal_hold (bit 2) is not 1" in out
    assert "FAIL scan_dump tic_top: " in out


# HALF PAIR
# The derivative's capture unit holds each even word in u_cap.even_word until
# its odd partner comes, and writes the pair at once. The dump must be placed
# with a word held (the pointer odd) and keep it through the shift.
PAIR_FLOPS = """  wire [2:0] pair;
  SDFHx1_ASAP7_75t_R \\u_cap.pointer[0]$_SDFFE_PP0P_  (.CLK(scan_clk), .D(1'b0), .QN(pair[0]));
  SDFHx1_ASAP7_75t_R \\u_cap.pointer[1]$_SDFFE_PP0P_  (.CLK(scan_clk), .D(1'b0), .QN(pair[1]));
  DFFHQx4_ASAP7_75t_R \\u_cap.even_word[0]$_DFFE_PP_  (.CLK(scan_clk), .D(1'b0), .Q(pair[2]));
"""
PAIR_MINI = MINI.replace("  tic_lane u_lane0 (", PAIR_FLOPS + "  tic_lane u_lane0 (")


def test_scan_dump_half_pair_fails_without_its_registers(tmp_path):
    code, out = run(*mini_inputs(tmp_path), "--half-pair", "--simulator", "")
    assert code == 2, out
    assert "FAIL scan_dump tic_top: cannot read the inputs (tic_top has no flops of u_cap.pointer)" in out


def test_scan_dump_half_pair_probes_each_flop_output(tmp_path):
    args = mini_inputs(tmp_path)
    args[1].write_text(PAIR_MINI)
    code, out = run(*args, "--half-pair", "--simulator", "")
    assert code == 2, out
    assert "FAIL scan_dump tic_top: no simulator command is set" in out
    bench = (tmp_path / "dump" / "scan_dump_tb.sv").read_text()
    assert "  localparam bit HALF_PAIR = 1'b1;\n  wire [1:0] pair_pointer;\n" in bench
    assert "  assign pair_pointer[1] = ~dut.\\u_cap.pointer[1]$_SDFFE_PP0P_ .QN;\n" in bench
    assert "  assign held_half[0] = dut.\\u_cap.even_word[0]$_DFFE_PP_ .Q;\n" in bench


def test_scan_dump_half_pair_fails_on_missing_register_bit(tmp_path):
    args = mini_inputs(tmp_path)
    args[1].write_text(PAIR_MINI.replace("u_cap.pointer[1]$", "u_cap.pointer[2]$"))
    code, out = run(*args, "--half-pair", "--simulator", "")
    assert code == 2, out
    assert "u_cap.pointer has flops of bits 0 to 2, but only 2 of them" in out


HELD = "0401188bbe6ec9c3c8fd2875ef45b64c"


def pair_run(held=("13f", HELD), restored=None, captured=HELD):
    pair = {"held": held} if held else {}
    if restored:
        pair["restored"] = restored
    return {"pair": pair, "groups": {"CAP": {"318": captured}}}


def test_half_pair_faults_accept_odd_pointer_with_its_even_word():
    assert half_pair_faults(pair_run()) == []
    assert pair_lost(pair_run(), pair_run(restored=("13f", HELD))) == []


def test_half_pair_faults_on_even_pointer():
    faults = half_pair_faults(pair_run(held=("13e", HELD)))
    assert faults == ["the pointer is 318 at the dump point, so no even word waits for its partner"]


@pytest.mark.parametrize("held", [("1xf", HELD), ("13f", "x" * 32)])
def test_half_pair_faults_on_unknown_state(held):
    faults = half_pair_faults(pair_run(held=held))
    assert faults == [f"the pointer reads {held[0]} and the held word {held[1]} at the dump point"]


def test_half_pair_faults_on_word_other_than_the_capture():
    faults = half_pair_faults(pair_run(captured="0" * 32))
    assert faults == [f"the held word {HELD} at the dump point (pointer 319) is not word 318 of the capture, "
                      f"{'0' * 32}"]


def test_half_pair_faults_without_report():
    assert half_pair_faults(pair_run(held=None)) == ["no pointer or held word is reported at the dump point"]


def test_pair_lost_on_word_cleared_by_the_shift():
    faults = pair_lost(pair_run(), pair_run(restored=("13f", "0" * 32)))
    assert faults == [f"after the shift the pointer reads 13f and the held word {'0' * 32}, not 13f and {HELD}"]


# The derivative's stitched netlist: the final one, else the one from
# placement. The run is skipped, with a printed reason, where it is absent.
WIDE_PNR = ROOT / "build" / "tic_top_wide" / "pnr"
WIDE_MODELS = [ROOT / "macros" / "fakeram7_256x256.sv", ROOT / "macros" / "fakeram7_128x64.sv"]


def wide_netlist():
    stitched = [p for p in (WIDE_PNR / "6_final.v", WIDE_PNR / "2_gpl.v") if p.exists()]
    needed = [WIDE_PNR / "scan_chains.txt", LANE_PNR / "6_final.v", LANE_PNR / "scan_chains.txt"]
    missing = [str(p.relative_to(ROOT)) for p in needed if not p.exists()]
    if not stitched:
        missing.insert(0, "build/tic_top_wide/pnr/2_gpl.v")
    if missing:
        pytest.skip(f"no derivative build ({', '.join(missing)} missing), its scan dump not run")
    return stitched[0]


def wide_dump(tmp_path, top_netlist):
    command = os.environ.get("NETLIST_SIM", "")
    assert command, "NETLIST_SIM, the netlist simulator's command, is not set"
    return run("--netlist", top_netlist, LANE_PNR / "6_final.v", "--chains", WIDE_PNR / "scan_chains.txt",
               "--block-chains", LANE_PNR / "scan_chains.txt", "--models", *WIDE_MODELS,
               "--simulator", command, "--cal-hold", "--half-pair", "--out", tmp_path / "dump")


def test_scan_dump_half_pair_passes_on_derivative(tmp_path):
    code, out = wide_dump(tmp_path, wide_netlist())
    assert code == 0, out
    assert "with a capture write due, cal_hold set and half a pair held" in out
    assert re.search(r"^PASS half pair: word \d*[02468] of the capture waits for its partner at the dump point", out,
                     re.M)
    assert "PASS capture buffer: 1024 words equal" in out
    assert "PASS scan_dump tic_top" in out


def half_inputs_tied(netlist, out):
    """The netlist with the scan input of every flop of the held word at 0, so that a shift clears the word."""
    text, count = re.subn(r"^\s*SDF\S+ \\u_cap\.even_word\[\d+\]\S*\s+\([^;]*;",
                          lambda cell: re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", cell.group(0)), netlist.read_text(),
                          flags=re.M)
    assert count == 128, f"the netlist has {count} scan flops of u_cap.even_word, not 128"
    out.write_text(text)
    return out


def test_scan_dump_fails_when_half_pair_is_lost(tmp_path):
    netlist = half_inputs_tied(wide_netlist(), tmp_path / "top.v")
    code, out = wide_dump(tmp_path, netlist)
    assert code == 1, out
    assert re.search(r"^FAIL run with the dump: after the shift the pointer reads \w+ and the held word 0{32}, not ",
                     out, re.M)
    assert "FAIL capture buffer" in out
    assert "FAIL scan_dump tic_top: the half pair is lost" in out
