#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off views present, current and consistent
# ============================================================================
"""check_handoff.py HANDOFF_DIR ROUTED_ODB ROUTED_GDS SIGNOFF_PARASITICS

Checks the folder that make handoff builds:
  - every view is there and not empty;
  - no view is stale: each view written from the routed database records the
    content (sha256) of the database it read, and that must be the routed
    database's now; the GDS and the three SPEF files must equal, byte for
    byte, the merged GDS and sign-off's extractions; the stage slack table
    must name the database and sign-off's maximum-RC extraction by content;
  - each timing view was built from its own extraction: slow from maximum RC,
    typical from nominal, fast from minimum RC, and its corner's temperature;
  - the abstract has a pin for every port of the netlist and no other, VDD and
    VSS on TopMetal1, nothing on TopMetal2, and antenna figures on every signal pin: gate area on
    each input and diffusion area on each output;
  - every flop of the netlist is a scan flop and every scan_out is driven;
  - each SDC has its clocks.
"""

import hashlib
import os
import re
import sys

DESIGN = os.environ.get("DESIGN", "balkhash_tmu")
VIEWS = [
    f"{DESIGN}.gds",
    f"{DESIGN}.lef",
    f"{DESIGN}_slow.lib",
    f"{DESIGN}_typ.lib",
    f"{DESIGN}_fast.lib",
    f"{DESIGN}.v",
    f"{DESIGN}_max.spef",
    f"{DESIGN}_min.spef",
    f"{DESIGN}_nom.spef",
    f"{DESIGN}.func.sdc",
    f"{DESIGN}.shift.sdc",
    f"{DESIGN}_stage_slack.rst",
]
# Views written by the layout tool from the routed database
FROM_DATABASE = [f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.func.sdc", f"{DESIGN}.shift.sdc",
                 f"{DESIGN}_slow.lib", f"{DESIGN}_typ.lib", f"{DESIGN}_fast.lib"]
# Hand-off SPEF and the sign-off extraction it copies
SPEF_SOURCES = {
    f"{DESIGN}_max.spef": "slow_1p08V_125C.spef",
    f"{DESIGN}_nom.spef": "typ_1p20V_25C.spef",
    f"{DESIGN}_min.spef": "fast_1p32V_m40C.spef",
}
# Timing view, the extraction it must come from, and its corner's temperature
LIB_SOURCES = {
    f"{DESIGN}_slow.lib": (f"{DESIGN}_max.spef", 125.0),
    f"{DESIGN}_typ.lib": (f"{DESIGN}_nom.spef", 25.0),
    f"{DESIGN}_fast.lib": (f"{DESIGN}_min.spef", -40.0),
}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
# A flop or latch without scan, and its instance; spare flops stay off the
# chains, and a metal change that takes one leaves it so.
PLAIN_FLOP = re.compile(r"^\s*(sg13g2_df\w*|sg13g2_dl[ahl]\w*|sg13g2_dll\w*)\s+(\S+)", re.M)
SPARE = re.compile(r"\\?spare_\d+_dff$")


def content(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sources(handoff_dir, view):
    """{kind: (sha256, name)} from provenance/VIEW.source."""
    path = os.path.join(handoff_dir, "provenance", f"{view}.source")
    if not os.path.isfile(path):
        return None
    record = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 3:
                record[words[0]] = (words[1], words[2])
    return record


def netlist_ports(text):
    body = re.search(rf"module\s+{DESIGN}\s*\(.*?\);(.*?)endmodule", text, re.S)
    if not body:
        raise ValueError(f"no module {DESIGN}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(body.group(1)):
        for name in (name.strip() for name in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def lef_pins(path):
    pins = {}
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                current = words[1]
                pins[current] = {"use": "SIGNAL", "direction": None, "layers": set(), "gate": None, "diff": None}
            elif current and words[0] == "USE":
                pins[current]["use"] = words[1]
            elif current and words[0] == "DIRECTION":
                pins[current]["direction"] = words[1]
            elif current and words[0] == "LAYER":
                pins[current]["layers"].add(words[1])
            elif current and words[0] == "ANTENNAGATEAREA":
                pins[current]["gate"] = float(words[1])
            elif current and words[0] == "ANTENNADIFFAREA":
                pins[current]["diff"] = float(words[1])
            elif current and words[:2] == ["END", current]:
                current = None
    return pins


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    handoff_dir, routed_odb, routed_gds, signoff_parasitics = sys.argv[1:5]
    faults = []

    for view in VIEWS:
        path = os.path.join(handoff_dir, view)
        if not os.path.isfile(path):
            faults.append(f"{view}: missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{view}: empty")
    for path in (routed_odb, routed_gds):
        if not os.path.isfile(path):
            faults.append(f"{path}: missing")
    if faults:
        return report(faults)

    # ------------------------------------------------------------------------
    # Currency, by content
    # ------------------------------------------------------------------------
    database = content(routed_odb)
    for view in FROM_DATABASE:
        record = sources(handoff_dir, view)
        if record is None or "database" not in record:
            faults.append(f"{view}: no record of the database it was built from")
        elif record["database"][0] != database:
            faults.append(f"{view}: stale, built from another database than {routed_odb}")
    if content(os.path.join(handoff_dir, f"{DESIGN}.gds")) != content(routed_gds):
        faults.append(f"{DESIGN}.gds: differs from {routed_gds}")
    spef_content = {}
    for view, extraction in SPEF_SOURCES.items():
        spef_content[view] = content(os.path.join(handoff_dir, view))
        original = os.path.join(signoff_parasitics, extraction)
        if not os.path.isfile(original):
            faults.append(f"{view}: sign-off's {original} is missing")
        elif content(original) != spef_content[view]:
            faults.append(f"{view}: differs from sign-off's {original}")

    with open(os.path.join(handoff_dir, f"{DESIGN}_stage_slack.rst")) as table:
        header = table.read(4000)
    named = dict(re.findall(r"^\.\. (database|parasitics) sha256 ([0-9a-f]{64})$", header, re.M))
    if named.get("database") != database:
        faults.append(f"{DESIGN}_stage_slack.rst: not timed on the routed database {routed_odb}")
    if named.get("parasitics") != spef_content[f"{DESIGN}_max.spef"]:
        faults.append(f"{DESIGN}_stage_slack.rst: not timed with sign-off's maximum-RC extraction")

    # ------------------------------------------------------------------------
    # Timing views, each from its own extraction and corner
    # ------------------------------------------------------------------------
    for view, (spef, temperature) in LIB_SOURCES.items():
        record = sources(handoff_dir, view) or {}
        parasitics = record.get("parasitics")
        if parasitics is None:
            faults.append(f"{view}: no record of the parasitics it was built from")
        elif parasitics[1] != spef:
            faults.append(f"{view}: built from {parasitics[1]}, not from {spef}")
        elif parasitics[0] != spef_content[spef]:
            faults.append(f"{view}: built from another {spef} than the one handed off")
        with open(os.path.join(handoff_dir, view)) as liberty:
            text = liberty.read()
        if not re.search(rf'cell\s*\(\s*"?{DESIGN}"?\s*\)', text):
            faults.append(f"{view}: no cell {DESIGN}")
        found = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
        if not found or abs(float(found.group(1)) - temperature) > 0.01:
            faults.append(f"{view}: nom_temperature is not {temperature:g}")

    # ------------------------------------------------------------------------
    # Abstract against the netlist
    # ------------------------------------------------------------------------
    with open(os.path.join(handoff_dir, f"{DESIGN}.v")) as netlist:
        netlist_text = netlist.read()
    ports = netlist_ports(netlist_text)
    pins = lef_pins(os.path.join(handoff_dir, f"{DESIGN}.lef"))
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - signal_pins):
        faults.append(f"{DESIGN}.lef: no pin for port {name}")
    for name in sorted(signal_pins - set(ports)):
        faults.append(f"{DESIGN}.lef: pin {name} is no port of the netlist")
    for name, use in SUPPLY_PINS.items():
        if name not in pins:
            faults.append(f"{DESIGN}.lef: no supply pin {name}")
        elif pins[name]["use"] != use or pins[name]["layers"] != {SUPPLY_LAYER}:
            faults.append(f"{DESIGN}.lef: {name} is {pins[name]['use']} on {sorted(pins[name]['layers'])}")
    with open(os.path.join(handoff_dir, f"{DESIGN}.lef")) as lef:
        if re.search(r"^\s*LAYER\s+TopMetal2\b", lef.read(), re.M):
            faults.append(f"{DESIGN}.lef: a pin or obstruction on TopMetal2, which the chip keeps")
    with_antenna = 0
    for name in sorted(signal_pins):
        pin = pins[name]
        if pin["direction"] == "INPUT" and pin["gate"] is None:
            faults.append(f"{DESIGN}.lef: input pin {name} has no ANTENNAGATEAREA")
        elif pin["direction"] == "OUTPUT" and not pin["diff"]:
            faults.append(f"{DESIGN}.lef: output pin {name} has no ANTENNADIFFAREA")
        elif pin["direction"] not in ("INPUT", "OUTPUT"):
            faults.append(f"{DESIGN}.lef: pin {name} is {pin['direction']}")
        else:
            with_antenna += 1

    # ------------------------------------------------------------------------
    # Netlist: scan flops only, chains end on driven ports
    # ------------------------------------------------------------------------
    plain = sorted({cell for cell, name in PLAIN_FLOP.findall(netlist_text) if not SPARE.match(name)})
    if plain:
        faults.append(f"{DESIGN}.v: flops or latches without scan: {' '.join(plain)}")
    scan_flops = len(re.findall(r"^\s*sg13g2_sdf\w*\s", netlist_text, re.M))
    scan_outs = sorted(name for name in ports if name.startswith("scan_out"))
    for name in scan_outs:
        if not re.search(rf"\.\w+\({re.escape(name)}\)", netlist_text):
            faults.append(f"{DESIGN}.v: {name} is driven by no cell")
    if not scan_flops or not scan_outs:
        faults.append(f"{DESIGN}.v: no scan flops or no scan_out ports")

    for mode in ("func", "shift"):
        with open(os.path.join(handoff_dir, f"{DESIGN}.{mode}.sdc")) as sdc:
            text = sdc.read()
        for clock in ("clk", "hclk"):
            if not re.search(rf"create_clock -name {clock} ", text):
                faults.append(f"{DESIGN}.{mode}.sdc: no clock {clock}")

    if not faults:
        print(f"handoff: {len(VIEWS)} views of the routed database {database[:12]}, "
              f"{len(ports)} ports equal to the LEF pins, {with_antenna} with antenna figures, "
              f"VDD and VSS on {SUPPLY_LAYER}, TopMetal2 free, slow, typical and fast views from maximum, nominal "
              f"and minimum RC, {scan_flops} scan flops")
    return report(faults)


def report(faults):
    for fault in faults:
        print(f"FAIL  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
