"""Finds what a functional ECO must copy from a resynthesized netlist into the release database.

Both netlists come from the same synthesis script, so registers keep their names while gates
and nets do not. Every register's next state, each clock gate's enable and every output and
macro input are compared by simulating both netlists on the same random values of the
registers, inputs and macro outputs. The plan that is written lists the new cells to copy
(the fan-in cones of what changed, cut at registers, inputs and macro outputs), the pins that
they drive, and the new registers with the register group whose clock they share.
"""

import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


# liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "^"):
            operator = take()
            node = (operator, node, term())
        return node

    def term():
        node = factor()
        while peek() == "*":
            take()
            node = ("*", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            return ("!", factor())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    node = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "!":
        return MASK ^ evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "*":
        return left & right
    if kind == "+":
        return left | right
    return left ^ right


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            depth = 0
            index = text.index("{", start)
            end = index
            for end in range(index, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[index:end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block.split("pin (")[0].split("pin(")[0])
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else None,
                    "function": function.group(1) if function else None,
                }
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                block = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                pins[bus.group(1) + "[]"] = {"direction": direction.group(1) if direction else None, "function": None}
            cells[name] = {"pins": pins, "flop": re.search(r"\bff\s*\(", body) is not None,
                           "gate": "clock_gating_integrated_cell" in body}
    return cells


# netlists

def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
        direction, width, name = match.groups()
        name = name.lstrip("\\")
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[net_name(match.group(1))] = net_name(match.group(2))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(,|$)", connections, re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [bit for bit in value.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = net_name(bit)
            elif value:
                pins[pin.group(1)] = net_name(value)
        instances[name.lstrip("\\")] = {"master": master, "pins": pins}
    return {"ports": ports, "aliases": aliases, "instances": instances}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    constant = re.fullmatch(r"1'(h|b)([01])", text)
    if constant:
        return "1'" + constant.group(2)
    return text


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.instances = netlist["instances"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, instance in self.instances.items():
            cell = cells.get(instance["master"])
            for pin, net in instance["pins"].items():
                net = self.resolve(net)
                direction = self.direction(instance["master"], pin)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"{net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                elif cell is not None:
                    raise ValueError(f"{instance['master']}/{pin}: no direction")
        for port, direction in netlist["ports"].items():
            if direction == "input":
                self.driver[port] = ("port", port)

    def resolve(self, net):
        seen = set()
        while net in self.netlist["aliases"] and net not in seen:
            seen.add(net)
            net = self.netlist["aliases"][net]
        return net

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise ValueError(f"no liberty cell {master}")
        if pin in cell["pins"]:
            return cell["pins"][pin]["direction"]
        base = re.sub(r"\[\d+\]$", "", pin)
        if base + "[]" in cell["pins"]:
            return cell["pins"][base + "[]"]["direction"]
        bus = re.match(r"(\w+?)(\d+)$", pin)
        raise ValueError(f"{master}/{pin}: unknown pin")

    def kind(self, name):
        master = self.instances[name]["master"]
        cell = self.cells[master]
        if cell["gate"]:
            return "gate"
        if cell["flop"]:
            return "flop"
        if all(info["function"] is None for pin, info in cell["pins"].items() if info["direction"] == "output"):
            return "macro"
        return "logic"

    def source_key(self, net):
        """Name of a cut point, the same in both netlists, or None for a gate's output."""
        if net in ("1'0", "1'1"):
            return "const:" + net[2]
        driver = self.driver.get(net)
        if driver is None:
            return "undriven:" + net
        name, pin = driver
        if name == "port":
            return "port:" + pin
        kind = self.kind(name)
        if kind in ("flop", "macro"):
            return f"{kind}:{name}/{pin}"
        if kind == "gate":
            return f"gate:{name}/{pin}"
        master = self.instances[name]["master"]
        if master.startswith("sg13g2_tie"):
            return "const:" + ("1" if "hi" in master else "0")
        return None


# each group of patterns has its own density of ones, so that one-hot states and long
# conditions (one step of a sequence, all others idle) occur often enough to be seen
DENSITIES = (1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 1, 2, 4, 6)
GROUP = PATTERNS // len(DENSITIES)


def random_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for index, density in enumerate(DENSITIES):
        word = (1 << GROUP) - 1
        for _ in range(abs(density)):
            bits = generator.getrandbits(GROUP)
            word = word & bits if density > 0 else word & ~bits
        if density < 0:
            word ^= (1 << GROUP) - 1
        value |= word << (index * GROUP)
    return value


def simulate(design):
    values = {}
    order = []
    state = {}

    def value(net):
        net = design.resolve(net)
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = design.source_key(current)
            if key is not None:
                if key.startswith("const:"):
                    values[current] = MASK if key.endswith("1") else 0
                elif key.startswith("gate:"):
                    values[current] = 0
                else:
                    values[current] = random_value(key)
                stack.pop()
                continue
            name, pin = design.driver[current]
            instance = design.instances[name]
            inputs = {}
            missing = []
            for input_pin, input_net in instance["pins"].items():
                if design.direction(instance["master"], input_pin) != "input":
                    continue
                input_net = design.resolve(input_net)
                if input_net in values:
                    inputs[input_pin] = values[input_net]
                else:
                    if state.get(input_net) == "open":
                        raise ValueError(f"combinational loop at {input_net}")
                    missing.append(input_net)
            if missing:
                state[current] = "open"
                stack.extend(missing)
                continue
            function = design.cells[instance["master"]]["pins"][pin]["function"]
            values[current] = evaluate(parse_function(function), inputs)
            state[current] = "done"
            stack.pop()
        return values[net]

    return value


def enable_of(design, value, clock_net):
    """The product of the clock gates' enables between a clock pin and its root."""
    enable = MASK
    gates = []
    net = design.resolve(clock_net)
    while True:
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            return enable, gates, net
        name, pin = driver
        instance = design.instances[name]
        kind = design.kind(name)
        if kind == "logic" and design.cells[instance["master"]]["pins"][pin]["function"] == "A":
            net = design.resolve(instance["pins"]["A"])
            continue
        if kind != "gate":
            return enable, gates, net
        enable &= value(instance["pins"]["GATE"])
        gates.append(name)
        net = design.resolve(instance["pins"]["CLK"])


def cone(design, net, cells, stop):
    """The gates behind net up to the cut points, in the order in which they can be created."""
    net = design.resolve(net)
    if net in stop or design.source_key(net) is not None:
        return
    name, pin = design.driver[net]
    if name in cells:
        return
    instance = design.instances[name]
    for input_pin, input_net in instance["pins"].items():
        if design.direction(instance["master"], input_pin) == "input":
            cone(design, input_net, cells, stop)
    cells[name] = instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--report")
    parser.add_argument("--check", action="store_true",
                        help="compare a database's netlist (--patched) with the synthesized one (--release) and fail on any difference")
    arguments = parser.parse_args()
    if not arguments.check and not (arguments.plan and arguments.report):
        parser.error("--plan and --report are needed without --check")
    sys.setrecursionlimit(100000)

    cells = read_liberty(arguments.liberty)
    release = Design(read_netlist(arguments.release), cells)
    patched = Design(read_netlist(arguments.patched), cells)
    release_value = simulate(release)
    patched_value = simulate(patched)

    def flops(design):
        return {name: instance for name, instance in design.instances.items() if design.kind(name) == "flop"}

    release_flops = flops(release)
    patched_flops = flops(patched)
    removed = sorted(set(release_flops) - set(patched_flops))
    added = sorted(set(patched_flops) - set(release_flops))

    lines = []
    changed_data = []
    changed_enable = {}
    for name in sorted(set(release_flops) & set(patched_flops)):
        old = release_flops[name]["pins"]
        new = patched_flops[name]["pins"]
        if release_value(old["D"]) != patched_value(new["D"]):
            changed_data.append(name)
        if "RESET_B" in old and release_value(old["RESET_B"]) != patched_value(new["RESET_B"]):
            raise SystemExit(f"{name}: the reset changed, which this script does not copy")
        old_enable, old_gates, old_root = enable_of(release, release_value, old["CLK"])
        new_enable, new_gates, new_root = enable_of(patched, patched_value, new["CLK"])
        if old_root != new_root:
            raise SystemExit(f"{name}: clock root {old_root} became {new_root}")
        if old_enable != new_enable:
            if len(old_gates) != len(new_gates) or not old_gates:
                raise SystemExit(f"{name}: the clock gates changed from {old_gates} to {new_gates}")
            changed_enable.setdefault((old_gates[0], new_gates[0]), []).append(name)

    if arguments.check:
        differences = [f"new register {name}" for name in added] + [f"missing register {name}" for name in removed]
        differences += [f"next state of {name}" for name in changed_data]
        differences += [f"enable of {len(members)} registers behind {gates[1]} (reference {gates[0]})"
                        for gates, members in changed_enable.items()]
        for port, direction in release.netlist["ports"].items():
            if direction == "output" and not port.startswith("scan_out"):
                if release_value(port) != patched_value(port):
                    differences.append(f"output {port}")
        print(f"registers compared: {len(set(release_flops) & set(patched_flops))}")
        for line in differences:
            print("DIFFERENT " + line)
        print(("FAIL" if differences else "PASS") + f" netlist check: {len(differences)} differences")
        sys.exit(1 if differences else 0)

    # release gates by the registers that they clock, matched with the patched ones
    def gate_groups(design, flop_set):
        groups = defaultdict(set)
        for name, instance in flop_set.items():
            driver = design.driver.get(design.resolve(instance["pins"]["CLK"]))
            if driver and driver[0] != "port" and design.kind(driver[0]) == "gate":
                groups[driver[0]].add(name)
        return groups

    release_groups = gate_groups(release, release_flops)
    patched_groups = gate_groups(patched, patched_flops)
    gate_match = {}
    for gate, members in patched_groups.items():
        old_members = members - set(added)
        candidates = [old for old, group in release_groups.items() if group == old_members]
        if len(candidates) != 1:
            raise SystemExit(f"patched gate {gate}: {len(candidates)} release gates clock the same registers")
        gate_match[gate] = candidates[0]

    # outputs and macro inputs
    for port, direction in release.netlist["ports"].items():
        if direction == "output" and release_value(port) != patched_value(port):
            raise SystemExit(f"output {port} changed, which this script does not copy")
    for name, instance in release.instances.items():
        if release.kind(name) != "macro":
            continue
        for pin, net in instance["pins"].items():
            if release.direction(instance["master"], pin) == "input":
                if release_value(net) != patched_value(patched.instances[name]["pins"][pin]):
                    raise SystemExit(f"macro input {name}/{pin} changed, which this script does not copy")

    # cones to copy
    copied = {}
    targets = []
    for name in changed_data:
        net = patched_flops[name]["pins"]["D"]
        cone(patched, net, copied, set())
        targets.append({"instance": name, "pin": "D", "net": net})
    gate_changes = []
    for (old_gate, new_gate), members in sorted(changed_enable.items()):
        if gate_match.get(new_gate) != old_gate:
            raise SystemExit(f"release gate {old_gate} and patched gate {new_gate} clock different registers")
        net = patched.instances[new_gate]["pins"]["GATE"]
        cone(patched, net, copied, set())
        targets.append({"instance": old_gate, "pin": "GATE", "net": net})
        gate_changes.append({"release_gate": old_gate, "patched_gate": new_gate, "registers": sorted(members)})
    new_registers = []
    for name in added:
        instance = patched_flops[name]
        for pin in ("D", "RESET_B"):
            if pin in instance["pins"]:
                cone(patched, instance["pins"][pin], copied, set())
        clock = patched.resolve(instance["pins"]["CLK"])
        siblings = sorted(other for other, flop in patched_flops.items()
                          if other not in added and patched.resolve(flop["pins"]["CLK"]) == clock)
        if not siblings:
            raise SystemExit(f"new register {name}: no register shares its clock {clock}")
        driver = patched.driver.get(clock)
        gate = driver[0] if driver and driver[0] != "port" and patched.kind(driver[0]) == "gate" else None
        root = enable_of(patched, patched_value, clock)[2]
        new_registers.append({
            "name": name, "master": instance["master"], "clock_siblings": siblings, "clock_root": root,
            "release_gate": gate_match.get(gate) if gate else None,
            "pins": {pin: net for pin, net in instance["pins"].items() if pin != "CLK"},
        })

    # nets as the database must find them
    def reference(net):
        net = patched.resolve(net)
        key = patched.source_key(net)
        if key is None:
            return {"new": net}
        kind, _, rest = key.partition(":")
        if kind == "const":
            return {"const": int(rest)}
        if kind == "port":
            return {"port": rest}
        if kind in ("flop", "macro"):
            instance, pin = rest.rsplit("/", 1)
            if instance in added:
                return {"new_register": instance, "pin": pin}
            return {"instance": instance, "pin": pin}
        raise SystemExit(f"{net}: cannot refer to {key}")

    plan = {
        "cells": [
            {"name": name, "master": instance["master"],
             "pins": {pin: reference(net) for pin, net in instance["pins"].items()}}
            for name, instance in copied.items()
        ],
        "targets": [{"instance": target["instance"], "pin": target["pin"], "net": reference(target["net"])}
                    for target in targets],
        "new_registers": [dict(register, pins={pin: reference(net) for pin, net in register["pins"].items()})
                          for register in new_registers],
        "gate_changes": gate_changes,
        "changed_data": changed_data,
        "removed_registers": removed,
    }
    with open(arguments.plan, "w") as handle:
        json.dump(plan, handle, indent=1)

    lines.append(f"registers: {len(release_flops)} release, {len(patched_flops)} patched")
    lines.append(f"new registers: {len(added)} ({' '.join(added)})")
    lines.append(f"removed registers: {len(removed)} ({' '.join(removed)})")
    lines.append(f"registers with a changed next state: {len(changed_data)}")
    for name in changed_data:
        lines.append(f"  data {name}")
    for change in gate_changes:
        lines.append(f"  enable of release gate {change['release_gate']} (patched {change['patched_gate']}), "
                     f"{len(change['registers'])} registers")
    for register in new_registers:
        lines.append(f"  new {register['name']} {register['master']} under release gate {register['release_gate']}, "
                     f"clock shared with {register['clock_siblings'][0]}")
    masters = defaultdict(int)
    for instance in copied.values():
        masters[instance["master"]] += 1
    lines.append(f"cells to copy: {len(copied)} ({', '.join(f'{m} {n}' for m, n in sorted(masters.items()))})")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
