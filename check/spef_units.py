"""Compare the flow's corner capacitance units with the headers of sign-off's corner SPEFs."""
import argparse
import glob
import os
import re
import sys


def flow_units(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set spef_cap_unit \{(.*)\}", line)
            if match:
                words = match.group(1).split()
                return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    raise SystemExit(f"FAIL no spef_cap_unit table in {path}")


def spef_unit(path):
    with open(path) as stream:
        header = stream.read(4000)
    match = re.search(r"^\*C_UNIT\s+(\S+)\s+PF", header, re.MULTILINE)
    if not match:
        raise SystemExit(f"FAIL {path} has no *C_UNIT line in its header")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="flow/lib/procs.tcl")
    parser.add_argument("parasitics", nargs="+", help="sign-off's parasitics folder of a level")
    args = parser.parse_args()
    table = flow_units(args.table)
    misses = 0
    for folder in args.parasitics:
        for corner, unit in sorted(table.items()):
            paths = glob.glob(os.path.join(folder, f"{corner}_*.spef"))
            if len(paths) != 1:
                print(f"MISS {folder}: {len(paths)} SPEF files for the {corner} corner, expected 1")
                misses += 1
                continue
            found = spef_unit(paths[0])
            if abs(found - unit) > 1e-9:
                print(f"MISS {paths[0]}: C_UNIT {found} pF, the flow uses {unit}")
                misses += 1
            else:
                print(f"ok   {paths[0]}: C_UNIT {found} pF")
    if misses:
        print(f"FAIL {misses} corner capacitance units differ or are missing")
        return 1
    print(f"PASS the flow's corner capacitance units match sign-off's in {len(args.parasitics)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
