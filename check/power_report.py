import argparse
import glob
import hashlib
import json
import os
import re
import sys

# The drop and current limits are the specification's. Sign-off judges each level's drop at the
# peak power, so the sum of the levels is scaled by 1.25 before it meets 2% of the supply.
PEAK_SCALE = 1.25
SUPPLY_VOLTS = 1.2
TOTAL_PCT = 2.0
SHARE_PCT = {"lpm_level": 0.6, "lpm_top": 1.0}
RAILS = ("VDD", "VSS")
LEVEL_LAYERS = ["Metal1", "Via1", "Via2", "Via3", "Via4", "Metal5", "TopVia1", "TopMetal1"]
SUPPLY_LAYERS = {"lpm_level": LEVEL_LAYERS, "lpm_top": LEVEL_LAYERS + ["TopVia2", "TopMetal2"]}
TAPS_PER_EDGE = 5
NUMBER = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"


class Unreadable(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Unreadable(message)


def read_text(path):
    need(os.path.isfile(path), f"{path} is missing")
    with open(path, errors="replace") as stream:
        return stream.read()


def sha256(path):
    need(os.path.isfile(path), f"{path} is missing")
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def match(pattern, text, where):
    found = re.search(pattern, text)
    need(found, f"{where} could not be read: {text[:160]!r}")
    return found


# sign-off's report.json

class Run:
    def __init__(self, folder):
        self.folder = folder
        path = os.path.join(folder, "report.json")
        try:
            self.report = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise Unreadable(f"{path} is not JSON: {error}")
        for key in ("name", "verdict", "not_run", "figures", "checks", "inputs"):
            need(key in self.report, f"{path} has no {key}")
        self.name = self.report["name"]
        self.verdict = self.report["verdict"]

    def check(self, name):
        need(name not in self.report["not_run"], f"{self.folder}: sign-off left its {name} check out of this run")
        check = self.report["checks"].get(name)
        need(isinstance(check, dict) and "items" in check, f"{self.folder}/report.json has no {name} check")
        return check

    def item(self, check_name, item_name):
        items = [item for item in self.check(check_name)["items"] if item.get("name") == item_name]
        need(len(items) == 1 and "text" in items[0] and "status" in items[0],
             f"{self.folder}/report.json has no item {item_name} in its {check_name} check")
        return items[0]

    def figure(self, name):
        value = self.report["figures"].get(name)
        need(isinstance(value, (int, float)), f"{self.folder}/report.json has no figure {name}")
        return float(value)

    def layout(self, level):
        """The GDS that the run read, or its database where the run read no GDS (--only power,ir)."""
        for suffix in (".gds", ".odb"):
            found = [(path, digest) for path, digest in self.report["inputs"].items()
                     if path.endswith(suffix) and level in path.split("/")]
            if found:
                need(len(found) == 1, f"{self.folder}/report.json names more than one {suffix} of {level}")
                return found[0]
        raise Unreadable(f"{self.folder}/report.json names no GDS or database of {level} among its inputs")

    def gds(self, level):
        found = [(path, digest) for path, digest in self.report["inputs"].items()
                 if path.endswith(".gds") and level in path.split("/")]
        need(len(found) == 1, f"{self.folder}/report.json names no single GDS of {level} among its inputs")
        return found[0]


# power and IR of one level

def read_power(run):
    total = run.item("power", "total")
    found = match(rf"^({NUMBER}) mW on the run (\S+), mode (\S+), corner (\S+)$", total["text"],
                  f"{run.folder}: the power check's total")
    annotated = run.item("power", "annotated")
    share = match(rf"^({NUMBER}) % \(at least {NUMBER}\), of (\d+) pins$", annotated["text"],
                  f"{run.folder}: the power check's annotation")
    notes = run.check("power").get("notes", [])
    hits = [re.search(rf"activity is counted from ({NUMBER}) to ({NUMBER}) ns of the run's ({NUMBER})", note)
            for note in notes]
    window = [hit for hit in hits if hit]
    need(window, f"{run.folder}: the power check gives no window of activity, so its power is not the peak's")
    return {
        "status": run.check("power")["status"],
        "mw": run.figure("power_mw"),
        "leakage_mw": run.figure("leakage_power_mw"),
        "macro_mw": run.figure("macro_power_mw"),
        "bench_run": found.group(2),
        "mode": found.group(3),
        "corner": found.group(4),
        "annotated_pct": float(share.group(1)),
        "pins": int(share.group(2)),
        "from_ns": float(window[0].group(1)),
        "to_ns": float(window[0].group(2)),
        "notes": notes,
    }


def read_drops(run):
    drops = {}
    notes = run.check("ir").get("notes", [])
    for rail in RAILS:
        item = run.item("ir", f"drop/{rail}")
        found = match(rf"^({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)$",
                      item["text"], f"{run.folder}: the ir check's drop/{rail}")
        hits = [re.search(rf"\b{rail} (over its (\d+) pin shapes on (\w+)|at the (\d+) points of power\.sources)",
                          note) for note in notes]
        feed = [hit for hit in hits if hit]
        need(feed, f"{run.folder}: the ir check's notes do not say where {rail} is fed")
        drops[rail] = {
            "status": item["status"],
            "pct": float(found.group(1)),
            "bar_pct": float(found.group(2)),
            "mv": float(found.group(3)),
            "instance": found.group(4),
            "place": f"({found.group(5)}, {found.group(6)})",
            "feed": feed[0].group(1),
            "feed_layer": feed[0].group(3),
            "points": int(feed[0].group(4)) if feed[0].group(4) else None,
        }
    return drops, notes


def read_ir_script(run, rail):
    path = os.path.join(run.folder, "ir", f"{rail}.tcl")
    text = read_text(path)
    lines = {line.split(" ", 2)[1]: line for line in text.splitlines() if line.startswith("set ::so::")}
    for name in ("volts", "sources", "watts"):
        need(f"::so::{name}" in lines, f"{path} sets no {name}")
    volts = match(r'^set ::so::volts "([^"]+)"$', lines["::so::volts"], f"{path}: supply volts")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', lines["::so::sources"])
    need(boxes, f"{path} lists no sources")
    watts = lines["::so::watts"]
    return {"volts": float(volts.group(1)), "sources": [(box[0], *map(int, box[1:])) for box in boxes],
            "watts": watts}


def instance_watts(script, instance, path):
    found = re.search(rf'"{re.escape(instance)}" "({NUMBER})"', script["watts"])
    need(found, f"{path} gives no power for {instance}")
    return float(found.group(1))


def read_macros(run):
    libraries = sorted(glob.glob(os.path.join(run.folder, "power", "macro*.lib")))
    models = {}
    for path in libraries:
        text = read_text(path)
        library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
        need(library, f"{path} names no library")
        for cell in re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M):
            models[cell] = library.group(1)
    path = os.path.join(run.folder, "power", "instances.tsv")
    lines = read_text(path).splitlines()
    lines = [line for line in lines if not line.startswith("#")]
    need(lines and lines[0].split("\t")[:2] == ["instance", "cell"] and lines[0].split("\t")[-1] == "total_w",
         f"{path} has no header of instance, cell ... total_w")
    macros = []
    for line in lines[1:]:
        fields = line.split("\t")
        need(len(fields) == 6, f"{path}: unread line {line[:120]!r}")
        if fields[1] in models:
            macros.append({"instance": fields[0], "cell": fields[1], "model": models[fields[1]],
                           "mw": 1e3 * float(fields[5])})
    return macros


# the own em report

def read_em(path, run):
    lines = [line for line in read_text(path).splitlines() if line.strip() and not line.startswith("#")]
    digests, judged, skipped, misses, verdict = {}, {}, [], [], None
    for line in lines:
        if found := re.fullmatch(r"current (\S+) sha256 ([0-9a-f]{64})", line):
            digests[found.group(1)] = found.group(2)
        elif found := re.fullmatch(rf"(\S+)\s+(\d+) items, worst ({NUMBER}) (mA/um|mA/cut) at (\S+) "
                                   rf"\(({NUMBER}), ({NUMBER})\) \((width ({NUMBER}) um|(\d+) cuts)\), "
                                   rf"({NUMBER})% of ({NUMBER})", line):
            judged[found.group(1)] = {
                "items": int(found.group(2)), "density": float(found.group(3)), "unit": found.group(4),
                "where": f"{found.group(5)} ({found.group(6)}, {found.group(7)})", "size": found.group(8),
                "pct": float(found.group(11)), "limit": float(found.group(12))}
        elif found := re.fullmatch(r"(\S+)\s+(\d+) items (inside macros|from rails into cells' supply pins), "
                                   r"not judged", line):
            skipped.append((found.group(1), int(found.group(2)), found.group(3)))
        elif line.startswith("MISS "):
            misses.append(line[5:])
        elif found := re.fullmatch(rf"(PASS|FAIL) em: (.*)", line):
            verdict = (found.group(1), found.group(2))
        elif re.fullmatch(r"\S+ \S+ \(.*\) to \S+ \(.*\)", line):
            continue
        else:
            raise Unreadable(f"{path}: unread line {line[:120]!r}")
    need(verdict, f"{path} has no PASS or FAIL line, so em.py did not finish")
    scale = re.search(rf"at ({NUMBER}) x peak", verdict[1])
    need(scale or verdict[0] == "FAIL", f"{path} does not say at what multiple of the peak it judged")
    need(not scale or float(scale.group(1)) == PEAK_SCALE,
         f"{path} judged at {scale.group(1) if scale else '?'} x peak, not {PEAK_SCALE:g}")
    for rail in RAILS:
        need(rail in digests, f"{path} names no current file of {rail}; it was written by an older em.py")
        current = os.path.join(run.folder, "ir", f"{rail}.current.csv")
        need(sha256(current) == digests[rail],
             f"{path} was made from other current files than {current}; run its em check again")
    return {"judged": judged, "skipped": skipped, "misses": misses, "verdict": verdict}


# the partition's feed points, from check/partition_feed.py's log

def read_feed(path):
    placements, chosen, verdict = {}, None, None
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#") or re.match(r"\[(WARNING|INFO) [A-Z]+-\d+\]", line):
            continue
        if found := re.fullmatch(r"(\S+) (\S+): VDD (\d+) points on (\d+) of (\d+) pins, (\d+) cuts, "
                                 r"VSS (\d+) points on (\d+) of (\d+) pins, (\d+) cuts", line):
            placements[found.group(1)] = {
                "orient": found.group(2),
                "VDD": {"points": int(found.group(3)), "fed": int(found.group(4)), "pins": int(found.group(5)),
                        "cuts": int(found.group(6))},
                "VSS": {"points": int(found.group(7)), "fed": int(found.group(8)), "pins": int(found.group(9)),
                        "cuts": int(found.group(10))}}
        elif found := re.fullmatch(r"chosen (\S+): VDD (\d+) points, VSS (\d+) points; the same points in (.+)", line):
            chosen = {"name": found.group(1), "VDD": int(found.group(2)), "VSS": int(found.group(3)),
                      "same": found.group(4).split(", ")}
        elif found := re.fullmatch(r"(PASS|FAIL) partition feed: (.*)", line):
            verdict = (found.group(1), found.group(2))
        elif line.startswith("MISS ") or line.startswith("feed points of "):
            continue
        else:
            raise Unreadable(f"{path}: unread line {line[:120]!r}")
    need(verdict, f"{path} has no PASS or FAIL line, so check/partition_feed.py did not finish")
    need(placements and chosen and chosen["name"] in placements,
         f"{path} gives no placements or no chosen placement")
    need("committed sources" in verdict[1], f"{path} is not a check of committed sources (--config)")
    return {"placements": placements, "chosen": chosen, "verdict": verdict}


# supply pins of the top's layout

ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
          "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def read_def_pins(path, rails):
    need(os.path.isfile(path), f"{path} is missing")
    dbu, die, body, inside = None, None, [], False
    with open(path, errors="replace") as stream:
        for line in stream:
            if found := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line):
                dbu = int(found.group(1))
            elif found := re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                die = tuple(map(int, found.groups()))
            elif re.match(r"\s*PINS\s+\d+", line):
                inside = True
            elif re.match(r"\s*END\s+PINS", line):
                break
            elif inside and not line.lstrip().startswith("#"):
                body.append(line)
    need(dbu and die, f"{path} gives no units or die area")
    need(inside, f"{path} has no PINS section")
    pins = {rail: [] for rail in rails}
    for statement in " ".join(body).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not head or head.group(2) not in rails:
            continue
        for port in re.split(r"\+\s*PORT\b", statement):
            shapes = re.findall(r"\+\s*LAYER\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                port)
            if not shapes:
                continue
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b",
                              port)
            need(place, f"{path}: pin {head.group(1)} has no placement")
            x, y = int(place.group(1)), int(place.group(2))
            turn = ORIENT[place.group(3)]
            for layer, *corners in shapes:
                a = turn(int(corners[0]), int(corners[1]))
                b = turn(int(corners[2]), int(corners[3]))
                pins[head.group(2)].append({"name": head.group(1), "layer": layer,
                                            "box": (x + min(a[0], b[0]), y + min(a[1], b[1]),
                                                    x + max(a[0], b[0]), y + max(a[1], b[1]))})
    return dbu, die, pins


# report text

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def section(title):
    return [title, "-" * len(title), ""]


def clean(text):
    return text.replace("*", "\\*").replace("`", "\\`")


def build(arguments):
    level = arguments.level
    need(level in SHARE_PCT, f"no limits for level {level}; the specification gives {', '.join(SHARE_PCT)}")
    run = Run(arguments.signoff)
    need(run.name == level, f"{arguments.signoff}/report.json is of {run.name}, not {level}")
    power = read_power(run)
    drops, ir_notes = read_drops(run)
    scripts = {rail: read_ir_script(run, rail) for rail in RAILS}
    macros = read_macros(run)
    em = read_em(arguments.em, run)
    gds_path, gds_digest = run.layout(level)
    misses = []

    feed = None
    if level == "lpm_level":
        need(arguments.feed, "the partition's report needs check/partition_feed.py's log (--feed)")
        feed = read_feed(arguments.feed)
        for rail in RAILS:
            if drops[rail]["feed_layer"]:
                misses.append(f"sign-off fed {rail} {drops[rail]['feed']} as ideal supplies, so the drop and current "
                              "along the partition's TopMetal1 straps are not solved; it must be fed at the top's "
                              "via landings (power.sources)")
            elif drops[rail]["points"] != feed["chosen"][rail] or len(scripts[rail]["sources"]) != drops[rail]["points"]:
                misses.append(f"sign-off fed {rail} at {len(scripts[rail]['sources'])} sources, but the top's "
                              f"{feed['chosen']['name']} lands {feed['chosen'][rail]} arrays on its {rail} pins")
        if feed["verdict"][0] != "PASS":
            misses.append(f"the partition's feed points do not match the top's via landings: {feed['verdict'][1]}")
        strap = em["judged"].get("TopMetal1")
        if strap and strap["density"] <= 0.0:
            misses.append("the em report finds no current on TopMetal1, so the straps' current is not solved")

    partition = None
    unfed = []
    mixed = False
    if level == "lpm_top":
        need(arguments.partition, "the top's report needs the partition's sign-off folder (--partition)")
        partition = Run(arguments.partition)
        partition_drops, _ = read_drops(partition)
        partition_power = read_power(partition)
        partition_gds = partition.gds(partition.name)
        used_gds = run.gds(partition.name)
        blocks = [macro for macro in macros if macro["cell"] == partition.name]
        need(blocks, f"{run.folder}/power/instances.tsv holds no instance of {partition.name}")
        for block in blocks:
            counted = {rail: 1e3 * instance_watts(scripts[rail], block["instance"],
                                                  os.path.join(run.folder, "ir", f"{rail}.tcl")) for rail in RAILS}
            block["mw"] = counted["VDD"]
            if min(counted.values()) <= 0.0:
                unfed.append(block["instance"])
            elif max(abs(value / partition_power["mw"] - 1.0) for value in counted.values()) > 0.005:
                mixed = True
                misses.append(f"the top counted {block['instance']} at {counted['VDD']:.2f} mW, but the partition's "
                              f"run gives {partition_power['mw']:.2f} mW")
        if unfed:
            misses.append(f"the top's IR drew no current in {', '.join(unfed)}, so the top's drop and current "
                          "densities leave those partitions out")
        if partition_gds[1] != used_gds[1]:
            mixed = True
            misses.append(f"the partition's run signed off GDS {partition_gds[1][:12]}, but the top was built on "
                          f"{used_gds[1][:12]}")
        for rail in RAILS:
            if partition_drops[rail]["feed_layer"]:
                mixed = True
                misses.append(f"the partition's run fed {rail} {partition_drops[rail]['feed']} as ideal supplies, "
                              "so its drop leaves out the drop along its TopMetal1 straps")
        if unfed or mixed:
            misses.append("the sum of the two levels' drops is not formed")

    # heading
    title = f"{level} supply report"
    text = [title, "=" * len(title), ""]
    source = (f"Made by check/power_report.py from the sign-off run in {arguments.signoff} "
              f"(signoff {run.report.get('version', '?')}, verdict {run.verdict}, {gds_path} "
              f"{gds_digest[:12]}) and the electromigration report {arguments.em}")
    if partition:
        source += (f", with the partition's run in {arguments.partition} (verdict {partition.verdict}, "
                   f"{partition_gds[0]} {partition_gds[1][:12]})")
    text += [source + "." + (f" {arguments.run}" if arguments.run else ""), ""]
    if run.report.get("not_run"):
        text += [f"This sign-off run left out: {', '.join(run.report['not_run'])}.", ""]

    # peak workload
    text += section("Peak workload")
    window = power["to_ns"] - power["from_ns"]
    text += [f"Sign-off's power check counts the activity of the bench run ``{power['bench_run']}`` from "
             f"{power['from_ns']:.0f} to {power['to_ns']:.0f} ns ({window:.0f} ns), the bench's peak window, in "
             f"mode ``{power['mode']}`` at corner ``{power['corner']}``. {power['annotated_pct']:g}% of "
             f"{power['pins']} pins are annotated, and the check's verdict is {power['status']}."]
    if level == "lpm_top":
        if "bench" in run.report["not_run"]:
            text[-1] += " The bench check was left out of this run, so its count of lookups in the window is not given."
        else:
            rate = run.figure("bench_rebuild_lookups_per_kcycle")
            text[-1] += f" The bench accepted {rate:.0f} lookups per 1000 cycles during the rebuild."
    text += [""]
    text += table(["power", "at the peak (mW)", f"at {PEAK_SCALE:g} times the peak (mW)"],
                  [["total", f"{power['mw']:.2f}", f"{PEAK_SCALE * power['mw']:.2f}"],
                   ["in macros", f"{power['macro_mw']:.2f}", f"{PEAK_SCALE * power['macro_mw']:.2f}"],
                   ["leakage", f"{power['leakage_mw']:.4f}", f"{PEAK_SCALE * power['leakage_mw']:.4f}"]])
    text += table(["macro instance", "model", "power at the peak (mW)"],
                  [[f"``{macro['instance']}``", "own sign-off run" if partition and macro["cell"] == partition.name
                    else macro["model"], f"{macro['mw']:.3f}"] for macro in macros])
    if power["status"] != "pass":
        misses.append(f"sign-off's power check says {power['status']}")

    # IR drop
    share = SHARE_PCT[level]
    text += section("Static IR drop")
    if level == "lpm_top":
        supplies = "at the taps (Supply taps)"
    elif all(drops[rail]["points"] for rail in RAILS):
        supplies = "at the feed points given under Supply feed"
    else:
        supplies = "over its pin shapes"
    text += [f"Sign-off solves each rail at the peak power with ideal supplies {supplies} and judges it against the "
             f"level's share of {share:g}% of {SUPPLY_VOLTS:g} V. The {PEAK_SCALE:g} times column scales the same "
             f"solution, since the drop is linear in current.", ""]
    rows = []
    for rail in RAILS:
        drop = drops[rail]
        rows.append([rail, f"{drop['mv']:.3f}", f"{drop['pct']:.4f}", f"{drop['bar_pct']:g}", drop["status"],
                     f"{PEAK_SCALE * drop['pct']:.4f}", f"``{drop['instance']}`` {drop['place']}"])
        if drop["bar_pct"] != share:
            misses.append(f"sign-off judged {rail} against {drop['bar_pct']:g}%, not the specification's {share:g}%")
        if drop["status"] != "pass":
            misses.append(f"sign-off's drop/{rail} says {drop['status']}: {drop['pct']:.4f}% against {share:g}%")
        if scripts[rail]["volts"] != SUPPLY_VOLTS:
            misses.append(f"sign-off solved {rail} at {scripts[rail]['volts']:g} V, not {SUPPLY_VOLTS:g} V")
    text += table(["rail", "drop (mV)", "drop (%)", "share (%)", "sign-off", f"at {PEAK_SCALE:g} x (%)",
                   "worst place (um)"], rows)

    if partition:
        text += [f"The drops of the two levels add. Their sum at {PEAK_SCALE:g} times the peak must stay within "
                 f"{TOTAL_PCT:g}% of {SUPPLY_VOLTS:g} V ({10 * TOTAL_PCT * SUPPLY_VOLTS:.1f} mV) on each rail.", ""]
        rows = []
        for rail in RAILS:
            total = drops[rail]["pct"] + partition_drops[rail]["pct"]
            scaled = PEAK_SCALE * total
            if unfed or mixed:
                sums = ["not formed", "not formed", "not formed"]
            else:
                sums = [f"{total:.4f}", f"{scaled:.4f}", "within" if scaled <= TOTAL_PCT else "over"]
                if scaled > TOTAL_PCT:
                    misses.append(f"{rail}: the sum of drops is {scaled:.4f}% at {PEAK_SCALE:g} x peak, "
                                  f"over {TOTAL_PCT:g}%")
            rows.append([rail, f"{drops[rail]['pct']:.4f}", f"{partition_drops[rail]['pct']:.4f}", sums[0], sums[1],
                         f"{TOTAL_PCT:g}", sums[2]])
        text += table(["rail", "top (%)", "partition (%)", "sum (%)", f"sum at {PEAK_SCALE:g} x (%)", "limit (%)",
                       "result"], rows)

    # electromigration
    text += section("Electromigration")
    text += [f"check/em.py reads sign-off's current files of both rails, scales them by {PEAK_SCALE:g} and divides "
             f"each supply segment's current by its width, and each via's by its cuts. The limit is 60% of the "
             f"technology LEF's DC limit. Its verdict is {em['verdict'][0]} ({clean(em['verdict'][1])}).", ""]
    rows = []
    for layer in SUPPLY_LAYERS[level]:
        entry = em["judged"].get(layer)
        if not entry:
            rows.append([layer, "none", "not judged", "not judged", "not judged", "none"])
            misses.append(f"the em report judges nothing on {layer}")
            continue
        rows.append([layer, str(entry["items"]), f"{entry['density']:.4g} {entry['unit']} ({entry['size']})",
                     f"{entry['limit']:g} {entry['unit']}", f"{entry['pct']:.1f}", entry["where"]])
    for layer in sorted(set(em["judged"]) - set(SUPPLY_LAYERS[level])):
        entry = em["judged"][layer]
        rows.append([layer, str(entry["items"]), f"{entry['density']:.4g} {entry['unit']}",
                     f"{entry['limit']:g} {entry['unit']}", f"{entry['pct']:.1f}", entry["where"]])
    text += table(["layer", "items", f"worst at {PEAK_SCALE:g} x peak", "limit", "of limit (%)", "place (um)"], rows)
    paragraph = []
    if em["skipped"]:
        paragraph.append("Not judged: " + ", ".join(f"{count} items on {layer} {why}"
                                                    for layer, count, why in em["skipped"]) + ".")
    feeds = sorted({drops[rail]["feed_layer"] for rail in RAILS if drops[rail]["feed_layer"]})
    if feeds:
        paragraph.append(f"The pin shapes on {' and '.join(feeds)} are this run's ideal supply, so the current along "
                         "them is not solved here.")
    elif level == "lpm_level":
        paragraph.append("The TopMetal1 row holds the partition's supply straps, which are its pins and carry "
                         "their current along the pin to the feed points.")
    if paragraph:
        text += [" ".join(paragraph), ""]
    if em["verdict"][0] != "PASS":
        misses.append(f"the em report says FAIL: {em['verdict'][1]}")
        misses.extend(f"em: {miss}" for miss in em["misses"])

    # taps, or the partition's feed
    text += section("Supply taps" if level == "lpm_top" else "Supply feed")
    if level == "lpm_top":
        dbu, die, pins = read_def_pins(os.path.join(run.folder, "layout", "final.def"), RAILS)
        middle = (die[1] + die[3]) / 2
        rows = []
        for rail in RAILS:
            taps = [pin for pin in pins[rail] if pin["layer"] == "TopMetal2"]
            sources = scripts[rail]["sources"]
            held = {}
            for layer, x0, y0, x1, y1 in sources:
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                # one rail's taps are ports of one pin, so a tap is known by its box
                inside = [tuple(tap["box"]) for tap in taps if layer == tap["layer"]
                          and tap["box"][0] <= x <= tap["box"][2] and tap["box"][1] <= y <= tap["box"][3]]
                if len(inside) != 1:
                    misses.append(f"sign-off's {rail} source at ({x / dbu:.3f}, {y / dbu:.3f}) lies in "
                                  f"{len(inside)} taps, not one")
                else:
                    held[inside[0]] = held.get(inside[0], 0) + 1
            for side, on_side in (("north", lambda tap: tap["box"][1] > middle),
                                  ("south", lambda tap: tap["box"][3] < middle)):
                edge = sorted((tap for tap in taps if on_side(tap)), key=lambda tap: tap["box"][0])
                fed = sum(1 for tap in edge if held.get(tuple(tap["box"])) == 1)
                places = ", ".join(f"{(tap['box'][0] + tap['box'][2]) / 2 / dbu:.3f}" for tap in edge)
                heights = sorted({f"{(tap['box'][1] + tap['box'][3]) / 2 / dbu:.3f}" for tap in edge})
                rows.append([rail, side, str(len(edge)), places or "none", ", ".join(heights) or "none",
                             f"{fed} of {len(edge)}"])
                if len(edge) != TAPS_PER_EDGE:
                    misses.append(f"{rail} has {len(edge)} taps on the {side} edge, not {TAPS_PER_EDGE}")
                if fed != len(edge):
                    misses.append(f"sign-off fed {rail} at {fed} of its {len(edge)} {side} taps")
            if drops[rail]["points"] != len(sources) or len(sources) != 2 * TAPS_PER_EDGE:
                misses.append(f"sign-off's ir fed {rail} {drops[rail]['feed']}, not at the "
                              f"{2 * TAPS_PER_EDGE} taps")
        text += [f"The taps are the supply pins on TopMetal2 in the layout that sign-off read, and the sources are "
                 f"the feed points that its IR solution used ({'; '.join(clean(note) for note in ir_notes)}).", ""]
        text += table(["rail", "edge", "taps", "x of each tap (um)", "y (um)", "sign-off sources in them"], rows)
    else:
        chosen = feed["chosen"]
        placements = feed["placements"]
        others = [name for name in placements if name != chosen["name"]]
        same = [name for name in others if name in chosen["same"]]
        text += [f"The partition has no taps of its own. The top joins its TopMetal2 straps to the partition's "
                 f"TopMetal1 supply pins by TopVia2 arrays, and the partition is fed where they land: one point at "
                 f"the centre of each array, in the partition's coordinates, from {chosen['name']} "
                 f"({placements[chosen['name']]['orient']}), {chosen['VDD']} points on VDD and {chosen['VSS']} on "
                 f"VSS. check/partition_feed.py found them on the top's final database and holds the configuration's "
                 f"sources to them ({clean(feed['verdict'][0] + ' ' + feed['verdict'][1])})."
                 + (f" {', '.join(same)} give the same points." if same and len(same) == len(others) else
                    " The placements give different points, and the one with the fewest is used." if others else ""),
                 ""]
        text += table(["placement", "orientation", "VDD points (pins fed)", "VSS points (pins fed)", "cuts per rail"],
                      [[f"``{name}``", entry["orient"],
                        f"{entry['VDD']['points']} ({entry['VDD']['fed']} of {entry['VDD']['pins']})",
                        f"{entry['VSS']['points']} ({entry['VSS']['fed']} of {entry['VSS']['pins']})",
                        f"{entry['VDD']['cuts']}, {entry['VSS']['cuts']}"] for name, entry in placements.items()])
        sentence = ("With this feed the partition's drop is "
                    + " and ".join(f"{drops[rail]['mv']:.3f} mV ({drops[rail]['pct']:.4f}%) on {rail}" for rail in RAILS))
        strap = em["judged"].get("TopMetal1")
        if strap:
            sentence += (f", and the TopMetal1 straps' worst density at {PEAK_SCALE:g} times the peak is "
                         f"{strap['density']:.4g} {strap['unit']}, {strap['pct']:.1f}% of the derated limit of "
                         f"{strap['limit']:g} {strap['unit']}, at {strap['where']}")
        text += [sentence + ".", ""]

    # estimates
    text += section("Estimates")
    text += [f"* Power is computed at the corner ``{power['corner']}`` alone, so leakage is that of its "
             f"temperature and not of the 125 C junction rating."]
    memories = sorted({macro["model"] for macro in macros if not partition or macro["cell"] != partition.name})
    if memories:
        text += [f"* The SRAMs' supply currents are their Liberty models' access energies and leakage "
                 f"({', '.join(memories)}), drawn at the macros' supply pins. Nothing inside a macro is solved."]
    if feed:
        text += ["* Every TopVia2 array covers its pin from end to end, but its feed point stands at the array's "
                 "centre. The point draws the whole pin's current through half the pin, so the drop and the straps' "
                 "density are upper bounds of what the arrays give."]
    if partition and not unfed:
        text += [f"* Each partition is a load of {blocks[0]['mw']:.2f} mW at its supply pins, the power that sign-off "
                 "took from a run of the partition. Its pin shapes are part of the top's solution but lie inside its "
                 "abstract, where em.py judges nothing. The partition's report judges its TopMetal1 straps and the "
                 "grid below them"
                 + (", with the partition fed at the top's via landings." if all(partition_drops[rail]["points"]
                                                                                 for rail in RAILS) else ".")]
    elif partition:
        text += [f"* Sign-off counted no power in {', '.join(unfed)} (see Result)."]
    text += [f"* Sign-off's notes: {'; '.join(clean(note) for note in power['notes'] + ir_notes)}.", ""]

    # result
    text += section("Result")
    if misses:
        text += ["The requirement is not shown by this run:", ""] + [f"* {clean(miss)}" for miss in misses] + [""]
    else:
        text += [f"Every judged figure above is within its limit at {PEAK_SCALE:g} times the peak power. What was "
                 "not judged or is estimated is listed with it.", ""]
    return "\n".join(text), misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--em", required=True, help="check/em.py's report for that folder")
    parser.add_argument("--partition", help="the partition's sign-off output folder, for the top")
    parser.add_argument("--feed", help="check/partition_feed.py's log, for the partition")
    parser.add_argument("--run", help="a sentence naming the run, for the heading")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        text, misses = build(arguments)
    except Unreadable as error:
        print(f"FAIL power-report {arguments.level}: {error}")
        return 1
    with open(arguments.out, "w") as stream:
        stream.write(text)
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL power-report {arguments.level}: {len(misses)} misses, see {arguments.out}")
        return 1
    print(f"PASS power-report {arguments.level}: within the drop and current limits, see {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
