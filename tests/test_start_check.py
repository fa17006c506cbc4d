import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "eco" / "start_check.py"


def record(kind, data=b""):
    return (4 + len(data)).to_bytes(2, "big") + bytes([kind, 0x02]) + data


def stream(year, body):
    times = b"".join(value.to_bytes(2, "big") for value in (year, 12, 24, 0, 12, 0) * 2)
    return (record(0x00, (600).to_bytes(2, "big")) + record(0x01, times) + record(0x05, times)
            + record(0x06, body) + record(0x07) + record(0x04))


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *args], capture_output=True, text=True)


def write_release(tmp_path, gds):
    manifest = tmp_path / "MANIFEST.txt"
    digest = hashlib.sha256(gds.read_bytes()).hexdigest()
    manifest.write_text(f"file bytes sha256 made by\nblock/block.gds {gds.stat().st_size} {digest} log\n")
    content = tmp_path / "content.txt"
    content.write_text(run("--content-hash", f"block/block.gds={gds}").stdout)
    return manifest, content


def test_equal_but_for_time_fields(tmp_path):
    release = tmp_path / "release.gds"
    release.write_bytes(stream(2026, b"TOP\x00"))
    rebuilt = tmp_path / "rebuilt.gds"
    rebuilt.write_bytes(stream(2027, b"TOP\x00"))
    manifest, content = write_release(tmp_path, release)
    result = run("--manifest", str(manifest), "--content", str(content), "--file", "block/block.gds", str(rebuilt))
    assert result.returncode == 0, result.stdout
    assert "only in the GDS time fields" in result.stdout


def test_fails_on_a_changed_layout(tmp_path):
    release = tmp_path / "release.gds"
    release.write_bytes(stream(2026, b"TOP\x00"))
    rebuilt = tmp_path / "rebuilt.gds"
    rebuilt.write_bytes(stream(2026, b"TOQ\x00"))
    manifest, content = write_release(tmp_path, release)
    result = run("--manifest", str(manifest), "--content", str(content), "--file", "block/block.gds", str(rebuilt))
    assert result.returncode == 1
    assert "differs beyond the time fields" in result.stdout


def test_fails_on_a_missing_file_or_entry(tmp_path):
    release = tmp_path / "release.gds"
    release.write_bytes(stream(2026, b"TOP\x00"))
    manifest, content = write_release(tmp_path, release)
    result = run("--manifest", str(manifest), "--file", "block/block.gds", str(tmp_path / "none.gds"),
                 "--file", "block/block.v", str(release))
    assert result.returncode == 1
    assert "is missing" in result.stdout and "not in" in result.stdout


def test_fails_on_a_broken_stream(tmp_path):
    broken = tmp_path / "broken.gds"
    broken.write_bytes(stream(2026, b"TOP\x00")[:-3])
    result = run("--content-hash", f"block/block.gds={broken}")
    assert result.returncode != 0
