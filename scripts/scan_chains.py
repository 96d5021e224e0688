#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced in a placed netlist
# ============================================================================
"""Trace the scan chains of a placed netlist, or plant a fault in a copy.

  scan_chains.py trace NETLIST PLUSARGS   chain table, plusargs for the bench
  scan_chains.py swap NETLIST COPY        copy with two SCD nets exchanged
"""

import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]

SCAN_FLOP = re.compile(r"sg13g2_sdfr\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(.+?)\s*$", re.S)


class TraceError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0] if " " in text else text[1:]
    return text


def read_netlist(path):
    """Cells as {name: (master, {pin: net})} and each net's driver."""
    with open(path) as source:
        text = source.read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]

    cells = {}
    drivers = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        match = ASSIGN.match(statement)
        if match:
            drivers[net_name(match.group(1))] = ("assign", net_name(match.group(2)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise TraceError(f"unparsed statement: {statement[:80]}")
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins) if net}
        cells[name] = (master, connections)
        for pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO"):
            if pin in connections:
                drivers[connections[pin]] = (name, pin)
    return cells, drivers


def source_of(net, cells, drivers):
    """Follow assigns, buffers and inverters back to a scan flop or a port."""
    inverted = False
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return "port", net, inverted
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        master, connections = cells[name]
        if SCAN_FLOP.match(master) and pin == "Q":
            return "flop", name, inverted
        if BUFFER.match(master):
            net = connections["A"]
        elif INVERTER.match(master):
            net = connections["A"]
            inverted = not inverted
        else:
            return "cell", f"{name} ({master})", inverted
    raise TraceError(f"no source within 64 steps of {net}")


def clock_of(flop, cells, drivers):
    net = cells[flop][1]["CLK"]
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        master, connections = cells[name]
        if BUFFER.match(master) or INVERTER.match(master):
            net = connections["A"]
        elif CLOCK_GATE.match(master):
            net = connections["CLK"]
        else:
            return f"{name} ({master})"
    raise TraceError(f"no clock root within 64 steps of {flop}")


def trace_chain(index, cells, drivers):
    """Flops from scan_in to scan_out, the parity of the path, and what is
    wrong with it, if anything."""
    flops = []
    parity = False
    problem = None
    kind, name, inverted = source_of(f"scan_out[{index}]", cells, drivers)
    while True:
        parity ^= inverted
        if kind == "port":
            if name != f"scan_in[{index}]":
                problem = f"chain {index} starts at {name}, not scan_in[{index}]"
            break
        if kind != "flop":
            problem = f"chain {index} is broken at {name}"
            break
        if name in flops:
            problem = f"chain {index} loops at {name}"
            break
        flops.append(name)
        kind, name, inverted = source_of(cells[name][1]["SCD"], cells, drivers)
    flops.reverse()
    return flops, parity, problem


def trace(netlist, plusargs):
    cells, drivers = read_netlist(netlist)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    errors = []
    on_chain = set()
    words = [f"+chains={CHAINS}"]

    print(f"{'chain':<6}{'clock':<7}{'flops':>7}  {'inverted':<9}first .. last")
    for index in range(CHAINS):
        flops, parity, problem = trace_chain(index, cells, drivers)
        if problem:
            errors.append(problem)
        clocks = {}
        for flop in flops:
            clocks.setdefault(clock_of(flop, cells, drivers), []).append(flop)
        expected = CHAIN_CLOCKS[index]
        for clock, members in sorted(clocks.items()):
            if clock != expected:
                errors.append(f"chain {index} on {expected} holds {len(members)} flops "
                              f"on {clock}, such as {members[0]}")
        shared = on_chain & set(flops)
        if shared:
            errors.append(f"chain {index} shares {len(shared)} flops with another chain")
        on_chain |= set(flops)
        if not flops:
            continue
        print(f"{index:<6}{expected:<7}{len(flops):>7}  {'yes' if parity else 'no':<9}"
              f"{flops[0]} .. {flops[-1]}")
        words += [f"+length{index}={len(flops)}", f"+invert{index}={int(parity)}"]

    missing = sorted(scan_flops - on_chain)
    if missing:
        errors.append(f"{len(missing)} of {len(scan_flops)} scan flops on no chain, "
                      f"such as {missing[0]}")
    print(f"total {len(on_chain)} of {len(scan_flops)} scan flops on chains")

    for error in errors:
        print(f"ERROR {error}")
    if errors:
        return 1
    with open(plusargs, "w") as out:
        out.write("\n".join(words) + "\n")
    return 0


def swap(netlist, copy):
    """Exchange the SCD nets of a flop in chain 6 and one in chain 7.

    The positions differ, so both chains change length, and each then holds
    flops of the other clock."""
    cells, drivers = read_netlist(netlist)
    chain_6 = trace_chain(6, cells, drivers)[0]
    chain_7 = trace_chain(7, cells, drivers)[0]
    first = chain_6[len(chain_6) // 2]
    second = chain_7[len(chain_7) // 4]
    first_net = cells[first][1]["SCD"]
    second_net = cells[second][1]["SCD"]

    with open(netlist) as source:
        text = source.read()
    for flop, new in ((first, second_net), (second, first_net)):
        text = set_scan_input(text, flop, new)
    with open(copy, "w") as out:
        out.write(text)
    print(f"swapped SCD of {first} (chain 6, position {chain_6.index(first)}) "
          f"and {second} (chain 7, position {chain_7.index(second)})")
    return 0


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def set_scan_input(text, flop, net):
    """The netlist text with the SCD pin of one flop on another net."""
    head = re.compile(r"\s" + re.escape(verilog_name(flop).rstrip()) + r"\s+\(")
    match = head.search(text)
    if not match:
        raise TraceError(f"{flop} not found")
    end = text.index(";", match.end())
    statement, count = re.subn(r"\.SCD\([^()]*\)", lambda _: f".SCD({verilog_name(net)})",
                               text[match.start():end])
    if count != 1:
        raise TraceError(f"SCD of {flop} not found once")
    return text[:match.start()] + statement + text[end:]


def main(argv):
    if len(argv) != 4 or argv[1] not in ("trace", "swap"):
        print(__doc__.strip())
        return 2
    try:
        if argv[1] == "trace":
            return trace(argv[2], argv[3])
        return swap(argv[2], argv[3])
    except (TraceError, OSError, KeyError, ValueError) as error:
        print(f"ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
