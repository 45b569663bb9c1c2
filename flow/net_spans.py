#!/usr/bin/env python3
"""Horizontal and vertical extent of the placed nets, summed by group.

usage: net_spans.py PLACED.json [--depth N] [--top N]

Each net counts its bounding box in tiles (width and height) over the cells
that it connects. Nets are grouped by the first N parts of their name with
indices removed. Clock and constant nets are left out.
"""
import argparse
import collections
import json
import re
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--top", type=int, default=30)
    args = parser.parse_args()

    design = json.load(open(args.placed))
    modules = [m for m in design["modules"].values() if m.get("cells")]
    if not modules:
        sys.exit("net_spans: no module with cells")
    top = max(modules, key=lambda m: len(m["cells"]))

    places = collections.defaultdict(list)
    unplaced = 0
    for cell in top["cells"].values():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel or "")
        if not match:
            unplaced += 1
            continue
        where = (int(match.group(1)), int(match.group(2)))
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    places[bit].append(where)
    if unplaced:
        sys.exit(f"net_spans: {unplaced} cells have no placement")

    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    width = collections.Counter()
    height = collections.Counter()
    count = collections.Counter()
    for bit, spots in places.items():
        name = names.get(bit, "")
        if len(spots) < 2 or "clk" in name or "$glbnet" in name:
            continue
        xs = [x for x, _ in spots]
        ys = [y for _, y in spots]
        group = ".".join(re.sub(r"\[\d+\]", "[]", name).split(".")[:args.depth])
        width[group] += max(xs) - min(xs)
        height[group] += max(ys) - min(ys)
        count[group] += 1

    total_width = sum(width.values())
    total_height = sum(height.values())
    print(f"nets {sum(count.values())}, width {total_width}, height {total_height}")
    print("| Group | Nets | Width | Share | Height | Share |")
    print("|---|---|---|---|---|---|")
    for group, _ in (width + height).most_common(args.top):
        print(f"| {group} | {count[group]} | {width[group]} | {100 * width[group] / total_width:.1f}% "
              f"| {height[group]} | {100 * height[group] / total_height:.1f}% |")


if __name__ == "__main__":
    main()
