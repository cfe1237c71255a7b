#!/usr/bin/env python3
"""Compare two marker reports of the router, marker by marker, and class them."""
import argparse
import re
import sys
from collections import Counter

BOX = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")


def read_markers(path):
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("violation type:"):
                markers.append({"type": line.split(":", 1)[1].strip(), "sources": [], "box": None})
            elif line.startswith("srcs:") and markers:
                markers[-1]["sources"] = line.split()[1:]
            elif line.startswith("bbox =") and markers:
                match = BOX.match(line)
                if not match:
                    sys.exit(f"compare_markers: {path}:{number}: unread box '{line}'")
                x0, y0, x1, y1 = map(float, match.groups()[:4])
                markers[-1]["box"] = (x0, y0, x1, y1)
                markers[-1]["layer"] = match.group(5)
            else:
                sys.exit(f"compare_markers: {path}:{number}: unread line '{line}'")
    for marker in markers:
        if marker["box"] is None:
            sys.exit(f"compare_markers: {path}: a marker of type {marker['type']} has no box")
    return markers


def key(marker):
    return (marker["type"], marker["layer"], marker["box"], tuple(sorted(marker["sources"])))


def classes(marker, changed, new_box, core, edge):
    names = [source.split(":", 1)[-1] for source in marker["sources"]]
    found = []
    if any(name in changed for name in names):
        found.append("changed net")
    if any(name in ("VDD", "VSS") for name in names):
        found.append("supply")
    x0, y0, x1, y1 = marker["box"]
    if core and min(x0 - core[0], core[2] - x1, y0 - core[1], core[3] - y1) < edge:
        found.append("near core edge")
    if new_box and not (x1 < new_box[0] or x0 > new_box[2] or y1 < new_box[1] or y0 > new_box[3]):
        found.append("inside new cells' box")
    return found or ["none of these"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--labels", nargs=2, default=["base", "revision"])
    parser.add_argument("--changed", required=True, help="nets whose pins changed, name first on each line")
    parser.add_argument("--new-box", type=float, nargs=4, help="box of the new cells, um")
    parser.add_argument("--core", type=float, nargs=4, help="core box, um")
    parser.add_argument("--edge", type=float, default=2.4)
    arguments = parser.parse_args()

    router = read_markers(arguments.first)
    check = read_markers(arguments.second)
    first_label, second_label = arguments.labels
    with open(arguments.changed) as handle:
        changed = {line.split()[0] for line in handle if line.strip()}
    router_keys = Counter(key(marker) for marker in router)
    check_keys = Counter(key(marker) for marker in check)
    both = sum((router_keys & check_keys).values())
    print(f"{first_label} markers: {len(router)}")
    print(f"{second_label} markers: {len(check)}")
    print(f"in both, by type, layer, box and sources: {both}")
    print(f"{first_label} only: {len(router) - both}")
    print(f"{second_label} only: {len(check) - both}")
    for title, markers in ((first_label.upper(), router), (second_label.upper(), check)):
        print()
        print(f"{title} BY TYPE AND LAYER")
        for (kind, layer), count in sorted(Counter((m["type"], m["layer"]) for m in markers).items()):
            print(f"  {kind} on {layer}: {count}")
        print(f"{title} BY CLASS (a marker may fall in several)")
        tally = Counter()
        for marker in markers:
            tally.update(classes(marker, changed, arguments.new_box, arguments.core, arguments.edge))
        for name, count in sorted(tally.items()):
            print(f"  {name}: {count}")
    print()
    print(f"{second_label.upper()} ONLY")
    for marker_key in sorted((check_keys - router_keys).elements()):
        kind, layer, box, sources = marker_key
        print(f"  {kind} on {layer} at ({box[0]}, {box[1]}) - ({box[2]}, {box[3]}): {' '.join(sources)}")


if __name__ == "__main__":
    main()
