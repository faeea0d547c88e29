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
ROOT = CHECK_DIR.parent
BENCH = CHECK_DIR / "sram_model_tb.sv"
MODEL = ROOT / "tb" / "sram_model.sv"
MACROS = {
    "512x64": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "256x64": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "512x32": "RM_IHPSG13_1P_512x32_c2_bm_bist",
}

# Each planted copy changes one expression of the bench model, and the bench must see it at
# every size.
PLANTED = [
    ("bit mask inverted",
     "(memory[address] & ~mask) | (data & mask)", "(memory[address] & mask) | (data & ~mask)"),
    ("write-through returns the old word",
     "read_data <= (memory[address] & ~mask) | (data & mask);", "read_data <= memory[address];"),
    ("BIST address ignored",
     "bist ? A_BIST_ADDR : A_ADDR", "A_ADDR"),
]

STIMULUS = re.compile(
    r"^sram (\d+x\d+) cycles (\d+) reads (\d+)/(\d+) writes (\d+)/(\d+) masked (\d+)/(\d+) "
    r"write-throughs (\d+)/(\d+) bist_en changes (\d+) compared (\d+) full (\d+) unwritten (\d+) expected (\d+)$", re.M)
RESULT = re.compile(r"^sram (\d+x\d+) model (\w+) mismatches (\d+)$", re.M)
GUARD = re.compile(r"^bench model guard macros (\d+) changes (\d+) of (\d+) breaches (\d+)$", re.M)


def renamed(text, prefix, names):
    """The bench model with the given module and package names prefixed, to compile beside the kit's."""
    pattern = r"\b(" + "|".join(names) + r")\b"
    result = re.sub(pattern, lambda match: prefix + match.group(1), text)
    found = sorted(re.findall(rf"^module {prefix}(RM_IHPSG13_1P_\w+)", result, re.M))
    if found != sorted(MACROS.values()):
        raise NetlistError(f"tb/sram_model.sv defines {found}, expected {sorted(MACROS.values())}")
    return result


def model_sources(out):
    text = MODEL.read_text()
    macros = [r"RM_IHPSG13_1P_\w+"]
    project = out / "project_sram_model.sv"
    project.write_text(renamed(text, "project_", macros))
    sources = [project]
    for number, (name, old, new) in enumerate(PLANTED, 1):
        count = text.count(old)
        if count == 0:
            raise NetlistError(f"planted copy {number} ({name}): no '{old}' in tb/sram_model.sv")
        planted = out / f"planted_{number}_sram_model.sv"
        planted.write_text(renamed(text.replace(old, new), f"planted_{number}_",
                                   macros + ["sram_guard_pkg", "sram_bench_model"]))
        sources.append(planted)
    return sources


def kit_models():
    verilog = netlist.kit_root() / "sg13g2_sram" / "verilog"
    files = [verilog / f"{name}.v" for name in MACROS.values()] + [verilog / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for path in files:
        if not path.is_file():
            raise NetlistError(f"no model {path}")
    return files


def simulate(args, out):
    out.mkdir(parents=True, exist_ok=True)
    obj = out / "obj"
    netlist.run(["verilator", "--binary", "--build-jobs", "1", "--timing", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "--top-module", "sram_model_tb", "--Mdir", obj]
                + model_sources(out) + [BENCH] + kit_models(), out / "build.log", args.timeout)
    # Uninitialized memory starts random and different in every model, so that only written bits
    # can agree.
    netlist.run([obj / "Vsram_model_tb", f"+cycles={args.cycles}",
                 "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], out / "simulation.log", args.timeout)
    log = (out / "simulation.log").read_text()
    stimulus = {match.group(1): match for match in STIMULUS.finditer(log)}
    results = {(match.group(1), match.group(2)): int(match.group(3)) for match in RESULT.finditer(log)}
    guard = GUARD.search(log)
    models = ["project"] + [f"planted_{number}" for number in range(1, len(PLANTED) + 1)]
    if sorted(stimulus) != sorted(MACROS) or len(results) != len(MACROS) * len(models) or not guard:
        raise NetlistError(f"the bench printed no result for every size and model, see {out / 'simulation.log'}")
    mismatches = re.findall(r"^MISMATCH.*$", log, re.M)
    return stimulus, results, guard, mismatches


def exercised(args, figures):
    """The operations on either port that the run reached too seldom to prove anything."""
    counts = [int(value) for value in figures.groups()[1:13]]
    cycles, reads_normal, reads_bist, _, _, masked_normal, masked_bist, through_normal, through_bist, changes, _, full = counts
    floor = args.cycles // 50
    short = [name for name, count, least in [
        ("reads on the normal port", reads_normal, floor), ("reads on the BIST port", reads_bist, floor),
        ("masked writes on the normal port", masked_normal, floor), ("masked writes on the BIST port", masked_bist, floor),
        ("write-throughs on the normal port", through_normal, floor),
        ("write-throughs on the BIST port", through_bist, floor),
        ("changes of A_BIST_EN", changes, floor // 4),
        ("cycles compared with every bit written", full, floor)] if count < least]
    if cycles != args.cycles:
        short.append(f"cycles ({cycles} run)")
    return short


def main():
    parser = argparse.ArgumentParser(
        description="the bench's SRAM model against the kit's models under random legal traffic on both ports, "
                    "and the same run on planted copies that must fail")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    started = time.time()
    try:
        stimulus, results, guard, mismatches = simulate(args, Path(args.out))
    except NetlistError as error:
        print(f"sram model: {error}: FAIL")
        sys.exit(1)

    for line in [line for line in mismatches if re.match(r"MISMATCH \S+ (project|kit) ", line)][:10]:
        print(line)
    matched = True
    for size, macro in MACROS.items():
        figures = stimulus[size]
        short = exercised(args, figures)
        table = int(figures.group(15))
        project = results[(size, "project")]
        good = project == 0 and table == 0 and not short
        matched = matched and good
        print(f"{macro}: {figures.group(2)} cycles, reads {figures.group(3)} normal and {figures.group(4)} BIST, "
              f"writes {figures.group(5)} and {figures.group(6)} ({figures.group(7)} and {figures.group(8)} masked), "
              f"write-throughs {figures.group(9)} and {figures.group(10)}, {figures.group(11)} changes of A_BIST_EN, "
              f"A_DOUT compared in {figures.group(12)} cycles ({figures.group(13)} with every bit written, "
              f"{figures.group(14)} with unwritten bits that differ), "
              f"{project} mismatches of the project's model, {table} of the kit's against the operation table"
              f"{''.join(f', too few {name}' for name in short)}: {'PASS' if good else 'FAIL'}")
    macros, changes, driven, breaches = (int(value) for value in guard.groups())
    good = macros == len(MACROS) and changes == driven and breaches == 0
    matched = matched and good
    print(f"bench model guard: {macros} macros, {changes} changes of A_BIST_EN seen of {driven} driven, "
          f"{breaches} accesses beside one: {'PASS' if good else 'FAIL'}")

    caught = True
    for number, (name, _, _) in enumerate(PLANTED, 1):
        counts = [results[(size, f"planted_{number}")] for size in MACROS]
        missed = [size for size, count in zip(MACROS, counts) if count == 0]
        caught = caught and not missed
        found = ", ".join(f"{count} at {size}" for size, count in zip(MACROS, counts))
        print(f"planted copy {number}, {name}: mismatches {found}: "
              f"{'caught' if not missed else 'NOT CAUGHT at ' + ', '.join(missed)}")

    print(f"sram model: tb/sram_model.sv {'matches' if matched else 'DIFFERS FROM'} the kit's models, "
          f"{'all' if caught else 'not all'} {len(PLANTED)} planted copies fail, seed {args.seed}, "
          f"{time.time() - started:.0f} s: {'PASS' if matched and caught else 'FAIL'}")
    sys.exit(0 if matched and caught else 1)


if __name__ == "__main__":
    main()
