import argparse
import collections
import csv
import glob
import hashlib
import os
import re
import subprocess
import sys
import tempfile

# The current files hold the peak workload's current, which the specification scales by 1.25.
# DCCURRENTDENSITY is in mA per um of width on a routing layer and mA per cut on a cut layer.
PEAK_SCALE = 1.25
DERATE = 0.60
GRID_UM = 20.0
TOLERANCE_UM = 0.01
HERE = os.path.dirname(os.path.abspath(__file__))


def lef_limits(path):
    """{layer: (type, routing order, DC limit)} in LEF order."""
    layers = {}
    name = None
    with open(path) as stream:
        for line in stream:
            line = line.split("#")[0].strip()
            if (match := re.fullmatch(r"LAYER\s+(\S+)", line)) and match.group(1) not in layers:
                name = match.group(1)
                layers[name] = [None, len(layers), None]
            elif name and (match := re.match(r"TYPE\s+(\S+)\s*;", line)):
                layers[name][0] = match.group(1)
            elif name and (match := re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)):
                layers[name][2] = float(match.group(1))
            elif name and re.match(rf"END\s+{re.escape(name)}\b", line):
                name = None
    return {layer: tuple(entry) for layer, entry in layers.items() if entry[0] in ("ROUTING", "CUT")}


def cut_between(limits, lower, upper):
    """The cut layer between two routing layers in LEF order."""
    order = sorted(limits, key=lambda layer: limits[layer][1])
    low, high = sorted((order.index(lower), order.index(upper)))
    cuts = [layer for layer in order[low + 1:high] if limits[layer][0] == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


class Index:
    """Boxes in buckets of a coarse grid."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, box, payload):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // GRID_UM), int(x1 // GRID_UM) + 1):
            for j in range(int(y0 // GRID_UM), int(y1 // GRID_UM) + 1):
                self.buckets[i, j].append((box, payload))

    def near(self, x, y, reach=0.0):
        found = []
        for i in range(int((x - reach) // GRID_UM), int((x + reach) // GRID_UM) + 1):
            for j in range(int((y - reach) // GRID_UM), int((y + reach) // GRID_UM) + 1):
                found.extend(self.buckets.get((i, j), ()))
        return found


def inside(box, x, y, reach=TOLERANCE_UM):
    return box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach


def read_shapes(path):
    wires = collections.defaultdict(Index)
    vias = collections.defaultdict(Index)
    macros = Index()
    cells = Index()
    counts = collections.Counter()
    with open(path) as stream:
        for fields in csv.reader(stream, delimiter="\t"):
            kind = fields[0]
            if kind in ("wire", "pin"):
                net, layer = fields[1], fields[2]
                wires[net, layer].add(tuple(map(float, fields[3:7])), layer)
            elif kind == "via":
                net, layer = fields[1], fields[2]
                vias[net, layer].add(tuple(map(float, fields[3:7])), int(fields[7]))
            elif kind in ("macro", "cell"):
                (macros if kind == "macro" else cells).add(tuple(map(float, fields[2:6])), fields[1])
            counts[kind] += 1
    return wires, vias, macros, cells, counts


def segment_width(wires, net, layer, a, b):
    """The width of the widest wire that holds both nodes and runs along the segment."""
    along_x = abs(b[0] - a[0]) >= abs(b[1] - a[1])
    best = None
    for box, _ in wires[net, layer].near(*a):
        if inside(box, *a) and inside(box, *b):
            length, width = (box[2] - box[0], box[3] - box[1]) if along_x else (box[3] - box[1], box[2] - box[0])
            if length >= width or a == b:
                best = max(best or 0.0, width)
    return best


def via_cuts(vias, net, cut, a, b):
    """Cuts of the via on the cut layer that lies nearest the rectangle spanned by the two nodes,
    within 2 um of it. The solver can place a via's two nodes apart on their own layers (on the
    top's ring crossings, 3.6 um from the via and on either side of it), and the via then lies
    between them."""
    low = (min(a[0], b[0]), min(a[1], b[1]))
    high = (max(a[0], b[0]), max(a[1], b[1]))
    centre = ((low[0] + high[0]) / 2, (low[1] + high[1]) / 2)
    reach = 2.0 + max(high[0] - low[0], high[1] - low[1]) / 2
    best = None
    for box, cuts in vias[net, cut].near(*centre, reach):
        distance = max(box[0] - high[0], low[0] - box[2], box[1] - high[1], low[1] - box[3], 0.0)
        if distance <= 2.0 and (best is None or distance < best[0]):
            best = (distance, cuts)
    return best[1] if best else None


def within(outlines, point):
    return any(inside(box, *point, 0.0) for box, _ in outlines.near(*point))


def on_wire(wires, net, layer, point):
    return any(inside(box, *point) for box, _ in wires[net, layer].near(*point))


def check(ir_dir, shapes, lef, report_path=None):
    limits = lef_limits(lef)
    files = sorted(glob.glob(os.path.join(ir_dir, "*.current.csv")))
    nets = {os.path.basename(path)[:-len(".current.csv")]: path for path in files}
    misses = []
    for net in ("VDD", "VSS"):
        if net not in nets:
            misses.append(f"{ir_dir}/{net}.current.csv is missing")
    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        print("FAIL em: current files missing")
        return 1

    wires, vias, macros, cells, counts = read_shapes(shapes)
    if not counts["wire"] or not counts["via"]:
        print(f"FAIL em: {shapes} holds {counts['wire']} wires and {counts['via']} vias")
        return 1

    worst = {}
    judged = collections.Counter()
    inside_macros = collections.Counter()
    cell_pins = 0
    unknown = []
    for net, path in nets.items():
        with open(path) as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                misses.append(f"{path} has no current column")
                continue
            for row in rows:
                lower, upper = row[0], row[3]
                a = (float(row[1]), float(row[2]))
                b = (float(row[4]), float(row[5]))
                current_ma = abs(float(row[6])) * 1e3 * PEAK_SCALE
                if lower == upper:
                    layer, size, unit = lower, segment_width(wires, net, lower, a, b), "mA/um"
                else:
                    layer = cut_between(limits, lower, upper) if lower in limits and upper in limits else None
                    size = via_cuts(vias, net, layer, a, b) if layer else None
                    unit = "mA/cut"
                if size is None:
                    # The solver joins each cell's own Metal1 supply pin to its rail. Those pieces
                    # belong to the cell library and are counted apart from the grid.
                    if within(macros, a) and within(macros, b):
                        inside_macros[layer or f"{lower}-{upper}"] += 1
                    elif lower == upper == "Metal1" and (within(cells, a) or within(cells, b)) and \
                            not (on_wire(wires, net, lower, a) and on_wire(wires, net, lower, b)
                                 and (a[0] == b[0] or a[1] == b[1])):
                        cell_pins += 1
                    else:
                        unknown.append(f"{net} {lower} ({a[0]:g}, {a[1]:g}) to {upper} ({b[0]:g}, {b[1]:g})")
                    continue
                limit = limits[layer][2]
                if limit is None:
                    misses.append(f"the LEF gives {layer} no DCCURRENTDENSITY")
                    limits[layer] = (limits[layer][0], limits[layer][1], 0.0)
                    continue
                density = current_ma / size
                ratio = density / (DERATE * limit) if limit else float("inf")
                judged[layer] += 1
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, density, unit, f"{net} ({a[0]:g}, {a[1]:g})", size)

    lines = []
    for layer in sorted(worst, key=lambda name: limits[name][1]):
        ratio, density, unit, where, size = worst[layer]
        lines.append(f"{layer:10s} {judged[layer]:7d} items, worst {density:.4g} {unit} at {where} "
                     f"({'width %.3g um' % size if unit == 'mA/um' else '%d cuts' % size}), "
                     f"{100 * ratio:.1f}% of {DERATE * limits[layer][2]:.4g}")
        if ratio > 1.0:
            misses.append(f"{layer} carries {density:.4g} {unit} at {where}, over {DERATE * limits[layer][2]:.4g}")
    for layer, count in sorted(inside_macros.items()):
        lines.append(f"{layer:10s} {count:7d} items inside macros, not judged")
    if cell_pins:
        lines.append(f"{'Metal1':10s} {cell_pins:7d} items from rails into cells' supply pins, not judged")
    if unknown:
        misses.append(f"{len(unknown)} grid resistors lie on no supply wire or via, first {unknown[0]}")
    for line in lines:
        print(line)
    for miss in misses:
        print(f"MISS {miss}")

    top = max(worst.values(), key=lambda entry: entry[0]) if worst else None
    layer = next((name for name, entry in worst.items() if entry is top), "none")
    summary = (f"em: {sum(judged.values())} segments and vias at {PEAK_SCALE:g} x peak, worst {layer} at "
               f"{100 * top[0]:.1f}% of {100 * DERATE:.0f}% of the LEF limit" if top else "em: nothing judged")
    verdict = f"{'FAIL' if misses or not top else 'PASS'} {summary}"

    # the digests tie the report to the sign-off run whose current files it judged
    if report_path:
        digests = [f"current {net} sha256 {sha256(path)}" for net, path in sorted(nets.items())]
        with open(report_path, "w") as stream:
            stream.write("\n".join(digests + lines + unknown + [f"MISS {miss}" for miss in misses] + [verdict]) + "\n")
    print(verdict)
    return 1 if misses or not top else 0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def dump_shapes(odb, shapes):
    environment = dict(os.environ, ODB=odb, SHAPES=shapes)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "supply_shapes.tcl")],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(shapes):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f"FAIL em: the supply shapes of {odb} could not be read")


def self_test(lef):
    """A 4 um TopMetal2 strap, a one-cut TopVia2 and a 4 um TopMetal1 strap drawn only as a supply
    pin, as the partition's are, pass at a low current and fail at a high one."""
    limits = lef_limits(lef)
    strap_limit = DERATE * limits["TopMetal2"][2] * 4.0 / PEAK_SCALE / 1e3
    via_limit = DERATE * limits["TopVia2"][2] / PEAK_SCALE / 1e3
    pin_limit = DERATE * limits["TopMetal1"][2] * 4.0 / PEAK_SCALE / 1e3
    shapes = ("wire\tVDD\tTopMetal2\t0\t0\t100\t4\n"
              "wire\tVDD\tTopMetal1\t49\t0\t51\t100\n"
              "pin\tVDD\tTopMetal1\t70\t0\t74\t100\n"
              "via\tVDD\tTopVia2\t49.5\t1.5\t50.5\t2.5\t1\n"
              "wire\tVSS\tTopMetal2\t0\t10\t100\t14\n"
              "via\tVSS\tTopVia2\t49.5\t11.5\t50.5\t12.5\t1\n")
    header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"

    def case(strap_amps, via_amps, stray=False):
        vdd = header + f"TopMetal2,10,2,TopMetal2,20,2,{strap_amps:.6e}\nTopMetal1,50,2,TopMetal2,50,2,{via_amps:.6e}\n"
        if stray:
            vdd += "TopMetal2,10,50,TopMetal2,20,50,1e-6\n"
        vss = header + "TopMetal2,10,12,TopMetal2,20,12,1e-6\n"
        return {"VDD": vdd, "VSS": vss}

    def apart(via_amps, far=False):
        # the via's nodes 3 um from it on their own layers, on either side, or both 7 um east of it
        shift = 10.0 if far else 0.0
        vdd = header + f"TopMetal1,{50 + shift:g},-1,TopMetal2,{47 + shift:g},2,{via_amps:.6e}\n"
        vss = header + "TopMetal2,10,12,TopMetal2,20,12,1e-6\n"
        return {"VDD": vdd, "VSS": vss}

    def pin_strap(amps):
        vdd = header + f"TopMetal1,72,10,TopMetal1,72,60,{amps:.6e}\n"
        vss = header + "TopMetal2,10,12,TopMetal2,20,12,1e-6\n"
        return {"VDD": vdd, "VSS": vss}

    cases = [("strap and via at 90% of the derated limit", case(0.9 * strap_limit, 0.9 * via_limit), 0),
             ("TopMetal1 pin strap at 90%", pin_strap(0.9 * pin_limit), 0),
             ("TopMetal1 pin strap at 110%", pin_strap(1.1 * pin_limit), 1),
             ("via nodes 3 um either side of the via, at 90%", apart(0.9 * via_limit), 0),
             ("via nodes 3 um either side of the via, at 110%", apart(1.1 * via_limit), 1),
             ("via nodes 6.5 um from any via", apart(0.5 * via_limit, True), 1),
             ("strap at 110%", case(1.1 * strap_limit, 0.5 * via_limit), 1),
             ("via at 110%", case(0.5 * strap_limit, 1.1 * via_limit), 1),
             ("a resistor on no supply wire", case(0.5 * strap_limit, 0.5 * via_limit, True), 1),
             ("VSS file missing", {"VDD": case(0.5 * strap_limit, 0.5 * via_limit)["VDD"]}, 1)]
    wrong = 0
    for name, files, expected in cases:
        print(f"case: {name}")
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(folder, "shapes.tsv"), "w") as stream:
                stream.write(shapes)
            for net, text in files.items():
                with open(os.path.join(folder, f"{net}.current.csv"), "w") as stream:
                    stream.write(text)
            result = check(folder, os.path.join(folder, "shapes.tsv"), lef)
        if result != expected:
            print(f"self-test: {name} gave {result}, expected {expected}")
            wrong += 1
    print("self-test " + ("FAIL" if wrong else "PASS"))
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir")
    parser.add_argument("--odb")
    parser.add_argument("--shapes")
    parser.add_argument("--report")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef",
                                                      "sg13g2_tech.lef"))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.report and os.path.exists(arguments.report):
        os.remove(arguments.report)
    if not os.path.isfile(arguments.lef):
        print(f"FAIL em: technology LEF {arguments.lef} is missing")
        return 1
    if arguments.self_test:
        return self_test(arguments.lef)
    if not arguments.ir or not os.path.isdir(arguments.ir):
        print(f"FAIL em: current folder {arguments.ir} is missing")
        return 1
    if arguments.shapes:
        return check(arguments.ir, arguments.shapes, arguments.lef, arguments.report)
    if not arguments.odb or not os.path.isfile(arguments.odb):
        print(f"FAIL em: database {arguments.odb} is missing")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        shapes = os.path.join(folder, "supply_shapes.tsv")
        dump_shapes(arguments.odb, shapes)
        return check(arguments.ir, shapes, arguments.lef, arguments.report)


if __name__ == "__main__":
    sys.exit(main())
