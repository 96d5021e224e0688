#!/usr/bin/env python3
# ============================================================================
# port_budget.py : stream port budgets against the block's slow timing view
# ============================================================================
"""port_budget.py LIBERTY SDC SIGNOFF_REPORT [PORT ...]

Reads the block's timing view at the slow corner and its standalone SDC for
mode func, and checks every stream port (s_axis_* and m_axis_* data, valid
and last) and their ready signals (s_axis_tready out, m_axis_tready in) against the
2.9 ns that the specification gives the neighbour on each side:

  input   setup arc + 2.9 ns            <= period - setup uncertainty
  output  clock-to-output arc + 2.9 ns  <= period - setup uncertainty

The view's arcs are taken from the clock pin. Sign-off counts the budget from
the mean clock arrival at the block's registers instead, which its report
gives for clk at the slow corner:

  input   setup arc + mean arrival + 2.9 ns  <= period - setup uncertainty
  output  clock-to-output arc - mean arrival + 2.9 ns
                                      <= period - setup uncertainty

The view's own clock tree paths give only the earliest and latest register,
and the form with those is printed as a bound, not judged.

Sign-off counts every budget in the second form. Both forms must hold for
every stream port: the second as sign-off counts it, and the first so that
the budget also holds where the chip's clock reaches the block's pin and the
neighbours' registers at once. Tables are read at a transition of 0.1 ns on
the clock and data pins and at the SDC's load on outputs, by bilinear
interpolation, and the larger of rise and fall is taken (the smaller
for the insertion on outputs). Ports named on the command line are printed
one by one; the worst input and output are always printed. A view or SDC
without the arcs or the figures that the check needs fails it.
"""

import json
import re
import sys

BUDGET_NS = 2.9
TRANSITION_NS = 0.1


# ----------------------------------------------------------------------------
# A small Liberty reader: groups, simple and complex attributes
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(items, at):
    """Parses statements until '}' and returns ([(kind, name, args, body)], next)."""
    statements = []
    while at < len(items) and items[at] != "}":
        name = items[at]
        at += 1
        if items[at] == ":":
            value = items[at + 1]
            at += 2
            while items[at] != ";":
                value += items[at]
                at += 1
            statements.append(("attr", name, [value.strip('"')], None))
            at += 1
        elif items[at] == "(":
            args = []
            at += 1
            while items[at] != ")":
                if items[at] != ",":
                    args.append(items[at].strip('"'))
                at += 1
            at += 1
            if at < len(items) and items[at] == "{":
                body, at = parse(items, at + 1)
                statements.append(("group", name, args, body))
                at += 1
            else:
                statements.append(("complex", name, args, None))
                if at < len(items) and items[at] == ";":
                    at += 1
        else:
            at += 1
    return statements, at


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(word) for word in arg.replace(",", " ").split())
    return values


def groups(body, name):
    return [item for item in body if item[0] == "group" and item[1] == name]


def attribute(body, name):
    for kind, key, args, _ in body:
        if kind == "attr" and key == name:
            return args[0]
    return None


def table(group, templates):
    """(index_1, index_2, rows) of a table group."""
    _, _, args, body = group
    index_1, index_2 = templates.get(args[0], ([], []))
    rows = []
    for kind, key, values, _ in body:
        if kind == "complex" and key == "index_1":
            index_1 = numbers(values)
        elif kind == "complex" and key == "index_2":
            index_2 = numbers(values)
        elif kind == "complex" and key == "values":
            rows = [numbers([value]) for value in values]
    if args[0] == "scalar":
        return [0.0], [0.0], rows
    if not index_2:
        index_2 = [0.0]
        rows = [[value] for value in rows[0]]
    return index_1, index_2, rows


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for k in range(len(points) - 1):
        if x <= points[k + 1] or k == len(points) - 2:
            x0, x1 = points[k], points[k + 1]
            return values[k] + (values[k + 1] - values[k]) * (x - x0) / (x1 - x0)
    return values[-1]


def lookup(parsed, x, y):
    index_1, index_2, rows = parsed
    column = [interpolate(index_2, row, y) for row in rows]
    return interpolate(index_1, column, x)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def sdc_figures(path):
    with open(path) as sdc:
        text = sdc.read()
    period = re.search(r"create_clock -name clk -period ([\d.]+)", text)
    uncertainty = re.search(r"set_clock_uncertainty -setup ([\d.]+) clk\b", text)
    load = re.search(r"set_load -pin_load ([\d.]+) \[get_ports \{m_axis_tlast\}\]", text)
    if not (period and uncertainty and load):
        sys.exit(f"port_budget: {path} lacks the period, setup uncertainty or load of clk's stream ports")
    return float(period.group(1)), float(uncertainty.group(1)), float(load.group(1))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    liberty, sdc, report = sys.argv[1:4]
    named = sys.argv[4:]
    try:
        with open(report) as source:
            mean = float(json.load(source)["figures"]["clock_arrival_clk_func_slow_1p08V_125C_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"port_budget: no mean clock arrival of clk at the slow corner in {report}: {error}")
    period, uncertainty, load = sdc_figures(sdc)
    limit = period - uncertainty

    with open(liberty) as source:
        statements, _ = parse(tokens(source.read()), 0)
    library = groups(statements, "library")[0][3]
    templates = {}
    for kind, key, args, body in library:
        if kind == "group" and key == "lu_table_template":
            index_1 = index_2 = []
            for _, name, values, _ in body:
                if name == "index_1":
                    index_1 = numbers(values)
                elif name == "index_2":
                    index_2 = numbers(values)
            templates[args[0]] = (index_1, index_2)
    cell = groups(library, "cell")[0][3]
    pins = {group[2][0]: group[3] for group in groups(cell, "pin")}
    for bus in groups(cell, "bus"):
        pins.update({group[2][0]: group[3] for group in groups(bus[3], "pin")})
        bus_direction = attribute(bus[3], "direction")
        for group in groups(bus[3], "pin"):
            if attribute(group[3], "direction") is None and bus_direction:
                group[3].append(("attr", "direction", [bus_direction], None))

    def arcs(pin, kind, tables):
        values = []
        for timing in groups(pins.get(pin, []), "timing"):
            if attribute(timing[3], "timing_type") == kind and \
                    attribute(timing[3], "related_pin") in (None, "clk"):
                for group in timing[3]:
                    if group[0] == "group" and group[1] in tables:
                        values.append(table(group, templates))
        return values

    clock = [lookup(t, TRANSITION_NS, 0.0) for t in arcs("clk", "max_clock_tree_path", ("cell_rise", "cell_fall"))]
    clock_min = [lookup(t, TRANSITION_NS, 0.0) for t in arcs("clk", "min_clock_tree_path", ("cell_rise", "cell_fall"))]
    if not clock or not clock_min:
        sys.exit(f"port_budget: {liberty} has no clock tree path on clk")
    insertion_max, insertion_min = max(clock), min(clock_min)

    rows = []
    faults = []
    bounds = []
    for pin in sorted(pins):
        direction = attribute(pins[pin], "direction")
        stream = pin.startswith("s_axis_") or pin.startswith("m_axis_")
        if stream and direction == "input":
            values = [lookup(t, TRANSITION_NS, TRANSITION_NS)
                      for t in arcs(pin, "setup_rising", ("rise_constraint", "fall_constraint"))]
            if not values:
                faults.append(f"{pin}: no setup arc to clk")
                continue
            arc = max(values)
            at_pin = arc + BUDGET_NS
            at_leaf = arc + mean + BUDGET_NS
            bound = arc + insertion_max + BUDGET_NS
        elif stream and direction == "output":
            values = [lookup(t, TRANSITION_NS, load)
                      for t in arcs(pin, "rising_edge", ("cell_rise", "cell_fall"))]
            if not values:
                faults.append(f"{pin}: no clock-to-output arc from clk")
                continue
            arc = max(values)
            at_pin = arc + BUDGET_NS
            at_leaf = arc - mean + BUDGET_NS
            bound = arc - insertion_min + BUDGET_NS
        else:
            continue
        rows.append((pin, direction, arc, at_pin, at_leaf))
        bounds.append((bound, pin))
        if at_leaf > limit:
            faults.append(f"{pin}: {at_leaf:.3f} ns from the registers' clock exceeds {limit:.3f} ns")
        if at_pin > limit:
            faults.append(f"{pin}: {at_pin:.3f} ns from the clock pin exceeds {limit:.3f} ns")

    inputs = [row for row in rows if row[1] == "input"]
    outputs = [row for row in rows if row[1] == "output"]
    if len(rows) != len(set(rows)):
        faults.append("a port is listed twice")
    if not inputs or not outputs:
        faults.append("no stream input or output arcs in the view")
    print(f"port budget: {liberty}, clk period {period:.3f} ns, setup uncertainty {uncertainty:.3f} ns, "
          f"limit {limit:.3f} ns, budget {BUDGET_NS} ns, transition {TRANSITION_NS} ns, load {load * 1000:.0f} fF")
    print(f"port budget: clock tree insertion {insertion_min:.3f} to {insertion_max:.3f} ns, "
          f"mean arrival at the registers {mean:.3f} ns (sign-off)")
    worst_bound, worst_pin = max(bounds) if bounds else (0.0, "-")
    print(f"note: with the earliest and latest register's insertion, the worst port is {worst_pin} "
          f"at {worst_bound:.3f} ns, {limit - worst_bound:+.3f} ns against the limit (bound, not judged)")
    print(f"{'port':<22} {'arc':>7} {'from pin':>9} {'slack':>7} {'from regs':>10} {'slack':>7}")
    shown = [row for row in rows if row[0] in named]
    shown_names = {row[0] for row in shown}
    for group in (inputs, outputs):
        if group:
            worst = max(group, key=lambda row: max(row[3], row[4]))
            if worst[0] not in shown_names:
                shown.append(worst)
    for pin, _, arc, at_pin, at_leaf in shown:
        print(f"{pin:<22} {arc:7.3f} {at_pin:9.3f} {limit - at_pin:7.3f} {at_leaf:10.3f} {limit - at_leaf:7.3f}")
    for name in named:
        if name not in pins:
            faults.append(f"{name}: no such pin in the view")
    for fault in faults:
        print(f"FAIL  {fault}")
    if not faults:
        print(f"port budget: PASS, {len(inputs)} stream inputs and {len(outputs)} stream outputs fit "
              f"from the registers' clock and from the clock pin")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
