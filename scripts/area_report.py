#!/usr/bin/env python3
# ============================================================================
# area_report.py : area by unit, cell class and register
# ============================================================================
"""Write the area report of one level from its netlist and layouts.

    python3 scripts/area_report.py --level NAME --netlist V --placed DEF
        --routed DEF --start DEF --out DIR [--label TEXT]

DIR/area.txt holds the tables, DIR/area.tsv the same figures as rows.
"""

import argparse
import glob
import hashlib
import os
import re
import sys
from collections import defaultdict

GENERATOR = "scripts/area_report.py"


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def unescape(name):
    if "\\" not in name:
        return name
    return re.sub(r"\\(.)", r"\1", name)


def base_pin(pin):
    if not pin.endswith("]"):
        return pin
    return pin[:pin.rindex("[")]


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
UNITS = (
    ("ingest",      "ingest"),
    ("hash",        "hash"),
    ("in_flight",   "in-flight compare"),
    ("ways",        "ways and capture registers"),
    ("lanes",       "lanes"),
    ("select",      "select"),
    ("refit",       "refit channels"),
    ("output",      "output"),
    ("flush",       "flush"),
    ("registers",   "registers and counters"),
    ("crossings",   "clock and reset crossings"),
    ("memory_test", "memory test"),
    ("macros",      "SRAM macros"),
    ("spares",      "spare cells"),
    ("clock_tree",  "clock tree buffers"),
    ("hold",        "hold cells"),
    ("repair",      "repair buffers"),
    ("antenna",     "antenna diodes"),
    ("fill",        "fill and decap"),
    ("unreached",   "logic reaching no endpoint"),
)
UNIT_TITLES = dict(UNITS)

# First match wins: synchronizers and the memory test checkers sit inside
# other units' hierarchy.
UNIT_RULES = (
    (r"^u_cdc_\w+\.|^u_reset_sync\.|(^|\.)u_\w*_sync\.", "crossings", None),
    (r"^way\[\d+\]\.u_way\.u_check\.",                   "memory_test", None),
    (r"^u_mbist\.",                                      "memory_test", None),
    (r"^way\[(\d+)\]\.u_way\.",                          "ways", "way"),
    (r"^lane\[(\d+)\]\.u_lane\.",                        "lanes", "lane"),
    (r"^u_ingest\.",                                     "ingest", None),
    (r"^u_hash\.",                                       "hash", None),
    (r"^u_inflight\.",                                   "in_flight", None),
    (r"^u_select\.",                                     "select", None),
    (r"^u_refit\.|^u_recip_\w+\.",                       "refit", None),
    (r"^u_output\.",                                     "output", None),
    (r"^u_flush\.",                                      "flush", None),
    (r"^u_ahb_regs\.|^u_counters\.",                     "registers", None),
)
UNIT_PATTERNS = [(re.compile(pattern), unit, part) for pattern, unit, part in UNIT_RULES]


def unit_of(name):
    for pattern, unit, part in UNIT_PATTERNS:
        match = pattern.search(name)
        if match:
            return unit, ("%s[%s]" % (part, match.group(1)) if part else None)
    return None


WAY_OF_MACRO = re.compile(r"^way\[(\d+)\]\.")
AHB_OUTPUTS = re.compile(r"^(hreadyout|hresp|hrdata)(\[|$)")
STAGES = ("i0", "i1", "i2", "rd", "cap", "c0", "c1", "c2", "f0", "f1", "f2", "f3", "f4", "f5",
          "out", "log8", "log10", "state")
STAGE_PREFIX = re.compile(r"^(i0|i1|i2|rd|cap|c0|c1|c2|f0|f1|f2|f3|f4|f5|out|log8|log10)_")


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
CLASSES = (
    ("macro",       "SRAM macros"),
    ("scan_flop",   "scan flops"),
    ("plain_flop",  "plain flops"),
    ("latch",       "latches"),
    ("clock_gate",  "clock gates"),
    ("tie",         "tie cells"),
    ("arithmetic",  "arithmetic (xor, xnor, adders)"),
    ("buffer",      "buffers and inverters"),
    ("logic",       "other logic"),
    ("clock_tree",  "clock tree buffers and inverters"),
    ("hold",        "hold cells"),
    ("repair",      "repair buffers"),
    ("antenna",     "antenna diodes"),
    ("fill",        "fill and decap"),
    ("spare",       "spare cells"),
)
CLASS_TITLES = dict(CLASSES)

SPARE_NAME = re.compile(r"^spare_\d+_(dff|buf|delay|antenna|tielo|tiehi|(nand2|nor2|inv|aoi21|oai21|mux2|xor2)_\d+)$")
REPAIR_NAME = re.compile(r"^(load_slew|rebuffer|max_cap|max_length|fanout|input|output|split|wire|gate_clone|clone)[0-9_]")
REPEATER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")
LATCH = re.compile(r"^sg13g2_dl[hl]")
ARITHMETIC = re.compile(r"^sg13g2_(xor|xnor|fa|ha)")
SEQUENTIAL = {"scan_flop", "plain_flop", "latch", "clock_gate"}
FLOPS = {"scan_flop", "plain_flop", "latch"}
SPREAD = {"tie", "arithmetic", "buffer", "logic"}
PASS_THROUGH = {"clock_tree", "hold", "repair", "spare"}


def cell_class(name, master, lef, layout, tree):
    if layout and SPARE_NAME.match(name):
        return "spare"
    if lef[master]["block"]:
        return "macro"
    if "lgcp" in master:
        return "clock_gate"
    if layout and name in tree:
        return "clock_tree"
    if master.startswith("sg13g2_sdf"):
        return "scan_flop"
    if master.startswith("sg13g2_df"):
        return "plain_flop"
    if LATCH.match(master):
        return "latch"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill"
    if layout and (name.startswith("hold") or master.startswith("sg13g2_dlygate")):
        return "hold"
    if layout and REPAIR_NAME.match(name):
        return "repair"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if ARITHMETIC.match(master):
        return "arithmetic"
    if REPEATER.match(master):
        return "buffer"
    return "logic"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    site = None
    for path in paths:
        macro = pin = None
        in_site = False
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and macro is None:
                in_site = words[1] == "CoreSite"
            elif in_site and words[0] == "SIZE":
                site = (float(words[1]), float(words[3]))
                in_site = False
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"size": None, "block": False, "pins": {}, "file": path}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    fail("%s:%d: unparsed SIZE of %s" % (path, number, macro))
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    for name, master in masters.items():
        if master["size"] is None:
            fail("%s: no SIZE for %s" % (master["file"], name))
        master["area"] = master["size"][0] * master["size"][1]
        buses = defaultdict(list)
        for pin, info in master["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            if info["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
                fail("%s: pin %s of %s has no direction" % (master["file"], pin, name))
            buses[base_pin(pin)].append(info["direction"])
        master["bus"] = {pin: (len(directions), directions[0]) for pin, directions in buses.items()}
    if site is None:
        fail("no CoreSite size in the cell LEF")
    return masters, site


# ----------------------------------------------------------------------------
# Connectivity shared by both readers
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, source):
        self.source = source
        self.name = None
        self.masters = {}
        self.ports = {}
        self.port_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)

    def add_instance(self, name, master, lef, where):
        if master not in lef:
            fail("%s: unknown master %s of %s" % (where, master, name))
        if name in self.masters:
            fail("%s: instance %s given twice" % (where, name))
        self.masters[name] = master

    def connect(self, inst, pin, net, lef, where):
        master = lef[self.masters[inst]]
        bus = master["bus"].get(base_pin(pin)) or master["bus"].get(pin)
        if bus is None:
            fail("%s: %s has no pin %s" % (where, self.masters[inst], pin))
        direction = bus[1]
        if direction == "OUTPUT":
            self.set_driver(net, ("cell", inst), where)
            self.outputs[inst].append(net)
        else:
            self.inputs[inst].append((base_pin(pin), net))
            self.loads[net].append((inst, base_pin(pin)))

    def set_driver(self, net, driver, where):
        if net in self.driver and self.driver[net] != driver:
            fail("%s: net %s has two drivers" % (where, net))
        self.driver[net] = driver

    def add_port(self, name, direction, net, where):
        self.ports[name] = direction
        self.port_net[name] = net
        if direction == "INPUT":
            self.set_driver(net, ("port", name), where)
        elif direction == "OUTPUT":
            self.loads[net].append((None, name))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[{},]|\S")
INSTANCE_HEAD = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN_LINE = re.compile(r"^\s*\.(\w+)\((.*)\)\s*(,?)\s*$")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;\s*$")


def constant_width(token):
    return int(token.split("'")[0])


def read_netlist(path, lef):
    design = Design(path)
    buses = {}
    declared = set()
    lines = open(path).read().split("\n")
    state = "outside"
    inst = master = None
    pins_left = None
    where = path

    def bits(expression, where):
        nets = []
        for token in VERILOG_TOKEN.findall(expression):
            if token in "{},":
                continue
            if token.startswith("\\"):
                name = token[1:]
                if name not in declared:
                    fail("%s: undeclared net %s" % (where, name))
                nets.append(name)
            elif re.match(r"\d+'", token):
                nets.extend([None] * constant_width(token))
            else:
                match = re.match(r"^([A-Za-z_][\w$]*)(?:\[(\d+)(?::(\d+))?\])?$", token)
                if not match:
                    fail("%s: unparsed net %s" % (where, token))
                name, high, low = match.groups()
                if high is None and name in buses:
                    top, bottom = buses[name]
                    step = -1 if top >= bottom else 1
                    nets.extend("%s[%d]" % (name, bit) for bit in range(top, bottom + step, step))
                elif high is None:
                    if name not in declared:
                        fail("%s: undeclared net %s" % (where, name))
                    nets.append(name)
                elif low is None:
                    if name not in buses:
                        fail("%s: %s is no bus" % (where, name))
                    nets.append("%s[%s]" % (name, high))
                else:
                    step = -1 if int(high) >= int(low) else 1
                    nets.extend("%s[%d]" % (name, bit) for bit in range(int(high), int(low) + step, step))
        return nets

    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        text = line.strip()
        if state == "outside":
            if not text or (text.startswith("/*") and text.endswith("*/")):
                continue
            match = re.match(r"^module\s+(\w+)\s*\(", text)
            if not match:
                fail("%s: unparsed line outside the module" % where)
            design.name = match.group(1)
            state = "header" if not text.endswith(");") else "body"
            continue
        if state == "header":
            if text.endswith(");"):
                state = "body"
            continue
        if state == "body":
            if not text:
                continue
            if text == "endmodule":
                state = "done"
                continue
            match = DECLARATION.match(line)
            if match:
                declaration, high, low, name = match.groups()
                name = name.lstrip("\\")
                declared.add(name)
                if high is not None:
                    buses[name] = (int(high), int(low))
                if declaration in ("input", "output"):
                    direction = "INPUT" if declaration == "input" else "OUTPUT"
                    if high is None:
                        design.add_port(name, direction, name, where)
                    else:
                        top, bottom = int(high), int(low)
                        for bit in range(min(top, bottom), max(top, bottom) + 1):
                            port = "%s[%d]" % (name, bit)
                            design.add_port(port, direction, port, where)
                continue
            match = INSTANCE_HEAD.match(line)
            if match:
                master, inst = match.group(1), unescape_verilog(match.group(2))
                design.add_instance(inst, master, lef, where)
                state = "instance"
                pins_left = True
                continue
            fail("%s: unparsed line in the module body" % where)
        if state == "instance":
            if text == ");":
                state = "body"
                continue
            match = PIN_LINE.match(line)
            if not match or not pins_left:
                fail("%s: unparsed line in instance %s" % (where, inst))
            pin, expression, comma = match.groups()
            pins_left = comma == ","
            nets = bits(expression, where)
            bus = lef[master]["bus"].get(pin)
            if bus is None:
                fail("%s: %s has no pin %s" % (where, master, pin))
            if expression.strip() and len(nets) != bus[0]:
                fail("%s: %d bits on %s.%s of %d" % (where, len(nets), inst, pin, bus[0]))
            for net in nets:
                if net is not None:
                    design.connect(inst, pin, net, lef, where)
            continue
        if state == "done" and text and not (text.startswith("/*") and text.endswith("*/")):
            fail("%s: text after endmodule" % where)
    if state != "done":
        fail("%s: ends before endmodule" % path)
    return design


def unescape_verilog(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
DEF_SECTION = re.compile(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) (\d+) ;|^END (COMPONENTS|PINS|NETS|SPECIALNETS)\s*$", re.M)

def read_def(path, lef, keep_nets=True):
    design = Design(path)
    text = open(path).read()
    lines = text.split("\n")
    sections = {}
    counts = {}
    for match in DEF_SECTION.finditer(text):
        number = text.count("\n", 0, match.start())
        if match.group(1):
            sections[match.group(1)] = number
            counts[match.group(1)] = int(match.group(2))
        else:
            sections["END " + match.group(3)] = number
    rows = []
    dbu = None
    for number, line in enumerate(lines[:min(sections.values(), default=len(lines))]):
        if line.startswith("ROW "):
            words = line.split()
            if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                fail("%s:%d: unparsed ROW" % (path, number + 1))
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11]), int(words[12])))
        elif line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DESIGN "):
            design.name = line.split()[1]
    if dbu is None:
        fail("%s: no UNITS DISTANCE MICRONS" % path)
    if lines[-1].strip() != "END DESIGN" and (len(lines) < 2 or lines[-2].strip() != "END DESIGN"):
        fail("%s: ends without END DESIGN, truncated" % path)
    needed = ("COMPONENTS", "PINS", "NETS") if keep_nets else ("COMPONENTS",)
    for section in needed:
        if section not in sections:
            fail("%s: no %s section" % (path, section))
        if "END " + section not in sections:
            fail("%s: ends inside %s" % (path, section))
    design.dbu = dbu
    design.rows = rows

    # Components
    found = 0
    statement = ""
    first = sections["COMPONENTS"] + 1
    for number in range(first, sections["END COMPONENTS"]):
        text = lines[number].strip()
        if not text:
            continue
        if not statement and not text.startswith("- "):
            fail("%s:%d: unparsed line in COMPONENTS" % (path, number + 1))
        statement = (statement + " " + text) if statement else text
        if not text.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if len(words) < 4 or (words[3] not in ("+", ";")):
            fail("%s:%d: unparsed component" % (path, number + 1))
        design.add_instance(unescape(words[1]), words[2], lef, "%s:%d" % (path, number + 1))
        found += 1
    if statement:
        fail("%s: COMPONENTS ends inside a statement" % path)
    if found != counts["COMPONENTS"]:
        fail("%s: %d components of %d declared" % (path, found, counts["COMPONENTS"]))
    if not keep_nets:
        return design

    # Pins
    found = 0
    statement = ""
    for number in range(sections["PINS"] + 1, sections["END PINS"]):
        text = lines[number].strip()
        if not text:
            continue
        if not statement and not text.startswith("- "):
            fail("%s:%d: unparsed line in PINS" % (path, number + 1))
        statement = (statement + " " + text) if statement else text
        if not text.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        found += 1
        try:
            net = unescape(words[words.index("NET") + 1])
        except (ValueError, IndexError):
            fail("%s:%d: pin without NET" % (path, number + 1))
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        if "SPECIAL" in words or ("USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND")):
            continue
        if direction not in ("INPUT", "OUTPUT"):
            fail("%s:%d: pin %s has direction %s" % (path, number + 1, words[1], direction))
        design.add_port(unescape(words[1]), direction, net, "%s:%d" % (path, number + 1))
    if found != counts["PINS"]:
        fail("%s: %d pins of %d declared" % (path, found, counts["PINS"]))

    # Nets: connections come before the first '+' of a statement; routing
    # after it is skipped up to the statement's ';'.
    found = 0
    connections = None
    skipping = False
    for number in range(sections["NETS"] + 1, sections["END NETS"]):
        line = lines[number]
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        text = line.strip()
        if not text:
            continue
        if connections is None:
            if not text.startswith("- "):
                fail("%s:%d: unparsed line in NETS" % (path, number + 1))
            words = text.split()
            net = unescape(words[1])
            words = words[2:]
            connections = []
            found += 1
        else:
            words = text.split()
        ended = False
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    fail("%s:%d: unparsed connection of net %s" % (path, number + 1, net))
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            elif word == "+" or word == ";":
                ended = True
                skipping = not text.endswith(";")
                break
            else:
                fail("%s:%d: unparsed word %s in net %s" % (path, number + 1, word, net))
        if not ended and text.endswith(";"):
            ended = True
        if ended:
            where = "%s:%d" % (path, number + 1)
            for owner, pin in connections:
                if owner == "PIN":
                    port = unescape(pin)
                    if port not in design.ports:
                        fail("%s: net %s names an unknown pin %s" % (where, net, port))
                    if design.port_net[port] != net:
                        fail("%s: pin %s is on %s, not %s" % (where, port, design.port_net[port], net))
                    continue
                inst = unescape(owner)
                if inst not in design.masters:
                    fail("%s: net %s names an unknown component %s" % (where, net, inst))
                design.connect(inst, unescape(pin), net, lef, where)
            connections = None
    if connections is not None or skipping:
        fail("%s: NETS ends inside a statement" % path)
    if found != counts["NETS"]:
        fail("%s: %d nets of %d declared" % (path, found, counts["NETS"]))
    return design


# ----------------------------------------------------------------------------
# Analysis of one view
# ----------------------------------------------------------------------------
def clock_tree(design):
    """Repeaters on the clock nets, traced as the power-by-group script does."""
    tree = set()
    frontier = []
    seen = set()
    for port in ("clk", "hclk"):
        if port not in design.port_net:
            fail("%s: no clock port %s" % (design.source, port))
        frontier.append(design.port_net[port])
        seen.add(design.port_net[port])
    while frontier:
        following = []
        for net in frontier:
            for inst, pin in design.loads.get(net, ()):
                if inst is None:
                    continue
                master = design.masters[inst]
                if REPEATER.match(master) or ("lgcp" in master and pin == "CLK"):
                    tree.add(inst)
                else:
                    continue
                for out_net in design.outputs.get(inst, ()):
                    if out_net not in seen:
                        seen.add(out_net)
                        following.append(out_net)
        frontier = following
    return tree


def analyse(design, lef, layout):
    tree = clock_tree(design) if layout else set()
    class_of = {}
    for inst, master in design.masters.items():
        class_of[inst] = cell_class(inst, master, lef, layout, tree)

    # Registers and clock gates by name
    owner = {}
    unmapped = []
    for inst, category in class_of.items():
        if category in SEQUENTIAL:
            unit = unit_of(inst)
            if unit is None:
                unmapped.append(inst)
            owner[inst] = unit
    if len(unmapped) == 1:
        fail("%s: unmapped register %s" % (design.source, unmapped[0]))
    if unmapped:
        fail("%s: %d unmapped registers, first %s" % (design.source, len(unmapped), ", ".join(sorted(unmapped)[:5])))

    def drivers_of(nets):
        units = set()
        seen = set()
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            driver = design.driver.get(net)
            if driver is None or driver[0] != "cell" or driver[1] in seen:
                continue
            inst = driver[1]
            seen.add(inst)
            category = class_of[inst]
            if category in SEQUENTIAL:
                units.add(owner[inst])
            elif category in SPREAD or category in PASS_THROUGH:
                frontier.extend(net for _, net in design.inputs.get(inst, ()))
        return units

    # Endpoints by unit and part
    endpoints = defaultdict(list)
    for inst, category in class_of.items():
        if category in SEQUENTIAL:
            endpoints[owner[inst]].extend(net for _, net in design.inputs.get(inst, ()))
        elif category == "macro":
            match = WAY_OF_MACRO.match(inst)
            if not match:
                fail("%s: macro %s belongs to no way" % (design.source, inst))
            way = ("ways", "way[%s]" % match.group(1))
            by_pin = defaultdict(list)
            for pin, net in design.inputs.get(inst, ()):
                by_pin[pin].append(net)
            for pin in sorted(by_pin):
                units = drivers_of(by_pin[pin])
                target = units.pop() if len(units) == 1 else way
                endpoints[target].extend(by_pin[pin])
    for port, direction in sorted(design.ports.items()):
        if direction != "OUTPUT":
            continue
        net = design.port_net[port]
        if port.startswith("m_axis_"):
            targets = [("output", None)]
        elif AHB_OUTPUTS.match(port):
            targets = [("registers", None)]
        else:
            targets = sorted(drivers_of([net]), key=str)
        for target in targets:
            endpoints[target].append(net)

    # Fan-in cones, stopping at registers, gates, macros and ports
    reach = defaultdict(set)
    for target in sorted(endpoints, key=str):
        seen = set()
        frontier = list(endpoints[target])
        while frontier:
            net = frontier.pop()
            driver = design.driver.get(net)
            if driver is None or driver[0] != "cell":
                continue
            inst = driver[1]
            if inst in seen:
                continue
            category = class_of[inst]
            if category in SPREAD:
                reach[inst].add(target)
            elif category not in PASS_THROUGH:
                continue
            seen.add(inst)
            frontier.extend(net for _, net in design.inputs.get(inst, ()))

    # Area by unit, by part, by class
    units = defaultdict(lambda: [0.0, 0.0])
    parts = defaultdict(lambda: [0.0, 0.0])
    sequential = defaultdict(int)
    classes = defaultdict(lambda: [0, 0.0])
    total = 0.0
    for inst, category in class_of.items():
        area = lef[design.masters[inst]]["area"]
        total += area
        classes[category][0] += 1
        classes[category][1] += area
        shares = []
        if category in SEQUENTIAL:
            shares = [(owner[inst], 1.0)]
            sequential[owner[inst][0]] += 1
        elif category == "macro":
            shares = [(("macros", None), 1.0)]
        elif category == "spare":
            shares = [(("spares", None), 1.0)]
        elif category in ("clock_tree", "hold", "repair", "antenna", "fill"):
            shares = [((category, None), 1.0)]
        elif not reach.get(inst):
            shares = [(("unreached", None), 1.0)]
        else:
            by_unit = defaultdict(set)
            for unit, part in sorted(reach[inst], key=str):
                by_unit[unit].add(part)
            for unit, unit_parts in sorted(by_unit.items()):
                named = sorted(part for part in unit_parts if part)
                if named:
                    for part in named:
                        shares.append(((unit, part), 1.0 / len(by_unit) / len(named)))
                else:
                    shares.append(((unit, None), 1.0 / len(by_unit)))
        for (unit, part), share in shares:
            units[unit][0] += share
            units[unit][1] += share * area
            if part:
                parts[(unit, part)][0] += share
                parts[(unit, part)][1] += share * area
    check = sum(area for _, area in units.values())
    if abs(check - total) > 1e-6 * max(total, 1.0):
        fail("%s: units add up to %.3f um2, not %.3f um2" % (design.source, check, total))

    # Flops by register
    registers = {}
    for inst, category in class_of.items():
        if category not in FLOPS:
            continue
        name = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", inst))
        leaf = name.rsplit(".", 1)[-1]
        match = STAGE_PREFIX.match(leaf)
        entry = registers.setdefault(name, {"unit": owner[inst][0], "stage": match.group(1) if match else "state",
                                            "width": 0, "area": 0.0})
        entry["width"] += 1
        entry["area"] += lef[design.masters[inst]]["area"]

    return {"units": units, "parts": parts, "sequential": sequential, "classes": classes, "total": total,
            "registers": registers, "cells": len(class_of), "tree": len(tree)}


def start_utilization(design, lef, site):
    if not design.rows:
        fail("%s: no ROW statements" % design.source)
    site_width, site_height = site
    dbu = design.dbu
    x_low = min(row[0] for row in design.rows)
    y_low = min(row[1] for row in design.rows)
    x_high = max(row[0] + (row[2] - 1) * row[4] + round(site_width * dbu) for row in design.rows)
    y_high = max(row[1] + (row[3] - 1) * row[5] + round(site_height * dbu) for row in design.rows)
    core = ((x_high - x_low) / dbu) * ((y_high - y_low) / dbu)
    used = sum(lef[master]["area"] for master in design.masters.values())
    return {"core": core, "width": (x_high - x_low) / dbu, "height": (y_high - y_low) / dbu,
            "used": used, "cells": len(design.masters), "utilization": used / core}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(header, rows, right=None):
    if right is None:
        right = set(range(1, len(header)))
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[column]) if column in right else text.ljust(widths[column]))
        lines.append("  " + "  ".join(cells).rstrip())
    lines.insert(1, "  " + "  ".join("-" * width for width in widths))
    return lines


def sha256_prefix(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def unit_rows(result):
    rows = []
    units, parts, sequential, total = result["units"], result["parts"], result["sequential"], result["total"]
    for unit, title in UNITS:
        if unit not in units:
            continue
        count, area = units[unit]
        rows.append([unit, title, sequential.get(unit, 0), "%.1f" % count, "%.1f" % area, "%.2f" % (100 * area / total)])
        for (owner, part) in sorted(parts, key=lambda key: (key[0], int(re.search(r"\d+", key[1]).group()))):
            if owner == unit:
                count, area = parts[(owner, part)]
                rows.append(["  " + part, "", "", "%.1f" % count, "%.1f" % area, "%.2f" % (100 * area / total)])
    rows.append(["total", "", sum(sequential.values()), "%d" % result["cells"], "%.1f" % total, "100.00"])
    return rows


def class_rows(result):
    rows = []
    for category, title in CLASSES:
        if category in result["classes"]:
            count, area = result["classes"][category]
            rows.append([category, title, count, "%.1f" % area, "%.2f" % (100 * area / result["total"])])
    rows.append(["total", "", result["cells"], "%.1f" % result["total"], "100.00"])
    return rows


def stage_matrix(registers):
    counts = defaultdict(int)
    for entry in registers.values():
        counts[(entry["unit"], entry["stage"])] += entry["width"]
    stages = [stage for stage in STAGES if any(stage == key[1] for key in counts)]
    rows = []
    for unit, _ in UNITS:
        if any(key[0] == unit for key in counts):
            row = [unit] + [counts.get((unit, stage), 0) or "." for stage in stages]
            row.append(sum(counts.get((unit, stage), 0) for stage in stages))
            rows.append(row)
    rows.append(["total"] + [sum(counts.get((unit, stage), 0) for unit, _ in UNITS) for stage in stages]
                + [sum(counts.values())])
    return ["unit"] + stages + ["total"], rows, counts


def write_report(args, inputs, views, start):
    os.makedirs(args.out, exist_ok=True)
    text = []
    say = text.append
    say("Area report of %s, generated by %s" % (args.level, GENERATOR))
    say("Label: %s" % args.label)
    say("")
    say("Inputs and the first 12 hex digits of their SHA-256:")
    text.extend(table(["input", "sha256", "file"], [[role, digest, path] for role, path, digest in inputs], right=set()))
    say("")
    say("Areas are the LEF SIZE of each master in um2, the same for the netlist and the layouts.")
    say("Registers and clock gates belong to the unit their instance name starts with.")
    say("A combinational cell belongs to every unit whose endpoints its fan-in cone reaches, and")
    say("its area is split equally among those units, then equally among the ways or lanes it reaches")
    say("within one. The endpoints are the input pins of registers and clock gates, the macro inputs")
    say("(counted to the one unit whose registers drive them, otherwise to the macro's way), m_axis")
    say("outputs to output, AHB outputs to registers and any other output to the units driving it.")
    say("Cones stop at register, clock gate and macro outputs and at input ports.")
    say("In the layouts spare cells go by their name, then clock tree cells, hold cells and repair")
    say("buffers by the rules of the power-by-group script; cones pass through them, and each keeps")
    say("its own row. Cell counts of units are shares and need not be whole.")
    for view, title, result in views:
        say("")
        say("Area by unit, %s (%d cells, %.1f um2)" % (title, result["cells"], result["total"]))
        text.extend(table(["unit", "description", "sequential", "cells", "area_um2", "percent"], unit_rows(result),
                          right={2, 3, 4, 5}))
        say("")
        say("Area by cell class, %s" % title)
        text.extend(table(["class", "description", "cells", "area_um2", "percent"], class_rows(result), right={2, 3, 4}))
    netlist = views[0][2]["registers"]
    header, rows, counts = stage_matrix(netlist)
    say("")
    say("Flops by unit and pipeline stage, synthesized netlist")
    text.extend(table(header, rows))
    say("")
    say("The 40 widest registers, synthesized netlist")
    widest = sorted(netlist.items(), key=lambda item: (-item[1]["width"], item[0]))[:40]
    text.extend(table(["register", "unit", "stage", "width", "area_um2"],
                      [[name, entry["unit"], entry["stage"], entry["width"], "%.1f" % entry["area"]]
                       for name, entry in widest], right={3, 4}))
    say("")
    say("Registers of the layouts against the netlist")
    rows = []
    for view, title, result in views[1:]:
        registers = result["registers"]
        missing = sorted(set(netlist) - set(registers))
        extra = sorted(set(registers) - set(netlist))
        resized = sorted(name for name in set(netlist) & set(registers)
                         if netlist[name]["width"] != registers[name]["width"])
        rows.append([view, len(registers), sum(entry["width"] for entry in registers.values()),
                     len(missing), len(extra), len(resized), ", ".join((missing + extra + resized)[:3]) or "-"])
    text.extend(table(["view", "registers", "bits", "missing", "extra", "other_width", "first"], rows,
                      right={1, 2, 3, 4, 5}))
    say("")
    say("Registers of the synthesized netlist")
    text.extend(table(["register", "unit", "stage", "width", "area_um2"],
                      [[name, entry["unit"], entry["stage"], entry["width"], "%.1f" % entry["area"]]
                       for name, entry in sorted(netlist.items())], right={3, 4}))
    say("")
    say("Starting utilization, every instance of the DEF after the spare cells over the core")
    text.extend(table(["core_um", "core_um2", "instances", "used_um2", "utilization"],
                      [["%.2f x %.2f" % (start["width"], start["height"]), "%.1f" % start["core"], start["cells"],
                        "%.1f" % start["used"], "%.2f%%" % (100 * start["utilization"])]], right={1, 2, 3, 4}))
    with open(os.path.join(args.out, "area.txt"), "w") as stream:
        stream.write("\n".join(text) + "\n")

    rows = []
    for view, title, result in views:
        for unit, _ in UNITS:
            if unit in result["units"]:
                count, area = result["units"][unit]
                rows.append((view, "unit", unit, "%.2f" % count, "%.3f" % area))
        for (unit, part), (count, area) in sorted(result["parts"].items()):
            rows.append((view, "part", "%s/%s" % (unit, part), "%.2f" % count, "%.3f" % area))
        for category, _ in CLASSES:
            if category in result["classes"]:
                count, area = result["classes"][category]
                rows.append((view, "class", category, str(count), "%.3f" % area))
        rows.append((view, "total", "cells", str(result["cells"]), "%.3f" % result["total"]))
        for name, entry in sorted(result["registers"].items()):
            rows.append((view, "register", name, str(entry["width"]), "%.3f" % entry["area"]))
        _, _, counts = stage_matrix(result["registers"])
        for (unit, stage), count in sorted(counts.items()):
            rows.append((view, "stage", "%s/%s" % (unit, stage), str(count), ""))
    rows.append(("start", "core", "core", "", "%.3f" % start["core"]))
    rows.append(("start", "used", "instances", str(start["cells"]), "%.3f" % start["used"]))
    rows.append(("start", "utilization", "percent", "", "%.4f" % (100 * start["utilization"])))
    with open(os.path.join(args.out, "area.tsv"), "w") as stream:
        stream.write("# generated by %s, level %s, label %s\n" % (GENERATOR, args.level, args.label))
        stream.write("view\ttable\tkey\tcount\tarea\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")


def check_level(design, level, lef, used_macros):
    if design.name != level:
        fail("%s is of %s, not %s" % (design.source, design.name, level))
    used_macros.update(master for master in design.masters.values() if lef[master]["block"])


def main():
    parser = argparse.ArgumentParser(description="Area by unit, cell class and register.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="working tree")
    args = parser.parse_args()

    try:
        for variable in ("FLOW_HOME", "PDK_ROOT"):
            if not os.environ.get(variable):
                fail("%s is not set" % variable)
        cell_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
        macro_lefs = sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))
        if not macro_lefs:
            fail("no SRAM LEF under $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
        roles = [("netlist", args.netlist), ("placed", args.placed), ("routed", args.routed), ("start", args.start),
                 ("cell_lef", cell_lef)]
        for role, path in roles:
            if not os.path.isfile(path):
                fail("missing input %s %s" % (role, path))

        lef, site = read_lef([cell_lef] + macro_lefs)
        used_macros = set()

        # Each view is checked before the next is read, so that a bad input stops early.
        views = []
        for view, title, path in (("netlist", "synthesized netlist", args.netlist),
                                  ("placed", "placed layout", args.placed),
                                  ("routed", "routed layout", args.routed)):
            design = read_netlist(path, lef) if view == "netlist" else read_def(path, lef)
            check_level(design, args.level, lef, used_macros)
            views.append((view, title, analyse(design, lef, view != "netlist")))
        start = read_def(args.start, lef, keep_nets=False)
        check_level(start, args.level, lef, used_macros)
        for master in sorted(used_macros):
            roles.append(("macro_lef", lef[master]["file"]))
        inputs = [(role, path, sha256_prefix(path)) for role, path in roles]
        utilization = start_utilization(start, lef, site)
        write_report(args, inputs, views, utilization)
    except ReportError as error:
        print("area_report: %s" % error, file=sys.stderr)
        return 1
    except (OSError, ValueError, IndexError) as error:
        print("area_report: %s" % error, file=sys.stderr)
        return 1
    print("area_report: %s written, starting utilization %.2f%%" % (os.path.join(args.out, "area.txt"),
                                                                    100 * utilization["utilization"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
