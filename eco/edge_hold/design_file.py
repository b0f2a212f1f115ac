import argparse
import json
import sys
from pathlib import Path

SOURCES = "build/eco_edge_hold/src/"
DESIGN = Path("eco/edge_hold/design.json")
NEW_RUNS = Path("eco/edge_hold/bench_plusargs.txt")


def patched(path):
    return SOURCES + path if path.split("/")[0] in ("rtl", "tb", "model") else path


# release 1.1's design file on the patched copies, with the new runs after the old
def expected():
    design = json.loads(Path("design.json").read_text())
    design["files"] = [patched(name) for name in design["files"]]
    design["inc"] = [patched(name) for name in design["inc"]]
    design["model"] = patched(design["model"])
    bench = design["bench"]
    bench["files"] = [patched(name) for name in bench["files"]]
    bench["inc"] = [patched(name) for name in bench["inc"]]
    # the file may repeat release 1.1's runs ahead of the new ones
    if NEW_RUNS.is_file():
        lines = [line.strip() for line in NEW_RUNS.read_text().splitlines() if line.strip()]
        bench["plusargs"] += [line for line in lines if line not in bench["plusargs"]]
    return design


parser = argparse.ArgumentParser()
parser.add_argument("--write", action="store_true", help=f"rewrite {DESIGN} instead of comparing it")
wanted = expected()
if parser.parse_args().write:
    DESIGN.write_text(json.dumps(wanted, indent=2) + "\n")
    print(f"{DESIGN}: {len(wanted['bench']['plusargs'])} runs")
    sys.exit(0)

try:
    found = json.loads(DESIGN.read_text())
except (OSError, ValueError) as error:
    sys.exit(f"FAIL eco design: {error}")
keys = sorted(key for key in wanted.keys() | found.keys() if wanted.get(key) != found.get(key))
if keys:
    sys.exit(f"FAIL eco design: {DESIGN} differs from design.json on the patched copies in {', '.join(keys)}"
             f" (python3 {sys.argv[0]} --write renews it)")
print(f"PASS eco design: {DESIGN} is design.json on the patched copies, {len(found['bench']['plusargs'])} runs")
