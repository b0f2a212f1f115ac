import os
import re
import sys

import odb
from openroad import Design, Tech

# Antenna data of each signal pin of the abstract LEF, from the final database: the gate area and
# the diffusion area on the pin's net, from the masters' LEF data, and the net's metal area on
# each routing layer, the pin shape included.
flow = os.environ.get("FLOW_OUT", "build/flow")
handoff = os.environ["HANDOFF"]

tech = Tech()
design = Design(tech)
design.readDb(f"{flow}/final.odb")
block = design.getBlock()
units = block.getDbUnitsPerMicron()


def union_area(boxes):
    """Area of the union of boxes (xl, yl, xh, yh), in database units squared."""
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


# The detailed router's patches (RECT in the DEF) are left out by dbWirePathItr, and the Python
# dbWireDecoder cannot hand out a patch's offsets, so these are read from the wire's encoding
# (opcode 14 and its three operands) and placed at the decoder's point before each patch.
WIRE_RECT = 14


def patches(wire):
    offsets = [tuple(wire.getData(index + step) for step in range(4))
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == WIRE_RECT]
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, point = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer, point = decoder.getLayer(), None
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = None
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if layer is None or point is None:
                raise SystemExit(f"net {wire.getNet().getName()}: a patch with no layer or point before it")
            if len(found) >= len(offsets):
                raise SystemExit(f"net {wire.getNet().getName()}: more patches decoded than encoded")
            x1, y1, x2, y2 = offsets[len(found)]
            found.append((layer.getName(), (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
    if len(found) != len(offsets):
        raise SystemExit(f"net {wire.getNet().getName()}: {len(offsets)} patches encoded, {len(found)} decoded")
    return found


def metal_areas(net, bterm):
    shapes = {}
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.setdefault(box.getTechLayer().getName(), []).append(
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wire = net.getWire()
    if wire:
        for layer, box in patches(wire):
            shapes.setdefault(layer, []).append(box)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia() or shape.getTechLayer().getType() != "ROUTING":
                    continue
                shapes.setdefault(shape.getTechLayer().getName(), []).append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return {layer: union_area(boxes) / units / units for layer, boxes in shapes.items()}


def pin_figures(bterm):
    net = bterm.getNet()
    if net is None:
        raise SystemExit(f"pin {bterm.getName()} has no net")
    gate = diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    return gate, diffusion, metal_areas(net, bterm)


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


source = f"{handoff}/work/chert_ct_abstract.lef"
text = open(source).read()
if "ANTENNA" in text:
    raise SystemExit(f"{source} already has antenna data")
layer_order = [layer.getName() for layer in tech.getDB().getTech().getLayers()]
counted = 0


def with_antenna(match):
    global counted
    name, body = match[1], match[2]
    if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
        return match[0]
    bterm = block.findBTerm(name.replace("\\", ""))
    if bterm is None:
        raise SystemExit(f"LEF pin {name} is no port of the block")
    pin_layer = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(pin_layer) != 1:
        raise SystemExit(f"pin {name} is on layers {sorted(pin_layer)}")
    pin_layer = pin_layer.pop()
    gate, diffusion, metals = pin_figures(bterm)
    direction = bterm.getIoType()
    if direction == "INPUT" and gate <= 0:
        raise SystemExit(f"input {name} reaches no gate")
    if direction == "OUTPUT" and diffusion <= 0:
        raise SystemExit(f"output {name} has no driver diffusion")
    lines = [f"    ANTENNAPARTIALMETALAREA {number(metals[layer])} LAYER {layer} ;"
             for layer in sorted(metals, key=layer_order.index)]
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {number(diffusion)} LAYER {pin_layer} ;")
    if gate > 0:
        lines += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {number(gate)} LAYER {pin_layer} ;"]
    counted += 1
    use = re.search(r"^\s*USE\s+\w+\s*;\n", body, re.M)
    if not use:
        raise SystemExit(f"pin {name} has no USE line")
    body = body[:use.end()] + "\n".join(lines) + "\n" + body[use.end():]
    return f"{match[0][:match.start(2) - match.start(0)]}{body}{match[0][match.end(2) - match.start(0):]}"


text = re.sub(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", with_antenna, text, flags=re.M | re.S)
signal = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
if counted != signal:
    raise SystemExit(f"antenna data for {counted} pins, the block has {signal} signal ports")
open(f"{handoff}/chert_ct.lef", "w").write(text)
print(f"antenna data on {counted} signal pins of {handoff}/chert_ct.lef")
sys.exit(0)
