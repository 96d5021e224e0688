#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off views present and consistent
# ============================================================================
"""check_handoff.py HANDOFF_DIR ROUTED_DEF"""

import os
import re
import sys

DESIGN = "balkhash_tmu"
VIEWS = [
    f"{DESIGN}.gds",
    f"{DESIGN}.lef",
    f"{DESIGN}_slow.lib",
    f"{DESIGN}_typ.lib",
    f"{DESIGN}_fast.lib",
    f"{DESIGN}.v",
    f"{DESIGN}_nom.spef",
    f"{DESIGN}.func.sdc",
    f"{DESIGN}.shift.sdc",
]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"


def netlist_ports(path):
    with open(path) as netlist:
        text = netlist.read()
    body = re.search(rf"module\s+{DESIGN}\s*\(.*?\);(.*?)endmodule", text, re.S)
    if not body:
        raise ValueError(f"{path}: no module {DESIGN}")
    ports = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for _, high, low, names in declaration.findall(body.group(1)):
        for name in (name.strip() for name in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
            else:
                ports.add(name)
    return ports


def lef_pins(path):
    pins = {}
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                current = words[1]
                pins[current] = {"use": "SIGNAL", "layers": set()}
            elif current and words[0] == "USE":
                pins[current]["use"] = words[1]
            elif current and words[0] == "LAYER":
                pins[current]["layers"].add(words[1])
            elif current and words[:2] == ["END", current]:
                current = None
    return pins


def main():
    handoff_dir, routed_def = sys.argv[1:3]
    faults = []

    for view in VIEWS:
        path = os.path.join(handoff_dir, view)
        if not os.path.isfile(path):
            faults.append(f"{view}: missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{view}: empty")
    if faults:
        return report(faults)

    # Views older than the routed layout come from an earlier run.
    routed_time = os.path.getmtime(routed_def)
    for view in VIEWS:
        if os.path.getmtime(os.path.join(handoff_dir, view)) < routed_time:
            faults.append(f"{view}: older than {routed_def}")

    ports = netlist_ports(os.path.join(handoff_dir, f"{DESIGN}.v"))
    pins = lef_pins(os.path.join(handoff_dir, f"{DESIGN}.lef"))
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(ports - signal_pins):
        faults.append(f"{DESIGN}.lef: no pin for port {name}")
    for name in sorted(signal_pins - ports):
        faults.append(f"{DESIGN}.lef: pin {name} is no port of the netlist")
    for name, use in SUPPLY_PINS.items():
        if name not in pins:
            faults.append(f"{DESIGN}.lef: no supply pin {name}")
        elif pins[name]["use"] != use or pins[name]["layers"] != {SUPPLY_LAYER}:
            faults.append(f"{DESIGN}.lef: {name} is {pins[name]['use']} on {sorted(pins[name]['layers'])}")

    for corner in ("slow", "typ", "fast"):
        with open(os.path.join(handoff_dir, f"{DESIGN}_{corner}.lib")) as liberty:
            text = liberty.read()
        if not re.search(rf'cell\s*\(\s*"?{DESIGN}"?\s*\)', text):
            faults.append(f"{DESIGN}_{corner}.lib: no cell {DESIGN}")
    for mode in ("func", "shift"):
        with open(os.path.join(handoff_dir, f"{DESIGN}.{mode}.sdc")) as sdc:
            if "create_clock" not in sdc.read():
                faults.append(f"{DESIGN}.{mode}.sdc: no clock")

    if not faults:
        print(f"handoff: {len(VIEWS)} views, {len(ports)} ports equal to the LEF pins, VDD and VSS on {SUPPLY_LAYER}")
    return report(faults)


def report(faults):
    for fault in faults:
        print(f"FAIL  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
