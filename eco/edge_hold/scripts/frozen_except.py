"""Writes the [frozen] exceptions of the ECO level from the patch stage's list of cells.

The removed cells are the old logic of the changed pins, which the patch stage sweeps, and the
added flip-flops join the clock tree; the list replaces the except array of the configuration.
"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="eco_cells.txt of the patch stage")
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    removed = []
    registers = []
    for line in open(arguments.cells):
        kind, name = line.split()[:2]
        name = name.replace("\\", "")
        if kind == "removed" and not name.startswith("ANTENNA_"):
            removed.append(name)
        elif kind == "added" and name.endswith("_reg"):
            registers.append(name)
    names = sorted(removed) + sorted(registers)

    lines = ["except = ["]
    for start in range(0, len(names), 6):
        lines.append("    " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
    lines.append("]")

    text = open(arguments.config).read()
    text, count = re.subn(r"^except = \[.*?^\]$|^except = \[\]$", "\n".join(lines), text, flags=re.M | re.S)
    if count != 1:
        raise SystemExit(f"{arguments.config}: no single except array")
    open(arguments.config, "w").write(text)
    print(f"{len(removed)} removed cells and {len(registers)} new registers in {arguments.config}")


if __name__ == "__main__":
    main()
