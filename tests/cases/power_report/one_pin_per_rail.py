"""Rewrite the hand-written top layout of this fixture so that each supply rail is one pin whose
tap shapes are ports of that pin, as the top's database draws them (pins VDD and VSS, ten ports
each). With --drop NAME the port that was pin NAME is left out. Used by the supply report's
self-test (selftest-power-report); writes the DEF given as its second argument."""
import re
import sys


def main():
    args = sys.argv[1:]
    drop = None
    if args[:1] == ["--drop"]:
        drop, args = args[1], args[2:]
    source, target = args
    text = open(source).read()
    head, rest = text.split("PINS ", 1)
    count, rest = rest.split(";", 1)
    body, tail = rest.split("END PINS", 1)
    kept, ports = [], {}
    for statement in body.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(VDD|VSS)\s+(\+ DIRECTION \S+\s+\+ USE \S+)\s*(\+ PORT.*)",
                         statement, re.S)
        if found:
            if found.group(1) != drop:
                ports.setdefault(found.group(2), [found.group(3), []])[1].append(found.group(4).strip())
        elif statement.strip():
            kept.append(statement.rstrip())
    if drop and sum(len(entry[1]) for entry in ports.values()) != 19:
        sys.exit(f"no supply pin {drop} in {source}")
    for rail, (use, shapes) in sorted(ports.items()):
        kept.append(f"\n    - {rail} + NET {rail} {use}\n      " + "\n      ".join(shapes))
    open(target, "w").write(f"{head}PINS {len(kept)} ;" + " ;".join(kept) + " ;\nEND PINS" + tail)


if __name__ == "__main__":
    main()
