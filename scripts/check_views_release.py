#!/usr/bin/env python3
"""Compare jialing_hoc's hand-off views with those of the release that the SoC top level was built on."""

import argparse
import difflib
import fnmatch
import os
import re
import sys

LIMIT_PS = 2.0
CORNERS = ("SS", "TT", "FF")
LEF = "jialing_hoc.lef"
PIN_ORDER = "jialing_hoc.m_video_order.csv"
SPARES = "jialing_hoc.spares.csv"
MODES = ("func", "shift")
DETAIL_LINES = 40

# An input's capacitance loads the top's driver, which the SDC views set on every input. The steepest
# delay per load of BUFx2_ASAP7_75t_R in the kit's RVT tables, over its whole slew and load range, is
# 4.54 ps/fF at SS, 3.07 at TT and 2.23 at FF, so the 2 ps limit allows 0.44, 0.65 and 0.90 fF.
DRIVER = "BUFx2_ASAP7_75t_R"
DRIVER_PS_PER_FF = {"SS": 4.54, "TT": 3.07, "FF": 2.23}

# Which way is worse for the top, as a sign on (new - reference), or None for either way.
#   clock_to_output, combinational: later in a late view (setup at the receiver), earlier in an
#     early view (hold at the receiver)
#   output_transition: slower in a late view, faster in an early view, because the receiving
#     cell's delay grows with its input slew
#   setup, recovery, hold, removal: larger, because the top must launch earlier or hold longer
#   clock_tree_path: either way, because the top balances its clocks to our insertion
#   capacitance: larger, on outputs too, so that no pin figure goes unjudged
ARC_KINDS = [
    (r"rising_edge|falling_edge", "clock_to_output"),
    (r"combinational(_rise|_fall)?|three_state_(enable|disable)(_rise|_fall)?", "combinational"),
    (r"setup_(rising|falling)", "setup"),
    (r"recovery_(rising|falling)", "recovery"),
    (r"hold_(rising|falling)", "hold"),
    (r"removal_(rising|falling)", "removal"),
    (r"(min|max)_clock_tree_path", "clock_tree_path"),
]
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")


def worse_sign(kind, early):
    if kind in ("clock_to_output", "combinational", "output_transition"):
        return -1 if early else 1
    if kind == "clock_tree_path":
        return None
    return 1


class LibertyError(Exception):
    pass


# Liberty reader

SCANNER = re.compile(r'(?P<space>[ \t\r]+)|(?P<newline>\n)|(?P<continuation>\\[ \t\r]*\n)|(?P<string>"[^"\n]*")'
                     r'|(?P<punct>[{}():;,])|(?P<word>[^\s{}():;,"\\]+)|(?P<other>.)')


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []


def liberty_tokens(text, path):
    comments = re.compile(r"/\*.*?\*/", re.S)
    text = comments.sub(lambda match: "\n" * match.group(0).count("\n"), text)
    tokens = []
    line = 1
    for match in SCANNER.finditer(text):
        kind = match.lastgroup
        if kind == "other":
            raise LibertyError(f"{path}:{line}: cannot read '{match.group(0)}'")
        if kind in ("string", "punct", "word"):
            tokens.append((kind, match.group(0), line))
        line += match.group(0).count("\n")
    return tokens


def read_liberty(path):
    """The library group of a Liberty file. A simple attribute may end at its line without a
    semicolon (OpenSTA's write_timing_model writes the cell area so), and anything else that does not
    follow the grammar raises LibertyError with its line."""
    with open(path) as handle:
        tokens = liberty_tokens(handle.read(), path)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None:
            raise LibertyError(f"{path}: ends inside a statement")
        if expected is not None and token[1] != expected:
            raise LibertyError(f"{path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        position += 1
        return token

    def value(token):
        if token[0] == "string":
            return token[1][1:-1]
        if token[0] == "word":
            return token[1]
        raise LibertyError(f"{path}:{token[2]}: expected a value, found '{token[1]}'")

    def ended(last):
        after = peek()
        if after is not None and after[1] == ";":
            take(";")
        elif after is not None and after[2] == last[2] and after[1] != "}":
            raise LibertyError(f"{path}:{after[2]}: expected ';', found '{after[1]}'")

    def statements(group, top=False):
        while True:
            token = peek()
            if token is None:
                if top:
                    return
                raise LibertyError(f"{path}: group {group.kind} of line {group.line} is not closed")
            if token[1] == "}":
                if top:
                    raise LibertyError(f"{path}:{token[2]}: '}}' without a group")
                take("}")
                return
            name = take()
            if name[0] != "word":
                raise LibertyError(f"{path}:{name[2]}: expected an attribute or group, found '{name[1]}'")
            mark = take()
            if mark[1] == ":":
                item = take()
                group.simple.append((name[1], value(item), name[2]))
                ended(item)
            elif mark[1] == "(":
                args = []
                while True:
                    item = take()
                    if item[1] == ")" and not args:
                        break
                    args.append(value(item))
                    separator = take()
                    if separator[1] == ")":
                        break
                    if separator[1] != ",":
                        raise LibertyError(f"{path}:{separator[2]}: expected ',' or ')', found '{separator[1]}'")
                closing = tokens[position - 1]
                if peek() is not None and peek()[1] == "{":
                    take("{")
                    child = Group(name[1], args, name[2])
                    statements(child)
                    group.groups.append(child)
                else:
                    group.complex.append((name[1], args, name[2]))
                    ended(closing)
            else:
                raise LibertyError(f"{path}:{mark[2]}: expected ':' or '(' after '{name[1]}', found '{mark[1]}'")

    top = Group("file", [], 0)
    statements(top, top=True)
    if top.simple or top.complex or len(top.groups) != 1 or top.groups[0].kind != "library":
        raise LibertyError(f"{path}: expected exactly one library group and nothing else at file level")
    return top.groups[0]


def numbers(text, where, count=None):
    try:
        result = [float(item) for item in text.split(",")]
    except ValueError:
        raise LibertyError(f"{where}: not a list of numbers: '{text}'")
    if count is not None and len(result) != count:
        raise LibertyError(f"{where}: expected {count} numbers in '{text}'")
    return result


def unit_factor(text, units, where):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise LibertyError(f"{where}: unit '{text}' not known")
    return float(match.group(1)) * units[match.group(2).lower()]


def dump(group, skip=()):
    """Every attribute and subgroup of a group as sorted text lines, for comparing what is not judged."""
    lines = [f"{name} : {text}" for name, text, _ in group.simple if name not in skip]
    lines += [f"{name} ({', '.join(args)})" for name, args, _ in group.complex if name not in skip]
    for child in group.groups:
        if child.kind in skip:
            continue
        lines += [f"{child.kind}({', '.join(child.args)}) {line}" for line in dump(child)] or \
                 [f"{child.kind}({', '.join(child.args)})"]
    return sorted(lines)


class Table:
    def __init__(self, indices, values, shape):
        self.indices = indices
        self.values = values
        self.shape = shape


class View:
    """Ports of one Liberty view, figures in ps and fF."""

    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        simple = {name: text for name, text, _ in library.simple}
        self.time_text = simple.get("time_unit")
        if self.time_text is None:
            raise LibertyError(f"{path}: no time_unit")
        self.time = unit_factor(self.time_text, {"ps": 1.0, "ns": 1000.0, "us": 1e6}, path)
        loads = [args for name, args, _ in library.complex if name == "capacitive_load_unit"]
        if len(loads) != 1 or len(loads[0]) != 2:
            raise LibertyError(f"{path}: no capacitive_load_unit (VALUE, UNIT)")
        self.load_text = f"{loads[0][0]} {loads[0][1]}"
        self.load = unit_factor(self.load_text, {"ff": 1.0, "pf": 1000.0}, path)
        self.templates = {}
        for group in library.groups:
            if group.kind == "lu_table_template":
                attributes = {name: text for name, text, _ in group.simple}
                variables = [attributes[key] for key in ("variable_1", "variable_2", "variable_3") if key in attributes]
                indices = {name: args for name, args, _ in group.complex}
                self.templates[group.args[0]] = (variables, indices)
        self.header = [f"library ({', '.join(library.args)})"] + \
            dump(library, skip=("comment", "time_unit", "capacitive_load_unit", "lu_table_template", "cell"))
        cells = [group for group in library.groups if group.kind == "cell"]
        if len(cells) != 1:
            raise LibertyError(f"{path}: expected one cell, found {len(cells)}")
        cell = cells[0]
        self.cell = cell.args
        self.cell_attributes = {name: text for name, text, _ in cell.simple}
        self.cell_other = dump(cell, skip=("area", "pin", "bus", "bundle"))
        self.ports = {}
        for group in cell.groups:
            if group.kind in ("pin", "bus", "bundle"):
                self.add_port(group, group.kind)
                for member in group.groups:
                    if member.kind == "pin":
                        self.add_port(member, "pin")
            else:
                raise LibertyError(f"{path}:{group.line}: group {group.kind} in the cell is not compared by this check")

    def add_port(self, group, kind):
        where = f"{self.path}:{group.line}"
        if len(group.args) != 1:
            raise LibertyError(f"{where}: {kind} group without one name")
        name = group.args[0] if kind == "pin" else f"{kind} {group.args[0]}"
        if name in self.ports:
            raise LibertyError(f"{where}: {name} twice")
        attributes = {}
        capacitance = {}
        for attribute, text, line in group.simple:
            if attribute in CAPACITANCES:
                capacitance[attribute] = numbers(text, f"{self.path}:{line}", count=1)[0] * self.load
            else:
                attributes[attribute] = text
        for attribute, args, _ in group.complex:
            attributes[attribute] = ", ".join(args)
        arcs = {}
        for timing in group.groups:
            if timing.kind == "pin" and kind != "pin":
                continue
            if timing.kind != "timing":
                raise LibertyError(f"{self.path}:{timing.line}: group {timing.kind} in {name} is not compared by this check")
            if timing.complex:
                raise LibertyError(f"{self.path}:{timing.line}: complex attribute {timing.complex[0][0]} in a timing group")
            settings = dict((attribute, text) for attribute, text, _ in timing.simple)
            timing_type = settings.get("timing_type", "combinational")
            kinds = [label for pattern, label in ARC_KINDS if re.fullmatch(pattern, timing_type)]
            if not kinds:
                raise LibertyError(f"{self.path}:{timing.line}: timing_type {timing_type} of {name} is not judged by this check")
            key = tuple(sorted(settings.items()))
            label = f"{timing_type}" + (f" from {settings['related_pin']}" if "related_pin" in settings else "")
            count = sum(1 for existing in arcs if existing[0] == key)
            arcs[(key, count)] = (label + (f" #{count + 1}" if count else ""), kinds[0], self.tables(timing, name))
        self.ports[name] = {"kind": kind, "attributes": attributes, "capacitance": capacitance, "arcs": arcs}

    def tables(self, timing, port):
        tables = {}
        for table in timing.groups:
            where = f"{self.path}:{table.line}"
            if table.kind not in DELAY_TABLES + TRANSITION_TABLES + CONSTRAINT_TABLES:
                raise LibertyError(f"{where}: table {table.kind} of {port} is not judged by this check")
            if table.simple or table.groups:
                raise LibertyError(f"{where}: unexpected content in table {table.kind} of {port}")
            if table.kind in tables:
                raise LibertyError(f"{where}: table {table.kind} twice in one arc of {port}")
            template = table.args[0] if table.args else "scalar"
            if template == "scalar":
                variables, template_indices = [], {}
            elif template in self.templates:
                variables, template_indices = self.templates[template]
            else:
                raise LibertyError(f"{where}: template {template} not defined")
            contents = {name: args for name, args, _ in table.complex}
            if set(contents) - {"values", "index_1", "index_2", "index_3"}:
                raise LibertyError(f"{where}: unexpected attribute in table {table.kind} of {port}")
            if "values" not in contents:
                raise LibertyError(f"{where}: table {table.kind} of {port} has no values")
            indices = []
            for number, variable in enumerate(variables, 1):
                text = contents.get(f"index_{number}", template_indices.get(f"index_{number}"))
                if text is None or len(text) != 1:
                    raise LibertyError(f"{where}: index_{number} of {table.kind} of {port} not given")
                if "capacitance" in variable:
                    factor = self.load
                elif "transition" in variable or "time" in variable:
                    factor = self.time
                else:
                    raise LibertyError(f"{where}: table variable {variable} not known")
                indices.append([item * factor for item in numbers(text[0], where)])
            rows = [numbers(text, where) for text in contents["values"]]
            values = [item * self.time for row in rows for item in row]
            expected = 1
            for index in indices:
                expected *= len(index)
            if len(values) != expected or len({len(row) for row in rows}) != 1:
                raise LibertyError(f"{where}: table {table.kind} of {port} has {len(values)} values for "
                                   f"indices of {[len(index) for index in indices]}")
            tables[table.kind] = Table(indices, values, [len(index) for index in indices])
        if not tables:
            raise LibertyError(f"{self.path}:{timing.line}: timing group of {port} without tables")
        return tables


# Reports

# A miss listed in the pending file under views-release-check/ITEM (* allowed) is reported as open and
# not counted.
PENDING_PREFIX = "views-release-check/"


def read_pending(path):
    listed = {}
    if path is None:
        return listed
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith(PENDING_PREFIX):
                listed[fields[0][len(PENDING_PREFIX):]] = fields[1].strip() if len(fields) > 1 else ""
    return listed


class Report:
    def __init__(self, pending=None):
        self.lines = []
        self.failures = 0
        self.pending = pending or {}
        self.open_items = set()

    def add(self, state, item, detail):
        listed = [pattern for pattern in self.pending if fnmatch.fnmatchcase(item, pattern)]
        if state == "FAIL" and listed:
            state = "OPEN"
            self.open_items.update(listed)
        line = f"{state:5} {item:34} {detail}"
        self.lines.append(line)
        print(line, flush=True)
        self.failures += state == "FAIL"

    def listed_without_miss(self):
        """A listed row under which nothing misses fails, so that the list stays true."""
        for item in sorted(set(self.pending) - self.open_items):
            self.add("FAIL", PENDING_PREFIX + item, "listed as pending, but the check does not miss it")

    def verdict(self, passed, item, detail, problems=()):
        self.add("PASS" if passed and not problems else "FAIL", item, detail)
        for problem in list(problems)[:DETAIL_LINES]:
            self.add("FAIL", item, problem)
        if len(problems) > DETAIL_LINES:
            self.add("FAIL", item, f"and {len(problems) - DETAIL_LINES} more")

    def info(self, item, detail):
        self.add("INFO", item, detail)


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def first_difference(before, after):
    for old, new in zip(before, after):
        if old != new:
            return f"'{old.strip()}' in the reference, '{new.strip()}' here"
    return f"{len(before)} lines in the reference, {len(after)} here"


# LEF abstract

def lef_sections(text):
    pins = {}
    rest = []
    current = None
    for line in text.splitlines():
        if current is None:
            match = re.match(r"\s*PIN\s+(\S+)\s*$", line)
            if match:
                current = match.group(1)
                body = [line]
                rest.append(f"PIN {current}")
            else:
                rest.append(line)
            continue
        body.append(line)
        if re.match(rf"\s*END\s+{re.escape(current)}\s*$", line):
            pins[current] = body
            current = None
    return pins, rest, current


def check_lef(reference, views, report):
    with open(reference, "rb") as handle:
        before = handle.read()
    with open(views, "rb") as handle:
        after = handle.read()
    if before == after:
        report.verdict(True, "lef", f"byte-equal to the reference ({len(before)} bytes, "
                                    f"{before.decode(errors='replace').count(' PIN ')} pins)")
        return
    old_pins, old_rest, old_open = lef_sections(before.decode(errors="replace"))
    new_pins, new_rest, new_open = lef_sections(after.decode(errors="replace"))
    problems = []
    for side, unclosed in (("reference", old_open), ("new LEF", new_open)):
        if unclosed:
            problems.append(f"pin {unclosed} of the {side} has no END line")
    for pin in sorted(set(old_pins) - set(new_pins)):
        problems.append(f"pin {pin} missing")
    for pin in sorted(set(new_pins) - set(old_pins)):
        problems.append(f"pin {pin} not in the reference")
    for pin in sorted(set(old_pins) & set(new_pins)):
        if old_pins[pin] != new_pins[pin]:
            problems.append(f"pin {pin} differs: {first_difference(old_pins[pin], new_pins[pin])}")
    if old_rest != new_rest:
        changed = [line for line in difflib.unified_diff(old_rest, new_rest, lineterm="", n=0)
                   if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        problems.append(f"outside the pins, {len(changed)} lines differ, first '{changed[0] if changed else ''}'")
    if not problems:
        problems.append("the files differ in bytes that no line shows (line endings or a final newline)")
    report.verdict(False, "lef", f"not byte-equal to the reference, {plural(len(problems), 'difference')}", problems)


# Pin order

def check_pin_order(reference, views, report):
    with open(reference) as handle:
        before = handle.read().splitlines()
    with open(views) as handle:
        after = handle.read().splitlines()
    problems = []
    for number in range(max(len(before), len(after))):
        old = before[number] if number < len(before) else "(none)"
        new = after[number] if number < len(after) else "(none)"
        if old != new:
            problems.append(f"line {number + 1}: '{old}' in the reference, '{new}' here")
    with open(reference, "rb") as handle, open(views, "rb") as other:
        identical = handle.read() == other.read()
    if not problems and not identical:
        problems.append("the files differ in line endings or a final newline")
    report.verdict(not problems, "pin_order", f"{len(before) - 2} rows; "
                   + ("equal to the reference" if not problems else f"{len(problems)} of {max(len(before), len(after))} lines differ"), problems)


# SDC views

NUMBER = re.compile(r"-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?")
REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CLOCK_OPTION = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
ARRIVAL = re.compile(r"#\s+(\S+)\s+(\S+): ([-0-9.]+), ([-0-9.]+), ([-0-9.]+) ps")
BUDGETS = ("set_input_delay", "set_output_delay")
CLOCKS = ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
          "set_clock_latency", "set_clock_groups", "set_clock_transition", "set_clock_sense")
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing")


def sdc_statements(path):
    """Commands of an SDC file, continuation lines joined and spaces collapsed, and the arrival comment
    of each clock's reference pin."""
    statements = []
    arrivals = {}
    current = []
    start = 0
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if not current:
            if not line.strip():
                continue
            if line.lstrip().startswith("#"):
                match = ARRIVAL.match(line)
                if match:
                    arrivals[match.group(1)] = (match.group(2), tuple(float(match.group(index)) for index in (3, 4, 5)))
                continue
            start = number
        if line.rstrip().endswith("\\"):
            current.append(line.rstrip()[:-1])
            continue
        current.append(line)
        text = " ".join(" ".join(current).split())
        current = []
        if text.count("[") != text.count("]") or text.count("{") != text.count("}"):
            raise ValueError(f"{path}:{start}: brackets or braces do not balance in '{text[:100]}'")
        statements.append((start, text))
    if current:
        raise ValueError(f"{path}:{start}: the last command ends in a continuation")
    return statements, arrivals


def sdc_key(text):
    """A command with its numbers taken out as its values, and its reference pins."""
    pins = REFERENCE_PIN.findall(text)
    clocks = CLOCK_OPTION.findall(text)
    words = REFERENCE_PIN.sub("-reference_pin PIN", text).split(" ")
    values = tuple(float(word) for word in words if NUMBER.fullmatch(word))
    key = " ".join("#" if NUMBER.fullmatch(word) else word for word in words)
    return key, values, [(clock, pin) for clock in clocks for pin in pins]


def category(key):
    command = key.split(" ")[0]
    if command in BUDGETS:
        return "budgets"
    if command in CLOCKS:
        return "clocks"
    if command in EXCEPTIONS:
        return "exceptions"
    return "others"


def check_sdc(mode, reference, views, report):
    item = f"sdc_{mode}"
    try:
        old_statements, old_arrivals = sdc_statements(reference)
        new_statements, new_arrivals = sdc_statements(views)
    except ValueError as error:
        report.verdict(False, item, f"cannot read: {error}")
        return []
    old, new = {}, {}
    old_pins, new_pins = {}, {}
    for statements, table, pins in ((old_statements, old, old_pins), (new_statements, new, new_pins)):
        for _, text in statements:
            key, values, references = sdc_key(text)
            table.setdefault(key, []).append((values, text))
            for clock, pin in references:
                pins.setdefault(clock, set()).add(pin)
    problems = []
    counts = {}
    for key, entries in old.items():
        counts[category(key)] = counts.get(category(key), 0) + len(entries)
        unmatched = [values for values, _ in new.get(key, [])]
        lost = []
        for values, text in entries:
            if values in unmatched:
                unmatched.remove(values)
            else:
                lost.append(text)
        # a command of the reference whose values moved pairs with a command of the same form here
        for text in lost:
            if unmatched:
                values = unmatched.pop(0)
                written = " ".join(f"{value:g}" for value in values)
                problems.append(f"changed: {text} (values here {written})")
            else:
                problems.append(f"lost: {text}")
        for values, text in new.get(key, []):
            if values in unmatched:
                unmatched.remove(values)
                problems.append(f"not in the reference: {text}")
    for key, entries in new.items():
        if key not in old:
            problems += [f"not in the reference: {text}" for _, text in entries]
    summary = ", ".join(f"{counts.get(name, 0)} {name}" for name in ("budgets", "clocks", "exceptions", "others"))
    report.verdict(not problems, item, f"{len(old_statements)} commands of the reference ({summary}); "
                   + ("every one present with its values, none added" if not problems
                      else f"{plural(len(problems), 'command')} lost, changed or added"), problems)

    # The pin is the helper's choice on each layout, so only its arrival beside the registers' mean
    # says whether the budgets still count from the same place. Shown, not judged.
    for clock in sorted(set(old_pins) | set(new_pins)):
        before = ", ".join(sorted(old_pins.get(clock, ["none"])))
        after = ", ".join(sorted(new_pins.get(clock, ["none"])))
        arrival = ""
        if clock in old_arrivals and clock in new_arrivals:
            arrival = "; its arrival at SS, TT, FF " + ", ".join(
                f"{new_value - old_value:+.1f}" for old_value, new_value in zip(old_arrivals[clock][1], new_arrivals[clock][1])) + " ps"
        report.info(f"{item}.reference_pin", f"{clock}: {before}" + (" in both" if before == after else f" in the reference, {after} here") + arrival)
    return [text for _, text in old_statements]


# Liberty views

def check_liberty(corner, early, reference, views, report, rows, drivers):
    view = f"{corner}_early" if early else corner
    item = f"liberty_{view}"
    try:
        old = View(reference)
    except (LibertyError, OSError) as error:
        report.verdict(False, f"{item}.header", f"cannot read the reference: {error}")
        return
    try:
        new = View(views)
    except (LibertyError, OSError) as error:
        report.verdict(False, f"{item}.header", f"cannot read: {error}")
        return

    # Library, units and cell
    problems = []
    if old.header != new.header:
        changed = [line for line in difflib.unified_diff(old.header, new.header, lineterm="", n=0)
                   if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        problems += [f"library attribute {line}" for line in changed]
    if old.cell != new.cell:
        problems.append(f"cell {old.cell} in the reference, {new.cell} here")
    if old.cell_other != new.cell_other:
        problems.append("cell attributes differ: " + first_difference(old.cell_other, new.cell_other))
    report.verdict(not problems, f"{item}.header", f"time unit {old.time_text} in the reference, {new.time_text} here; "
                   f"load unit {old.load_text} and {new.load_text}; compared in ps and fF", problems)
    old_area, new_area = old.cell_attributes.get("area"), new.cell_attributes.get("area")
    if old_area != new_area:
        report.info(f"{item}.area", f"cell area {old_area} in the reference, {new_area} here (not port timing)")

    # Ports, arcs and tables present on both sides
    problems = []
    arcs = 0
    pairs = []
    for port in sorted(set(old.ports) - set(new.ports)):
        problems.append(f"{port} missing")
    for port in sorted(set(new.ports) - set(old.ports)):
        problems.append(f"{port} not in the reference")
    for port in sorted(set(old.ports) & set(new.ports)):
        before, after = old.ports[port], new.ports[port]
        for attribute in sorted(set(before["attributes"]) | set(after["attributes"])):
            if before["attributes"].get(attribute) != after["attributes"].get(attribute):
                problems.append(f"{port}: {attribute} {before['attributes'].get(attribute, '(none)')} in the reference, "
                                f"{after['attributes'].get(attribute, '(none)')} here")
        for attribute in sorted(set(before["capacitance"]) ^ set(after["capacitance"])):
            problems.append(f"{port}: {attribute} on one side only")
        for key in sorted(set(before["arcs"]) - set(after["arcs"])):
            problems.append(f"{port}: arc {before['arcs'][key][0]} missing")
        for key in sorted(set(after["arcs"]) - set(before["arcs"])):
            problems.append(f"{port}: arc {after['arcs'][key][0]} not in the reference")
        for key in sorted(set(before["arcs"]) & set(after["arcs"])):
            label, kind, old_tables = before["arcs"][key]
            new_tables = after["arcs"][key][2]
            arcs += 1
            for table in sorted(set(old_tables) ^ set(new_tables)):
                problems.append(f"{port}: arc {label} has table {table} on one side only")
            for table in sorted(set(old_tables) & set(new_tables)):
                old_table, new_table = old_tables[table], new_tables[table]
                same = old_table.shape == new_table.shape and all(
                    abs(a - b) <= 1e-6 * max(1.0, abs(a)) for old_index, new_index in zip(old_table.indices, new_table.indices)
                    for a, b in zip(old_index, new_index))
                if not same:
                    problems.append(f"{port}: arc {label} table {table} has other indices, so it cannot be compared "
                                    f"value by value")
                    continue
                table_kind = "output_transition" if table in TRANSITION_TABLES else kind
                pairs.append((port, table_kind, f"{label}: {table}", old_table.values, new_table.values))
        for attribute in sorted(set(before["capacitance"]) & set(after["capacitance"])):
            pairs.append((port, "capacitance", attribute, [before["capacitance"][attribute]], [after["capacitance"][attribute]]))
    buses = sum(1 for port in old.ports.values() if port["kind"] != "pin")
    report.verdict(not problems, f"{item}.ports", f"{len(old.ports) - buses} pins, {buses} buses and {arcs} arcs of the "
                   f"reference matched by name, attributes and table indices", problems)

    # Figures, index by index
    worst = {}
    for port, kind, label, before, after in pairs:
        sign = worse_sign(kind, early)
        for index, (old_value, new_value) in enumerate(zip(before, after)):
            change = new_value - old_value
            worsening = abs(change) if sign is None else sign * change
            entry = worst.setdefault((kind, port), {"worsening": None, "change": 0.0, "at": "", "values": None, "count": 0})
            entry["count"] += 1
            if entry["worsening"] is None or worsening > entry["worsening"]:
                place = f"{label}[{index}]" if len(before) > 1 else label
                entry.update(worsening=worsening, at=place, values=(old_value, new_value))
            entry["change"] = max(entry["change"], abs(change))
    kinds = sorted({kind for kind, _ in worst}, key=lambda name: ["capacitance", "setup", "recovery", "hold", "removal",
                   "clock_to_output", "combinational", "output_transition", "clock_tree_path"].index(name))
    for kind in kinds:
        if kind == "capacitance":
            unit = "fF"
            limit = LIMIT_PS / DRIVER_PS_PER_FF[corner]
            rule = f"larger is worse, limit {limit:.2f} fF ({LIMIT_PS:g} ps through {DRIVER} at {corner})"
        else:
            unit = "ps"
            limit = LIMIT_PS
            sign = worse_sign(kind, early)
            rule = {None: "either way is worse", 1: "later or larger is worse", -1: "earlier or faster is worse"}[sign] \
                + f", limit {LIMIT_PS:g} ps"
        entries = sorted(((port, entry) for (name, port), entry in worst.items() if name == kind), key=lambda pair: pair[0])
        problems = []
        for port, entry in entries:
            over = round(entry["worsening"], 6) > limit
            rows.append((view, port, kind, entry["count"], f"{entry['worsening']:+.3f}", unit, entry["at"],
                         f"{entry['change']:.3f}", "FAIL" if over else ""))
            if over:
                old_value, new_value = entry["values"]
                problems.append(f"{port}: {entry['at']} worse by {entry['worsening']:.3f} {unit} "
                                f"({old_value:.3f} in the reference, {new_value:.3f} here)")
        if kind == "capacitance" and drivers != {DRIVER}:
            problems.insert(0, f"the reference SDC views give {', '.join(sorted(drivers)) or 'no'} as the inputs' "
                               f"driving cell, not {DRIVER} alone, so the capacitance limit is not known")
        port, entry = max(entries, key=lambda pair: pair[1]["worsening"])
        moved, moved_entry = max(entries, key=lambda pair: pair[1]["change"])
        if moved_entry["change"] == 0:
            figures = "every figure equal to the reference"
        else:
            figures = (f"worst {entry['worsening']:+.3f} {unit} at {port} ({entry['at']}), largest change "
                       f"{moved_entry['change']:.3f} {unit} at {moved}")
        report.verdict(not problems, f"{item}.{kind}", f"{len(entries)} ports; {figures}; {rule}", problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="views_1_2", help="folder of the reference release's views")
    parser.add_argument("--views", default="build/views", help="folder of the views to check")
    parser.add_argument("--out", default="build/views_release_check")
    parser.add_argument("--pending", help="list of open items (signoff/pending); without it every miss fails")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    report = Report(read_pending(options.pending))
    report.info("folders", f"reference {os.path.abspath(options.reference)}, views {os.path.abspath(options.views)}")

    libraries = [(corner, early, f"jialing_hoc_{corner}{'_early' if early else ''}.lib")
                 for corner in CORNERS for early in (False, True)]
    names = [LEF, PIN_ORDER] + [f"jialing_hoc_{mode}.sdc" for mode in MODES] + [name for _, _, name in libraries]
    missing = [os.path.join(folder, name) for name in names for folder in (options.reference, options.views)
               if not os.path.isfile(os.path.join(folder, name))]
    report.verdict(not missing, "files", f"{len(names)} views in each folder" + (", all present" if not missing else ""),
                   [f"missing {path}" for path in missing])

    def both(name):
        return all(os.path.isfile(os.path.join(folder, name)) for folder in (options.reference, options.views))

    def paths(name):
        return os.path.join(options.reference, name), os.path.join(options.views, name)

    if both(LEF):
        check_lef(*paths(LEF), report)
    if both(PIN_ORDER):
        check_pin_order(*paths(PIN_ORDER), report)
    report.info("spares", f"{SPARES} is not compared, because the spares are placed again on each layout")

    drivers = set()
    for mode in MODES:
        name = f"jialing_hoc_{mode}.sdc"
        if both(name):
            for text in check_sdc(mode, *paths(name), report):
                match = re.match(r"set_driving_cell .*-lib_cell (\S+)", text)
                if match:
                    drivers.add(match.group(1))

    rows = [("view", "port", "kind", "figures", "worst", "unit", "at", "largest change", "")]
    for corner, early, name in libraries:
        if both(name):
            check_liberty(corner, early, *paths(name), report, rows, drivers)
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    table = os.path.join(options.out, "liberty.txt")
    with open(table, "w") as handle:
        handle.write("# generated by scripts/check_views_release.py: worst figure per view, port and arc kind, "
                     "positive where worse than the reference\n")
        for row in rows:
            handle.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    report.info("table", table)
    report.listed_without_miss()

    result = f"CHECK_VIEWS_RELEASE: {'FAIL' if report.failures else 'PASS'}"
    report.lines.append(result)
    with open(os.path.join(options.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    print(result)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
