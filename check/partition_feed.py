import argparse
import os
import sys
import tomllib

import odb

# One feed point stands for one TopVia2 array of the top that lands on a partition supply pin, at
# the centre of the array's cuts, in the partition's own coordinates. Every array covers its pin
# from end to end, so a point at its middle draws the whole pin's current through half the pin.
RAILS = ("VDD", "VSS")
PIN_LAYER = "TopMetal1"
CUT_LAYER = "TopVia2"
MASTER = "lpm_level"
TOLERANCE_UM = 0.0015


def finish(code):
    # openroad -python turns every SystemExit into status 1, so leave at once with the real status
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def inside(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def master_pins(master, net_name):
    """The partition's pin shapes of one rail on the pin layer, in its own coordinates."""
    mterm = master.findMTerm(net_name)
    if mterm is None:
        return []
    shapes = []
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == PIN_LAYER:
                shapes.append(rect(box))
    return sorted(shapes)


def cut_arrays(block, net_name):
    """Every via of the rail with cuts on the cut layer, as the bounds of those cuts."""
    net = block.findNet(net_name)
    if net is None:
        return None
    arrays = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            origin_x, origin_y = box.getViaXY()
            cuts = [rect(shape) for shape in via.getBoxes()
                    if shape.getTechLayer() is not None and shape.getTechLayer().getName() == CUT_LAYER]
            if not cuts:
                continue
            arrays.append((origin_x + min(cut[0] for cut in cuts), origin_y + min(cut[1] for cut in cuts),
                           origin_x + max(cut[2] for cut in cuts), origin_y + max(cut[3] for cut in cuts),
                           len(cuts)))
    return arrays


def to_local(inst, bounds):
    """A box of the top in the partition's coordinates. The placement's transform maps the axes
    onto each other with signs, so its inverse is read from where it sends the origin and the
    two unit points."""
    def forward(x, y):
        point = odb.Point(x, y)
        inst.getTransform().apply(point)
        return point.x(), point.y()

    origin = forward(0, 0)
    unit_x = [value - base for value, base in zip(forward(1, 0), origin)]
    unit_y = [value - base for value, base in zip(forward(0, 1), origin)]
    corners = []
    for x, y in ((bounds[0], bounds[1]), (bounds[2], bounds[3])):
        dx, dy = x - origin[0], y - origin[1]
        # the matrix is orthogonal with entries of -1, 0 and 1, so its inverse is its transpose
        corners.append((unit_x[0] * dx + unit_x[1] * dy, unit_y[0] * dx + unit_y[1] * dy))
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


def landings(block, inst, pins, arrays, misses):
    """Feed points of one placement: {rail: [(x, y, cuts, pin index)]} in dbu of the partition."""
    outline = rect(inst.getBBox())
    found = {}
    for rail in RAILS:
        points = []
        for bounds in arrays[rail]:
            if not (bounds[0] < outline[2] and bounds[2] > outline[0] and bounds[1] < outline[3]
                    and bounds[3] > outline[1]):
                continue
            local = to_local(inst, bounds)
            own = [index for index, pin in enumerate(pins[rail]) if inside(pin, local)]
            other = [rail_name for rail_name in RAILS if rail_name != rail
                     and any(inside(pin, local) for pin in pins[rail_name])]
            if len(own) != 1:
                misses.append(f"{inst.getName()}: {rail} {CUT_LAYER} array at ({bounds[0]}, {bounds[1]}) to "
                              f"({bounds[2]}, {bounds[3]}) dbu lies over the partition on no single {rail} pin"
                              + (f", but on a {other[0]} pin" if other else ""))
                continue
            x = (local[0] + local[2]) // 2
            y = (local[1] + local[3]) // 2
            pin = pins[rail][own[0]]
            if not inside(pin, (x, y, x, y)) or any(inside(shape, (x, y, x, y)) for name in RAILS if name != rail
                                                     for shape in pins[name]):
                misses.append(f"{inst.getName()}: {rail} point ({x}, {y}) dbu is not on its own pin alone")
                continue
            points.append((x, y, bounds[4], own[0]))
        found[rail] = sorted(points)
    return found


def read_sources(path):
    with open(path, "rb") as stream:
        power = tomllib.load(stream).get("power", {})
    sources = power.get("sources", {})
    return {rail: sources.get(rail) for rail in RAILS}


def source_lines(points, dbu):
    lines = []
    for rail in RAILS:
        entries = [f'["{PIN_LAYER}", {x / dbu:.3f}, {y / dbu:.3f}]' for x, y, _, _ in points[rail]]
        lines.append(f"sources.{rail} = [{', '.join(entries)}]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="the top's final database")
    parser.add_argument("--config", help="the partition's sign-off configuration, whose sources are checked")
    parser.add_argument("--write", help="write the chosen placement's feed points here, as [power] lines")
    arguments = parser.parse_args()
    if not arguments.config and not arguments.write:
        print("FAIL partition feed: give --config, --write or both")
        return 1
    if not os.path.isfile(arguments.odb):
        print(f"FAIL partition feed: database {arguments.odb} is missing")
        return 1
    if arguments.config and not os.path.isfile(arguments.config):
        print(f"FAIL partition feed: configuration {arguments.config} is missing")
        return 1

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"FAIL partition feed: {arguments.odb} holds no block")
        return 1
    dbu = block.getDefUnits()
    instances = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == MASTER),
                       key=lambda inst: inst.getName())
    if not instances:
        print(f"FAIL partition feed: {arguments.odb} places no {MASTER}")
        return 1
    master = instances[0].getMaster()
    pins = {rail: master_pins(master, rail) for rail in RAILS}
    arrays = {rail: cut_arrays(block, rail) for rail in RAILS}
    misses = []
    for rail in RAILS:
        if not pins[rail]:
            misses.append(f"{MASTER} has no {rail} pin on {PIN_LAYER}")
        if arrays[rail] is None:
            misses.append(f"{block.getName()} has no net {rail}")
    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        print("FAIL partition feed: the supply pins or nets could not be read")
        return 1

    # every placement's landings
    placements = {}
    for inst in instances:
        points = landings(block, inst, pins, arrays, misses)
        placements[inst.getName()] = points
        fed = {rail: len({point[3] for point in points[rail]}) for rail in RAILS}
        cuts = {rail: sum(point[2] for point in points[rail]) for rail in RAILS}
        print(f"{inst.getName()} {inst.getOrient()}: " + ", ".join(
            f"{rail} {len(points[rail])} points on {fed[rail]} of {len(pins[rail])} pins, {cuts[rail]} cuts"
            for rail in RAILS))
        for rail in RAILS:
            if not points[rail]:
                misses.append(f"{inst.getName()}: no {CUT_LAYER} array of the top lands on a {rail} pin")

    # The placement with the fewest points gives the partition's feed, and the first by name among
    # equals, so that the partition is never fed where one of its placements is not.
    chosen = min(placements, key=lambda name: (sum(len(placements[name][rail]) for rail in RAILS), name))
    points = placements[chosen]
    same = [name for name in placements
            if all([point[:2] for point in placements[name][rail]] == [point[:2] for point in points[rail]]
                   for rail in RAILS)]
    print(f"chosen {chosen}: " + ", ".join(f"{rail} {len(points[rail])} points" for rail in RAILS)
          + f"; the same points in {', '.join(same)}")

    if arguments.write:
        with open(arguments.write, "w") as stream:
            stream.write("\n".join(source_lines(points, dbu)) + "\n")
        print(f"feed points of {chosen} written to {arguments.write}")

    # committed sources against the chosen placement's landings
    committed = 0
    if arguments.config:
        sources = read_sources(arguments.config)
        for rail in RAILS:
            entries = sources[rail]
            if not entries:
                misses.append(f"{arguments.config} gives {rail} no [power] sources")
                continue
            held = {}
            for entry in entries:
                committed += 1
                if not (isinstance(entry, list) and len(entry) == 3 and entry[0] == PIN_LAYER
                        and all(isinstance(value, (int, float)) for value in entry[1:])):
                    misses.append(f"{rail} source {entry} is not [\"{PIN_LAYER}\", x, y]")
                    continue
                x, y = entry[1] * dbu, entry[2] * dbu
                if not any(inside(pin, (x, y, x, y)) for pin in pins[rail]):
                    misses.append(f"{rail} source ({entry[1]}, {entry[2]}) lies on no {rail} pin of {MASTER}")
                match = [index for index, point in enumerate(points[rail])
                         if abs(point[0] - x) <= TOLERANCE_UM * dbu and abs(point[1] - y) <= TOLERANCE_UM * dbu]
                if not match:
                    misses.append(f"{rail} source ({entry[1]}, {entry[2]}) is the centre of no {CUT_LAYER} "
                                  f"array of {chosen}")
                elif match[0] in held:
                    misses.append(f"{rail} source ({entry[1]}, {entry[2]}) repeats a point")
                else:
                    held[match[0]] = 1
            for index, point in enumerate(points[rail]):
                if index not in held:
                    misses.append(f"{chosen}'s {rail} array at ({point[0] / dbu:.3f}, {point[1] / dbu:.3f}) "
                                  f"has no source in {arguments.config}")

    for miss in misses:
        print(f"MISS {miss}")
    summary = (f"partition feed: {chosen} lands " + ", ".join(f"{len(points[rail])} {rail}" for rail in RAILS)
               + f" arrays on the partition's pins" + (f", {committed} committed sources" if arguments.config else "")
               + f", {len(misses)} misses")
    print(f"{'FAIL' if misses else 'PASS'} {summary}")
    return 1 if misses else 0


if __name__ == "__main__":
    finish(main())
