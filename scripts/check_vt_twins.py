#!/usr/bin/env python3
"""Vt twin check for netlist simulation"""
import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys
import tempfile

TAG = "vt_twins"
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VT_TAGS = {name: tag for tag, name in VT_NAMES.items()}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_([A-Za-z]+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
LIBERTY_FILE = re.compile(r"_(LVT|RVT|SLVT)_([A-Z]+)_nldm_\w+\.lib(\.gz)?$")
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
BRACE = re.compile(r"[{}]")
VALUE = re.compile(r'[ \t]*("(?:[^"\\]|\\.)*"|[^;\n{}"]*?)[ \t]*(?:;|\r?\n)')
DEVICE_MODEL = re.compile(r"\b([np]mos)_(lvt|rvt|slvt)\b")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)\b")

# Every attribute and group inside a cell is either compared or known to carry only timing, power or
# electrical data. Anything else fails, so that new Liberty content is never passed over unseen.
CELL_COMPARED = {"clock_gating_integrated_cell", "is_clock_gating_cell", "is_level_shifter", "is_isolation_cell",
                 "retention_cell", "switch_cell_type", "pad_cell", "is_macro_cell"}
CELL_IGNORED = {"area", "cell_leakage_power", "cell_footprint", "dont_use", "dont_touch"}
CELL_SKIPPED_GROUPS = {"leakage_power"}
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
PIN_GROUPS = {"pin", "bus", "bundle"}
PIN_COMPARED = {"direction", "function", "three_state", "x_function", "state_function", "internal_node", "clock",
                "signal_type", "test_output_only", "clock_gate_clock_pin", "clock_gate_enable_pin",
                "clock_gate_test_pin", "clock_gate_obs_pin", "clock_gate_out_pin", "nextstate_type",
                "related_power_pin", "related_ground_pin", "power_down_function", "members", "bus_type",
                "is_pad", "driver_type", "prefer_tied"}
PIN_IGNORED = {"capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
               "fall_capacitance_range", "max_capacitance", "min_capacitance", "max_transition", "min_transition",
               "max_fanout", "min_fanout", "fanout_load", "driver_waveform_rise", "driver_waveform_fall",
               "input_signal_level", "output_signal_level", "input_voltage", "output_voltage",
               "min_pulse_width_high", "min_pulse_width_low", "min_period"}
PIN_SKIPPED_GROUPS = {"timing", "internal_power", "receiver_capacitance", "min_pulse_width", "minimum_period"}
PG_PIN_COMPARED = {"pg_type", "voltage_name", "direction"}
# The kit's RVT FF library leaves driver_type off the two tie cells, where every other corner and Vt has it.
# The difference is accepted only in that direction, and each run lists it.
KIT_OMISSIONS = {("TIEHIx1", "FF", "driver_type"), ("TIELOx1", "FF", "driver_type")}
EXPRESSION_ATTRIBUTES = {"function", "three_state", "x_function", "state_function", "clocked_on", "clocked_on_also",
                         "next_state", "clear", "preset", "enable", "enable_also", "data_in", "power_down_function"}


class CheckError(Exception):
    pass


def say(message):
    print(f"{TAG}: {message}", flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


class LibertyReader:
    """Cells of one Liberty file, with the bodies of timing and power groups skipped."""

    def __init__(self, path):
        self.name = os.path.basename(path)

        # Blank comments and line continuations but keep the line count
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n") or " ", read_text(path), flags=re.S)
        self.text = text.replace("\\\r\n", " \r\n").replace("\\\n", " \n")
        self.position = 0

    def error(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        raise CheckError(f"{self.name} line {line}: {message}")

    def token(self):
        match = TOKEN.match(self.text, self.position)
        if match is None or match.end() == self.position:
            self.error("unexpected end of file")
        self.position = match.end()
        if match.group(1) is not None:
            return "s", match.group(1)[1:-1]
        if match.group(2) is not None:
            return "p", match.group(2)
        return "w", match.group(3)

    def skip_body(self):
        depth = 1
        while depth:
            match = BRACE.search(self.text, self.position)
            if match is None:
                self.error("unbalanced braces")
            self.position = match.end()
            depth += 1 if match.group() == "{" else -1

    def statement(self, keep):
        """('attr', name, value), ('complex', name, arguments), ('group', name, arguments, body), or None at '}'."""
        kind, name = self.token()
        if (kind, name) == ("p", "}"):
            return None
        if kind == "p":
            self.error(f"unexpected '{name}'")
        kind, text = self.token()
        if (kind, text) == ("p", ":"):
            match = VALUE.match(self.text, self.position)
            if match is None:
                self.error(f"cannot read the value of {name}")
            self.position = match.end()
            return "attr", name, match.group(1).strip('"')
        if (kind, text) != ("p", "("):
            self.error(f"expected ':' or '(' after {name}")
        arguments = []
        while True:
            kind, text = self.token()
            if (kind, text) == ("p", ")"):
                break
            if kind == "p" and text != ",":
                self.error(f"unexpected '{text}' in the arguments of {name}")
            if kind != "p":
                arguments.append(text)
        kind, text = self.token()
        if (kind, text) == ("p", ";"):
            return "complex", name, arguments
        if (kind, text) != ("p", "{"):
            self.error(f"expected '{{' or ';' after {name} (...)")
        if not keep(name):
            self.skip_body()
            return "group", name, arguments, None
        return "group", name, arguments, self.body(keep)

    def body(self, keep):
        items = []
        while True:
            item = self.statement(keep)
            if item is None:
                return items
            items.append(item)

    def cells(self):
        """Yield (name, body) for every cell of the library."""
        kind, text = self.token()
        if text != "library":
            self.error("the file does not start with a library group")
        while (kind, text) != ("p", "{"):
            kind, text = self.token()
        in_cell = lambda name: name not in CELL_SKIPPED_GROUPS and name not in PIN_SKIPPED_GROUPS
        while True:
            start = self.position
            kind, text = self.token()
            if (kind, text) == ("p", "}"):
                return
            self.position = start
            if text == "cell":
                item = self.statement(in_cell)
                if len(item[2]) != 1:
                    self.error("a cell group without exactly one name")
                yield item[2][0], item[3]
            else:
                self.statement(lambda name: False)


def normal(value):
    return " ".join(value.replace('"', " ").split())


def describe(cell, body, prefix=()):
    """Flat map from (group path, attribute) to value, holding only what the simulation models depend on."""
    description = {}
    for item in body:
        kind, name = item[0], item[1]
        where = " ".join(prefix) or "cell"
        if kind == "attr":
            if name in CELL_COMPARED:
                description[prefix + ("attribute", name)] = normal(item[2])
            elif name not in CELL_IGNORED:
                raise CheckError(f"{cell}: unclassified attribute '{name}' in {where}")
            continue
        if kind == "complex":
            raise CheckError(f"{cell}: unclassified complex attribute '{name}' in {where}")
        arguments = ",".join(item[2])
        if name in CELL_SKIPPED_GROUPS:
            continue
        if name in PIN_GROUPS:
            description.update(describe_pin(cell, prefix + (name, arguments), item[3]))
        elif name == "pg_pin":
            for entry in item[3]:
                if entry[0] != "attr" or entry[1] not in PG_PIN_COMPARED:
                    raise CheckError(f"{cell}: unclassified '{entry[1]}' in pg_pin {arguments}")
                description[prefix + ("pg_pin", arguments, entry[1])] = normal(entry[2])
        elif name in SEQUENTIAL_GROUPS:
            description[prefix + (name, arguments)] = "present"
            for entry in item[3]:
                if entry[0] != "attr":
                    raise CheckError(f"{cell}: unclassified '{entry[1]}' in {name} ({arguments})")
                description[prefix + (name, arguments, entry[1])] = normal(entry[2])
        elif name == "test_cell" and not prefix:
            description[("test_cell",)] = "present"
            description.update(describe(cell, item[3], ("test_cell",)))
        else:
            raise CheckError(f"{cell}: unclassified group '{name}' in {where}")
    return description


def describe_pin(cell, path, body):
    description = {path: "present"}
    for item in body:
        kind, name = item[0], item[1]
        if kind == "group" and name in PIN_SKIPPED_GROUPS:
            continue
        if kind == "group" and name == "pin":
            description.update(describe_pin(cell, path + ("pin", ",".join(item[2])), item[3]))
        elif kind == "attr" and name in PIN_COMPARED:
            description[path + (name,)] = normal(item[2])
        elif kind == "complex" and name == "members":
            description[path + (name,)] = ",".join(item[2])
        elif not (kind == "attr" and name in PIN_IGNORED) and not (kind == "complex" and name.endswith("_range")):
            raise CheckError(f"{cell}: unclassified '{name}' in {' '.join(path)}")
    return description


def expression_tree(text):
    """Parse a Liberty Boolean expression into nested tuples."""
    words = re.findall(r"[A-Za-z_][\w\[\].]*|[01]|[!'*&+|^()]", text)
    if "".join(words) != re.sub(r"\s+", "", text):
        raise CheckError(f"cannot read the expression '{text}'")

    # Make the implied AND between adjacent operands explicit
    spaced = []
    for word in words:
        if spaced and spaced[-1] not in "!*&+|^(" and word not in "*&+|^)'":
            spaced.append("*")
        spaced.append(word)
    position = 0

    def peek():
        return spaced[position] if position < len(spaced) else None

    def take():
        nonlocal position
        position += 1
        return spaced[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        word = take() if peek() is not None else None
        if word == "(":
            node = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced parentheses in '{text}'")
        elif word in ("0", "1"):
            node = ("const", word == "1")
        elif word is not None and re.match(r"[A-Za-z_]", word):
            node = ("var", word)
        else:
            raise CheckError(f"cannot read the expression '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(spaced):
        raise CheckError(f"cannot read the expression '{text}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*(variables(child) for child in node[1:] if isinstance(child, tuple)))


def same_expression(first, second):
    first_tree, second_tree = expression_tree(first), expression_tree(second)
    names = sorted(variables(first_tree) | variables(second_tree))
    if len(names) > 16:
        raise CheckError(f"too many inputs to compare '{first}' and '{second}'")
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        if evaluate(first_tree, values) != evaluate(second_tree, values):
            return False
    return True


def differences(twin, twin_description, master_description, corner):
    found = []
    accepted = []
    base = CELL_NAME.match(twin).group(1)
    for key in sorted(set(twin_description) | set(master_description)):
        expected, actual = twin_description.get(key), master_description.get(key)
        if expected == actual:
            continue
        if expected is not None and actual is not None and key[-1] in EXPRESSION_ATTRIBUTES \
                and same_expression(expected, actual):
            continue
        difference = f"{' '.join(key)} is '{actual or 'absent'}', {twin} has '{expected or 'absent'}'"
        if expected is None and (base, corner, key[-1]) in KIT_OMISSIONS:
            accepted.append(difference)
        else:
            found.append(difference)
    return found, accepted


def netlist_masters(path):
    text = read_text(path)
    defined = set(MODULE_NAME.findall(text))
    counts = {}
    physical = 0
    for master, unconnected in INSTANCE.findall(text):
        if master in ("module", "macromodule", "primitive") or master in defined:
            continue

        # Skip the tap, fill and decap cells without connections, as the simulations do
        if unconnected and PHYSICAL.match(master):
            physical += 1
            continue
        counts[master] = counts.get(master, 0) + 1
    if physical:
        say(f"{path}: {physical} unconnected tap, fill and decap cells left out")
    return counts


def write_netlist(database, folder):
    netlist = os.path.join(folder, "netlist.v")
    script = os.path.join(folder, "write.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError(f"openroad could not write the netlist of {database}")
    return netlist


def read_liberty(folder):
    """Descriptions by (Vt tag, corner) and then by cell name."""
    if not os.path.isdir(folder):
        raise CheckError(f"no Liberty folder at {folder}")
    files = {}
    for name in sorted(os.listdir(folder)):
        match = LIBERTY_FILE.search(name)
        if match:
            files.setdefault((VT_TAGS[match.group(1)], match.group(2)), []).append(os.path.join(folder, name))
    if not any(tag == "R" for tag, _ in files):
        raise CheckError(f"no RVT Liberty in {folder}")
    libraries = {}
    for (tag, corner), paths in sorted(files.items()):
        cells = {}
        for path in paths:
            for cell, body in LibertyReader(path).cells():
                cells.setdefault(cell, []).append((os.path.basename(path), describe(cell, body)))
        libraries[(tag, corner)] = cells
        say(f"read {VT_NAMES[tag]} {corner}: {len(cells)} cells from {len(paths)} Liberty file(s)")
    return libraries


def read_models(folder):
    paths = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                   if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
    if not paths:
        raise CheckError(f"no RVT models in {folder}")
    ports = {}
    for path in paths:
        for module, port_list in MODULE.findall(read_text(path)):
            ports[module] = {port.strip() for port in port_list.split(",") if port.strip()}
    say(f"read {len(paths)} RVT model files, {len(ports)} modules")
    return paths, ports


def read_cdl(folder):
    subcircuits = {}
    for tag in VT_NAMES:
        path = os.path.join(folder, f"asap7sc7p5t_28_{tag}.cdl")
        if not os.path.isfile(path):
            raise CheckError(f"no transistor netlist at {path}")
        lines = read_text(path).replace("\n+", " ").splitlines()
        name = None
        for line in lines:
            fields = line.split()
            if not fields or fields[0].startswith("*"):
                continue
            keyword = fields[0].upper()
            if keyword == ".SUBCKT":
                name = fields[1]
                subcircuits[name] = (fields[2:], [])
            elif keyword == ".ENDS":
                name = None
            elif name is not None:
                device = CELL_SUFFIX.sub("_ASAP7_75t_", DEVICE_MODEL.sub(r"\1", " ".join(fields)))
                subcircuits[name][1].append(device)
    say(f"read the transistor netlists of LVT, RVT and SLVT: {len(subcircuits)} subcircuits")
    return subcircuits


def pins_of(description):
    return {key[1] for key in description
            if key[0] == "pin" and len(key) == 2 and description.get(key + ("direction",)) != "internal"}


def write_models(paths, folder):
    os.makedirs(folder, exist_ok=True)
    written = []
    for path in paths:
        text = read_text(path)
        modules = MODULE_NAME.findall(text)
        for tag in ("L", "SL"):
            copy = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{tag}", text)
            renamed = MODULE_NAME.findall(copy)
            if re.search(r"_ASAP7_75t_R\b", copy) or renamed != [CELL_SUFFIX.sub(f"_ASAP7_75t_{tag}", module)
                                                                 for module in modules]:
                raise CheckError(f"renaming {os.path.basename(path)} to {VT_NAMES[tag]} left RVT names")
            target = os.path.join(folder, os.path.basename(path).replace("_RVT_", f"_{VT_NAMES[tag]}_"))
            with open(target, "w") as handle:
                handle.write(copy)
            written.append(target)
    say(f"wrote {len(written)} LVT and SLVT model files to {folder}")


def check(arguments):
    failures = []

    # Collect the standard cell masters of the netlist
    netlist = arguments.netlist
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist or database at {netlist}")
    if netlist.endswith(".odb"):
        say(f"writing the netlist of {netlist}")
        with tempfile.TemporaryDirectory(prefix="vt_twins_") as scratch:
            counts = netlist_masters(write_netlist(netlist, scratch))
    else:
        counts = netlist_masters(netlist)
    masters = {}
    others = []
    for master in counts:
        match = CELL_NAME.match(master)
        if match:
            masters[master] = match.groups()
        else:
            others.append(master)
    if not masters:
        raise CheckError(f"no standard cells in {netlist}")
    by_tag = {tag: sum(counts[name] for name, (_, cell_tag) in masters.items() if cell_tag == tag) for tag in VT_NAMES}
    say(f"{netlist}: {sum(counts[name] for name in masters)} standard cells of {len(masters)} masters "
        f"(LVT {by_tag['L']}, RVT {by_tag['R']}, SLVT {by_tag['SL']}), other masters: {' '.join(sorted(others)) or 'none'}")
    for master, (base, tag) in sorted(masters.items()):
        if tag not in VT_NAMES:
            failures.append(f"{master}: Vt suffix '{tag}' has no simulation model")

    # Read the kit
    libraries = read_liberty(arguments.liberty)
    corners = sorted({corner for _, corner in libraries})
    model_paths, model_ports = read_models(arguments.models)
    subcircuits = read_cdl(arguments.cdl)

    # Compare every LVT and SLVT master with its RVT twin
    compared = 0
    for master, (base, tag) in sorted(masters.items()):
        if tag not in VT_NAMES:
            continue
        twin = f"{base}_ASAP7_75t_R"
        problems = []
        if twin not in model_ports:
            problems.append(f"no RVT model {twin}")
        for corner in corners:
            twins = libraries.get(("R", corner), {}).get(twin)
            own = libraries.get((tag, corner), {}).get(master)
            if not twins:
                problems.append(f"no RVT twin in the {corner} Liberty")
                continue
            if not own:
                problems.append(f"not in the {VT_NAMES[tag]} {corner} Liberty")
                continue
            reference_file, reference = twins[0]
            for other_file, other in twins[1:] + ([] if tag == "R" else own):
                found, accepted = differences(twin, reference, other, corner)
                for difference in found[:arguments.limit]:
                    problems.append(f"{corner} ({other_file}): {difference}")
                for difference in accepted:
                    say(f"{master}: accepted kit omission at {corner}: {difference}")
            if twin in model_ports and model_ports[twin] != pins_of(reference) and corner == corners[0]:
                problems.append(f"the ports of model {twin} ({' '.join(sorted(model_ports[twin]))}) are not the "
                                f"Liberty pins ({' '.join(sorted(pins_of(reference)))})")
        if tag != "R":
            own_circuit, twin_circuit = subcircuits.get(master), subcircuits.get(twin)
            if own_circuit is None or twin_circuit is None:
                problems.append("no transistor netlist for it or its RVT twin")
            elif own_circuit[0] != twin_circuit[0] or sorted(own_circuit[1]) != sorted(twin_circuit[1]):
                problems.append(f"its transistor netlist differs from {twin} beyond the device Vt")
        compared += 1
        if problems:
            failures.append(f"{master}: " + "; ".join(problems))
            say(f"{master}: DIFFERS")
            for problem in problems:
                say(f"  {problem}")
        elif arguments.verbose:
            say(f"{master}: matches {twin}")

    twins_checked = sum(1 for _, tag in masters.values() if tag in ("L", "SL"))
    say(f"compared {twins_checked} LVT and SLVT masters with their RVT twins and {compared - twins_checked} RVT "
        f"masters with their models at {', '.join(corners)}")
    return failures, model_paths, len(masters), twins_checked, corners


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description="Compare the LVT and SLVT cells of a netlist with their RVT twins")
    parser.add_argument("netlist", help="netlist (.v) or database (.odb)")
    parser.add_argument("--liberty", default=f"{flow_home}/platforms/asap7/lib/NLDM")
    parser.add_argument("--models", default=f"{flow_home}/platforms/asap7/verilog/stdcell")
    parser.add_argument("--cdl", default=f"{pdk_root}/asap7/netlist")
    parser.add_argument("--write-models", metavar="FOLDER", help="after a pass, write LVT and SLVT model copies here")
    parser.add_argument("--limit", type=int, default=5, help="differences shown per cell and corner")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    try:
        failures, model_paths, master_count, twins_checked, corners = check(arguments)
        if failures:
            say(f"FAIL ({len(failures)} of {master_count} masters lack a model or twin, or differ from their twin)")
            return 1
        if arguments.write_models:
            write_models(model_paths, arguments.write_models)
    except (CheckError, OSError, subprocess.TimeoutExpired, EOFError) as error:
        say(f"{error}")
        say("FAIL (the check could not run)")
        return 1
    say(f"PASS ({twins_checked} LVT and SLVT masters match their RVT twins in pins, functions and sequential "
        f"groups at {'/'.join(corners)}, and in transistors apart from the device Vt)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
