import argparse
import os
import sys
import time
from decimal import Decimal, ROUND_CEILING, ROUND_FLOOR

import odb

STEP = Decimal("0.0001")
# An output states a diffusion only where its wiring joins the driver on the pin's layer (see
# pin_figures), so its diffusion is checked against the database and not required.
REQUIRED = {
    "INPUT": ("ANTENNAPARTIALMETALAREA", "ANTENNAGATEAREA"),
    "OUTPUT": ("ANTENNAPARTIALMETALAREA",),
    "INOUT": ("ANTENNAPARTIALMETALAREA", "ANTENNAGATEAREA"),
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
    """The net's routed metal and cut boxes as {tech layer: [rect]}, via pads and cuts included."""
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
    layers = {box.getTechLayer() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(layers) != 1:
        raise Failure(f"pin {bterm.getName()} has shapes on {len(layers)} layers, expected one")
    return layers.pop()


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


# What the net's wiring joins to the pin when the wafer is made up to each layer: for every routing
# layer from the pin's own upward, the iterms whose pin shapes the net's shapes on that layer and
# below (cuts included) join to the pin's shapes, and for every layer the net's shapes (the pin's
# own included) on it that are joined so. A shape of the pin or of a cell's pin belongs to it whole;
# two shapes join where they touch on one layer, or where a cut touches the metal of the layer just
# below or above it.
def joined_by_layer(bterm, net, shapes, layer):
    nodes = []  # (tech layer, rect, owner), owner an iterm, the pin (None) or the wiring ("")
    for tech_layer, rects in shapes.items():
        nodes += [(tech_layer, rect, "") for rect in rects]
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            nodes.append((box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None))
    iterms = list(net.getITerms())
    for iterm in iterms:
        geometries = iterm.getGeometries()
        if not geometries:
            raise Failure(f"pin {bterm.getName()}: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no shapes")
        for tech_layer, rect in geometries:
            nodes.append((tech_layer, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), iterm))

    parent = list(range(len(nodes)))
    first = {}
    for index, (_, _, owner) in enumerate(nodes):
        if owner != "":
            key = "pin" if owner is None else owner.getId()
            if key in first:
                parent[find(parent, index)] = find(parent, first[key])
            else:
                first[key] = index

    by_layer = {}
    for index, node in enumerate(nodes):
        by_layer.setdefault(node[0].getName(), []).append(index)
    edges = []
    for tech_layer_name, members in by_layer.items():
        tech_layer = nodes[members[0]][0]
        level = tech_layer.getNumber()
        for position, i in enumerate(members):
            for j in members[position + 1:]:
                if touch(nodes[i][1], nodes[j][1]):
                    edges.append((level, i, j))
        if tech_layer.getType() == "CUT":
            for neighbour in (tech_layer.getLowerLayer(), tech_layer.getUpperLayer()):
                if neighbour is None or neighbour.getName() not in by_layer:
                    continue
                for i in members:
                    for j in by_layer[neighbour.getName()]:
                        if touch(nodes[i][1], nodes[j][1]):
                            edges.append((max(tech_layer.getNumber(), neighbour.getNumber()), i, j))
    edges.sort(key=lambda edge: edge[0])

    all_layers = sorted({node[0] for node in nodes} | {layer}, key=lambda item: item.getNumber())
    joined = []
    wiring = {}
    position = 0
    for tech_layer in all_layers:
        while position < len(edges) and edges[position][0] <= tech_layer.getNumber():
            _, i, j = edges[position]
            parent[find(parent, i)] = find(parent, j)
            position += 1
        root = find(parent, first["pin"])
        wiring[tech_layer] = [nodes[index][1] for index in by_layer.get(tech_layer.getName(), [])
                              if nodes[index][2] in ("", None) and find(parent, index) == root]
        if tech_layer.getType() != "ROUTING" or tech_layer.getNumber() < layer.getNumber():
            continue
        reached = {nodes[index][2].getId(): nodes[index][2] for index in range(len(nodes))
                   if nodes[index][2] not in ("", None) and find(parent, index) == root}
        joined.append((tech_layer, list(reached.values())))
    while position < len(edges):
        _, i, j = edges[position]
        parent[find(parent, i)] = find(parent, j)
        position += 1
    root = find(parent, first["pin"])
    apart = [iterm for iterm in iterms if find(parent, first[iterm.getId()]) != root]
    if apart:
        raise Failure(f"pin {bterm.getName()}: the net's wiring does not join {len(apart)} of its cell pins, "
                      f"{apart[0].getInst().getName()}/{apart[0].getMTerm().getName()} first")
    return joined, wiring


def diff_area(iterm):
    return sum((Decimal(repr(area)) for area, _ in iterm.getMTerm().getDiffArea()), Decimal(0))


def gate_area(iterm):
    mterm = iterm.getMTerm()
    gates = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
    return sum((Decimal(repr(area)) for area, _ in gates), Decimal(0))


# Metal and cut areas are rounded up and gate and diffusion areas down, so that the chip's
# checker reads every ratio at or above its true value. The chip's checker takes a pin's gate and
# diffusion areas as joined to its wire from the pin's own layer upward, whatever layer the LEF
# names, while the level's wiring may reach a diffusion or gate only through a higher layer. So:
# - the metal and cut area on each layer is the net's wiring on that layer that the wiring on that
#   layer and below joins to the pin (a piece joined only from above is not charged with the pin);
# - the diffusion is what the wiring joins to the pin on the pin's layer and below, the least over
#   all layers, stated on the pin's layer, and none where that is none;
# - the gate area is what the wiring joins on the lowest layer that joins any gate, the least over
#   the layers where a gate can be charged, stated on that layer.
def pin_figures(bterm, dbu):
    name = bterm.getName()
    net = bterm.getNet()
    if net is None:
        raise Failure(f"pin {name} has no net in the database")
    unstated = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        master = iterm.getInst().getMaster()
        if (not mterm.hasDefaultAntennaModel() or not mterm.getDefaultAntennaModel().getGateArea()) \
                and mterm.getIoType() == "INPUT" and master.getType() != "CORE_ANTENNACELL":
            unstated.append(f"{iterm.getInst().getName()}/{mterm.getName()} ({master.getName()})")
    if unstated:
        raise Failure(f"pin {name} reaches {len(unstated)} input pins whose LEF states no gate area, "
                      f"{unstated[0]} first")

    layer = pin_layer(bterm)
    joined, wiring = joined_by_layer(bterm, net, net_shapes(net), layer)
    diff = sum((diff_area(iterm) for iterm in joined[0][1]), Decimal(0))
    gate = Decimal(0)
    gate_layer = layer
    for tech_layer, iterms in joined:
        gate = sum((gate_area(iterm) for iterm in iterms), Decimal(0))
        if gate > 0:
            gate_layer = tech_layer
            break
    whole_diff = sum((diff_area(iterm) for iterm in net.getITerms()), Decimal(0))

    scale = Decimal(dbu) ** 2
    lines = []
    for kind, statement in (("ROUTING", "ANTENNAPARTIALMETALAREA"), ("CUT", "ANTENNAPARTIALCUTAREA")):
        for tech_layer in sorted(wiring, key=lambda item: item.getNumber()):
            if tech_layer.getType() == kind and wiring[tech_layer]:
                area = um2(Decimal(union_area(wiring[tech_layer])) / scale, ROUND_CEILING)
                lines.append(f"    {statement} {area} LAYER {tech_layer.getName()} ;")
    if diff > 0:
        lines.append(f"    ANTENNADIFFAREA {um2(diff, ROUND_FLOOR)} LAYER {layer.getName()} ;")
    # An input whose net reaches no cell at all (an unused port bit) gets a gate area of 0, so
    # that every input states one.
    if gate > 0 or bterm.getIoType() == "INPUT":
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {um2(gate, ROUND_FLOOR)} LAYER {gate_layer.getName()} ;")
    above = {}
    if whole_diff > diff:
        diff_layer = next(tech_layer for tech_layer, iterms in joined
                          if sum((diff_area(iterm) for iterm in iterms), Decimal(0)) > diff)
        above["diff"] = (f"{name} on {layer.getName()}: {um2(whole_diff, ROUND_FLOOR)} um2 of diffusion, "
                         f"{um2(diff, ROUND_FLOOR)} joined on {layer.getName()} and below, "
                         f"more first on {diff_layer.getName()}")
    if gate_layer != layer:
        above["gate"] = f"{name} on {layer.getName()}: first gate joined on {gate_layer.getName()}"
    return lines, above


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
    above = {"diff": [], "gate": []}
    failures = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        try:
            expected[bterm.getName()], kinds = pin_figures(bterm, dbu)
            for kind, text in kinds.items():
                above[kind].append(text)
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
    # pins whose wiring joins some of the net's diffusion, or its first gate, only above the pin's
    # layer, one a line
    for kind, text in (("diff", "some diffusion"), ("gate", "the first gate")):
        print(f"pins whose wiring joins {text} only above the pin's layer: {len(above[kind])}")
        for line in sorted(above[kind]):
            print(f"  {kind} above: {line}")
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
