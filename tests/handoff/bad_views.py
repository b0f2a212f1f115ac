"""Folders of hand-off views with faults put in, on which `make handoff-check` must fail.

    python3 tests/handoff/bad_views.py --views build/handoff --flow build/flow --out build/handoff_bad

writes three folders beside the good views' links:

    OUT/structure   a pin without antenna lines (cam_data[5]), a gate area and a metal area changed
                    (clk, mir_valid), two flip-flops of chain 3 swapped, one supply pin taken out of
                    the Verilog netlist and one out of the CDL netlist, two CDL pins swapped, and
                    an early model whose setup arc differs from the late one's (func, fast)
    OUT/pins        the LEF with sts_tracking moved up four Metal3 tracks (1.68 µm) on the east edge,
                    which the read-back finds with the good LEF as --reference-lef
    OUT/models      the func models that flow/scripts/handoff.tcl of release 1.0 (64cad52) writes,
                    each as its own early model, and each shift model's late model as its early one

Each fault is put in with a check that it took, so that a pattern that no longer matches stops
the script instead of leaving a good view in place.
"""

import argparse
import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RELEASE = "64cad52"
# up four tracks of the 0.42 µm Metal3 pitch, where no other pin lies (sts_tracking is the highest
# pin of the east edge)
PIN_SHIFT = 1.68


def replace_once(text, pattern, replacement, flags=re.M):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise SystemExit(f"no match for {pattern!r}")
    return changed


def linked(views, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for path in views.iterdir():
        if path.is_file():
            (target / path.name).symlink_to(path.resolve())
    return target


def rewrite(folder, name, text):
    (folder / name).unlink()
    (folder / name).write_text(text)


def structure_faults(views, target):
    folder = linked(views, target)

    lef = (views / "chert_ct.lef").read_text()
    lef = replace_once(lef, r"(^\s*PIN cam_data\[5\]\n(?:(?!\s*END).*\n)*?)((?:\s*ANTENNA.*\n)+)", r"\1")
    lef = replace_once(lef, r"(^\s*PIN clk\n(?:.*\n)*?\s*ANTENNAGATEAREA )([\d.]+)",
                       lambda match: f"{match[1]}{float(match[2]) * 2:.4f}")
    lef = replace_once(lef, r"(^\s*PIN mir_valid\n(?:.*\n)*?\s*ANTENNAPARTIALMETALAREA )([\d.]+)",
                       lambda match: f"{match[1]}{float(match[2]) * 2:.4f}")
    rewrite(folder, "chert_ct.lef", lef)

    scan = (views / "chert_ct_scan.txt").read_text().splitlines()
    head = scan.index(next(line for line in scan if line.startswith("chain 3 ")))
    scan[head + 10], scan[head + 11] = scan[head + 11], scan[head + 10]
    rewrite(folder, "chert_ct_scan.txt", "\n".join(scan) + "\n")

    powered = (views / "chert_ct_pg.v").read_text()
    powered = replace_once(powered, r"\s*\.VDD\(VDD\),?", "")
    rewrite(folder, "chert_ct_pg.v", powered)

    cdl = (views / "chert_ct.cdl").read_text()
    cdl = replace_once(cdl, r"^(X\S+ .*?) VSS (sg13g2_\w+)$", r"\1 VDD \2")
    cdl = replace_once(cdl, r"^(\.SUBCKT chert_ct) (\S+) (\S+)", r"\1 \3 \2")
    rewrite(folder, "chert_ct.cdl", cdl)

    early = (views / "chert_ct_fast_min.lib").read_text()
    early = replace_once(early, r"(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(\")([-\d.]+)",
                         lambda match: f"{match[1]}{float(match[2]) + 0.5:.6f}", flags=re.S)
    rewrite(folder, "chert_ct_fast_min.lib", early)
    return folder


def pin_faults(views, target):
    folder = linked(views, target)
    lef = (views / "chert_ct.lef").read_text()
    lef = replace_once(lef, r"(^\s*PIN sts_tracking\n(?:(?!\s*END).*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)",
                       lambda match: f"{match[1]}{match[2]} {round(float(match[3]) + PIN_SHIFT, 3)} {match[4]} "
                                     f"{round(float(match[5]) + PIN_SHIFT, 3)}")
    rewrite(folder, "chert_ct.lef", lef)
    return folder


def model_faults(views, flow, target):
    folder = linked(views, target)
    script = folder / "release_handoff.tcl"
    script.write_text(subprocess.run(["git", "show", f"{RELEASE}:flow/scripts/handoff.tcl"], cwd=ROOT,
                                     capture_output=True, text=True, check=True).stdout)
    threads = os.environ.get("FLOW_THREADS", "4")
    for corner in ("slow", "fast"):
        work = folder / f"release_{corner}"
        work.mkdir()
        shutil.copy(views / f"chert_ct_{corner}.spef", work)
        run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", threads, str(script)], cwd=ROOT,
                             env={**os.environ, "CORNER": corner, "MODE": "func", "HANDOFF": str(work),
                                  "FLOW_OUT": str(flow), "FLOW_THREADS": threads},
                             capture_output=True, text=True)
        (work / "session.log").write_text(run.stdout + run.stderr)
        if run.returncode:
            raise SystemExit(f"the release writer stopped at {corner}, see {work / 'session.log'}")
        text = (work / f"chert_ct_{corner}.lib").read_text()
        rewrite(folder, f"chert_ct_{corner}.lib", text)
        rewrite(folder, f"chert_ct_{corner}_min.lib", replace_once(text, r"library\s*\(\s*\"?\w+\"?\s*\)",
                                                                   f"library (chert_ct_{corner}_min)"))
    for corner in ("slow", "fast"):
        text = (views / f"chert_ct_shift_{corner}.lib").read_text()
        rewrite(folder, f"chert_ct_shift_{corner}_min.lib", replace_once(text, r"library\s*\(\s*\"?\w+\"?\s*\)",
                                                                         f"library (chert_ct_shift_{corner}_min)"))
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--views", default="build/handoff")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--out", default="build/handoff_bad")
    args = parser.parse_args()
    views, out = Path(args.views).resolve(), Path(args.out).resolve()
    print(structure_faults(views, out / "structure"))
    print(pin_faults(views, out / "pins"))
    print(model_faults(views, Path(args.flow).resolve(), out / "models"))


if __name__ == "__main__":
    main()
