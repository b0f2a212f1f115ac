"""Structural read-back of the hand-off: antenna data against the netlist, the kit's LEF and the DEF,
the netlists for chip LVS against the scan-inserted netlist, and the scan chains against the chain
file of the scan shift simulation. Used by readback.py, whose check() and CannotRun it takes."""

import os
import re
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
FILL_CELLS = ("sg13g2_fill_",)
SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}
# LEF figures are written to four decimals
AREA_TOLERANCE = 0.0005
AREA_RELATIVE = 0.001


class CannotRun(Exception):
    pass


def close(a, b):
    return abs(a - b) <= max(AREA_TOLERANCE, AREA_RELATIVE * max(abs(a), abs(b)))


# ---------------------------------------------------------------- kit views


def kit_lefs():
    files = [KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"] + [KIT / "sg13g2_sram" / "lef" / f"{name}.lef" for name in SRAMS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CannotRun(f"no kit LEF {missing}")
    return files


def read_masters(files):
    """{master: {pin: {direction, use, gate, diffusion}}} from LEF MACRO sections."""
    masters = {}
    for path in files:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                pins[pin] = {
                    "direction": direction[1] if direction else None,
                    "use": use[1] if use else "SIGNAL",
                    "gate": sum(float(value) for value in re.findall(r"\bANTENNAGATEAREA\s+([\d.eE+-]+)", pin_body)),
                    "diffusion": sum(float(value) for value in re.findall(r"\bANTENNADIFFAREA\s+([\d.eE+-]+)", pin_body)),
                }
            masters[name] = pins
    return masters


def read_cdl_pins(files):
    """{subcircuit: [pin]} of the .SUBCKT lines, continuation lines joined."""
    found = {}
    for path in files:
        text = Path(path).read_text().replace("\n+", " ")
        for name, pins in re.findall(r"^\.SUBCKT\s+(\S+)\s+([^\n]*)$", text, re.M | re.I):
            found[name] = pins.split()
    return found


def kit_cdls():
    files = [KIT / "sg13g2_stdcell" / "cdl" / "sg13g2_stdcell.cdl"] + [KIT / "sg13g2_sram" / "cdl" / f"{name}.cdl" for name in SRAMS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CannotRun(f"no kit CDL {missing}")
    return files


# ---------------------------------------------------------------- Verilog


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        if match[1] is not None:
            yield ("name", match[1])
        elif match[2] is not None:
            yield ("name", match[2])
        elif match[3] is not None:
            yield ("number", match[3])
        else:
            yield ("mark", match[4])


def read_verilog(path, top="chert_ct"):
    """Ports {bit: direction}, port order, instances {name: (master, {pin: net})} and assigns of
    the top module. A net is a name, a name with its bit ('cam_data[3]') or a constant."""
    stream = list(tokens(Path(path).read_text()))
    at = 0

    def take():
        nonlocal at
        at += 1
        return stream[at - 1]

    def peek(offset=0):
        return stream[at + offset] if at + offset < len(stream) else ("end", "")

    def expression():
        kind, word = take()
        if kind == "mark" and word == "{":
            # a concatenation, most significant bit first
            items = [expression()]
            while take() == ("mark", ","):
                items.append(expression())
            return items
        if peek() == ("mark", "["):
            take()
            _, index = take()
            if take() != ("mark", "]"):
                raise CannotRun(f"{path}: a part select in a connection is not read")
            return f"{word}[{index}]"
        return word

    while at < len(stream) and not (peek() == ("name", "module") and peek(1) == ("name", top)):
        at += 1
    if at >= len(stream):
        raise CannotRun(f"{path}: no module {top}")
    at += 2
    order = []
    if take() != ("mark", "("):
        raise CannotRun(f"{path}: module {top} has no port list")
    while peek() != ("mark", ")"):
        kind, word = take()
        if kind == "name":
            order.append(word)
    take()
    take()
    ports, widths, instances, assigns = {}, {}, {}, []
    while at < len(stream):
        kind, word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            msb = lsb = None
            if peek() == ("mark", "["):
                take()
                msb = int(take()[1])
                take()
                lsb = int(take()[1])
                take()
            names = []
            while peek() != ("mark", ";"):
                kind, name = take()
                if kind == "name":
                    names.append(name)
            take()
            if word in ("input", "output", "inout"):
                for name in names:
                    if msb is None:
                        ports[name] = word
                    else:
                        widths[name] = (msb, lsb)
                        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                            ports[f"{name}[{bit}]"] = word
            continue
        if word == "assign":
            left = expression()
            take()
            right = expression()
            take()
            assigns.append((left, right))
            continue
        if kind == "name" and peek()[0] == "name" and peek(1) == ("mark", "("):
            master = word
            name = take()[1]
            take()
            pins = {}
            while peek() != ("mark", ")"):
                if take() != ("mark", "."):
                    raise CannotRun(f"{path}: instance {name} does not connect by name")
                pin = take()[1]
                take()
                net = None if peek() == ("mark", ")") else expression()
                if isinstance(net, list):
                    for index, item in enumerate(net):
                        pins[f"{pin}[{len(net) - 1 - index}]"] = item
                else:
                    pins[pin] = net
                take()
                if peek() == ("mark", ","):
                    take()
            take()
            take()
            instances[name] = (master, pins)
            continue
        raise CannotRun(f"{path}: a statement not read at '{word}'")
    bus_order = []
    for name in order:
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            bus_order += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            bus_order.append(name)
    return {"ports": ports, "order": bus_order, "instances": instances, "assigns": assigns}


def net_names(netlist):
    """Each connection's net, with assign aliases folded to one name."""
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in netlist["assigns"]:
        parent[find(left)] = find(right)
    return find


# ---------------------------------------------------------------- antenna data


def check_antenna(check, lef, signal, netlist, masters):
    """Every signal pin's antenna lines, and its gate and diffusion areas against the netlist's
    loads and drivers with the kit's figures."""
    wrong = []
    for name, pin in sorted(signal.items()):
        if pin["unparsed"]:
            wrong.append(f"{name}: antenna line not read: {pin['unparsed'][0]}")
            continue
        layer = pin["shapes"][0][0] if pin["shapes"] else None
        figures = pin["antenna"]
        if not any(kind == "PARTIALMETALAREA" and on == layer and value > 0 for kind, value, on in figures):
            wrong.append(f"{name}: no ANTENNAPARTIALMETALAREA on {layer}")
        if pin["direction"] == "INPUT" and not any(kind == "GATEAREA" and value > 0 for kind, value, _ in figures):
            wrong.append(f"{name}: input without ANTENNAGATEAREA")
        if pin["direction"] == "OUTPUT" and not any(kind == "DIFFAREA" and value > 0 for kind, value, _ in figures):
            wrong.append(f"{name}: output without ANTENNADIFFAREA")
    check("lef/antenna", signal and not wrong,
          f"{len(signal)} signal pins, each with ANTENNAPARTIALMETALAREA on its layer, ANTENNAGATEAREA on the "
          f"inputs and ANTENNADIFFAREA on the outputs" if not wrong else
          f"{len(wrong)} faults: {'; '.join(wrong[:6])}")

    find = net_names(netlist)
    on_net = {}
    for instance, (master, pins) in netlist["instances"].items():
        for pin, net in pins.items():
            if net is not None:
                on_net.setdefault(find(net), []).append((instance, master, pin))
    differ, compared, examples = [], 0, []
    for name, pin in sorted(signal.items()):
        gate = diffusion = 0.0
        for instance, master, master_pin in on_net.get(find(name), []):
            if master not in masters or master_pin not in masters[master]:
                raise CannotRun(f"no LEF pin {master}/{master_pin} in the kit's views")
            figures = masters[master][master_pin]
            if figures["direction"] == "INPUT":
                gate += figures["gate"]
            diffusion += figures["diffusion"]
        written = {kind: sum(value for k, value, _ in pin["antenna"] if k == kind) for kind in ("GATEAREA", "DIFFAREA")}
        compared += 1
        if not close(written["GATEAREA"], gate) or not close(written["DIFFAREA"], diffusion):
            differ.append(f"{name} gate {written['GATEAREA']:g}/{gate:.4f} diffusion {written['DIFFAREA']:g}/{diffusion:.4f}")
        if name in ("clk", "cam_data[0]", "scan_in[0]", "mir_valid", "scan_out[8]"):
            examples.append(f"{name} {gate:.4f}/{diffusion:.4f}")
    check("lef/antenna_netlist", compared and not differ,
          f"gate and diffusion area of all {compared} pins equal to the loads and drivers in the netlist with the "
          f"kit's LEF figures (µm², gate/diffusion: {', '.join(examples)})" if not differ else
          f"{len(differ)} pins differ (LEF/netlist): {'; '.join(differ[:6])}")


def read_def_routes(path, widths):
    """The DEF's units, its own vias {name: (layer, layer)} and its PINS and NETS sections."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    nets = re.search(r"^NETS \d+\s*;(.*?)^END NETS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not nets or not pins:
        raise CannotRun(f"{path}: no UNITS, PINS or NETS section")
    vias = {}
    section = re.search(r"^VIAS \d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section[1] if section else "", re.M | re.S):
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", body)
        drawn = [layer for layer in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", body) if layer in widths]
        if layers:
            vias[name] = (layers[1], layers[2])
        elif len(set(drawn)) == 2:
            vias[name] = tuple(dict.fromkeys(drawn))
    return int(units[1]), vias, pins[1], nets[1]


def wire_boxes(statement, widths, vias, units):
    """Boxes by layer of one DEF net's regular wiring."""
    boxes = {}
    words = re.findall(r"\(|\)|[^\s()]+", statement)
    routed = False
    layer = previous = None
    virtual = False
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("+", ";"):
            routed = words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") if word == "+" and at + 1 < len(words) else False
            at += 2 if routed else 1
            if routed:
                layer, previous = words[at], None
                at += 1
            continue
        if not routed:
            at += 1
            continue
        if word == "NEW":
            layer, previous = words[at + 1], None
            at += 2
        elif word in ("TAPER",):
            at += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
        elif word == "VIRTUAL":
            virtual = True
            at += 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[at + 2:at + 6])
            x, y = previous[:2]
            boxes.setdefault(layer, []).append((x + dx1, y + dy1, x + dx2, y + dy2))
            at += 7
        elif word == "(":
            end = words.index(")", at)
            values = words[at + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if layer not in widths:
                raise CannotRun(f"no width of layer {layer}")
            half = widths[layer] * units / 2
            extension = int(values[2]) if len(values) > 2 else half
            point = (x, y, extension)
            if previous is not None and not virtual and (x, y) != previous[:2]:
                (x1, y1, e1), (x2, y2, e2) = sorted([previous, point])
                if y1 == y2:
                    boxes.setdefault(layer, []).append((x1 - e1, y1 - half, x2 + e2, y2 + half))
                elif x1 == x2:
                    boxes.setdefault(layer, []).append((x1 - half, y1 - e1, x2 + half, y2 + e2))
                else:
                    raise CannotRun(f"a diagonal wire on {layer}")
            previous, virtual = point, False
            at = end + 1
        else:
            via = vias.get(word)
            if via is None:
                raise CannotRun(f"via {word} is in neither the DEF nor the technology LEF")
            if layer in via:
                layer = via[1] if via[0] == layer else via[0]
            at += 1
            if at < len(words) and words[at] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                at += 1
    return boxes


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def tech_layers(path):
    """Routing layer widths and each via's two routing layers, from the technology LEF."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    widths, vias, order = {}, {}, []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        order.append(name)
        if re.search(r"\bTYPE\s+ROUTING\b", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                widths[name] = float(width[1])
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        layers = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M) if layer in widths]
        if len(layers) == 2:
            vias[name] = tuple(layers)
    return widths, vias


def check_antenna_metal(check, signal, def_path, tech_lef):
    """Each signal pin's metal area by layer against its net's wires in the DEF and its LEF pin shape."""
    widths, tech_vias = tech_layers(tech_lef)
    units, vias, pins_section, section = read_def_routes(def_path, widths)
    vias = {**tech_vias, **vias}
    pin_nets = {}
    for name, net in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", pins_section, re.M):
        pin_nets[name.replace("\\", "")] = net
    statements = {}
    for statement in re.split(r"\n\s*(?=-\s)", section):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head:
            statements[head[1].replace("\\", "")] = statement[head.end():]
    differ, compared, examples = [], 0, []
    for name, pin in sorted(signal.items()):
        net = pin_nets.get(name, name).replace("\\", "")
        if net not in statements:
            raise CannotRun(f"net {net} of pin {name} is not in {def_path}")
        boxes = wire_boxes(statements[net], widths, vias, units)
        for layer, box in pin["shapes"]:
            boxes.setdefault(layer, []).append(tuple(round(value * units) for value in box))
        measured = {layer: union_area(found) / units / units for layer, found in boxes.items()}
        written = {on: value for kind, value, on in pin["antenna"] if kind == "PARTIALMETALAREA"}
        compared += 1
        for layer in sorted(set(measured) | set(written)):
            if not close(measured.get(layer, 0.0), written.get(layer, 0.0)):
                differ.append(f"{name} {layer} {written.get(layer, 0.0):g}/{measured.get(layer, 0.0):.4f}")
        if name in ("clk", "cam_data[0]", "scan_in[0]", "mir_valid", "scan_out[8]"):
            examples.append(f"{name} " + " ".join(f"{layer} {value:.3f}" for layer, value in sorted(measured.items())))
    check("lef/antenna_metal", compared and not differ,
          f"metal area by layer of all {compared} pins equal to the net's DEF wires and pin shape (µm²: "
          f"{'; '.join(examples)})" if not differ else f"{len(differ)} layers differ (LEF/DEF): {'; '.join(differ[:6])}")


# ---------------------------------------------------------------- netlists for LVS


def check_powered_netlist(check, reference, powered, masters, label):
    """The netlist with supply pins against the scan-inserted one: the same ports and instances,
    the same signal nets on each pin, and every supply pin of every instance on its supply net."""
    find_reference = net_names(reference)
    find_powered = net_names(powered)
    faults = []
    wanted_ports = dict(reference["ports"])
    extra_ports = {name: direction for name, direction in powered["ports"].items() if name not in wanted_ports}
    missing_ports = sorted(set(wanted_ports) - set(powered["ports"]))
    if missing_ports or set(extra_ports) - set(SUPPLY_NETS.values()):
        faults.append(f"ports differ: missing {missing_ports[:4]}, extra {sorted(extra_ports)[:4]}")
    reference_instances = {name: entry for name, entry in reference["instances"].items()
                           if not entry[0].startswith(FILL_CELLS)}
    if set(reference_instances) != set(powered["instances"]):
        faults.append(f"instances differ: {len(set(reference_instances) - set(powered['instances']))} missing, "
                      f"{len(set(powered['instances']) - set(reference_instances))} extra")
    supplies = 0
    for name, (master, pins) in sorted(reference_instances.items()):
        if name not in powered["instances"]:
            continue
        other_master, other_pins = powered["instances"][name]
        if other_master != master:
            faults.append(f"{name} is {other_master}, not {master}")
            continue
        for pin, figures in masters.get(master, {}).items():
            if figures["use"] in SUPPLY_NETS:
                supplies += 1
                net = other_pins.get(pin)
                if net is None or find_powered(net) != SUPPLY_NETS[figures["use"]]:
                    faults.append(f"{name}/{pin} on {net}, not {SUPPLY_NETS[figures['use']]}")
        for pin, net in other_pins.items():
            if pin not in pins and net is not None and masters.get(master, {}).get(pin, {}).get("use") not in SUPPLY_NETS:
                faults.append(f"{name}/{pin} on {net}, unconnected in the scan-inserted netlist")
        for pin, net in pins.items():
            if masters.get(master, {}).get(pin, {}).get("use") in SUPPLY_NETS:
                continue
            mine = find_reference(net) if net is not None else None
            theirs = other_pins.get(pin)
            theirs = find_powered(theirs) if theirs is not None else None
            if mine != theirs:
                faults.append(f"{name}/{pin} on {theirs}, not {mine}")
        if master not in masters:
            faults.append(f"{name}: no LEF view of {master}")
    check(f"netlist/{label}", not faults and supplies,
          f"{len(reference_instances)} instances and {len(wanted_ports)} ports as in the scan-inserted netlist, "
          f"every signal pin on the same net, all {supplies} supply pins on VDD or VSS" if not faults else
          f"{len(faults)} faults: {'; '.join(faults[:6])}")


def read_cdl(path, subcircuits, top="chert_ct"):
    """The top subcircuit's pins and its instances {name: (master, {pin: net})}, each pin named by
    the kit's subcircuit (A<3> read as A[3])."""
    text = Path(path).read_text().replace("\n+", " ")
    head = re.search(rf"^\.SUBCKT\s+{top}\s+([^\n]*)$(.*?)^\.ENDS\b", text, re.M | re.S | re.I)
    if not head:
        raise CannotRun(f"{path}: no .SUBCKT {top}")
    instances, unconnected = {}, 0
    for line in head[2].splitlines():
        line = line.strip()
        if not line or line.startswith("*"):
            continue
        words = line.split()
        if not words[0].upper().startswith("X"):
            raise CannotRun(f"{path}: a line not read: {line[:80]}")
        name, nets, master = words[0][1:], words[1:-1], words[-1]
        if master not in subcircuits:
            raise CannotRun(f"{path}: no kit subcircuit {master}")
        pins = subcircuits[master]
        if len(pins) != len(nets):
            raise CannotRun(f"{path}: {name} has {len(nets)} nets for the {len(pins)} pins of {master}")
        connections = {}
        for pin, net in zip(pins, nets):
            if re.fullmatch(r"UNCONNECTED_\d+", net):
                unconnected += 1
                net = None
            connections[re.sub(r"<(\d+)>$", r"[\1]", pin)] = net
        instances[name] = (master, connections)
    return {"order": head[1].split(), "instances": instances, "assigns": [], "unconnected": unconnected}


# ---------------------------------------------------------------- scan chains


def read_chains(path):
    """Chains {index: {clock, edge, length, in, out, inversions, flops}} and modes {mode: {port: value}}."""
    chains, modes, chain = {}, {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if line.startswith("  "):
            if chain is None or len(words) != 1:
                raise CannotRun(f"{path}:{number}: a line not read: {line[:80]}")
            chain["flops"].append(words[0])
        elif words[0] == "mode" and len(words) % 2 == 0:
            modes[words[1]] = dict(zip(words[2::2], words[3::2]))
        elif words[0] == "chain" and len(words) >= 2 and len(words) % 2 == 0:
            fields = dict(zip(words[2::2], words[3::2]))
            chain = {**fields, "flops": []}
            chains[int(words[1])] = chain
        else:
            raise CannotRun(f"{path}:{number}: a line not read: {line[:80]}")
    return chains, modes


def check_scan(check, view, chain_file, sdc_shift, netlist):
    chains, modes = read_chains(view)
    reference, _ = read_chains(chain_file)
    faults = []
    if sorted(chains) != sorted(reference):
        faults.append(f"chains {sorted(chains)} against {sorted(reference)} in {chain_file}")
    for index in sorted(set(chains) & set(reference)):
        mine, theirs = chains[index], reference[index]
        for field in ("clock", "length", "in", "out"):
            if mine.get(field) != theirs.get(field):
                faults.append(f"chain {index} {field} {mine.get(field)}, the chain file {theirs.get(field)}")
        if mine.get("length") != str(len(mine["flops"])):
            faults.append(f"chain {index} lists {len(mine['flops'])} flip-flops for length {mine.get('length')}")
        if mine.get("edge") != "rising":
            faults.append(f"chain {index} edge {mine.get('edge')}")
        if mine.get("inversions") != "0":
            faults.append(f"chain {index} has {mine.get('inversions')} inversions")
        if mine["flops"] != theirs["flops"]:
            at = next((n for n, (a, b) in enumerate(zip(mine["flops"], theirs["flops"])) if a != b),
                      min(len(mine["flops"]), len(theirs["flops"])))
            faults.append(f"chain {index} differs from the chain file at position {at}")
    cells = {name: master for name, (master, _) in netlist["instances"].items()}
    scan_cells = {name for name, master in cells.items() if master.startswith("sg13g2_sdf")}
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(listed) != len(set(listed)) or set(listed) != scan_cells:
        faults.append(f"{len(listed)} flip-flops listed ({len(set(listed))} distinct) against {len(scan_cells)} "
                      f"scan flip-flops in the netlist")
    held = {port: value for value, port in
            re.findall(r"^set_case_analysis\s+(\d)\s+\[get_ports \{?(\w+)\}?\]", Path(sdc_shift).read_text(), re.M)}
    wanted = {"shift": {"scan_en": held.get("scan_en"), "test_mode": held.get("test_mode")}}
    if None in wanted["shift"].values():
        raise CannotRun(f"{sdc_shift} holds scan_en and test_mode by no case analysis")
    wanted["capture"] = {"scan_en": str(1 - int(held["scan_en"])), "test_mode": held["test_mode"]}
    for mode, values in wanted.items():
        for port, value in values.items():
            if modes.get(mode, {}).get(port) != value:
                faults.append(f"{mode} {port} {modes.get(mode, {}).get(port)}, wanted {value}")
    lengths = ", ".join(f"{index} {chain.get('clock')} {chain.get('length')}" for index, chain in sorted(chains.items()))
    check("scan/chains", chains and not faults,
          f"{len(chains)} chains equal to {chain_file} in order, ports, clock and length ({lengths}), every scan "
          f"flip-flop of the netlist on one, rising edge, no inversion; shift {modes.get('shift')}, capture "
          f"{modes.get('capture')} as the shift SDC holds them" if not faults else
          f"{len(faults)} faults: {'; '.join(faults[:6])}")
