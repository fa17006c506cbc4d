import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "unit" / "wide"
WIDE_UNIT = ROOT / "rtl_wide" / "top_cap.sv"
sys.path.insert(0, str(ROOT / "checks"))

from gatesim import shift_accesses, simulate  # noqa: E402

# The same bench runs on the derivative's capture unit and on the base's,
# which have the same ports. Both simulations take well under a second.
FILE_LISTS = {"wide": BENCH / "cap_wide.f", "base": BENCH / "cap_base.f"}


def simulator():
    command = os.environ.get("NETLIST_SIM", "")
    assert command, "NETLIST_SIM, the netlist simulator's command, is not set"
    return command


def run_bench(unit, out_dir, replace=None):
    files = [ROOT / name for name in FILE_LISTS[unit].read_text().split()]
    files = [(replace or {}).get(path, path) for path in files]
    out_dir.mkdir(parents=True, exist_ok=True)
    code, text = simulate(simulator(), "cap_wide_tb", files, out_dir / f"{unit}.log", timeout=120,
                          plusargs=[f"+unit={unit}"], cwd=ROOT)
    return code, text


def passed(code, text, unit):
    lines = [line for line in text.splitlines() if line.strip()]
    return (code == 0 and bool(lines) and lines[-1].startswith(f"PASS cap_wide_tb: unit {unit}")
            and not any(line.startswith("FAIL") for line in lines) and not shift_accesses(text))


def dumps(text):
    """Buffer readbacks by name, each a list of 1,024 words as hex text."""
    found = {}
    for line in text.splitlines():
        if line.startswith("DUMP "):
            _, name, index, word = line.split()
            found.setdefault(name, {})[int(index)] = word
    return {name: [words.get(index) for index in range(1024)] for name, words in found.items()}


def changed(after, before):
    return {index for index in range(1024) if after[index] != before[index]}


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    out_dir = tmp_path_factory.mktemp("wide_capture")
    results = {}
    for unit in FILE_LISTS:
        code, text = run_bench(unit, out_dir)
        results[unit] = {"code": code, "text": text, "dumps": dumps(text)}
    return results


# BOTH UNITS
@pytest.mark.parametrize("unit", ["wide", "base"])
def test_bench_passes(runs, unit):
    run = runs[unit]
    assert passed(run["code"], run["text"], unit), run["text"][-3000:]


@pytest.mark.parametrize("case", ["full_capture", "end_of_capture", "reset_cut", "start_cut", "start_with_word",
                                  "reset_with_word", "full_again", "shift", "random"])
@pytest.mark.parametrize("unit", ["wide", "base"])
def test_case_passes(runs, unit, case):
    assert f"PASS case {case}\n" in runs[unit]["text"], runs[unit]["text"][-3000:]


# COMPLETE CAPTURES
def test_complete_capture_reads_back_alike(runs):
    wide = runs["wide"]["dumps"]
    base = runs["base"]["dumps"]
    for name in ["full_capture", "end_of_capture", "full_again"]:
        assert len(wide[name]) == 1024 and None not in wide[name], name
        assert all("x" not in word and "z" not in word for word in wide[name]), name
        assert wide[name] == base[name], name


def test_complete_capture_overwrites_every_word(runs):
    wide = runs["wide"]["dumps"]
    assert changed(wide["full_again"], wide["reset_with_word"]) == set(range(1024))
    assert changed(wide["end_of_capture"], wide["full_capture"]) == set(range(1024))


# Bits [127:112] hold the cycle count, which grows by 1 from word to word
# of a capture without gaps.
def test_full_capture_holds_consecutive_cycles(runs):
    counts = [int(word[:4], 16) for word in runs["wide"]["dumps"]["full_capture"]]
    assert all((second - first) % 65536 == 1 for first, second in zip(counts, counts[1:]))


# DROPPED HALF
# At each cut the derivative holds one even word, so its buffer keeps the
# previous capture's word there, where the base has written the new one.
# Every other word is the same in both units.
@pytest.mark.parametrize("cut, before, held", [
    ("reset_cut", "end_of_capture", 100),
    ("start_cut", "reset_cut", 200),
    ("start_with_word", "start_cut", 300),
    ("reset_with_word", "start_with_word", 400),
])
def test_cut_drops_held_half(runs, cut, before, held):
    wide = runs["wide"]["dumps"]
    base = runs["base"]["dumps"]
    assert changed(wide[cut], base[cut]) == {held}
    assert wide[cut][held] == wide[before][held]
    assert changed(wide[cut], wide[before]) == set(range(held))
    assert changed(base[cut], base[before]) == set(range(held + 1))


# FAILURES ON BAD UNITS
def late_pair_write(text):
    """The pair written one cycle later through a register of its own, with busy left as it is."""
    stage = ("  logic         late_write;\n"
             "  logic         late_macro;\n"
             "  logic [7:0]   late_row;\n"
             "  logic [255:0] late_pair;\n\n"
             "  always_ff @(posedge clk) begin\n"
             "    late_write <= rst_n && pair_write;\n"
             "    late_macro <= pointer[9];\n"
             "    late_row   <= pointer[8:1];\n"
             "    late_pair  <= {word, even_word};\n"
             "  end\n\n"
             "  // BUFFER\n")
    return (text.replace("  // BUFFER\n", stage)
            .replace("pair_write ? pointer[8:1]", "late_write ? late_row")
            .replace("(pair_write && pointer[9] ==", "(late_write && late_macro ==")
            .replace(".we    (pair_write)", ".we    (late_write)")
            .replace(".wdata ({word, even_word})", ".wdata (late_pair)"))


def replaced(old, new, found=1):
    """An edit of the first place where old stands, which must stand found times."""
    def change(text):
        assert text.count(old) == found, f"{old!r} stands {text.count(old)} times in the unit"
        return text.replace(old, new, 1)
    return change


BAD_UNITS = {
    "halves_swapped_in_macro_0": (replaced(".wdata ({word, even_word})", ".wdata ({even_word, word})", found=2),
                                  "FAIL read_data is"),
    "even_word_not_held": (replaced("if (write && !pointer[0]) begin", "if (1'b1) begin"), "FAIL read_data is"),
    "late_pair_write": (late_pair_write, "read at the end of the capture is the previous capture's"),
    "macro_1_open_in_shift": (replaced("(macro_en[1] & ~scan_en)", "(macro_en[1])"),
                              "ce_in of cap_wide_tb.dut.u_cap1.u_ram is 1 at a clock edge while scan_en is high"),
}

# Mutants of the unit that the sign-off's mutants check drew, as edits of
# the source. The comments give the check's own description. Where an edit
# stands twice, the first is u_cap0's.
MUTANTS = {
    # read_pair[236] stuck at 0 in 'cap_addr[0] ? read_pair[255:128] : read_pair[127:0]'
    "upper_half_bit_stuck": replaced("read_pair[255:128] :", "{read_pair[255:237], 1'b0, read_pair[235:128]} :"),
    # clk stuck at 1 at pin clk of u_cap.u_cap0.u_ram
    "macro_0_clock_stuck": replaced(".clk   (clk)", ".clk   (1'b1)", found=2),
    # busy stuck at 0 in '!busy', in the logic of read_issue
    "read_issue_while_busy": replaced("read && !busy", "read && !1'b0"),
    # write stuck at 0 in 'write && pointer[0]', in the logic of pair_write
    "pair_write_stuck": replaced("write && pointer[0]", "1'b0 && pointer[0]"),
    # pointer[4] stuck at 0 in 'pointer == 10'd1023', in the logic of busy
    "last_word_compare_bit_stuck": replaced("pointer == 10'd1023", "{pointer[9:5], 1'b0, pointer[3:0]} == 10'd1023"),
    # busy stuck at 1 in 'read && busy', in the logic of read_ack. The top's
    # register file also takes the second answer, with the right data, before
    # its port can read the first, so the top's bench sees no difference.
    "read_ack_without_busy": replaced("read_wait || (read && busy)", "read_wait || (read && 1'b1)"),
    # bit 5 of the value after 'if (start) begin' stuck at 0, in the logic of
    # pointer. The start and reset values are 0, so only the count changes.
    "pointer_bit_stuck": replaced("pointer <= pointer + 10'd1;", "pointer <= (pointer + 10'd1) & ~10'd32;"),
    # u_cap1.en inverted at pin ce_in of u_cap.u_cap1.u_ram
    "macro_1_enable_inverted": replaced("(macro_en[1] & ~scan_en)", "(~(macro_en[1] & ~scan_en))"),
    # lane 7's cap_data[9] inverted at pin wd_in of u_cap.u_cap0.u_ram
    "macro_0_data_bit_inverted": replaced(".wdata ({word, even_word})",
                                          ".wdata ({word, even_word} ^ (256'd1 << 235))", found=2),
}


def run_changed_unit(tmp_path, change):
    source = WIDE_UNIT.read_text()
    changed_source = change(source)
    assert changed_source != source, "the change does not apply to the unit"
    copy = tmp_path / "top_cap.sv"
    copy.write_text(changed_source)
    code, text = run_bench("wide", tmp_path, {WIDE_UNIT: copy})
    assert "CASE full_capture" in text, f"the bench did not start on the changed unit:\n{text[-3000:]}"
    return code, text


@pytest.mark.parametrize("name", sorted(BAD_UNITS))
def test_bench_fails_on_bad_unit(tmp_path, name):
    change, message = BAD_UNITS[name]
    code, text = run_changed_unit(tmp_path, change)
    assert not passed(code, text, "wide"), text[-3000:]
    assert "FAIL cap_wide_tb: unit wide" in text
    assert message in text, text[-3000:]


@pytest.mark.parametrize("name", sorted(MUTANTS))
def test_bench_kills_mutant(tmp_path, name):
    code, text = run_changed_unit(tmp_path, MUTANTS[name])
    assert not passed(code, text, "wide"), text[-3000:]
    assert "FAIL cap_wide_tb: unit wide" in text or shift_accesses(text), text[-3000:]
