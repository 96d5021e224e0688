#!/usr/bin/env python3
# ============================================================================
# extraction_nets.py : nets of a routed DEF against two extractions of them
# ============================================================================
"""For each named net of a routed DEF, give its wire by layer and width and
its vias by cut layer, the resistance that the kit's figures give them, and
the total resistance and capacitance of the net in two SPEF files.

    python3 scripts/extraction_nets.py ROUTED.def A.spef B.spef NET...

The kit's figures are the technology LEF's sheet resistance divided by the
wire's width (RPERSQ / w) and the LEF's resistance of each cut, and, beside
them, the pattern rules' resistance per micron, which the rules give for the
minimum width only (rules R, taken at any width). A SPEF's total resistance
is the sum of its resistors, which for a routed tree is the resistance of all
its metal and cuts; its capacitance is the net's total (*D_NET) in pF times
the file's C_UNIT. A net missing from the DEF or a SPEF, a SPEF without
C_UNIT, or a route line not understood stops the script with status 1.
"""

import re
import sys

# Technology LEF sheet resistance (ohm/sq), minimum width (um), cut resistance
# (ohm), and the pattern rules' resistance at minimum width (ohm/um), as read
# from the kit's files for this record.
SHEET = {"Metal1": 0.135, "Metal2": 0.103, "Metal3": 0.103, "Metal4": 0.103,
         "Metal5": 0.103, "TopMetal1": 0.021, "TopMetal2": 0.0145}
WIDTH = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2,
         "Metal5": 0.2, "TopMetal1": 1.64, "TopMetal2": 2.0}
RULES = {"Metal1": 0.6875, "Metal2": 0.44, "Metal3": 0.44, "Metal4": 0.44,
         "Metal5": 0.44, "TopMetal1": 0.0109756, "TopMetal2": 0.0055}
CUT = {"Cont": 22.0, "Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0,
       "TopVia1": 4.0, "TopVia2": 2.2}


def fail(text):
    sys.exit(f"extraction_nets: {text}")


def read_def(path, names):
    text = open(path).read()
    rules = {}
    block = re.search(r"NONDEFAULTRULES.*?END NONDEFAULTRULES", text, re.S)
    if block:
        for rule, body in re.findall(r"- (\S+)\s+(.*?)\n\s*;", block.group(0), re.S):
            rules[rule] = {layer: int(w) / 1000 for layer, w in re.findall(r"LAYER (\S+) WIDTH (\d+)", body)}
    start = text.find("\nNETS ")
    if start < 0:
        fail(f"{path} has no NETS section")
    nets = text[start:]
    found = {}
    for name in names:
        at = nets.find("\n    - " + name + " ")
        if at < 0:
            fail(f"{name} is not in {path}")
        body = nets[at:nets.find(";\n", at)]
        rule = re.search(r"NONDEFAULTRULE (\S+)", body)
        widths = dict(WIDTH)
        if rule:
            widths.update(rules[rule.group(1)])
        wires, cuts = {}, {}
        for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            words = statement.split()
            layer = words[0]
            if layer not in SHEET:
                fail(f"{name}: route line not understood: {statement.strip()[:80]!r}")
            if "RECT" in words:
                continue
            length, x0, y0 = 0, None, None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", statement):
                x = x0 if x == "*" else int(x)
                y = y0 if y == "*" else int(y)
                if x0 is not None:
                    length += abs(x - x0) + abs(y - y0)
                x0, y0 = x, y
            width = WIDTH[layer] if "TAPER" in words else widths[layer]
            key = (layer, width)
            wires[key] = wires.get(key, 0.0) + length / 1000
            via = re.search(r"\)\s+((?:TopVia\d|Via\d)\w*)", statement)
            if via:
                cut = re.match(r"TopVia\d|Via\d", via.group(1)).group(0)
                cuts[cut] = cuts.get(cut, 0) + 1
        found[name] = (rule.group(1) if rule else "-", wires, cuts)
    return found


def read_spef(path, names):
    wanted = set(names)
    totals = {}
    scale = None
    mapping = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2]]
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                mapping[words[0]] = words[1]
            elif words[0] == "*D_NET":
                section = None
                name = mapping.get(words[1], words[1])
                current = name if name in wanted else None
                if current:
                    totals[current] = [float(words[2]), 0.0]
            elif words[0] in ("*CAP", "*CONN"):
                section = words[0]
            elif words[0] == "*RES":
                section = "*RES"
            elif words[0] == "*END":
                current = None
            elif current and section == "*RES" and len(words) == 4:
                totals[current][1] += float(words[3])
    if scale is None:
        fail(f"{path} has no C_UNIT")
    for name in names:
        if name not in totals:
            fail(f"{name} is not in {path}")
    return {name: (capacitance * scale, resistance) for name, (capacitance, resistance) in totals.items()}


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    routed, first, second, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    layout = read_def(routed, names)
    a = read_spef(first, names)
    b = read_spef(second, names)
    for name in names:
        rule, wires, cuts = layout[name]
        print(f"{name} (rule {rule})")
        kit = rules_r = 0.0
        for (layer, width), length in sorted(wires.items()):
            if length == 0:
                continue
            r_kit = length * SHEET[layer] / width
            r_rules = length * RULES[layer]
            kit += r_kit
            rules_r += r_rules
            print(f"  {layer:<9} {width:5.2f} um wide {length:8.1f} um   kit {r_kit:8.1f} ohm   rules {r_rules:8.1f} ohm")
        for cut, count in sorted(cuts.items()):
            kit += count * CUT[cut]
            rules_r += count * CUT[cut]
            print(f"  {cut:<9} {count:4d} cuts {'':17} kit {count * CUT[cut]:8.1f} ohm")
        print(f"  total by the kit's figures {kit:8.1f} ohm; by the rules' minimum-width figure {rules_r:8.1f} ohm")
        print(f"  {first}: R {a[name][1]:9.1f} ohm  C {a[name][0] * 1000:8.2f} fF")
        print(f"  {second}: R {b[name][1]:9.1f} ohm  C {b[name][0] * 1000:8.2f} fF")


if __name__ == "__main__":
    main()
