#!/usr/bin/env python3
"""Power by group from the sign-off power check"""
import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import tomllib

TAG = "power_table"
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TOLERANCE_MW = 0.1
# The clock-pin split comes from a session of its own, so its internal power must match the command's table.
HELPER_TOLERANCE = 0.001
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOURS = ["RVT", "LVT", "SLVT", "RAM views"]
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
BUFFER_KINDS = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(place|rebuffer|clone|split|wire|load_slew|max_cap|max_length|fanout)\d+$")),
]
GROUP_ORDER = ["clock tree", "clock gates", "registers", "combinational", "buffers", "spares and ties",
               "taps and fill"]


class Failure(Exception):
    pass


def say(message):
    print(f"{TAG}: {message}", flush=True)


def mw(watts):
    return watts * 1e3


def figure(value, digits=3):
    return f"{value:.{digits}f}"


# Inputs

def read_instances(path):
    say(f"reading {path}")
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure(f"{path} line {number}: {len(fields)} fields, expected {len(HEADER)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise Failure(f"{path} line {number}: empty instance or cell name")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power figure is not a number: {fields[2:]}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise Failure(f"{path} line {number}: a power figure is negative or not finite: {fields[2:]}")
            internal, switching, leakage, total = values
            # The table rounds each figure on its own, to about 1e-7 of the total
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-18:
                raise Failure(f"{path} line {number}: internal, switching and leakage do not add up to the total")
            if name in rows:
                raise Failure(f"{path} line {number}: instance {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path} holds no instances")
    say(f"{len(rows)} instances read")
    return rows


def read_figures(path):
    say(f"reading {path}")
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
        return {name: float(figures[name]) for name in ("power_mw", "macro_power_mw", "leakage_power_mw")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the power figures of {path}: {error}")


def read_fixed_figures(path):
    say(f"reading {path}")
    try:
        with open(path, "rb") as limits:
            fixed = tomllib.load(limits)["power"]["macro_mw"]
        return {name: float(value) for name, value in fixed.items()}
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"cannot read the fixed RAM figures of {path}: {error}")


def run_helper(args):
    netlist = os.path.join(args.units, "netlist.tsv")
    clocked = os.path.join(args.units, "clocked.tsv")
    if args.reuse and os.path.isfile(netlist) and os.path.isfile(clocked):
        say(f"reusing the netlist and clock-pin tables in {args.units}")
        return netlist, clocked
    for path in (args.database, args.spef, args.activity):
        if not os.path.isfile(path):
            raise Failure(f"cannot read {path}")
    os.makedirs(args.units, exist_ok=True)
    for path in (netlist, clocked):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, UNITS_DB=args.database, UNITS_SPEF=args.spef, UNITS_ACTIVITY=args.activity,
                       UNITS_OUT=args.units)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-exit", "-no_init", "-threads", "2", os.path.join(ROOT, "scripts", "power_units.tcl")]
    log_path = os.path.join(args.units, "power_units.log")
    say("running " + " ".join(command) + f", log in {log_path}")
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=environment, cwd=args.units)
            for line in process.stdout:
                log.write(line)
                if line.startswith("power_units:") or line.startswith("Error"):
                    print(line, end="", flush=True)
            status = process.wait()
    except OSError as error:
        raise Failure(f"cannot run openroad: {error}")
    if status != 0 or not os.path.isfile(clocked):
        raise Failure(f"power_units.tcl failed (exit {status}), see {log_path}")
    return netlist, clocked


def read_netlist(path):
    say(f"reading {path}")
    masters = {}
    pins = collections.defaultdict(list)
    drivers = {}
    loads = collections.defaultdict(list)
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I" and len(fields) == 4:
                masters[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "P" and len(fields) == 5:
                _, inst, pin, direction, net = fields
                pins[inst].append((pin, direction, net))
                if direction == "OUTPUT":
                    drivers[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
            elif fields[0] == "B" and len(fields) == 4:
                _, port, direction, net = fields
                ports[port] = (direction, net)
                if direction == "INPUT":
                    drivers[net] = (None, port)
                else:
                    loads[net].append((None, port))
            else:
                raise Failure(f"{path}: cannot read line {line[:80]!r}")
    say(f"{len(masters)} instances, {len(ports)} ports")
    return masters, pins, drivers, loads, ports


def read_clocked(path):
    say(f"reading {path}")
    cells = {}
    with open(path) as table:
        table.readline()
        for number, line in enumerate(table, start=2):
            try:
                name, cell, clock_pin, internal, switching, leakage, clock_internal, pins = \
                    line.rstrip("\n").split("\t")
                density = {}
                duty = {}
                for item in pins.split(","):
                    pin, value = item.split("=")
                    density[pin], duty[pin] = (float(part) for part in value.split(":"))
                cells[name] = {"cell": cell, "clock_pin": clock_pin, "internal": float(internal),
                               "clock_internal": float(clock_internal), "density": density, "duty": duty}
            except ValueError:
                raise Failure(f"{path} line {number}: cannot read {line[:80]!r}")
    return cells


# Grouping

def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    return name.split(".", 1)[0] if "." in name else "top"


def register_group(name):
    if name.startswith("spare_"):
        return "spare flops"
    name = re.sub(r"\$_\w+_$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def majority(votes):
    best = max(votes.values())
    return min(name for name, count in votes.items() if count == best)


def find_clock_tree(masters, pins, drivers, loads, ports, clocked):
    """Cells between a clock port and the clock pins, each with its port and whether a gate is above it"""
    roots = set()
    for name, cell in clocked.items():
        net = next((net for pin, _, net in pins[name] if pin == cell["clock_pin"]), None)
        if net is None:
            raise Failure(f"the clock pin of {name} is not connected")
        while True:
            inst, pin = drivers.get(net, (None, None))
            if pin is None:
                raise Failure(f"clock net {net} of {name} has no driver")
            if inst is None:
                roots.add(pin)
                break
            if inst in clocked:
                inputs = [net for pin, _, net in pins[inst] if pin == clocked[inst]["clock_pin"]]
            else:
                inputs = [net for _, direction, net in pins[inst] if direction == "INPUT"]
            if len(inputs) != 1:
                raise Failure(f"the clock of {name} passes {inst} ({masters[inst][0]}), a cell of "
                              f"{len(inputs)} inputs")
            net = inputs[0]

    tree = {}
    frontier = [(ports[root][1], root, False) for root in sorted(roots)]
    seen = set()
    while frontier:
        net, root, gated = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            if inst is None:
                continue
            if inst in clocked:
                if pin == clocked[inst]["clock_pin"] and masters[inst][0].startswith("ICG"):
                    frontier += [(out, root, True) for _, direction, out in pins[inst] if direction == "OUTPUT"]
                continue
            if sum(1 for item in pins[inst] if item[1] == "INPUT") != 1:
                raise Failure(f"clock net {net} reaches {inst} ({masters[inst][0]}), a cell of several inputs")
            tree[inst] = (root, gated)
            frontier += [(out, root, gated) for _, direction, out in pins[inst] if direction == "OUTPUT"]
    return tree, sorted(roots)


def attribute_logic(logic, pins, drivers, loads, clocked, sequential):
    """Unit of each cell: the nearest register, RAM or clock gate in its fanout, else the nearest in its fanin"""
    through = set(logic)
    outputs = {inst: [net for _, direction, net in pins[inst] if direction == "OUTPUT"] for inst in through}
    inputs = {inst: [net for _, direction, net in pins[inst] if direction == "INPUT"] for inst in through}

    def driver_of(net):
        return drivers.get(net, (None, None))[0]

    # Walk back from the data inputs of registers, RAMs and gates, one cell at a time
    sink = {}
    frontier = set()
    for inst in through:
        votes = collections.Counter(unit_of(load) for net in outputs[inst] for load, pin in loads.get(net, [])
                                    if load in clocked and pin != clocked[load]["clock_pin"])
        if votes:
            sink[inst] = majority(votes)
            frontier.add(inst)
    while frontier:
        candidates = {driver_of(net) for inst in frontier for net in inputs[inst]}
        candidates = {inst for inst in candidates if inst in through and inst not in sink}
        for inst in candidates:
            sink[inst] = majority(collections.Counter(sink[load] for net in outputs[inst]
                                                      for load, _ in loads.get(net, []) if load in frontier))
        frontier = candidates

    # Walk forward from the outputs of registers and RAMs
    source = {}
    frontier = set()
    for inst in through:
        votes = collections.Counter(unit_of(driver_of(net)) for net in inputs[inst] if driver_of(net) in sequential)
        if votes:
            source[inst] = majority(votes)
            frontier.add(inst)
    while frontier:
        candidates = {load for inst in frontier for net in outputs[inst] for load, _ in loads.get(net, [])}
        candidates = {inst for inst in candidates if inst in through and inst not in source}
        for inst in candidates:
            source[inst] = majority(collections.Counter(source[driver_of(net)] for net in inputs[inst]
                                                        if driver_of(net) in frontier))
        frontier = candidates

    by_fanin = {inst for inst in source if inst not in sink}
    unit = dict(source)
    unit.update(sink)
    return unit, by_fanin


def place_instances(masters, pins, drivers, loads, ports, clocked):
    tree, roots = find_clock_tree(masters, pins, drivers, loads, ports, clocked)
    say(f"clock tree: {len(tree)} buffers and inverters below {', '.join(roots)}")
    group = {}
    logic = []
    sequential = set()
    for name, (master, kind) in masters.items():
        if kind == "BLOCK":
            group[name] = ("RAM", name)
            sequential.add(name)
        elif kind == "CORE_SPACER":
            group[name] = ("taps and fill", "fill")
        elif kind == "CORE_WELLTAP":
            group[name] = ("taps and fill", "taps and endcaps")
        elif name.startswith("spare_"):
            group[name] = ("spares and ties", "spare cells")
            if name in clocked:
                sequential.add(name)
        elif kind.startswith("CORE_TIE"):
            group[name] = ("spares and ties", "tie cells")
        elif name in tree:
            root, gated = tree[name]
            group[name] = ("clock tree", f"{root} behind gates" if gated else root)
        elif name in clocked and master.startswith("ICG"):
            group[name] = ("clock gates", unit_of(name))
        elif name in clocked:
            group[name] = ("registers", unit_of(name))
            sequential.add(name)
        else:
            kind_name = next((label for label, pattern in BUFFER_KINDS if pattern.match(name)), None)
            if kind_name:
                group[name] = ("buffers", kind_name)
            elif SYNTHESIS_NAME.match(name):
                group[name] = None
            else:
                raise Failure(f"instance {name} ({master}) fits no group")
            logic.append(name)

    combinational = [name for name in logic if group[name] is None]
    say(f"attributing {len(combinational)} combinational cells to units")
    unit, by_fanin = attribute_logic(logic, pins, drivers, loads, clocked, sequential)
    unplaced = [name for name in combinational if name not in unit]
    if unplaced:
        raise Failure(f"{len(unplaced)} combinational cells reach no register, RAM or clock gate and are driven by "
                      f"none, for example {unplaced[:5]}")
    for name in combinational:
        group[name] = ("combinational", unit[name])
    fanin_count = sum(1 for name in combinational if name in by_fanin)
    say(f"{len(combinational) - fanin_count} combinational cells placed by their fanout, {fanin_count} by their fanin")
    buffer_units = {name: unit.get(name, "ports only") for name in logic if group[name][0] == "buffers"}
    return group, sequential, buffer_units


# Tables

def simple_table(title, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([title, "-" * len(title), "", rule, line(cells[0]), rule]
                     + [line(row) for row in cells[1:]] + [rule, ""])


def ram_table(rows, masters, clocked, fixed):
    table = []
    sums = [0.0] * 5
    for name in sorted(name for name in masters if masters[name][1] == "BLOCK"):
        cell, internal, switching, leakage, total = rows[name]
        if cell not in fixed:
            raise Failure(f"the limits give no fixed figure for {cell}")
        record = clocked[name]
        clock = record["clock_internal"]
        density = record["density"][record["clock_pin"]]
        edge = f"{clock / density * 1e12:.3f}" if density else "-"
        enabled = f"{record['duty']['ce_in']:.3f}" if "ce_in" in record["duty"] else "-"
        parts = [fixed[cell], mw(clock), mw(internal - clock + switching), mw(leakage), fixed[cell] + mw(total)]
        sums = [before + part for before, part in zip(sums, parts)]
        table.append([name, cell, enabled, figure(parts[0]), figure(parts[1]), edge]
                     + [figure(part) for part in parts[2:]])
    table.append(["all RAMs", "", "", figure(sums[0]), figure(sums[1]), ""] + [figure(part) for part in sums[2:]])
    text = simple_table("RAMs (mW)", ["RAM", "Cell", "ce_in duty", "Fixed", "Clock pin", "pJ/edge", "Other pins",
                                      "Leakage", "Total"], table)
    return text, sums


def group_table(rows, group):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (_, internal, switching, leakage, total) in rows.items():
        entry = sums[group[name]]
        for index, value in enumerate((1, internal, switching, leakage, total)):
            entry[index] += value

    def line(label, entry):
        return [label, entry[0]] + [figure(mw(value)) for value in entry[1:]]

    table = []
    for top in GROUP_ORDER:
        keys = sorted(key for key in sums if key[0] == top)
        table += [line(f"{top}: {key[1]}", sums[key]) for key in keys]
        table.append(line(f"{top}, all", [sum(sums[key][index] for key in keys) for index in range(5)]))
    table.append(line("standard cells, all", [sum(sums[key][index] for key in sums if key[0] != "RAM")
                                              for index in range(5)]))
    return simple_table("Standard cells by group (mW)", ["Group", "Cells", "Internal", "Switching", "Leakage",
                                                         "Total"], table)


def buffer_table(rows, buffer_units):
    sums = collections.defaultdict(lambda: [0, 0.0])
    for name, unit in buffer_units.items():
        sums[unit][0] += 1
        sums[unit][1] += rows[name][4]
    table = [[unit, count, figure(mw(total))] for unit, (count, total) in
             sorted(sums.items(), key=lambda item: -item[1][1])]
    return simple_table("Hold, repair and port buffers by the unit of their cone", ["Unit", "Buffers", "Total mW"],
                        table)


def leakage_table(rows, masters, group):
    leakage = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for name, (cell, _, _, value, _) in rows.items():
        match = VT_SUFFIX.search(cell)
        flavour = VT_NAMES[match.group(1)] if match else ("RAM views" if masters[name][1] == "BLOCK" else None)
        if flavour is None:
            raise Failure(f"instance {name} ({cell}) has no Vt flavour")
        leakage[group[name][0]][flavour] += value
        if group[name][0] != "taps and fill":
            counts[flavour] += 1
    table = []
    for top in ["RAM"] + GROUP_ORDER:
        table.append([top] + [figure(mw(leakage[top][flavour]), 4) for flavour in FLAVOURS]
                     + [figure(mw(sum(leakage[top].values())), 4)])
    table.append(["all"] + [figure(mw(sum(values[flavour] for values in leakage.values())), 4)
                            for flavour in FLAVOURS]
                 + [figure(mw(sum(sum(values.values()) for values in leakage.values())), 4)])
    table.append(["cells without taps and fill"] + [counts[flavour] for flavour in FLAVOURS]
                 + [sum(counts.values())])
    return simple_table("Leakage by Vt flavour (mW)", ["Group"] + FLAVOURS + ["All"], table)


def register_table(rows, masters, clocked, sequential):
    groups = collections.defaultdict(lambda: collections.defaultdict(float))
    for name in sequential:
        if masters[name][1] == "BLOCK":
            continue
        record = clocked[name]
        entry = groups[register_group(name)]
        entry["flops"] += 1
        entry["clock"] += record["clock_internal"]
        entry["total"] += rows[name][4]
        entry["cycles"] += record["density"][record["clock_pin"]] / 2
        entry["data"] += record["density"].get("D", 0.0)
        entry["output"] += record["density"].get("QN", 0.0) + record["density"].get("Q", 0.0)
    table = []
    for name, entry in sorted(groups.items(), key=lambda item: -item[1]["clock"])[:10]:
        cycles = entry["cycles"]
        table.append([name, int(entry["flops"]), figure(mw(entry["clock"])),
                      figure(mw(entry["total"] - entry["clock"])), f"{cycles / entry['flops'] / 1e6:.0f}",
                      f"{entry['data'] / cycles:.3f}" if cycles else "-",
                      f"{entry['output'] / cycles:.3f}" if cycles else "-"])
    clock = sum(entry["clock"] for entry in groups.values())
    total = sum(entry["total"] for entry in groups.values())
    table.append([f"all {len(groups)} groups", int(sum(entry["flops"] for entry in groups.values())),
                  figure(mw(clock)), figure(mw(total - clock)), "", "", ""])
    return simple_table("Register groups by clock-pin power", ["Register group", "Flops", "Clock pin mW",
                        "Other mW", "Clock MHz", "D toggles/cycle", "Q toggles/cycle"], table)


# Main

def build_tables(args):
    rows = read_instances(args.instances)
    figures = read_figures(os.path.join(args.signoff, "report.json"))
    fixed = read_fixed_figures(args.limits)
    netlist_path, clocked_path = run_helper(args)
    masters, pins, drivers, loads, ports = read_netlist(netlist_path)
    clocked = read_clocked(clocked_path)

    # Match the table to the database
    missing = sorted(set(masters) - set(rows))
    if missing:
        raise Failure(f"{len(missing)} instances of the database are not in the table, for example {missing[:3]}")
    extra = sorted(set(rows) - set(masters))
    if extra:
        raise Failure(f"{len(extra)} instances of the table are not in the database, for example {extra[:3]}")
    changed = sorted(name for name, row in rows.items() if row[0] != masters[name][0])
    if changed:
        raise Failure(f"{len(changed)} instances have another cell in the database, for example {changed[:3]}")

    # Check the helper's internal power of the clocked cells against the table
    unclocked = sorted(name for name, (_, kind) in masters.items() if kind == "BLOCK" and name not in clocked)
    if unclocked:
        raise Failure(f"the helper found no clock pin power for the RAMs {unclocked}")
    helper_sum = sum(cell["internal"] for cell in clocked.values())
    table_sum = sum(rows[name][1] for name in clocked)
    say(f"internal power of {len(clocked)} clocked cells: {mw(helper_sum):.4f} mW in the helper, "
        f"{mw(table_sum):.4f} mW in the table")
    if abs(helper_sum - table_sum) > HELPER_TOLERANCE * table_sum:
        raise Failure(f"the helper differs from the table by more than {HELPER_TOLERANCE:.1%}, so its clock-pin "
                      "power would rest on another basis")

    say("grouping instances")
    group, sequential, buffer_units = place_instances(masters, pins, drivers, loads, ports, clocked)

    rams, ram_sums = ram_table(rows, masters, clocked, fixed)
    tables = [rams, group_table(rows, group), buffer_table(rows, buffer_units), leakage_table(rows, masters, group),
              register_table(rows, masters, clocked, sequential)]
    text = "\n".join(tables)
    print()
    print(text)

    # Compare the total with the command's
    instances = mw(sum(row[4] for row in rows.values()))
    total = instances + ram_sums[0]
    difference = total - figures["power_mw"]
    say(f"RAMs {figure(ram_sums[4])} mW, macro_power_mw {figure(figures['macro_power_mw'])}")
    say(f"leakage {figure(mw(sum(row[3] for row in rows.values())), 4)} mW, "
        f"leakage_power_mw {figure(figures['leakage_power_mw'], 4)}")
    check = (f"total {figure(total)} mW (instances {figure(instances)}, fixed RAM figures {figure(ram_sums[0])}), "
             f"power_mw {figure(figures['power_mw'])}, difference {difference:+.4f} mW (at most {TOLERANCE_MW})")
    say(f"check: {check}")
    if abs(difference) > TOLERANCE_MW:
        raise Failure(f"the total is {difference:+.4f} mW off the command's power_mw")
    return text + f"\nCheck: {check}.\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff", "andijan_lsu"),
                        help="the sign-off command's folder of the level")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "andijan_lsu"),
                        help="the flow's folder with 6_final.odb and 6_final.spef")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "andijan_lsu.limits.toml"))
    parser.add_argument("--instances", help="instance table, by default power/instances.tsv of --signoff")
    parser.add_argument("--units", default=os.path.join(ROOT, "build", "power_table"),
                        help="work folder of power_units.tcl")
    parser.add_argument("--reuse", action="store_true", help="reuse the netlist and clock-pin tables in --units")
    parser.add_argument("--output", help="write the tables to this file too")
    args = parser.parse_args()
    args.instances = args.instances or os.path.join(args.signoff, "power", "instances.tsv")
    args.activity = os.path.join(args.signoff, "activity", "activity.tcl")
    args.database = os.path.join(args.build, "6_final.odb")
    args.spef = os.path.join(args.build, "6_final.spef")

    try:
        text = build_tables(args)
    except Failure as failure:
        say(str(failure))
        say("FAIL")
        return 1
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
        say(f"tables written to {args.output}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
