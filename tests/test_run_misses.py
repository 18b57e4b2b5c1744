# Listed misses runner

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "tests/run_misses.sh"
LISTED = "lane 0 sends round 1024 slot 0 as client 1, expected client 3"


def run_with_bench(tmp_path, lines):
    bench = tmp_path / "bench.sh"
    bench.write_text("#!/bin/sh\n" + "".join(f"echo '{line}'\n" for line in lines))
    bench.chmod(0o755)
    return subprocess.run(["bash", str(SCRIPT), str(tmp_path), str(tmp_path / "build")],
                          env={"PATH": "/usr/bin:/bin", "BENCH_BINARY": str(bench)},
                          capture_output=True, text=True)


def test_listed_failure_passes(tmp_path):
    result = run_with_bench(tmp_path, [f"BENCH ERROR [cycle 9211] {LISTED}", "BENCH FAIL"])
    assert result.returncode == 0, result.stdout
    assert "1 of 1 listed misses fail as listed" in result.stdout


def test_fixed_case_fails(tmp_path):
    result = run_with_bench(tmp_path, ["BENCH PASS"])
    assert result.returncode == 1
    assert "now passes" in result.stdout


def test_other_failure_fails(tmp_path):
    result = run_with_bench(tmp_path, ["BENCH ERROR [cycle 5] lane 1 sends round 3 slot 2 as client 0, expected client 4",
                                       "BENCH FAIL"])
    assert result.returncode == 1
    assert "ended otherwise than listed" in result.stdout


def test_crash_fails(tmp_path):
    result = run_with_bench(tmp_path, ["%Error: bench.sv:10: assertion"])
    assert result.returncode == 1
    assert "ended otherwise than listed" in result.stdout
