"""The CI script stops before writing anything when the disk can't hold a run."""

import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent


def run_ci(need):
    env = dict(os.environ, CI_NEED_GB=need)
    return subprocess.run(["bash", str(ROOT / "scripts" / "ci.sh")], env=env, cwd=ROOT,
                          capture_output=True, text=True, timeout=60)


def test_too_little_space_stops():
    done = ROOT / "build" / "ci" / "done"
    before = sorted(p.name for p in done.iterdir()) if done.is_dir() else None
    result = run_ci("100000000")
    assert result.returncode == 1
    assert "a run needs" in result.stderr
    after = sorted(p.name for p in done.iterdir()) if done.is_dir() else None
    assert after == before


def test_bad_request_stops():
    result = run_ci("ten")
    assert result.returncode == 1
    assert "whole number" in result.stderr
