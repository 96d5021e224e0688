#!/usr/bin/env python3
# ============================================================================
# lef_antenna.py : antenna figures on every signal pin of the block's abstract
# ============================================================================
"""lef_antenna.py ABSTRACT_LEF ROUTED_DEF OUT_LEF CELL_LEF [CELL_LEF ...]

Reads the abstract as written from the routed database, the routed DEF and
the kit's cell LEFs. For each signal pin of the abstract it follows the pin's
net in the DEF to the instance pins it reaches inside the block (the port
buffers, and any antenna diode), and adds up their gate and diffusion areas
from the cell LEFs:

  ANTENNAGATEAREA  sum of the gate areas of the instance pins on the net
  ANTENNADIFFAREA  sum of the diffusion areas of the instance pins on the net

Every input pin gets ANTENNAGATEAREA, every output pin ANTENNADIFFAREA, and
each pin also gets the other figure where it is above zero. Both are written
on the layer that the abstract named for them, or else on the layer of the
pin's own shapes. Where the abstract already held figures of these two
kinds, it keeps them, one for each layer it names: a figure on a layer is the
area that the pin's net reaches inside the block by that layer and those
below it, so the chip's antenna check of a wire on a lower layer sees only
the gates connected by then. The largest of them, on the net's last layer,
must equal the sum from the cells; every other line is kept as well. The
script stops on a pin without a net in the DEF, on an instance whose master
no cell LEF describes, on a master pin the LEF does not list, and on a pin
whose figures in the abstract end on another area than the cells give.
"""

import re
import sys

ANTENNA_KEYS = ("ANTENNAGATEAREA", "ANTENNADIFFAREA")


def cell_pins(paths):
    """{master: {pin: (gate_area, diff_area)}} from the cell LEFs."""
    cells = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    cells[master] = {}
                elif master and words[0] == "PIN":
                    pin = words[1]
                    cells[master][pin] = [0.0, 0.0]
                elif master and pin and words[0] == "ANTENNAGATEAREA":
                    cells[master][pin][0] += float(words[1])
                elif master and pin and words[0] == "ANTENNADIFFAREA":
                    cells[master][pin][1] += float(words[1])
                elif master and pin and words[:2] == ["END", pin]:
                    pin = None
                elif master and words[:2] == ["END", master]:
                    master = None
    return cells


def def_connections(path):
    """({instance: master}, {port: [(instance, pin), ...]}) from the DEF."""
    masters = {}
    ports = {}
    section = None
    statement = ""
    component = re.compile(r"^-\s+(\S+)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                statement = stripped
            else:
                statement += " " + stripped
            if not statement.endswith(";"):
                continue
            if section == "components":
                match = component.match(statement)
                if match:
                    masters[match.group(1)] = match.group(2)
            else:
                head = statement.split("+", 1)[0]
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                port_names = [pin for owner, pin in pairs if owner == "PIN"]
                inside = [(owner, pin) for owner, pin in pairs if owner != "PIN"]
                for port in port_names:
                    ports[port] = inside
            statement = ""
    return masters, ports


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    abstract, routed_def, out_lef = sys.argv[1:4]
    cells = cell_pins(sys.argv[4:])
    masters, ports = def_connections(routed_def)
    ports = {unescape(name): inside for name, inside in ports.items()}

    with open(abstract) as lef:
        lines = lef.readlines()

    out = []
    counts = {"INPUT": 0, "OUTPUT": 0, "no_gate": [], "same": 0, "by_layer": []}
    index = 0
    in_macro = False
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["MACRO"]:
            in_macro = True
        if not (in_macro and words[:1] == ["PIN"]):
            out.append(line)
            index += 1
            continue

        # One PIN block, up to its END line
        name = words[1]
        block = [line]
        index += 1
        while index < len(lines) and lines[index].split()[:2] != ["END", name]:
            block.append(lines[index])
            index += 1
        end_line = lines[index]
        index += 1

        fields = {w.split()[0]: w.split()[1] for w in block[1:] if len(w.split()) > 1}
        use = fields.get("USE", "SIGNAL")
        direction = fields.get("DIRECTION")
        if use in ("POWER", "GROUND"):
            out.extend(block)
            out.append(end_line)
            continue

        if name not in ports:
            sys.exit(f"lef_antenna: pin {name} has no net in {routed_def}")
        gate = diff = 0.0
        for instance, pin in ports[name]:
            master = masters.get(instance)
            if master is None or master not in cells:
                sys.exit(f"lef_antenna: instance {instance} ({master}) is in no cell LEF")
            if pin not in cells[master]:
                sys.exit(f"lef_antenna: {master} has no pin {pin}")
            gate += cells[master][pin][0]
            diff += cells[master][pin][1]

        placed = []
        layer = None
        for entry in block:
            entry_words = entry.replace(";", " ").split()
            if entry_words[:1] == ["LAYER"] and layer is None:
                layer = entry_words[1]
        if layer is None:
            sys.exit(f"lef_antenna: pin {name} has no shape")

        figures = {}
        if direction == "INPUT" or gate > 0:
            figures["ANTENNAGATEAREA"] = gate
        if direction == "OUTPUT" or diff > 0:
            figures["ANTENNADIFFAREA"] = diff
        # Figures already in the abstract stay, one for each layer; the
        # largest must be the cells' sum. A new one goes in ahead of the
        # pin's shapes.
        held = {}
        for entry in block:
            entry_words = entry.replace(";", " ").split()
            if entry_words[:1] and entry_words[0] in ANTENNA_KEYS:
                held.setdefault(entry_words[0], []).append(float(entry_words[1]))
        for key, values in held.items():
            want = figures.get(key, 0.0)
            if abs(max(values) - want) >= 1e-6:
                sys.exit(f"lef_antenna: pin {name}: the abstract's {key} ends at "
                         f"{max(values):.6f}, the cells give {want:.6f}")
            counts["same"] += 1
            if len(values) > 1:
                counts["by_layer"].append(name)
            placed.append((key, max(values)))
        kept = list(block)
        port_at = next(i for i, entry in enumerate(kept) if entry.split()[:1] == ["PORT"])
        added = [f"    {key} {value:.6f} LAYER {layer} ;\n"
                 for key, value in figures.items() if key not in [k for k, _ in placed]]
        out.extend(kept[:port_at] + added + kept[port_at:])
        out.append(end_line)
        if direction in counts:
            counts[direction] += 1
        if direction == "INPUT" and gate == 0:
            counts["no_gate"].append(name)
        if direction == "OUTPUT" and diff == 0:
            sys.exit(f"lef_antenna: output pin {name} reaches no driver")

    with open(out_lef, "w") as target:
        target.writelines(out)
    print(f"lef_antenna: {counts['INPUT']} input pins with gate area, "
          f"{counts['OUTPUT']} output pins with diffusion area; "
          f"{counts['same']} figures the abstract held equal the cells' sums, "
          f"kept by layer on {len(counts['by_layer'])} pins {' '.join(counts['by_layer'])}; "
          f"{len(counts['no_gate'])} inputs reach no gate: {' '.join(counts['no_gate'])}")


if __name__ == "__main__":
    main()
