import ctypes
import hashlib
import os
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

from model import tic_model as tm

SOURCE = Path(__file__).with_name("block_loop.c")


def build_folder():
    default = Path(__file__).resolve().parents[1] / "build" / "model"
    return Path(os.environ.get("TIC_MODEL_BUILD", default))


def load_library():
    digest = hashlib.sha256(SOURCE.read_bytes()).hexdigest()[:16]
    folder = build_folder()
    folder.mkdir(parents=True, exist_ok=True)
    library = folder / f"block_loop_{digest}.so"
    if not library.exists():
        partial = folder / f"block_loop_{digest}.{os.getpid()}.so"
        subprocess.run(["gcc", "-O2", "-std=c11", "-Wall", "-Werror", "-shared", "-fPIC",
                        "-o", str(partial), str(SOURCE)], check=True)
        os.replace(partial, library)
    handle = ctypes.CDLL(str(library))
    pointer = np.ctypeslib.ndpointer
    handle.run_blocks.restype = ctypes.c_int
    handle.run_blocks.argtypes = [
        ctypes.c_int, ctypes.c_int, ctypes.c_int,
        pointer(np.int64, flags="C"), pointer(np.int64, flags="C"), ctypes.c_int,
        pointer(np.int64, flags="C"), ctypes.c_int64, pointer(np.int32, flags="C"),
        pointer(np.int64, flags="C"), pointer(np.int64, flags="C"), pointer(np.int64, flags="C"),
        pointer(np.float64, flags="C"), pointer(np.int64, flags="C")]
    return handle


def run_block_loop(source, coefficients, registers, blocks, lag=0, recentre=True, estimate_raw=False,
                   taps=tm.TAPS_CHOSEN, chunk=1000):
    """The same loop as tic_model.run_block_loop, compiled, with the next chunk read while one runs."""
    handle = load_library()
    runs = len(coefficients)
    flags = np.stack([np.broadcast_to(recentre, (runs,)), np.broadcast_to(estimate_raw, (runs,))],
                     axis=-1).astype(np.int32)
    flags = np.ascontiguousarray(flags)
    dead_zone = list(registers.dead_zone)
    settings = np.array([registers.cal_en, registers.step_offset, registers.step_gain, registers.step_skew,
                         *dead_zone, registers.skew_thr, registers.block_k, lag], dtype=np.int64)
    taps_array = np.array(tm.diff_coefficients(taps), dtype=np.int64)
    coef = np.ascontiguousarray(np.stack([np.stack([c.gain, c.offset, c.skew, c.integ]) for c in coefficients]),
                                dtype=np.int64)
    active = np.zeros((runs, 3, tm.LANES), dtype=np.int64)
    carry = np.zeros((runs, 1 + tm.LANES), dtype=np.int64)
    deviation = np.zeros((runs, 3))
    estimates = np.zeros((runs, tm.LANES, 3), dtype=np.int64)
    history_blocks, history = [], []

    def fetch(first):
        return np.ascontiguousarray(source(first, min(chunk, blocks - first)), dtype=np.int64)

    with ThreadPoolExecutor(max_workers=1) as worker:
        pending = worker.submit(fetch, 0)
        for first in range(0, blocks, chunk):
            stream = pending.result()
            count = min(chunk, blocks - first)
            if first + count < blocks:
                pending = worker.submit(fetch, first + count)
            status = handle.run_blocks(runs, count, int(first == 0), settings, taps_array, len(taps_array),
                                       stream, stream.shape[1], flags, coef, active, carry, deviation,
                                       estimates)
            if status:
                raise ValueError("sample stream does not match the block count")
            history_blocks.append(first + count)
            history.append(unpack(coef))
    return tm.LoopResult(unpack(coef), deviation, history_blocks, history, estimates.copy())


def unpack(coef):
    return [tm.Coefficients(gain=run[0], offset=run[1], skew=run[2], integ=run[3]) for run in coef]
