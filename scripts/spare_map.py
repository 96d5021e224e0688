#!/usr/bin/env python3
# ============================================================================
# spare_map.py : free spare cells of a routed layout
# ============================================================================
"""Write the map of spare cell groups as an RST table.

    python3 scripts/spare_map.py ROUTED_DEF COMMIT > runs/spare_map.rst

A spare is free while every input but its clock is on its group's tie nets.
"""

import os
import re
import sys

KINDS = ("dff", "nand2", "nor2", "inv", "aoi21", "oai21", "mux2", "xor2", "buf", "delay", "antenna")
OUTPUTS = {"X", "Y", "Q", "L_HI", "L_LO"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, x, y in re.findall(r"- (spare_\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", components):
        places[name] = (int(x) / units, int(y) / units)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    pins = {}
    for block in nets.split("\n    - ")[1:]:
        net = block.split()[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]):
            if inst.startswith("spare_"):
                pins[(inst, pin)] = net
    return places, pins


def main():
    routed, commit = sys.argv[1], sys.argv[2]
    places, pins = read_def(routed)
    groups = {}
    for name in places:
        match = re.match(r"spare_(\d+)_([a-z0-9]+)", name)
        groups.setdefault(int(match.group(1)), []).append(name)
    if not groups:
        raise SystemExit(f"spare_map: no spare cell in {routed}")

    rows = []
    totals = dict.fromkeys(KINDS, 0)
    used = []
    for group in sorted(groups):
        free = dict.fromkeys(KINDS, 0)
        clock = "-"
        for name in sorted(groups[group]):
            kind = re.match(r"spare_\d+_([a-z0-9]+)", name).group(1)
            if kind not in KINDS:
                continue
            inputs = [(pin, net) for (inst, pin), net in pins.items()
                      if inst == name and pin not in OUTPUTS and pin not in ("CLK", "SCD", "SCE")]
            if not inputs:
                raise SystemExit(f"spare_map: {name} has no connected input")
            if all(re.fullmatch(rf"spare_{group}_(low|high)", net) for _, net in inputs):
                free[kind] += 1
                totals[kind] += 1
            else:
                used.append(name)
            if kind == "dff":
                leaf = pins.get((name, "CLK"), "-")
                root = re.sub(r"^clknet_leaf_\d+_", "", leaf)
                clock = root if root in ("clk", "hclk") else f"gated ({root})"
        x = min(places[name][0] for name in groups[group])
        y = min(places[name][1] for name in groups[group])
        rows.append([str(group), f"{x:.2f}", f"{y:.2f}", clock] + [str(free[kind]) for kind in KINDS])

    header = ["Group", "x (um)", "y (um)", "Flop clock"] + list(KINDS)
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    derivative = os.environ.get("DESIGN") == "balkhash_tmu_4way"
    file_name = "spare_map_4way.rst" if derivative else "spare_map.rst"
    title = "Balkhash-TMU spare map" + (", four-way derivative" if derivative else "")
    print(".. " + "=" * 75)
    print(f".. {file_name} : free spare cells of the routed layout, generated")
    print(".. " + "=" * 75)
    print()
    print("=" * len(title))
    print(title)
    print("=" * len(title))
    print()
    print(f"Written by ``scripts/spare_map.py`` from the routed layout of commit {commit};")
    print("do not edit. The position is the group's south-west corner, and each kind")
    print("column gives the cells of that kind that are still free. A flop on a gated")
    print("leaf runs only while that gate is open.")
    print()
    print(f"In use: {', '.join(sorted(used)) if used else 'none'}.")
    print()
    print("Free in all: " + ", ".join(f"{totals[kind]} {kind}" for kind in KINDS) + ".")
    print()
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
