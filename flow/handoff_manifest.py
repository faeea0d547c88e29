import argparse
import hashlib
import os
import re
import struct
import subprocess
import sys
import tempfile

MANIFEST = "manifest.sha256"
CORNERS = ("slow", "typ", "fast")
HEAD_BYTES = 65536


def gds_has_cell(path, name):
    """A GDSII stream that opens with a HEADER record and holds a structure of the given name."""
    with open(path, "rb") as stream:
        data = stream.read()
    if data[2:4] != b"\x00\x02":
        return False
    text = name.encode()
    if len(text) % 2:
        text += b"\x00"
    return struct.pack(">HH", 4 + len(text), 0x0606) + text in data


def head(path):
    with open(path, "rb") as stream:
        return stream.read(HEAD_BYTES).decode("latin-1")


def view_problem(path, design):
    """What is wrong with one view, or None. Every view must name its own design."""
    if not os.path.isfile(path):
        return "missing"
    if os.path.getsize(path) == 0:
        return "empty"
    name = os.path.basename(path)
    if name.endswith(".gds"):
        return None if gds_has_cell(path, design) else f"no GDSII stream with a cell {design}"
    text = head(path)
    if name.endswith(".lef"):
        found = re.search(rf"^MACRO {design}\s*$", text, re.M)
        return None if found else f"no MACRO {design}"
    if name.endswith(".lib"):
        corner = name[len(design) + 1:-len(".lib")]
        found = re.search(rf"^library \({design}_{corner}\)", text, re.M) and \
            re.search(rf'cell \("?{design}"?\)', text)
        return None if found else f"not library {design}_{corner} with cell {design}"
    if name.endswith(".v"):
        found = re.search(rf"^module {design}\b", text, re.M)
        return None if found else f"no module {design}"
    if name.endswith(".spef"):
        found = re.search(rf'^\*DESIGN "{design}"', text, re.M)
        return None if found else f'no *DESIGN "{design}"'
    if name.endswith(".sdc"):
        found = re.search(r"^create_clock ", text, re.M)
        return None if found else "no create_clock"
    return "not a hand-off view"


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL handoff: git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_manifest(design, folder, names, commit, changes):
    problems = [(name, view_problem(os.path.join(folder, name), design)) for name in names]
    problems = [(name, problem) for name, problem in problems if problem]
    for name, problem in problems:
        print(f"MISS {design}/{name}: {problem}")
    if problems:
        print(f"FAIL handoff {design}: {len(problems)} of {len(names)} views missing, empty or not of this design")
        return 1

    state = "clean"
    if changes:
        state = f"with local changes to {len(changes)} tracked file{'s' if len(changes) > 1 else ''}"
    lines = [f"# {design} hand-off views, commit {commit}, working tree {state}",
             f"# written by flow/handoff_manifest.py, checked with: sha256sum --strict -c {MANIFEST}",
             "#",
             f"# {'bytes':>12}  file"]
    sums = []
    total = 0
    for name in names:
        path = os.path.join(folder, name)
        size = os.path.getsize(path)
        total += size
        lines.append(f"# {size:>12}  {name}")
        sums.append(f"{sha256(path)}  {name}")
    lines.append(f"# {total:>12}  in {len(names)} files")
    lines.append("#")
    with open(os.path.join(folder, MANIFEST), "w") as stream:
        stream.write("\n".join(lines + sums) + "\n")
    print(f"PASS handoff {design}: {len(names)} views, {total} bytes, commit {commit[:12]}, working tree {state}")
    return 0


def self_test():
    """A complete set passes. An empty, a missing, a foreign and a swapped view each fail."""
    design = "block"
    good = {
        "block.gds": b"\x00\x06\x00\x02\x02\x58" + struct.pack(">HH", 10, 0x0606) + b"block\x00",
        "block.lef": b"VERSION 5.8 ;\nMACRO block\n  CLASS BLOCK ;\nEND block\n",
        "block.v": b"module block (a);\nendmodule\n",
        "block.sdc": b"create_clock -name core_clk -period 8.695 [get_ports clk]\n",
    }
    for corner in CORNERS:
        good[f"block_{corner}.lib"] = f'library (block_{corner}) {{\n  cell ("block") {{\n  }}\n}}\n'.encode()
        good[f"block_{corner}.spef"] = b'*SPEF "ieee 1481-1999"\n*DESIGN "block"\n'
    foreign_gds = good["block.gds"].replace(b"block", b"other")
    swapped = dict(good)
    swapped["block_slow.lib"], swapped["block_fast.lib"] = good["block_fast.lib"], good["block_slow.lib"]
    cases = [("complete set", good, 0),
             ("empty netlist", dict(good, **{"block.v": b""}), 1),
             ("missing SPEF", {name: data for name, data in good.items() if name != "block_typ.spef"}, 1),
             ("LEF of another design", dict(good, **{"block.lef": b"MACRO other\nEND other\n"}), 1),
             ("GDS without the design's cell", dict(good, **{"block.gds": foreign_gds}), 1),
             ("slow and fast Liberty swapped", swapped, 1)]
    wrong = 0
    for name, files, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            for file_name, data in files.items():
                with open(os.path.join(folder, file_name), "wb") as stream:
                    stream.write(data)
            result = write_manifest(design, folder, sorted(good), "0" * 40, [])
        print(f"case: {name}, {'fails' if result else 'passes'}")
        if result != expected:
            print(f"self-test: {name} gave {result}, expected {expected}")
            wrong += 1
    print("self-test " + ("FAIL" if wrong else "PASS"))
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?")
    parser.add_argument("folder", nargs="?")
    parser.add_argument("views", nargs="*")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.design or not arguments.folder or not arguments.views:
        parser.error("give the design, its hand-off folder and the names of its views")
    if len(set(arguments.views)) != len(arguments.views):
        print(f"FAIL handoff {arguments.design}: a view is named twice")
        return 1
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain", "--untracked-files=no").splitlines()
    return write_manifest(arguments.design, arguments.folder, arguments.views, commit, changes)


if __name__ == "__main__":
    sys.exit(main())
