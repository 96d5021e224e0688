#!/usr/bin/env python3
# ============================================================================
# spare_sites.py : spare cell group sites from the ECO reach
# ============================================================================
"""Write flow/spare_sites.tcl: one site for each spare cell group.

    python3 scripts/spare_sites.py REACH_UM > flow/spare_sites.tcl

Sites lie on a diamond lattice whose pitch is the reach, so that every
standard-cell site is within the reach (Manhattan) of a group. Lattice points
on a macro move to the nearest row beside it, and any site still out of reach
gets a group of its own, chosen greedily.
"""

import sys

import numpy as np

# Outline and macros of the frozen floorplan, um
CORE = (10.08, 11.34, 1876.32, 1175.58)
MACRO_ROWS = (11.34, 210.12, 408.90)
MACROS = [(332.64, y, 332.64 + 784.48, y + 118.78) for y in MACRO_ROWS] \
    + [(1137.12, y, 1137.12 + 416.64, y + 118.78) for y in MACRO_ROWS]
HALO = (12.0, 6.0)
GROUP = (30.0, 8.0)


def on_macro(x, y, halo=HALO):
    return any(x0 - halo[0] <= x <= x1 + halo[0] and y0 - halo[1] <= y <= y1 + halo[1]
               for x0, y0, x1, y1 in MACROS)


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
            if CORE[1] <= candidate[1] <= CORE[3] - GROUP[1] and not on_macro(*candidate):
                return candidate
    raise SystemExit(f"spare_sites: no row near {point}")


def distances(samples, sites):
    return (np.abs(samples[:, None, 0] - sites[None, :, 0])
            + np.abs(samples[:, None, 1] - sites[None, :, 1])).min(1)


def plan(reach, samples, candidates):
    best = None
    for offset_x in np.arange(0, 2 * reach, reach / 4):
        for offset_y in np.arange(0, reach, reach / 4):
            sites = [off_macro(point) for point in lattice(reach, offset_x, offset_y)]
            uncovered = distances(samples, np.array(sites)) > reach
            while uncovered.any():
                left = samples[uncovered]
                covered = ((np.abs(left[:, None, 0] - candidates[None, :, 0])
                            + np.abs(left[:, None, 1] - candidates[None, :, 1])) <= reach).sum(0)
                pick = candidates[covered.argmax()]
                sites.append(tuple(pick))
                uncovered &= (np.abs(samples[:, 0] - pick[0]) + np.abs(samples[:, 1] - pick[1])) > reach
            if best is None or len(sites) < len(best):
                best = sites
    return best


def main():
    reach = float(sys.argv[1])
    x0, y0, x1, y1 = CORE
    samples = np.array([(x, y) for x in np.arange(x0 + 2, x1, 8.0) for y in np.arange(y0 + 2, y1, 8.0)
                        if not on_macro(x, y, (10.0, 4.0))])
    candidates = np.array([(x, y) for x in np.arange(x0 + 10, x1 - GROUP[0], 20.0)
                           for y in np.arange(y0 + 10, y1 - GROUP[1], 20.0) if not on_macro(x, y)])
    sites = sorted(plan(reach, samples, candidates), key=lambda site: (round(site[1], 2), site[0]))
    worst = distances(samples, np.array(sites)).max()

    print("# " + "=" * 76)
    print("# spare_sites.tcl : spare cell group sites, generated")
    print("# " + "=" * 76)
    print(f"# Written by scripts/spare_sites.py {reach:g}; do not edit. {len(sites)} groups,")
    print(f"# the farthest standard-cell site {worst:.1f} um (Manhattan) from a group.")
    print()
    print(f"set spare_reach_um {reach:g}")
    print("set spare_sites {")
    for x, y in sites:
        print(f"    {{{x:8.2f} {y:8.2f}}}")
    print("}")


if __name__ == "__main__":
    main()
