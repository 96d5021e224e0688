#!/usr/bin/env python3
# ============================================================================
# correlation.py : flow timing against sign-off's, from correlation.tcl facts
# ============================================================================
"""Compare the facts that scripts/correlation.tcl wrote for the flow's
parasitics and for sign-off's, and print a table per mode and corner.

    python3 scripts/correlation.py DIR LEVEL [OUT.rst]

DIR holds flow_MODE_CORNER.tsv and signoff_MODE_CORNER.tsv for modes func and
shift and corners slow and fast. Each table row gives worst setup and hold
slack, the clock arrival at every macro clock pin (early and late), and the
early clock arrival at the capture pins of sign-off's 20 worst hold paths,
flow against sign-off. The goals are 0.030 ns on worst slacks and 0.050 ns on
macro clock arrivals; rows outside them are marked MISS and listed.

A missing file, a line that is not understood, a fact without its number, a
file without its closing line, or a capture pin that one side lacks stops the
script with exit status 1.
"""

import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SLACK_GOAL = 0.030
ARRIVAL_GOAL = 0.050


class Fault(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fault(f"{where}: '{text}' is not a number")


def read(path):
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    facts = {"worst": {}, "hold": [], "macro": {}, "reg": {}}
    ended = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise Fault(f"{where}: a line after the closing one")
            if kind == "worst" and len(fields) == 4 and fields[1] in ("setup", "hold"):
                facts["worst"][fields[1]] = (number(fields[2], where), fields[3])
            elif kind == "hold" and len(fields) == 5:
                facts["hold"].append((int(number(fields[1], where)), number(fields[2], where), fields[3], fields[4]))
            elif kind in ("macro", "reg") and len(fields) == 4:
                facts[kind][fields[1]] = (number(fields[2], where), number(fields[3], where))
            elif kind == "end" and fields[1:] == ["done"]:
                ended = True
            else:
                raise Fault(f"{where}: line not understood: {line.strip()!r}")
    if not ended:
        raise Fault(f"{path} has no closing line; the timing run did not finish")
    for check in ("setup", "hold"):
        if check not in facts["worst"]:
            raise Fault(f"{path} has no worst {check} slack")
    if not facts["hold"] or not facts["macro"] or not facts["reg"]:
        raise Fault(f"{path} lacks hold paths, macro clock pins or register clock pins")
    return facts


def compare(flow, signoff, label):
    """Rows of one mode and corner, and the misses among them."""
    rows = []
    misses = []
    for check in ("setup", "hold"):
        a, b = flow["worst"][check][0], signoff["worst"][check][0]
        rows.append((label, f"worst {check}", a, b, a - b, SLACK_GOAL))
    if set(flow["macro"]) != set(signoff["macro"]):
        raise Fault(f"{label}: the two sides time different macro clock pins")
    for pin in sorted(signoff["macro"]):
        for side, name in ((0, "early"), (1, "late")):
            a, b = flow["macro"][pin][side], signoff["macro"][pin][side]
            rows.append((label, f"{pin} {name}", a, b, a - b, ARRIVAL_GOAL))
    captures = []
    for rank, slack, endpoint, capture in signoff["hold"][:20]:
        if capture == "-":
            continue
        if capture not in flow["reg"] and capture not in flow["macro"]:
            raise Fault(f"{label}: the flow side has no arrival at {capture}")
        a = (flow["reg"].get(capture) or flow["macro"][capture])[0]
        b = (signoff["reg"].get(capture) or signoff["macro"][capture])[0]
        captures.append(a - b)
        rows.append((label, f"hold #{rank} capture {capture}", a, b, a - b, ARRIVAL_GOAL))
    for row in rows:
        if abs(row[4]) > row[5]:
            misses.append(row)
    return rows, misses, captures


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    folder, level = sys.argv[1], sys.argv[2]
    output = sys.argv[3] if len(sys.argv) == 4 else None
    lines = []
    summary = []
    all_misses = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                flow = read(os.path.join(folder, f"flow_{mode}_{corner}.tsv"))
                signoff = read(os.path.join(folder, f"signoff_{mode}_{corner}.tsv"))
                label = f"{mode} {corner}"
                rows, misses, captures = compare(flow, signoff, label)
                all_misses += misses
                macro = [r[4] for r in rows if r[1].endswith((" early", " late")) and not r[1].startswith("hold")]
                summary.append((label, rows[0][2], rows[0][3], rows[1][2], rows[1][3],
                                max(abs(d) for d in macro), max((abs(d) for d in captures), default=0.0)))
                lines += [f"{r[0]:<12} {r[1]:<70} {r[2]:9.4f} {r[3]:9.4f} {r[4]:+8.4f}"
                          f"{'  MISS' if abs(r[4]) > r[5] else ''}" for r in rows]
    except Fault as fault:
        sys.exit(f"correlation: {fault}")

    commit = os.environ.get("CORR_COMMIT", "unknown")
    table = [f"Flow against sign-off timing, {level}, commit {commit} (ns; goals: worst slack within "
             f"{SLACK_GOAL:.3f}, clock arrival within {ARRIVAL_GOAL:.3f})",
             "Generated by scripts/correlation.py from scripts/correlation.tcl runs; do not edit.", "",
             "============  ==========  ==========  ==========  ==========  ==========  ==========",
             "Mode corner   Setup flow  Setup s-o   Hold flow   Hold s-o    Macro clk   Hold capt",
             "                                                              max diff    max diff",
             "============  ==========  ==========  ==========  ==========  ==========  =========="]
    for label, sf, ss, hf, hs, dm, dc in summary:
        table.append(f"{label:<12}  {sf:10.3f}  {ss:10.3f}  {hf:10.3f}  {hs:10.3f}  {dm:10.3f}  {dc:10.3f}")
    table.append(table[2])
    table.append("")
    table.append(f"{len(all_misses)} figures outside the goals" + (":" if all_misses else "."))
    for r in all_misses:
        table.append(f"  {r[0]} {r[1]}: flow {r[2]:.4f}, sign-off {r[3]:.4f} ({r[4]:+.4f})")
    text = "\n".join(table) + "\n"
    print(text, end="")
    if output:
        with open(output, "w") as handle:
            handle.write(text + "\nEvery figure, flow then sign-off then difference:\n\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
