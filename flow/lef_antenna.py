import argparse
import os
import sys
import time
from decimal import Decimal, ROUND_CEILING, ROUND_FLOOR

import odb

STEP = Decimal("0.0001")
REQUIRED = {
    "INPUT": ("ANTENNAPARTIALMETALAREA", "ANTENNAGATEAREA"),
    "OUTPUT": ("ANTENNAPARTIALMETALAREA", "ANTENNADIFFAREA"),
    "INOUT": ("ANTENNAPARTIALMETALAREA", "ANTENNAGATEAREA", "ANTENNADIFFAREA"),
}


class Failure(Exception):
    pass


def um2(value, rounding):
    value = Decimal(value).quantize(STEP, rounding=rounding)
    return format(value.normalize(), "f")


def union_area(rects):
    area = 0
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in rects if x1 <= left and x2 >= right)
        top = None
        for low, high in spans:
            if top is None or low >= top:
                area += (high - low) * (right - left)
                top = high
            elif high > top:
                area += (high - top) * (right - left)
                top = high
    return area


def net_shapes(net):
    shapes = {}
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    rect = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                    shapes.setdefault(box.getTechLayer(), []).append(rect)
            else:
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                shapes.setdefault(shape.getTechLayer(), []).append(rect)
    return shapes


def pin_layer(bterm):
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(layers) != 1:
        raise Failure(f"pin {bterm.getName()} has shapes on {len(layers)} layers, expected one")
    return layers.pop()


# Metal and cut areas are rounded up and gate and diffusion areas down, so that the chip's
# checker reads every ratio at or above its true value.
def pin_figures(bterm, dbu):
    name = bterm.getName()
    net = bterm.getNet()
    if net is None:
        raise Failure(f"pin {name} has no net in the database")
    gate = Decimal(0)
    diff = Decimal(0)
    unstated = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        for area, _ in mterm.getDiffArea():
            diff += Decimal(repr(area))
        gates = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
        for area, _ in gates:
            gate += Decimal(repr(area))
        master = iterm.getInst().getMaster()
        if not gates and mterm.getIoType() == "INPUT" and master.getType() != "CORE_ANTENNACELL":
            unstated.append(f"{iterm.getInst().getName()}/{mterm.getName()} ({master.getName()})")
    if unstated:
        raise Failure(f"pin {name} reaches {len(unstated)} input pins whose LEF states no gate area, "
                      f"{unstated[0]} first")

    layer = pin_layer(bterm)
    shapes = net_shapes(net)
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.setdefault(box.getTechLayer(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    scale = Decimal(dbu) ** 2
    lines = []
    for kind, statement in (("ROUTING", "ANTENNAPARTIALMETALAREA"), ("CUT", "ANTENNAPARTIALCUTAREA")):
        for tech_layer in sorted(shapes, key=lambda item: item.getNumber()):
            if tech_layer.getType() == kind:
                area = um2(Decimal(union_area(shapes[tech_layer])) / scale, ROUND_CEILING)
                lines.append(f"    {statement} {area} LAYER {tech_layer.getName()} ;")
    if diff > 0:
        lines.append(f"    ANTENNADIFFAREA {um2(diff, ROUND_FLOOR)} LAYER {layer} ;")
    # An input whose net reaches no cell at all (an unused port bit) gets a gate area of 0, so
    # that every input states one.
    if gate > 0 or bterm.getIoType() == "INPUT":
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {um2(gate, ROUND_FLOOR)} LAYER {layer} ;")
    return lines


def read_pins(lef_lines, path):
    pins = {}
    macro = None
    current = None
    for number, line in enumerate(lef_lines, 1):
        words = line.split()
        if words[:1] == ["MACRO"]:
            if macro is not None:
                raise Failure(f"{path}:{number}: a second MACRO")
            macro = words[1]
        elif words[:1] == ["PIN"]:
            current = {"name": words[1], "direction": None, "use": "SIGNAL", "antenna": []}
            pins[words[1]] = current
        elif current is not None and words[:2] == ["END", current["name"]]:
            current = None
        elif current is not None and words[:1] == ["DIRECTION"]:
            current["direction"] = words[1]
        elif current is not None and words[:1] == ["USE"]:
            current["use"] = words[1]
        elif current is not None and words[:1] and words[0].startswith("ANTENNA"):
            current["antenna"].append(line.rstrip("\n"))
    if macro is None or current is not None:
        raise Failure(f"{path}: no MACRO, or a PIN without its END")
    return macro, {name: pin for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}


def check(lef_lines, path, expected):
    _, pins = read_pins(lef_lines, path)
    failures = []
    for name in sorted(set(expected) - set(pins)):
        failures.append(f"pin {name} is in the database but not a signal pin of {path}")
    for name in sorted(set(pins) - set(expected)):
        failures.append(f"pin {name} of {path} is not a signal pin of the database")
    for name in sorted(set(pins) & set(expected)):
        pin = pins[name]
        if expected[name] is None:
            continue
        if pin["direction"] not in REQUIRED:
            failures.append(f"pin {name} has direction {pin['direction']}")
            continue
        statements = [line.split()[0] for line in pin["antenna"]]
        missing = [item for item in REQUIRED[pin["direction"]] if item not in statements]
        if missing:
            failures.append(f"pin {name} ({pin['direction'].lower()}) has no {', '.join(missing)}")
        elif pin["antenna"] != expected[name]:
            failures.append(f"pin {name} has figures other than the database's")
    return failures


def annotate(lef_lines, expected):
    output = []
    current = None
    for line in lef_lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            current = words[1]
        elif words[:2] == ["END", current]:
            current = None
        if expected.get(current) is not None and words[:1] and words[0].startswith("ANTENNA"):
            continue
        output.append(line)
        if expected.get(current) is not None and words[:1] == ["USE"]:
            output.extend(text + "\n" for text in expected[current])
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    start = time.time()

    for path in (args.odb, args.lef):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    with open(args.lef) as stream:
        lef_lines = stream.readlines()
    macro, _ = read_pins(lef_lines, args.lef)
    if macro != block.getName():
        raise Failure(f"{args.lef} holds {macro}, the database {block.getName()}")

    dbu = block.getDbUnitsPerMicron()
    expected = {}
    failures = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        try:
            expected[bterm.getName()] = pin_figures(bterm, dbu)
        except Failure as error:
            expected[bterm.getName()] = None
            failures.append(str(error))

    path = args.lef
    if not args.check:
        lef_lines = annotate(lef_lines, expected)
        path = args.out or args.lef
    failures += check(lef_lines, path, expected)
    if failures:
        print(f"FAIL {len(failures)} of {len(expected)} signal pins of {macro} without correct antenna figures:")
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    if not args.check:
        temporary = f"{path}.antenna"
        with open(temporary, "w") as stream:
            stream.writelines(lef_lines)
        os.replace(temporary, path)

    _, pins = read_pins(lef_lines, path)
    for statement in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
        values = []
        for name in pins:
            figures = [Decimal(line.split()[1]) for line in expected[name] if line.split()[0] == statement]
            if figures:
                values.append(sum(figures))
        stated = [value for value in values if value > 0]
        if stated:
            zeros = f", {len(values) - len(stated)} pins at 0" if len(stated) < len(values) else ""
            print(f"{statement}: {len(stated)} pins, {min(stated)} to {max(stated)} um2 over their layers{zeros}")
    directions = [pin["direction"].lower() for pin in pins.values()]
    counts = ", ".join(f"{directions.count(kind)} {kind}" for kind in sorted(set(directions)))
    verb = "checked" if args.check else "written"
    print(f"PASS {macro}: antenna figures {verb} on all {len(pins)} signal pins ({counts}) "
          f"of {path} in {time.time() - start:.1f} s")


try:
    main()
except Failure as error:
    print(f"FAIL {error}")
    sys.exit(1)
