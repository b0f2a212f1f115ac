"""Reads every hand-off view back once, as chip integration reads it, and fails on any fault.

Run by `make handoff-check` with the Python that has KLayout's module ($PYTHON_EXE):

    python readback.py --views build/handoff --db build/flow/final.odb --out build/handoff_check/handoff

Each check prints one line, 'ok NAME: ...' or 'FAIL NAME: ...', and the last line is
'PASS handoff_check: ...' or 'FAIL handoff_check: ...'. A check that cannot run (a missing view,
tool or fact, a tool that stops or runs out of time) fails. Facts for doc/integration.rst go to
OUT/facts.json. tests/handoff/README.rst lists what is read and how.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

TOP = "chert_ct"
VIEWS = {
    "gds": "chert_ct.gds",
    "lef": "chert_ct.lef",
    "lib_func_slow": "chert_ct_slow.lib",
    "lib_func_slow_min": "chert_ct_slow_min.lib",
    "lib_func_fast": "chert_ct_fast.lib",
    "lib_func_fast_min": "chert_ct_fast_min.lib",
    "lib_shift_slow": "chert_ct_shift_slow.lib",
    "lib_shift_slow_min": "chert_ct_shift_slow_min.lib",
    "lib_shift_fast": "chert_ct_shift_fast.lib",
    "lib_shift_fast_min": "chert_ct_shift_fast_min.lib",
    "netlist": "chert_ct.v",
    "netlist_pg": "chert_ct_pg.v",
    "cdl": "chert_ct.cdl",
    "spef_slow": "chert_ct_slow.spef",
    "spef_fast": "chert_ct_fast.spef",
    "sdc_func": "chert_ct_func.sdc",
    "sdc_shift": "chert_ct_shift.sdc",
    "scan": "chert_ct_scan.txt",
}
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
# the models of a mode and corner: the late one read as max library, the early one (_min) as min
# the layers the block's abstract obstructs, signal pins may use, and supply pins use; none may be on
# the layers left to the chip
OBS_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_PIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYERS = ["TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
CLOCKS = ("clk", "ring_clk")
# sign-off's spread of the nominal extraction's capacitance (signoff/sta.py: IHP_SPREAD)
CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88}
# how far a model's port slack may exceed the flat one, in ns, for any kind of check
MODEL_OPTIMISM_NS = 0.01
JUDGED_KINDS = ("input setup", "input hold", "output setup", "output hold")
# scan_en and test_mode are held by case analysis in the shift SDC and left free for the shift models
SHIFT_FREE = ("scan_en", "test_mode")
ROOT = Path(__file__).resolve().parents[2]

results = []

sys.path.insert(0, str(Path(__file__).resolve().parent))
import structure  # noqa: E402
from structure import CannotRun  # noqa: E402


def check(name, passed, text):
    results.append((name, bool(passed), text))
    print(f"{'ok' if passed else 'FAIL'} {name}: {text}", flush=True)
    return passed


# ---------------------------------------------------------------- LEF


def read_lef(path):
    """The macro's name, class, size, pins {name: {direction, use, shapes [(layer, box)]}} and
    obstructions [(layer, box)], in microns."""
    text = re.sub(r"#[^\n]*", "", path.read_text())
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise CannotRun(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    kind = re.search(r"\bCLASS\s+(\w+)", body)
    origin = re.search(r"\bORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes, layer, antenna, unparsed = [], None, [], []
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words and words[0].startswith("ANTENNA"):
                figure = re.fullmatch(r"\s*ANTENNA(PARTIALMETALAREA|DIFFAREA|GATEAREA)\s+([\d.]+)(?:\s+LAYER\s+(\S+))?\s*;\s*", line)
                if figure:
                    antenna.append((figure[1], float(figure[2]), figure[3]))
                elif not re.fullmatch(r"\s*ANTENNAMODEL\s+OXIDE1\s*;\s*", line):
                    unparsed.append(line.strip())
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        pins[pin] = {"direction": direction[1] if direction else None, "use": use[1] if use else "SIGNAL", "shapes": shapes,
                     "antenna": antenna, "unparsed": unparsed}
    obstructions, layer = [], None
    for obs in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        for line in obs.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.append((layer, tuple(float(value) for value in words[1:5])))
    return {
        "name": name,
        "class": kind[1] if kind else None,
        "size": (float(size[1]), float(size[2])) if size else None,
        "origin": (float(origin[1]), float(origin[2])) if origin else (0.0, 0.0),
        "pins": pins,
        "obs": obstructions,
    }


def overlap(a, b):
    """Open overlap of two boxes: touching edges do not count."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(box, width, height, tolerance=1e-6):
    sides = [side for side, touches in (("west", box[0] <= tolerance), ("east", box[2] >= width - tolerance),
                                         ("south", box[1] <= tolerance), ("north", box[3] >= height - tolerance)) if touches]
    return sides


def check_lef(lef):
    width, height = lef["size"] or (0, 0)
    check("lef/macro", lef["name"] == TOP and lef["class"] == "BLOCK" and lef["size"] and lef["origin"] == (0.0, 0.0),
          f"MACRO {lef['name']}, CLASS {lef['class']}, SIZE {width} BY {height}, ORIGIN {lef['origin']}")
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    wrong = []
    for name, pin in sorted(signal.items()):
        if len(pin["shapes"]) != 1:
            wrong.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        sides = side_of(box, width, height)
        if layer not in SIGNAL_PIN_LAYERS:
            wrong.append(f"{name} on {layer}")
        if len(sides) != 1:
            wrong.append(f"{name} touches {sides or 'no edge'}")
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            wrong.append(f"{name} outside the outline")
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            wrong.append(f"{name} is {pin['direction']}")
    check("lef/signal_pins", signal and not wrong,
          f"{len(signal)} signal pins, each one shape on one edge on {'/'.join(SIGNAL_PIN_LAYERS)}"
          + (f"; {'; '.join(wrong[:8])}" + (f" and {len(wrong) - 8} more" if len(wrong) > 8 else "") if wrong else ""))
    kinds = {pin["use"] for pin in supply.values()}
    layers = {layer for pin in supply.values() for layer, _ in pin["shapes"]}
    check("lef/supply_pins", kinds == {"POWER", "GROUND"} and layers == set(SUPPLY_PIN_LAYERS)
          and all(pin["shapes"] for pin in supply.values()),
          ", ".join(f"{name} {pin['use']} {len(pin['shapes'])} shapes on {'/'.join(sorted({l for l, _ in pin['shapes']}))}"
                    for name, pin in sorted(supply.items())) or "no supply pin")
    obs_layers = sorted({layer for layer, _ in lef["obs"]}, key=lambda layer: (layer not in OBS_LAYERS, layer))
    check("lef/obstruction_layers", set(obs_layers) == set(OBS_LAYERS), f"OBS on {', '.join(obs_layers) or 'no layer'}"
          f" (wanted {', '.join(OBS_LAYERS)})")
    covered, blocked = [], []
    for layer in OBS_LAYERS:
        boxes = [box for obs_layer, box in lef["obs"] if obs_layer == layer]
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        covered.append(f"{layer} {100 * area / (width * height):.2f}%" if width and height else f"{layer} ?")
        if width and height and area < 0.99 * width * height:
            blocked.append(f"{layer} covers {100 * area / (width * height):.2f}% of the outline")
        for name, pin in signal.items():
            for pin_layer, pin_box in pin["shapes"]:
                if pin_layer == layer and any(overlap(pin_box, box) for box in boxes):
                    blocked.append(f"{name} lies under the {layer} obstruction")
    check("lef/obstructions", not blocked, f"outline covered: {', '.join(covered)}; every signal pin clear of its "
          f"layer's obstruction" if not blocked else "; ".join(blocked[:6]) + (f" and {len(blocked) - 6} more" if len(blocked) > 6 else ""))
    on_chip = [f"pin {name}" for name, pin in lef["pins"].items() for layer, _ in pin["shapes"] if layer in CHIP_LAYERS]
    on_chip += [f"OBS on {layer}" for layer, _ in lef["obs"] if layer in CHIP_LAYERS]
    check("lef/topmetal2", not on_chip, "nothing on " + "/".join(CHIP_LAYERS) if not on_chip else ", ".join(on_chip[:6]))
    return signal, supply


def shapes_text(shapes):
    layer, box = shapes[0]
    first = f"{layer} ({' '.join(str(value) for value in box)})"
    return first if len(shapes) == 1 else f"{len(shapes)} shapes such as {first}"


def pin_differences(pins, reference):
    """[(pin, what differs)] in name order, over the pins of either LEF."""
    found = []
    for name in sorted(set(pins) | set(reference)):
        if name not in reference:
            found.append((name, "not in the reference"))
            continue
        if name not in pins:
            found.append((name, "only in the reference"))
            continue
        pin, wanted = pins[name], reference[name]
        what = [f"{key.upper()} {pin[key]} where the reference has {wanted[key]}"
                for key in ("direction", "use") if pin[key] != wanted[key]]
        shapes, wanted_shapes = set(pin["shapes"]), set(wanted["shapes"])
        extra, lost = sorted(shapes - wanted_shapes), sorted(wanted_shapes - shapes)
        if extra and lost:
            what.append(f"{shapes_text(extra)} where the reference has {shapes_text(lost)}")
        elif extra:
            what.append(f"{shapes_text(extra)} that the reference lacks")
        elif lost:
            what.append(f"lacks the reference's {shapes_text(lost)}")
        if what:
            found.append((name, ", ".join(what)))
    return found


def check_reference_lef(lef, path):
    if not lef:
        raise CannotRun("the views' LEF is missing or unread")
    reference = read_lef(path)
    differences = pin_differences(lef["pins"], reference["pins"])
    names = set(lef["pins"]) | set(reference["pins"])
    supply = [name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    return check("lef/pins_as_reference", not differences,
                 f"{len(lef['pins'])} pins ({len(lef['pins']) - len(supply)} signal, {len(supply)} supply) and their "
                 f"{shapes} port shapes, each with the DIRECTION, USE and shapes of {path}" if not differences else
                 f"{len(differences)} of {len(names)} pins differ from {path}: "
                 + "; ".join(f"{name} {what}" for name, what in differences[:6])
                 + (f" and {len(differences) - 6} more" if len(differences) > 6 else ""))


# ---------------------------------------------------------------- GDS


def layer_map(path):
    """{(layer name, purpose): (number, datatype)} from the kit's stream map, purposes NET, PIN and NAME."""
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, number, datatype = words
        if name == "NAME":
            found[(purposes.split("/")[0], "NAME")] = (int(number), int(datatype))
        elif name == "DIEAREA":
            found[("DIEAREA", "ALL")] = (int(number), int(datatype))
        else:
            for purpose in purposes.split(","):
                found.setdefault((name, purpose), (int(number), int(datatype)))
            if purposes == "PIN,LEFPIN":
                found[(name, "PIN")] = (int(number), int(datatype))
    return found


def check_gds(path, lef, signal, supply, stream_map):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    check("gds/top_cell", len(tops) == 1 and tops[0].name == lef["name"],
          f"top cells {[top.name for top in tops]}, LEF macro {lef['name']}")
    if not tops:
        return
    top = tops[0]
    dbu = layout.dbu
    width, height = lef["size"]
    wanted = (0, 0, round(width / dbu), round(height / dbu))
    box = top.bbox()
    got = (box.left, box.bottom, box.right, box.top)
    check("gds/outline", got == wanted, f"bounding box {tuple(value * dbu for value in got)} µm, LEF SIZE {width} BY {height}")
    die = stream_map.get(("DIEAREA", "ALL"))
    if die:
        index = layout.find_layer(*die)
        boxes = [shape.bbox() for shape in top.shapes(index).each()] if index is not None else []
        check("gds/boundary", [(b.left, b.bottom, b.right, b.top) for b in boxes] == [wanted],
              f"{len(boxes)} shape(s) on {die[0]}/{die[1]} (DIEAREA), {'equal to' if [(b.left, b.bottom, b.right, b.top) for b in boxes] == [wanted] else 'not'} the LEF SIZE")

    def shapes(layer, purpose):
        number = stream_map.get((layer, purpose))
        if not number:
            return None
        index = layout.find_layer(*number)
        return [] if index is None else list(top.shapes(index).each())

    missing_shape, missing_label, counted = [], [], 0
    labels_seen = {}
    for name, pin in sorted({**signal, **supply}.items()):
        labelled = False
        for layer, lef_box in pin["shapes"]:
            counted += 1
            pin_shapes = shapes(layer, "PIN")
            if pin_shapes is None:
                missing_shape.append(f"{name}: no pin layer for {layer} in the map")
                continue
            target = kdb.Box(*(round(value / dbu) for value in lef_box))
            if not any(shape.bbox() == target for shape in pin_shapes if not shape.is_text()):
                missing_shape.append(f"{name} on {layer} at {lef_box}")
            texts = shapes(layer, "NAME") or []
            if any(shape.is_text() and shape.text.string == name and target.contains(shape.text.trans.disp.to_p())
                   for shape in texts):
                labelled = True
        if not labelled:
            missing_label.append(name)
    check("gds/pin_shapes", not missing_shape, f"{counted} LEF pin shapes, each drawn on its layer's pin purpose"
          if not missing_shape else f"{len(missing_shape)} missing: {'; '.join(missing_shape[:6])}")
    check("gds/pin_labels", not missing_label, f"{len(signal) + len(supply)} pins, each labelled on its pin shape"
          if not missing_label else f"{len(missing_label)} without a label on a pin shape: {', '.join(missing_label[:8])}")
    extra = set()
    for (layer, purpose), number in stream_map.items():
        if purpose != "NAME":
            continue
        index = layout.find_layer(*number)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text() and shape.text.string not in lef["pins"]:
                extra.add(shape.text.string)
    check("gds/no_other_labels", not extra, "no pin label that the LEF lacks" if not extra else f"labels not in the LEF: {sorted(extra)[:8]}")
    # every datatype of the chip's layers, anywhere in the hierarchy
    numbers = {stream_map[key][0] for key in stream_map if key[0] in CHIP_LAYERS}
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in numbers:
            count = sum(1 for _ in top.begin_shapes_rec(index).each())
            if count:
                found[f"{info.layer}/{info.datatype}"] = count
    check("gds/topmetal2", not found, f"no shape on layers {sorted(numbers)} ({'/'.join(CHIP_LAYERS)}) in any cell"
          if not found else f"shapes on {found}")


# ---------------------------------------------------------------- netlist


def netlist_ports(path):
    """{bit name: direction} of the top module's ports, from its declarations."""
    text = path.read_text()
    module = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise CannotRun(f"{path}: no module {TOP}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 module[2], re.M):
        for name in names.replace(",", " ").split():
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports, module[1]


def wrapper(path, ports, header):
    """A one-instance netlist around the block, its ports named as the block's."""
    buses = {}
    for bit, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        name, index = (match[1], int(match[2])) if match else (bit, None)
        entry = buses.setdefault(name, [direction, set()])
        if index is not None:
            entry[1].add(index)
    lines = [f"module {TOP}_wrapper ({', '.join(buses)});"]
    for name, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {TOP} u_{TOP} ({', '.join(f'.{name}({name})' for name in buses)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------- Liberty


def group_end(text, start):
    """The index of the brace that closes the group whose body starts at start."""
    depth = 1
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match[0] == "{" else -1
        if not depth:
            return match.start()
    raise CannotRun("a Liberty group without its closing brace")


def read_liberty(path):
    """Library name, nominal voltage and temperature, area, and each pin: direction, whether a
    clock or a pg_pin, and its arcs [(related pin, timing type, [values])]."""
    text = path.read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    voltage = re.search(r"\bnom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"\bnom_temperature\s*:\s*([-\d.]+)", text)
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
    area = re.search(r"\barea\s*:\s*([\d.]+)", text[cell.end():]) if cell else None
    pins = {}
    # each pin group, bus members included, found by brace matching
    for match in re.finditer(r"\b(pin|pg_pin)\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", text):
        body = text[match.end():group_end(text, match.end())]
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = body[timing.end():group_end(body, timing.end())]
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            values = [float(value) for block in re.findall(r"values\s*\(\s*\"([^\)]*)\"\s*\)", group)
                      for value in block.replace("\"", "").split(",")]
            arcs.append((related[1] if related else None, kind[1] if kind else "combinational", values))
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        pins[match[2]] = {
            "pg": match[1] == "pg_pin",
            "pg_type": (re.search(r"pg_type\s*:\s*(\w+)", body) or [None, None])[1],
            "direction": direction[1] if direction else None,
            "clock": bool(re.search(r"\bclock\s*:\s*true", body)),
            "arcs": arcs,
        }
    return {
        "library": library[1] if library else None,
        "voltage": float(voltage[1]) if voltage else None,
        "temperature": float(temperature[1]) if temperature else None,
        "cell": cell[1] if cell else None,
        "area": float(area[1]) if area else None,
        "pins": pins,
    }


def kit_file(name):
    """A file that flow/config.tcl names in its kit array."""
    return Path(subprocess.run(["tclsh"], input=f"source flow/config.tcl\nputs $kit({name})\n", text=True,
                               capture_output=True, cwd=ROOT, check=True).stdout.strip())


def kit_corner(corner):
    """Nominal voltage and temperature of the kit's standard-cell Liberty at the corner."""
    path = subprocess.run(["tclsh"], input=f"source flow/config.tcl\nputs $kit({corner}_lib)\n", text=True,
                          capture_output=True, cwd=ROOT, check=True).stdout.strip()
    head = Path(path).read_text(errors="replace")[:20000]
    return (float(re.search(r"\bnom_voltage\s*:\s*([-\d.]+)", head)[1]),
            float(re.search(r"\bnom_temperature\s*:\s*([-\d.]+)", head)[1]), Path(path).name)


def sdc_port_clocks(path):
    """{port: {'input'|'output': set of clocks}} of the SDC's set_input_delay and set_output_delay,
    and the ports held by set_case_analysis."""
    text = path.read_text().replace("\\\n", " ")
    found, constant = {}, set()
    for command, clock, port in re.findall(
            r"^(set_input_delay|set_output_delay)\b.*?-clock \[get_clocks \{(\w+)\}\].*?\[get_ports \{([^\}]+)\}\]\s*$", text, re.M):
        found.setdefault(port, {}).setdefault("input" if command == "set_input_delay" else "output", set()).add(clock)
    for port in re.findall(r"^set_case_analysis\s+\S+\s+\[get_ports \{([^\}]+)\}\]", text, re.M):
        constant.add(port)
    return found, constant


def model_name(mode, corner, kind):
    return f"chert_ct_{'shift_' if mode == 'shift' else ''}{corner}{'_min' if kind == 'min' else ''}"


def check_liberty(models, lef, signal, sdc):
    """models {(mode, corner, kind): model}; sdc {mode: (ports, constant)}."""
    kits = {corner: kit_corner(corner) for corner in CORNERS}
    for (mode, corner, kind), model in sorted(models.items()):
        label = f"lib/{model_name(mode, corner, kind)}"
        voltage, temperature, kit_lib = kits[corner]
        check(f"{label}/corner", model["library"] == model_name(mode, corner, kind) and model["cell"] == TOP
              and model["voltage"] == voltage and model["temperature"] == temperature,
              f"library {model['library']}, cell {model['cell']}, {model['voltage']} V, {model['temperature']} C"
              f" (the kit's {kit_lib}: {voltage} V, {temperature} C)")
        width, height = lef["size"]
        pg = {name for name, pin in model["pins"].items() if pin["pg"]}
        pins = {name for name, pin in model["pins"].items() if not pin["pg"]}
        lef_supply = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        directions = [name for name in signal if name in model["pins"]
                      and (model["pins"][name]["direction"] or "").upper() != signal[name]["direction"]]
        check(f"{label}/pins", pins == set(signal) and pg == lef_supply and not directions
              and abs((model["area"] or 0) - width * height) < 0.01,
              f"{len(pins)} pins and pg_pins {sorted(pg)} against the LEF's {len(signal)} and {sorted(lef_supply)}"
              + (f", missing {sorted(set(signal) - pins)[:6]}" if set(signal) - pins else "")
              + (f", extra {sorted(pins - set(signal))[:6]}" if pins - set(signal) else "")
              + (f", direction differs on {directions[:6]}" if directions else "")
              + f"; area {model['area']} (outline {width * height:.3f})")
        sdc_ports, constant = sdc[mode]
        if mode == "shift":
            constant = constant - set(SHIFT_FREE)
        missing = []
        for port, sides in sorted(sdc_ports.items()):
            if port in constant:
                continue
            arcs = model["pins"].get(port, {"arcs": []})["arcs"]
            for clock in sides.get("input", ()):
                kinds = {arc_kind for related, arc_kind, _ in arcs if related == clock}
                if not {"setup_rising", "hold_rising"} <= kinds:
                    missing.append(f"{port} setup/hold to {clock}")
            for clock in sides.get("output", ()):
                if not any(related == clock and arc_kind == "rising_edge" for related, arc_kind, _ in arcs):
                    missing.append(f"{port} from {clock}")
        arced = {port for port in sdc_ports if port not in constant}
        unconstrained = sorted(name for name in signal if name not in CLOCKS and name not in sdc_ports and name not in constant)
        check(f"{label}/port_arcs", not missing and not unconstrained,
              f"{len(arced)} ports with a delay in the {mode} SDC, each with its arcs relative to "
              f"{' or '.join(CLOCKS)} in the model" if not missing and not unconstrained else
              "; ".join(missing[:8]) + (f", ports with no delay in the SDC: {unconstrained[:8]}" if unconstrained else ""))
        trees = {clock: {arc_kind: values for related, arc_kind, values in model["pins"].get(clock, {"arcs": []})["arcs"]
                         if arc_kind in ("min_clock_tree_path", "max_clock_tree_path")} for clock in CLOCKS}
        check(f"{label}/clock_pins", all(model["pins"].get(clock, {}).get("clock") and len(trees[clock]) == 2
                                         for clock in CLOCKS),
              ", ".join(f"{clock} insertion {min(trees[clock].get('min_clock_tree_path', [0])):.3f} to "
                        f"{max(trees[clock].get('max_clock_tree_path', [0])):.3f} ns" for clock in CLOCKS))

    def arcs_of(model):
        return {(name, related, arc_kind): values for name, pin in model["pins"].items()
                for related, arc_kind, values in pin["arcs"]}

    for mode in MODES:
        # slow slower than fast: every delay arc, and the clock insertion, larger at the slow corner
        for kind in ("late", "min"):
            slow, fast = models.get((mode, "slow", kind)), models.get((mode, "fast", kind))
            if not slow or not fast:
                continue
            not_slower, compared = [], 0
            fast_arcs = arcs_of(fast)
            for (name, related, arc_kind), values in arcs_of(slow).items():
                if arc_kind not in ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path", "combinational"):
                    continue
                other = fast_arcs.get((name, related, arc_kind))
                if not other or len(other) != len(values):
                    not_slower.append(f"{name} {arc_kind} missing at fast")
                    continue
                compared += 1
                if not all(s > f for s, f in zip(values, other)):
                    not_slower.append(f"{name} {arc_kind} from {related}")
            check(f"lib/{mode}/{kind}/slow_slower_than_fast", compared and not not_slower,
                  f"{compared} delay arcs, every value larger at the slow corner" if compared and not not_slower else
                  f"{len(not_slower)} of {compared} arcs not slower at slow: {', '.join(not_slower[:6])}")
        # the pair: the early model is the late one but for its clock-to-output arcs, each no later
        for corner in CORNERS:
            late, early = models.get((mode, corner, "late")), models.get((mode, corner, "min"))
            if not late or not early:
                continue
            late_arcs, early_arcs = arcs_of(late), arcs_of(early)
            faults, outputs = [], 0
            for key in sorted(set(late_arcs) | set(early_arcs)):
                if key not in late_arcs or key not in early_arcs:
                    faults.append(f"{key[0]} {key[2]} from {key[1]} in one model only")
                elif key[2] in ("rising_edge", "falling_edge"):
                    outputs += 1
                    if not all(e <= l for e, l in zip(early_arcs[key], late_arcs[key])):
                        faults.append(f"{key[0]} from {key[1]} later in the early model")
                elif early_arcs[key] != late_arcs[key]:
                    faults.append(f"{key[0]} {key[2]} from {key[1]} differs")
            check(f"lib/{mode}/{corner}/pair", outputs and not faults,
                  f"{model_name(mode, corner, 'min')} equals {model_name(mode, corner, 'late')} but for its {outputs} "
                  f"clock-to-output arcs, each no later" if not faults else f"{len(faults)} faults: {'; '.join(faults[:6])}")


# ---------------------------------------------------------------- timing sessions


def session(tool, step, corner, out, env, timeout=1200):
    """Runs readback.tcl; returns its facts [(name, [words])]; a session that stops raises."""
    log = out / f"{step}_{corner}_{env.get('MODE', 'func')}.log"
    threads = os.environ.get("FLOW_THREADS", "4")
    command = {"openroad": ["openroad", "-no_init", "-exit", "-threads", threads],
               "sta": ["sta", "-no_init", "-no_splash", "-exit", "-threads", threads]}[tool]
    started = time.time()
    try:
        run = subprocess.run(command + ["tests/handoff/readback.tcl"], cwd=ROOT, capture_output=True, text=True,
                             timeout=timeout, env={**os.environ, "STEP": step, "CORNER": corner, **env})
    except FileNotFoundError:
        raise CannotRun(f"no {tool} on the path")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{step} at {corner} ran out of time ({timeout} s)")
    log.write_text(run.stdout + run.stderr)
    facts = [(line.split()[1], line.split()[2:]) for line in run.stdout.splitlines() if line.startswith("FACT ")]
    errors = re.findall(r"^(?:Error|\[ERROR[^\]]*\])[^\n]*", run.stdout + run.stderr, re.M)
    if run.returncode or errors or not any(name == "done" for name, _ in facts):
        raise CannotRun(f"{step} at {corner} stopped (exit {run.returncode}): {'; '.join(errors[:3]) or 'no done'}, see {log}")
    print(f"   {step} at {corner} ({env.get('MODE', 'func')}): {time.time() - started:.0f} s, log {log}", flush=True)
    return facts


def model_sdc(source, target, arrivals, free=()):
    """The written SDC for the wrapper. A port delay that counts from a register's clock pin inside
    the block (-reference_pin) counts from the wrapper's clock port instead, shifted by that pin's
    clock arrival in the flat timing of the same corner (arrivals: {pin: {'min': early, 'max': late}}):
    the early arrival for a -min delay and the late one for a -max delay, which is how the flat
    timing takes them, outputs included. current_design names the block, so it is left out, and so is the case
    analysis of the ports in free, which the shift models leave free. The model already
    holds the block's derates, so the wrapper's derates are set to 1 on the instance, as the level
    above must do too."""
    rewritten = []
    for line in source.read_text().splitlines():
        if line.startswith("current_design"):
            continue
        held = re.match(r"^set_case_analysis\s+\S+\s+\[get_ports \{?(\w+)\}?\]\s*$", line)
        if held and held[1] in free:
            continue
        match = re.match(r"^(set_input_delay|set_output_delay) ([-\d.]+) (-clock \[get_clocks \{\w+\}\] (-min|-max).*?) "
                         r"-reference_pin \[get_pins \{([^\}]+)\}\](.*)$", line)
        if match:
            command, delay, middle, side, pin, rest = match.groups()
            if pin not in arrivals:
                raise CannotRun(f"no flat arrival of the reference pin {pin}")
            arrival = arrivals[pin]["min" if side == "-min" else "max"]
            shift = arrival if command == "set_input_delay" else -arrival
            line = f"{command} {float(delay) + shift:.4f} {middle}{rest}"
        elif "-reference_pin" in line:
            raise CannotRun(f"{source}: a -reference_pin line of another form: {line[:120]}")
        rewritten.append(line)
    rewritten += [f"# the model holds the block's own derates",
                  f"set_timing_derate -cell_delay -early 1.0 [get_cells u_{TOP}]",
                  f"set_timing_derate -cell_delay -late 1.0 [get_cells u_{TOP}]"]
    target.write_text("\n".join(rewritten) + "\n")


def values(facts, name):
    return [words for fact, words in facts if fact == name]


def slacks(facts):
    """{(side, port, clock): slack} of the paths between a port and one clock's registers; a port
    without any path has clock '-' and slack None."""
    return {(side, port, clock): None if value == "none" else float(value)
            for side, port, clock, value in values(facts, "slack")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--views", default="build/handoff")
    parser.add_argument("--db", default="build/flow/final.odb")
    parser.add_argument("--out", default="build/handoff_check/handoff")
    parser.add_argument("--map", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    parser.add_argument("--reference-lef", help="a LEF whose pins the views' LEF must equal")
    args = parser.parse_args()
    views = Path(args.views).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    facts_out = {"views": str(views), "db": str(args.db)}

    def step(name, function, *arguments):
        try:
            return function(*arguments)
        except CannotRun as error:
            check(name, False, f"cannot run: {error}")
        except Exception as error:  # a check that cannot run fails
            check(name, False, f"cannot run: {type(error).__name__}: {error}")
        return None

    missing = [name for name in VIEWS.values() if not (views / name).is_file() or not (views / name).stat().st_size]
    check("views", not missing, f"{len(VIEWS)} views in {views}" if not missing else f"missing or empty: {missing}")

    lef = step("lef", read_lef, views / VIEWS["lef"]) if (views / VIEWS["lef"]).is_file() else None
    signal = supply = None
    if lef:
        signal, supply = step("lef", check_lef, lef) or (None, None)
        facts_out["lef"] = lef
    if args.reference_lef is not None:
        step("lef/pins_as_reference", check_reference_lef, lef, Path(args.reference_lef))
    if lef and signal is not None and (views / VIEWS["gds"]).is_file():
        step("gds", check_gds, views / VIEWS["gds"], lef, signal, supply, layer_map(args.map))

    ports = header = None
    if (views / VIEWS["netlist"]).is_file():
        parsed = step("netlist", netlist_ports, views / VIEWS["netlist"])
        if parsed:
            ports, header = parsed
            if signal is not None:
                wrong = sorted(name for name in set(ports) | set(signal)
                               if ports.get(name, "").upper() != (signal.get(name) or {}).get("direction"))
                check("netlist/ports", not wrong, f"{len(ports)} port bits, each a LEF pin of the same direction"
                      if not wrong else f"{len(wrong)} differ from the LEF: {wrong[:8]}")

    sdc = {}
    for mode in MODES:
        if (views / VIEWS[f"sdc_{mode}"]).is_file():
            sdc[mode] = sdc_port_clocks(views / VIEWS[f"sdc_{mode}"])
    models = {}
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("late", "min"):
                path = views / VIEWS[f"lib_{mode}_{corner}" + ("_min" if kind == "min" else "")]
                if path.is_file():
                    models[(mode, corner, kind)] = step(f"lib/{path.stem}", read_liberty, path)
    if lef and signal is not None and len(sdc) == len(MODES) and all(models.values()) and len(models) == 8:
        step("lib", check_liberty, models, lef, signal, sdc)
        facts_out["liberty"] = {model_name(*key): {name: pin for name, pin in model["pins"].items() if name in CLOCKS or pin["pg"]}
                                for key, model in models.items()}
    else:
        check("lib", False, "cannot run: a Liberty model, the LEF or an SDC is missing or unread")

    # structure: antenna data, the netlists for LVS, the scan chains
    flow = Path(args.db).resolve().parent
    netlist = None
    if (views / VIEWS["netlist"]).is_file():
        netlist = step("netlist/read", structure.read_verilog, views / VIEWS["netlist"])
    masters = step("kit/lef", lambda: structure.read_masters(structure.kit_lefs()))
    if lef and signal is not None and netlist and masters:
        step("lef/antenna", structure.check_antenna, check, lef, signal, netlist, masters)
        step("lef/antenna_metal", structure.check_antenna_metal, check, signal, flow / "final.def", kit_file("tech_lef"))
    else:
        check("lef/antenna", False, "cannot run: no LEF, netlist or kit LEF read")
    if netlist and masters:
        powered = step("netlist/pg", structure.read_verilog, views / VIEWS["netlist_pg"])
        if powered:
            step("netlist/pg", structure.check_powered_netlist, check, netlist, powered, masters, "pg")
        subcircuits = step("kit/cdl", lambda: structure.read_cdl_pins(structure.kit_cdls()))
        cdl = step("netlist/cdl", structure.read_cdl, views / VIEWS["cdl"], subcircuits) if subcircuits else None
        if cdl:
            cdl["ports"] = {name: "inout" for name in cdl["order"]}
            step("netlist/cdl", structure.check_powered_netlist, check, netlist, cdl, masters, "cdl")
            order = list(lef["pins"]) if lef else []
            check("netlist/cdl_pins", cdl["order"] == order,
                  f"the subcircuit's {len(order)} pins in the LEF's order ({', '.join(order[:3])} ... {', '.join(order[-3:])})"
                  if cdl["order"] == order else f"pins of .SUBCKT chert_ct differ from the LEF's order: "
                  f"first difference at {next((n for n, (a, b) in enumerate(zip(cdl['order'], order)) if a != b), min(len(order), len(cdl['order'])))}")
    else:
        check("netlist/pg", False, "cannot run: no netlist or kit LEF read")
    if netlist and (views / VIEWS["scan"]).is_file() and (views / VIEWS["sdc_shift"]).is_file():
        step("scan/chains", structure.check_scan, check, views / VIEWS["scan"], flow / "scan_chains.txt",
             views / VIEWS["sdc_shift"], netlist)
    else:
        check("scan/chains", False, "cannot run: no scan view, shift SDC or netlist")

    # SPEF: the corners' capacitance against each other, as sign-off spreads one extraction
    totals = {}
    for corner in CORNERS:
        path = views / VIEWS[f"spef_{corner}"]
        if path.is_file():
            head = path.read_text(errors="replace")[:4000] if path.stat().st_size else ""
            unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(\w+)", head, re.M)
            scale = float(unit[1]) * {"PF": 1.0, "FF": 1e-3}.get(unit[2].upper(), float("nan")) if unit else float("nan")
            with path.open() as handle:
                totals[corner] = scale * sum(float(line.split()[-1]) for line in handle if line.startswith("*D_NET"))
    if len(totals) == 2 and totals["fast"] > 0:
        ratio = totals["slow"] / totals["fast"]
        wanted = CAPACITANCE_SCALE["slow"] / CAPACITANCE_SCALE["fast"]
        check("spef/corners", abs(ratio / wanted - 1) < 0.002,
              f"net capacitance {totals['slow']:.1f} pF slow, {totals['fast']:.1f} pF fast, ratio {ratio:.4f}"
              f" (sign-off's {CAPACITANCE_SCALE['slow']} to {CAPACITANCE_SCALE['fast']}: {wanted:.4f}), "
              f"nominal {totals['slow'] / CAPACITANCE_SCALE['slow']:.1f} pF")
        facts_out["spef_total_pf"] = totals

    # timing: flat on the database, flat on the netlist, and the models in their wrapper
    flat, means, arrivals = {}, {}, {}
    for mode in MODES:
        for corner in CORNERS:
            env = {"VIEWS": str(views), "DB": str(Path(args.db).resolve()), "SDC": str(views / VIEWS[f"sdc_{mode}"]),
                   "MODE": mode}
            facts = step(f"flat/{mode}/{corner}", session, "openroad", "flat", corner, out, env)
            if facts is None:
                continue
            flat[(mode, corner)] = facts
            if mode == "func":
                unannotated = sum(int(words[0]) for words in values(facts, "unannotated_drivers"))
                unloaded = sum(int(words[2]) for words in values(facts, "unannotated_drivers"))
                check(f"spef/{corner}/read", unannotated == 0, f"read_spef on {args.db}: {unannotated} drivers with a load "
                      f"unannotated ({unloaded} that drive nothing have no wire)")
            unconstrained = int(values(facts, "unconstrained_lines")[0][0])
            check(f"sdc/{mode}/{corner}", unconstrained == 0, f"the written {mode} SDC on the database: no STA warning, "
                  f"{unconstrained} lines from check_setup -unconstrained_endpoints")
            means[(mode, corner)] = {clock: float(value) for clock, value in values(facts, "mean_arrival")}
            for pin, clock, side, value in values(facts, "reference_edge"):
                arrivals.setdefault((mode, corner), {}).setdefault(pin, {})[side] = float(value)

    for corner in CORNERS:
        env = {"VIEWS": str(views), "SDC": str(views / VIEWS["sdc_func"])}
        facts = step(f"netlist/{corner}", session, "sta", "netlist", corner, out, env)
        if facts is None:
            continue
        unannotated = sum(int(words[0]) for words in values(facts, "unannotated_drivers"))
        unloaded = sum(int(words[2]) for words in values(facts, "unannotated_drivers"))
        worst = {side: float(value) for side, value in values(facts, "worst_slack")}
        check(f"netlist/{corner}", unannotated == 0,
              f"chert_ct.v linked with the kit's {corner} views: {values(facts, 'instances')[0][0]} instances, "
              f"{values(facts, 'scan_cells')[0][0]} scan flip-flops; its SPEF leaves {unannotated} drivers with a load "
              f"unannotated ({unloaded} that drive nothing); "
              f"worst slack {worst.get('max')} ns setup, {worst.get('min')} ns hold with the func SDC")
        facts_out.setdefault("netlist", {})[corner] = worst

    if ports is not None:
        wrapper(out / "wrapper.v", ports, header)
    for mode in MODES:
        sdc_ports, constant = sdc.get(mode, ({}, set()))
        free = SHIFT_FREE if mode == "shift" else ()
        for corner in CORNERS:
            label = f"model/{mode}/{corner}"
            if (mode, corner) not in arrivals or ports is None:
                check(label, False, "cannot run: no reference arrivals from the flat session or no netlist ports")
                continue
            wrapper_sdc = out / f"model_{mode}_{corner}.sdc"
            step(f"{label}/sdc", model_sdc, views / VIEWS[f"sdc_{mode}"], wrapper_sdc, arrivals[(mode, corner)], free)
            facts = step(label, session, "openroad", "model", corner, out,
                         {"VIEWS": str(views), "WRAPPER": str(out / "wrapper.v"), "SDC": str(wrapper_sdc), "MODE": mode,
                          "LATE": str(views / (model_name(mode, corner, "late") + ".lib")),
                          "EARLY": str(views / (model_name(mode, corner, "min") + ".lib"))})
            if facts is None:
                continue
            lef_pins = {words[0] for words in values(facts, "lef_pin") if words[1] not in ("POWER", "GROUND")}
            lib_pins = {words[0] for words in values(facts, "lib_pin")}
            # a bus of the Liberty model is listed beside its bits
            lib_pins -= {name for name in lib_pins if any(other.startswith(name + "[") for other in lib_pins)}
            check(f"{label}/link", lef_pins and lef_pins == lib_pins,
                  f"wrapper linked: LEF master {values(facts, 'lef_master')[0]}, Liberty cell {values(facts, 'model_cell')[0]}, "
                  f"{len(lef_pins)} LEF signal pins, {len(lib_pins)} Liberty pins"
                  + (f", differing {sorted(lef_pins ^ lib_pins)[:8]}" if lef_pins != lib_pins else ""))
            clocks = {words[0]: words[1:] for words in values(facts, "clock_at_pin")}
            starts = {words[0]: words[1:] for words in values(facts, "output_start")}
            bad_starts = sorted(port for port, (pin, clock) in starts.items()
                                if not pin.startswith(f"u_{TOP}/") or clock not in sdc_ports.get(port, {}).get("output", ()))
            outputs = [name for name, direction in ports.items() if direction == "output"]
            check(f"{label}/clocks", all(clocks.get(clock, [None])[0] == clock and clocks[clock][-1] == "1" for clock in CLOCKS)
                  and not bad_starts and len(starts) == len(outputs),
                  f"clk and ring_clk propagated to the model's pins ({clocks}); {len(starts)} of {len(outputs)} outputs "
                  f"launched at the model by the clock of their SDC delay" + (f", others: {bad_starts[:6]}" if bad_starts else ""))
            model_slacks = slacks(facts)
            unconstrained = int(values(facts, "unconstrained_lines")[0][0])
            held = set(constant) - set(free)
            loose = sorted(port for (side, port, clock), value in model_slacks.items()
                           if side == "max" and value is None and port not in CLOCKS and port not in held)
            check(f"{label}/constrained", unconstrained == 0 and not loose,
                  f"every port but the clocks{' and ' + str(sorted(held)) if held else ''} has a timed path through the "
                  f"model; check_setup -unconstrained_endpoints clean" if unconstrained == 0 and not loose else
                  f"{unconstrained} check_setup lines; ports without a timed path: {loose[:8]}")
            # the models' port slacks beside the flat block's, on the paths between each port and
            # the registers of the clock of its SDC delay. Paths to the other clock's registers are
            # left out: the block bounds those crossings with set_max_delay -ignore_clock_latency,
            # which the model does not carry.
            flat_slacks = slacks(flat.get((mode, corner), []))
            groups, compared = {}, set()
            for (side, port, clock), value in model_slacks.items():
                own = set().union(*(sdc_ports.get(port, {}).values() or [set()]))
                other = flat_slacks.get((side, port, clock))
                if value is None or other is None or clock not in own:
                    continue
                compared.add(port)
                kind = f"{'input' if ports.get(port) == 'input' else 'output'} {'setup' if side == 'max' else 'hold'}"
                groups.setdefault(kind, []).append((value - other, port, value, other))
            excepted = {port for (_, port, _) in model_slacks if port not in compared and port not in CLOCKS}
            summary = {}
            for kind, found in sorted(groups.items()):
                low, high = min(found), max(found)
                summary[kind] = {"model_minus_flat_ns": [round(low[0], 3), round(high[0], 3)], "at": [low[1], high[1]],
                                 "worst_model_ns": round(min(v for _, _, v, _ in found), 3),
                                 "worst_flat_ns": round(min(o for _, _, _, o in found), 3), "ports": len(found)}
                print(f"   {label} {kind}: model minus flat {low[0]:+.3f} ({low[1]}) to {high[0]:+.3f} ns ({high[1]}); "
                      f"worst {summary[kind]['worst_model_ns']:.3f} ns in the model, {summary[kind]['worst_flat_ns']:.3f} ns flat",
                      flush=True)
            facts_out.setdefault("model", {}).setdefault(mode, {})[corner] = {
                "comparison": summary, "left_out": sorted(excepted), "arrivals_ns": arrivals[(mode, corner)],
                "ports": {f"{kind} {port}": [round(model, 4), round(other, 4)]
                          for kind, found in groups.items() for _, port, model, other in found}}
            optimistic = sorted((difference, kind, port) for kind in JUDGED_KINDS for difference, port, _, _ in groups.get(kind, [])
                                if difference > MODEL_OPTIMISM_NS)
            missing = [kind for kind in JUDGED_KINDS if not groups.get(kind)]
            check(f"{label}/optimism", not optimistic and not missing,
                  f"model minus flat at most +{MODEL_OPTIMISM_NS} ns in every kind: "
                  + ", ".join(f"{kind} up to {summary[kind]['model_minus_flat_ns'][1]:+.3f}" for kind in JUDGED_KINDS if kind in summary)
                  + f"; left out {sorted(excepted)}"
                  if not optimistic and not missing else
                  (f"no ports compared for {missing}; " if missing else "")
                  + f"{len(optimistic)} more optimistic than +{MODEL_OPTIMISM_NS} ns: "
                  + ", ".join(f"{port} {kind} {difference:+.3f}" for difference, kind, port in optimistic[::-1][:6]))

    # facts for the integration manual
    for (mode, corner), facts in flat.items():
        if mode != "func":
            facts_out.setdefault("shift_port_slacks", {})[corner] = {
                f"{side} {port} {clock}": value for (side, port, clock), value in slacks(facts).items()}
            continue
        registers = {}
        for name, clock, value in values(facts, "port_register"):
            registers.setdefault(clock, []).append(float(value))
        facts_out.setdefault("clocks", {})[corner] = {
            clock: {"mean_ns": means[(mode, corner)].get(clock), "port_registers": len(found),
                    "port_min_ns": min(found), "port_max_ns": max(found)}
            for clock, found in registers.items()}
        facts_out.setdefault("port_slacks", {})[corner] = {f"{side} {port} {clock}": value
                                                           for (side, port, clock), value in slacks(facts).items()}
    (out / "facts.json").write_text(json.dumps(facts_out, indent=1, default=list))

    failed = [name for name, passed, _ in results if not passed]
    if failed:
        print(f"FAIL handoff_check: {len(failed)} of {len(results)} checks failed ({', '.join(failed)}), views {views}")
        return 1
    print(f"PASS handoff_check: {len(results)} checks on {views}, facts in {out / 'facts.json'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
