#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist
from netlist import NetlistError

CHECK_DIR = Path(__file__).resolve().parent
BENCH = CHECK_DIR / "bist_netlist_tb.sv"
MACROS = 18
FAULT_BIT = 5
TIMING = "zero delay (cells and SRAM models untimed, 1 ns transport delay on every flop and latch output)"


def result_bit(path):
    """BIST_RESULT bit of a macro, from its instance path: 4k+b for bank b of level k+2."""
    match = re.fullmatch(r"u_level([2-5])\.g_bank\[([0-3])\]\..*", path)
    if match:
        return 4 * (int(match.group(1)) - 2) + int(match.group(2))
    if path.startswith("u_root."):
        return 16
    if path.startswith("u_nexthop."):
        return 17
    return None


def plain(name):
    return name[1:] if name.startswith("\\") else name


def verilog_path(names):
    return ".".join(netlist.reference((name, None)) for name in names)


def find_macros(modules, top):
    """Every SRAM below the top, one level of blocks deep, with its result bit."""
    by_name = {module.name: module for module in modules}
    macros = {}
    for instance in by_name[top].instances:
        if instance.cell.startswith("RM_IHPSG13_"):
            found = [(plain(instance.name), [instance.name])]
        elif instance.cell in by_name:
            found = [(f"{plain(instance.name)}.{plain(inner.name)}", [instance.name, inner.name])
                     for inner in by_name[instance.cell].instances if inner.cell.startswith("RM_IHPSG13_")]
        else:
            continue
        for path, names in found:
            bit = result_bit(path)
            if bit is None:
                raise NetlistError(f"no BIST_RESULT bit for SRAM {path}")
            if bit in macros:
                raise NetlistError(f"SRAMs {macros[bit][0]} and {path} share BIST_RESULT bit {bit}")
            macros[bit] = (path, names)
    if sorted(macros) != list(range(MACROS)):
        missing = sorted(set(range(MACROS)) - set(macros))
        raise NetlistError(f"{len(macros)} SRAMs found, none for BIST_RESULT bits {missing}")
    return macros


def write_faults(path, macros):
    # The force holds one read-data bit of one macro model at 0, so every read of ones fails there.
    lines = ["task inject_fault(input integer macro);", "  case (macro)"]
    for bit, (_, names) in sorted(macros.items()):
        lines.append(f"    {bit}: force dut.{verilog_path(names)}.A_DOUT[{FAULT_BIT}] = 1'b0;")
    lines += ["    default: fail(\"no such macro\");", "  endcase", "endtask"]
    Path(path).write_text("\n".join(lines) + "\n")


def swap_fail_bits(level, first, second, swapped):
    """Crosses two bist_fail bits of one partition instance at the top."""
    def mutate(module, instance, pins):
        if instance.name == level and "bist_fail" in pins:
            bits = pins["bist_fail"]
            high, low = len(bits) - 1 - first, len(bits) - 1 - second
            bits[high], bits[low] = bits[low], bits[high]
            swapped.append(instance.name)
    return mutate


def build(args, out, mutate=None):
    modules, library = netlist.read_netlists([args.netlist] + list(args.block or []))
    if args.top not in {module.name for module in modules}:
        raise NetlistError(f"no module {args.top} in {args.netlist}")
    macros = find_macros(modules, args.top)
    out.mkdir(parents=True, exist_ok=True)
    simulation = out / "simulation.v"
    netlist.write_simulation_netlist(modules, library, simulation, mutate=mutate)
    write_faults(out / "bist_faults.vh", macros)
    compiled = out / "bist_netlist.vvp"
    sources = [BENCH, simulation] + netlist.cell_model_files() + netlist.sram_model_files(netlist.used_srams(modules))
    netlist.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", out, "-s", "bist_netlist_tb", "-o", compiled] + sources,
                out / "compile.log", args.timeout)
    return compiled, macros


def simulate(args, compiled, out, name, plusargs, expected, macros):
    """Runs one case and compares the 18 result bits with the expected ones."""
    started = time.time()
    log = out / f"{name}.log"
    netlist.run(["vvp", "-n", compiled] + plusargs, log, args.timeout)
    text = log.read_text()
    for line in re.findall(r"^ERROR.*$", text, re.M):
        print(f"{name}: {line}")
    summary = re.search(r"^bist result ([01xz]{18}) errors (\d+)$", text, re.M)
    cycles = re.search(r"^bist cycles (\d+) to (\d+)", text, re.M)
    if not summary:
        print(f"{name}: the bench printed no result, see {log}")
        return False
    seen, errors = summary.group(1), int(summary.group(2))
    want = format(expected, f"0{MACROS}b")
    wrong = [MACROS - 1 - position for position in range(MACROS) if seen[position] != want[position]]
    for bit in sorted(wrong):
        print(f"{name}: bit {bit} ({macros[bit][0]}) reads {seen[MACROS - 1 - bit]}, expected {want[MACROS - 1 - bit]}")
    length = f"done within {int(cycles.group(2)) - int(cycles.group(1))} cycles of BIST_START, " if cycles else ""
    passed = not wrong and errors == 0
    print(f"{name}: BIST_RESULT {seen} expected {want}, {length}{errors} bench errors, "
          f"{time.time() - started:.0f} s: {'PASS' if passed else 'FAIL'}")
    return passed


def check(args):
    started = time.time()
    out = Path(args.out)
    print(f"timing: {TIMING}")
    compiled, macros = build(args, out)
    print(f"{len(macros)} SRAMs, fault case holds A_DOUT[{FAULT_BIT}] of {macros[args.fault][0]} at 0")
    runs = [("clean", [], 0), (f"fault_{args.fault}", [f"+fault={args.fault}"], 1 << args.fault)]
    if args.invert:
        runs.append(("invert", ["+invert"], (1 << MACROS) - 1))
    results = [simulate(args, compiled, out, name, plusargs, expected, macros) for name, plusargs, expected in runs]
    passed = all(results)
    print(f"bist netlist {Path(args.netlist).name}: {sum(results)} of {len(results)} cases pass, "
          f"zero delay, {time.time() - started:.0f} s: {'PASS' if passed else 'FAIL'}")
    return passed


def self_test(args):
    """With two bist_fail bits crossed at a partition's edge, the fault case must fail."""
    started = time.time()
    if args.fault >= 16:
        raise NetlistError("the self-test needs a fault in a partition (bits 0 to 15)")
    level = f"u_level{args.fault // 4 + 2}"
    bank = args.fault % 4
    other = bank ^ 1
    swapped = []
    print(f"timing: {TIMING}")
    compiled, macros = build(args, Path(args.out) / "self_test_crossed_fail", swap_fail_bits(level, bank, other, swapped))
    if swapped != [level]:
        raise NetlistError(f"the self-test found {len(swapped)} instances {level} with a bist_fail pin")
    print(f"bad netlist: bist_fail[{bank}] and bist_fail[{other}] of {level} crossed at the top")
    caught = not simulate(args, compiled, Path(args.out) / "self_test_crossed_fail", f"fault_{args.fault}",
                          [f"+fault={args.fault}"], 1 << args.fault, macros)
    print(f"bist netlist self-test: bad netlist {'caught' if caught else 'NOT CAUGHT'}, "
          f"{time.time() - started:.0f} s: {'PASS' if caught else 'FAIL'}")
    return caught


def main():
    parser = argparse.ArgumentParser(
        description="memory BIST through the APB registers on the top's final netlist and its partitions, zero delay")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--top", default="lpm_top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", type=int, default=10, help="BIST_RESULT bit of the macro that the fault case breaks")
    parser.add_argument("--invert", action="store_true", help="also run a case with CTRL.BIST_INVERT set")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if not 0 <= args.fault < MACROS:
        parser.error(f"--fault takes a bit from 0 to {MACROS - 1}")
    try:
        passed = self_test(args) if args.self_test else check(args)
    except NetlistError as error:
        print(f"bist netlist: {error}: FAIL")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
