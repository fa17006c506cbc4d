import os
import re
import shlex
import subprocess
from pathlib import Path

HERE = Path(__file__).resolve().parent
STDCELL = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
PRIMITIVE = re.compile(r"^primitive\s+\w+.*?^endprimitive\b", re.MULTILINE | re.DOTALL)
REGISTER_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.MULTILINE)

# Clock to output of every flop and latch, in the models' 1 ns unit.
CLOCK_TO_OUTPUT = "0.02"

# SHIFT ENABLE OF THE SRAM MODELS
# The SRAM models read scan_en from a package that the top-level testbench
# declares. Every other simulation of the models compiles this file ahead of
# them and drives the package from its own scan_en.
SCAN_PACKAGE = HERE / "tic_tb_scan_pkg.sv"
SCAN_PACKAGE_NAME = "tic_tb_scan_pkg"
PACKAGE_DECLARATION = re.compile(rf"^\s*package\s+{SCAN_PACKAGE_NAME}\s*;", re.MULTILINE)
SHIFT_ACCESS = re.compile(r"ce_in of (\S+) is (\S+) at a clock edge while scan_en is high")


class SimError(Exception):
    pass


def cell_models(out_dir, flavours=("R", "L", "SL"), register_delay=CLOCK_TO_OUTPUT):
    """Run-time copies of the kit's cell models, one set per threshold flavour.

    The kit ships models of the RVT cells only, so the other flavours are the
    same models under their own names. With timing checks and paths off, every
    cell would switch in zero time and a flop behind a deeper clock tree would
    take its neighbour's new value, so each register output gets a small
    delay. Runs timed from SDF pass register_delay=None and keep the kit's
    outputs as they are, since the SDF gives every register its own delay.
    """
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    primitives = set()

    # The kit's files repeat their primitives; each is kept once.
    def first_only(match):
        name = match.group().split()[1]
        if name in primitives:
            return ""
        primitives.add(name)
        return match.group()

    for flavour in flavours:
        for name in MODEL_FILES:
            source = STDCELL / name
            if not source.is_file():
                raise SimError(f"no cell models at {source}")
            text = PRIMITIVE.sub(first_only, source.read_text())
            if flavour != "R":
                text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
            if register_delay is not None:
                text = REGISTER_OUTPUT.sub(rf"\1buf #({register_delay}) (\2, ", text)
            target = out_dir / name.replace("_RVT_", f"_{flavour}VT_")
            if not target.exists() or target.read_text() != text:
                target.write_text(text)
            files.append(target)
    return files


def shift_accesses(text):
    """SRAM accesses during shift that the models reported, as (instance, ce_in) in order."""
    return SHIFT_ACCESS.findall(text)


def shift_access_summary(accesses):
    """One line on the reported accesses, by SRAM instance."""
    counts = {}
    for instance, _ in accesses:
        counts[instance] = counts.get(instance, 0) + 1
    shown = ", ".join(f"{instance} {counts[instance]}" for instance in sorted(counts)[:6])
    more = f" and {len(counts) - 6} more SRAMs" if len(counts) > 6 else ""
    return (f"{len(accesses)} SRAM accesses during shift (ce_in not low at a clock edge with scan_en high): "
            f"{shown}{more}")


def package_sources(files):
    """SystemVerilog files among files that declare the SRAM models' package."""
    found = []
    for name in files:
        path = Path(name)
        if path.suffix == ".sv" and path.is_file() and PACKAGE_DECLARATION.search(path.read_text(errors="replace")):
            found.append(path)
    return found


def cpu_list(text):
    """CPUs as '0-3,8' for taskset-like pinning, or None."""
    if not text:
        return None
    cpus = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        cpus.update(range(int(low), int(high or low) + 1))
    return cpus


def simulate(command, top, files, log, timeout, cpus=None, plusargs=(), cwd=None, word_lists=None):
    """Compile and run one simulation; returns the exit code and the printed text.

    command is a template with {top} and {files}, the latter a file list.
    cpus, where given, pins the simulator to those CPUs. Plusargs follow the
    command. A word of the template that is just {name}, for a name in
    word_lists, is replaced by that list of words.
    """
    if not command.strip():
        raise SimError("no simulator command is set")
    # The simulator accepts a package declared twice without a warning, so a
    # second declaration is refused here.
    declared = package_sources(files)
    if len(declared) > 1:
        raise SimError(f"{SCAN_PACKAGE_NAME} is declared in {len(declared)} files: "
                       + ", ".join(str(path) for path in declared))
    log = Path(log)
    file_list = log.with_suffix(".f")
    file_list.write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    words = []
    for word in shlex.split(command):
        name = word[1:-1] if word.startswith("{") and word.endswith("}") else None
        if word_lists and name in word_lists:
            words += [str(w) for w in word_lists[name]]
        else:
            words.append(word.format(top=top, files=file_list.resolve()))
    words += list(plusargs)
    try:
        with open(log, "w") as handle:
            handle.write("# " + " ".join(words) + "\n")
            handle.flush()
            pin = (lambda: os.sched_setaffinity(0, cpus)) if cpus else None
            result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout, preexec_fn=pin, cwd=cwd)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        raise SimError(f"cannot start the simulator: {error}")
    return code, log.read_text(errors="replace")


def simulator_name(command):
    return shlex.split(command)[0] if command.strip() else "none"
