#!/usr/bin/env python3
"""Compare the routed nets of two DEF files of one block."""
import argparse
import re
import sys
from collections import Counter


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"net_changes: {path} has no NETS section")
    nets = {}
    for entry in re.split(r";\s*\n", match.group(2)):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            sys.exit(f"net_changes: {path}: unread entry '{entry[:60]}'")
        words = entry.split()
        name = words[1]
        clock = "+ USE CLOCK" in " ".join(words)
        routing = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*?)(?=\s\+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]|$)",
                            entry, re.DOTALL)
        statements = Counter()
        if routing:
            for statement in re.split(r"\bNEW\b", routing.group(1)):
                statements[" ".join(statement.split())] += 1
        nets[name] = (clock, statements)
    if len(nets) != int(match.group(1)):
        sys.exit(f"net_changes: {path} declares {match.group(1)} nets but holds {len(nets)}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--changed", required=True, help="nets whose pins changed, one name first on each line")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    base = read_nets(arguments.base)
    revision = read_nets(arguments.revision)
    with open(arguments.changed) as handle:
        changed_pins = {line.split()[0] for line in handle if line.strip()}
    if not changed_pins:
        sys.exit(f"net_changes: {arguments.changed} names no net")

    rerouted, neighbours, clock_neighbours, removed = [], [], [], []
    for name, (clock, statements) in revision.items():
        if name in base and base[name][1] == statements:
            continue
        rerouted.append(name)
        if name not in changed_pins:
            neighbours.append(name)
            if clock or (name in base and base[name][0]):
                clock_neighbours.append(name)
    removed = sorted(set(base) - set(revision))
    clock_changed = sorted(name for name in changed_pins if name in revision and revision[name][0])

    lines = [
        f"nets in the base: {len(base)}",
        f"nets in the revision: {len(revision)}",
        f"nets whose pins changed: {len(changed_pins)}, of them clock nets: {len(clock_changed)} {' '.join(clock_changed)}",
        f"nets routed differently from the base: {len(rerouted)}",
        f"of them with unchanged pins: {len(neighbours)}",
        f"clock nets with unchanged pins routed differently: {len(clock_neighbours)}",
        f"nets of the base missing from the revision: {len(removed)}",
        "",
        "NETS WITH UNCHANGED PINS ROUTED DIFFERENTLY",
        *sorted(neighbours),
    ]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))
    if clock_neighbours or removed:
        sys.exit(f"net_changes: {len(clock_neighbours)} clock nets rerouted without a change of pins, "
                 f"{len(removed)} nets removed")


if __name__ == "__main__":
    main()
