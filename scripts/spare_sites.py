#!/usr/bin/env python3
# ============================================================================
# spare_sites.py : spare cell group sites from the ECO reach
# ============================================================================
"""Write a level's spare sites file: one site for each spare cell group.

    python3 scripts/spare_sites.py REACH_UM FLOORPLAN_DEF > flow/spare_sites.tcl

The core and the macro rows are read from the level's floorplan DEF
(2_floorplan.def), the macro sizes from the kit's LEF.

Sites lie on a diamond lattice whose pitch is the reach, so that every
standard-cell site is within the reach (Manhattan) of a group. Lattice points
on a macro move to the nearest row beside it, and any site still out of reach
gets a group of its own, chosen greedily. Distances go round the macro block:
the channels between macro rows open only at their ends.
"""

import os
import re
import sys

import numpy as np

SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")


def macro_size(master):
    with open(os.path.join(SRAM_LEF, master + ".lef")) as lef:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M)
    if not size:
        raise SystemExit(f"spare_sites: no SIZE in the LEF of {master}")
    return float(size.group(1)), float(size.group(2))


def read_floorplan(path):
    """Core box from the rows, and macro boxes, west macros first, in um."""
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows:
        raise SystemExit(f"spare_sites: no rows in {path}")
    x0 = min(int(r[0]) for r in rows) / units
    y0 = min(int(r[1]) for r in rows) / units
    x1 = max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / units
    top = max(int(r[1]) for r in rows)
    heights = sorted({int(b[1]) - int(a[1]) for a, b in zip(sorted(rows, key=lambda r: int(r[1])),
                                                            sorted(rows, key=lambda r: int(r[1]))[1:])} - {0})
    row_height = heights[0] / units
    y1 = top / units + row_height
    macros = []
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (RM_IHPSG13_\S+) \+ (?:FIRM|FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        width, height = macro_size(master)
        macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if not macros:
        raise SystemExit(f"spare_sites: no macros in {path}")
    return (x0, y0, x1, y1), sorted(macros, key=lambda box: (box[0], box[1]))


CORE, MACROS = read_floorplan(sys.argv[2]) if len(sys.argv) > 2 else (None, None)
if CORE is None:
    raise SystemExit("usage: spare_sites.py REACH_UM FLOORPLAN_DEF")
MACRO_ROWS = tuple(sorted({box[1] for box in MACROS}))
HALO = (12.0, 6.0)
GROUP = (30.0, 8.0)


def on_macro(x, y, halo=HALO, size=(0.0, 0.0)):
    return any(x + size[0] >= x0 - halo[0] and x <= x1 + halo[0]
               and y + size[1] >= y0 - halo[1] and y <= y1 + halo[1]
               for x0, y0, x1, y1 in MACROS)


def group_on_macro(x, y):
    return on_macro(x, y, HALO, GROUP)


def lattice(reach, offset_x, offset_y):
    x0, y0, x1, y1 = CORE
    points = []
    row = 0
    y = y0 + offset_y
    while y <= y1 - GROUP[1]:
        x = x0 + offset_x + (row % 2) * reach
        while x <= x1 - GROUP[0]:
            points.append((x, y))
            x += 2 * reach
        y += reach
        row += 1
    return points


def off_macro(point):
    x, y = point
    for step in range(0, 400):
        for candidate in ((x, y + step), (x, y - step)):
            if CORE[1] <= candidate[1] <= CORE[3] - GROUP[1] and not group_on_macro(*candidate):
                return candidate
    raise SystemExit(f"spare_sites: no row near {point}")


# Macro block, the closed channels between its rows, and their open ends
BLOCK_WEST = min(box[0] for box in MACROS) - HALO[0]
BLOCK_EAST = max(box[2] for box in MACROS) + HALO[0]
BLOCK_TOP = max(box[3] for box in MACROS) + HALO[1]
ROW_TOPS = [max(box[3] for box in MACROS if box[1] == y) for y in MACRO_ROWS]
CHANNELS = [(ROW_TOPS[row], MACRO_ROWS[row + 1]) for row in range(len(MACRO_ROWS) - 1)]


def channel_of(points):
    index = np.full(len(points), -1)
    inside = (points[:, 0] > BLOCK_WEST) & (points[:, 0] < BLOCK_EAST)
    for number, (low, high) in enumerate(CHANNELS):
        index[inside & (points[:, 1] > low) & (points[:, 1] < high)] = number
    return index


def outside_distance(a, b):
    """Manhattan distance round the macro block, for points outside it."""
    direct = np.abs(a[:, None, 0] - b[None, :, 0]) + np.abs(a[:, None, 1] - b[None, :, 1])
    low_a = a[:, None, 1] < BLOCK_TOP
    low_b = b[None, :, 1] < BLOCK_TOP
    apart = ((a[:, None, 0] <= BLOCK_WEST) & (b[None, :, 0] >= BLOCK_EAST)) \
        | ((a[:, None, 0] >= BLOCK_EAST) & (b[None, :, 0] <= BLOCK_WEST))
    around = np.abs(a[:, None, 0] - b[None, :, 0]) \
        + (BLOCK_TOP - a[:, None, 1]) + (BLOCK_TOP - b[None, :, 1])
    return np.where(low_a & low_b & apart, around, direct)


def pair_distances(samples, sites):
    channel_s = channel_of(samples)
    channel_g = channel_of(sites)
    best = outside_distance(samples, sites)
    for end in (BLOCK_WEST, BLOCK_EAST):
        exit_s = np.column_stack([np.full(len(samples), end), samples[:, 1]])
        exit_g = np.column_stack([np.full(len(sites), end), sites[:, 1]])
        leg_s = np.abs(samples[:, 0] - end)[:, None]
        leg_g = np.abs(sites[:, 0] - end)[None, :]
        from_channel = leg_s + outside_distance(exit_s, sites)
        into_channel = leg_g + outside_distance(samples, exit_g)
        between = leg_s + leg_g + np.abs(samples[:, None, 1] - sites[None, :, 1])
        if end == BLOCK_WEST:
            first = (from_channel, into_channel, between)
        else:
            from_channel = np.minimum(first[0], from_channel)
            into_channel = np.minimum(first[1], into_channel)
            between = np.minimum(first[2], between)
    in_s = (channel_s >= 0)[:, None]
    in_g = (channel_g >= 0)[None, :]
    same = channel_s[:, None] == channel_g[None, :]
    best = np.where(in_s & ~in_g, from_channel, best)
    best = np.where(~in_s & in_g, into_channel, best)
    best = np.where(in_s & in_g & ~same, between, best)
    return best


def overlaps(point, sites):
    return any(abs(point[0] - x) < GROUP[0] + 2.0 and abs(point[1] - y) < GROUP[1] + 2.0
               for x, y in sites)


def distances(samples, sites):
    return pair_distances(samples, sites).min(1)


def plan(reach, samples, candidates):
    best = None
    for offset_x in np.arange(0, 2 * reach, reach / 4):
        for offset_y in np.arange(0, reach, reach / 4):
            sites = []
            for point in lattice(reach, offset_x, offset_y):
                moved = off_macro(point)
                if not overlaps(moved, sites):
                    sites.append(moved)
            uncovered = distances(samples, np.array(sites)) > reach
            while uncovered.any():
                covered = (pair_distances(samples[uncovered], candidates) <= reach).sum(0)
                for index, candidate in enumerate(candidates):
                    if covered[index] and overlaps(candidate, sites):
                        covered[index] = 0
                if not covered.any():
                    raise SystemExit("spare_sites: no free candidate reaches the sites left")
                pick = candidates[covered.argmax()]
                sites.append(tuple(pick))
                uncovered &= pair_distances(samples, pick[None, :])[:, 0] > reach
            if best is None or len(sites) < len(best):
                best = sites
    return best


def main():
    reach = float(sys.argv[1])
    x0, y0, x1, y1 = CORE
    samples = np.array([(x, y) for x in np.arange(x0 + 2, x1, 8.0) for y in np.arange(y0 + 2, y1, 8.0)
                        if not on_macro(x, y, (10.0, 4.0))])
    candidates = np.array([(x, y) for x in np.arange(x0 + 10, x1 - GROUP[0], 20.0)
                           for y in np.arange(y0 + 10, y1 - GROUP[1], 20.0) if not group_on_macro(x, y)])
    sites = sorted(plan(reach, samples, candidates), key=lambda site: (round(site[1], 2), site[0]))
    worst = distances(samples, np.array(sites)).max()

    print("# " + "=" * 76)
    print("# spare_sites.tcl : spare cell group sites, generated")
    print("# " + "=" * 76)
    print(f"# Written by scripts/spare_sites.py {reach:g} from the floorplan; do not edit. {len(sites)} groups,")
    print(f"# the farthest standard-cell site {worst:.1f} um (Manhattan, round the macros) from a group.")
    print()
    print(f"set spare_reach_um {reach:g}")
    print("set spare_sites {")
    for x, y in sites:
        print(f"    {{{x:8.2f} {y:8.2f}}}")
    print("}")


if __name__ == "__main__":
    main()
