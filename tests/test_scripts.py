"""Tests of the sign-off scripts' handling of their inputs, on layouts written at run time."""
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent


def python_exe():
    """The Python with the klayout module, as make signoff names it (KLAYOUT_PYTHON, else
    PYTHON_EXE), else this one; one that cannot import klayout fails the test."""
    exe = os.environ.get("KLAYOUT_PYTHON") or os.environ.get("PYTHON_EXE") or sys.executable
    found = subprocess.run([exe, "-c", "import klayout.db, klayout.rdb"], capture_output=True, text=True)
    assert found.returncode == 0, f"{exe} cannot import klayout: {found.stderr}"
    return exe


def test_antenna_strict_relative_paths_fail_on_ratios(tmp_path):
    # as make signoff runs it: from the project's root, with a relative output folder, and here
    # the layout in another folder given by a relative name too
    layouts = tmp_path / "layouts"
    layouts.mkdir()
    gds = layouts / "bad.gds"
    subprocess.run([python_exe(), str(REPO / "tests/cases/antenna_strict/bad_gds.py"), str(gds)],
                   check=True, capture_output=True, text=True)
    out = tmp_path / "checks" / "antenna_strict"
    out.mkdir(parents=True)
    env = dict(os.environ, CHECK_GDS=os.path.relpath(gds, REPO), CHECK_OUT=os.path.relpath(out, REPO),
               CHECK_ANTENNA_THREADS="1", KLAYOUT_PYTHON=python_exe())
    result = subprocess.run(["bash", "tests/signoff/antenna_strict.sh"], cwd=REPO, env=env,
                            capture_output=True, text=True, timeout=600)
    text = result.stdout + result.stderr
    assert result.returncode != 0, text
    assert "wrote no report" not in text, text
    # the verdict comes from the report: both of the inverter's gates fail on their ratio
    verdict = [line for line in text.splitlines() if line.startswith("FAIL antenna_strict:")]
    assert len(verdict) == 1, text
    assert "2 gates fail and 0 stand" in verdict[0], text
    ratios = [float(value) for value in re.findall(r"ratio (\d+\.\d), fails", text)]
    assert ratios and all(ratio > 400 for ratio in ratios), text
    assert (out / "antenna_strict.lyrdb").stat().st_size > 0
