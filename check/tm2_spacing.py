import argparse
import os
import sys
import tempfile

import klayout.db as db

# The kit's TM2.bR, which its deck runs only among the recommended rules
TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def read_layout(path, lefs):
    layout = db.Layout()
    if path.lower().endswith(".def"):
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
        config.map_file = os.path.join(kit, "sg13g2.map")
        config.read_lef_with_def = False
        config.lef_files = lefs
        options.lefdef_config = config
        layout.read(path, options)
    else:
        layout.read(path)
    return layout


def violations(layout, top_name=None):
    """Edge pairs closer than the rule, and the number of wide line pieces."""
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise SystemExit(f"FAIL tm2 spacing: no top cell {top_name or ''}")
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        raise SystemExit("FAIL tm2 spacing: the layout has no TopMetal2 (134/0)")
    lines = db.Region(top.begin_shapes_rec(index))
    lines.merge()
    if lines.is_empty():
        raise SystemExit("FAIL tm2 spacing: the layout has no TopMetal2 shapes")

    # an opening by half the width keeps only what is wider than 5 um
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = lines.sized(-half).sized(half)
    # Shielding is off, because a wide line's own copy in the merged layer would hide its
    # neighbours.
    pairs = lines.separation_check(wide, int(round(SPACE_UM / layout.dbu)),
                                   min_projection=int(round(RUN_UM / layout.dbu)) + 1, shielded=False)
    return lines, wide, pairs


def check(layout, top_name=None):
    lines, wide, pairs = violations(layout, top_name)
    dbu = layout.dbu
    for pair in list(pairs.each())[:20]:
        box = pair.bbox()
        print(f"MISS {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
              f"({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    worst = min((pair.distance() * dbu for pair in pairs.each()), default=None)
    summary = (f"tm2 spacing: {lines.count()} TopMetal2 polygons, {wide.count()} pieces wider than {WIDE_UM:g} um, "
               f"{pairs.count()} runs over {RUN_UM:g} um closer than {SPACE_UM:g} um"
               + (f" (closest {worst:.3f} um)" if worst is not None else ""))
    print(("FAIL " if pairs.count() else "PASS ") + summary)
    return 1 if pairs.count() else 0


def self_test():
    """Straps and taps of the top's kind pass; a 6 um strap 3 um from its neighbour over 60 um fails."""
    def strap_layout(width, space, run, other=None):
        other = width if other is None else other
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("straps")
        layer = layout.layer(*TOPMETAL2)
        top.shapes(layer).insert(db.DBox(0, 0, run, width))
        top.shapes(layer).insert(db.DBox(0, width + space, run, width + space + other))
        return layout

    def box_layout(boxes):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("taps")
        layer = layout.layer(*TOPMETAL2)
        for box in boxes:
            top.shapes(layer).insert(db.DBox(*box))
        return layout

    # A 10 um VSS tap from the die edge through a 16 um gap in a 4 um VDD ring side, over the
    # VSS ring side 3 um inside it, beside a 10 um VDD tap, as the top draws them
    taps = [(0, 1.12, 380.85, 5.12), (396.85, 1.12, 800, 5.12), (0, 8.12, 800, 12.12),
            (343.85, 0, 353.85, 5.12), (383.85, 0, 393.85, 12.12)]
    # the same with the ring side 6 um wide, and with a tap running 60 um beside a gap end 3 um off
    wide_ring = [(0, 1.12, 380.85, 7.12), (396.85, 1.12, 800, 7.12), (383.85, 0, 393.85, 12.12)]
    long_tap = [(0, 1.12, 380.85, 61.12), (383.85, 0, 393.85, 70)]
    cases = [("taps through a gap in the ring side", box_layout(taps), 0),
             ("taps through a gap in a 6 um ring side", box_layout(wide_ring), 0),
             ("a 10 um tap 3 um from a ring end over 60 um", box_layout(long_tap), 1),
             ("4 um straps 5 um apart over 3000 um", strap_layout(4.0, 5.0, 3000.0), 0),
             ("6 um straps 5 um apart over 3000 um", strap_layout(6.0, 5.0, 3000.0), 0),
             ("6 um straps 3 um apart over 40 um", strap_layout(6.0, 3.0, 40.0), 0),
             ("6 um straps 3 um apart over 60 um", strap_layout(6.0, 3.0, 60.0), 1),
             ("6 um strap 3 um from a 2 um line over 60 um", strap_layout(6.0, 3.0, 60.0, 2.0), 1)]
    wrong = 0
    for name, layout, expected in cases:
        print(f"case: {name}")
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "straps.gds")
            layout.write(path)
            result = check(read_layout(path, []))
        if result != expected:
            print(f"self-test: {name} gave {result}, expected {expected}")
            wrong += 1
    print("self-test " + ("FAIL" if wrong else "PASS"))
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.layout or not os.path.isfile(arguments.layout):
        print(f"FAIL tm2 spacing: layout {arguments.layout} is missing")
        return 1
    return check(read_layout(arguments.layout, arguments.lef), arguments.top)


if __name__ == "__main__":
    sys.exit(main())
