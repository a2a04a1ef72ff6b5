#!/usr/bin/env python3
"""Pin-by-pin comparison of psc_beam's Liberty views against release 1.1's, within the top's margins."""

import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CLOCK_MODES = {"core_clk": "func", "lane_rclk": "func", "scan_clk": "shift"}

# Capacitances are written to four decimals in fF, so a pin whose load has not
# changed can still read one unit of the last digit higher after extraction.
CAPACITANCE_TOLERANCE_FF = 0.0001
# A pin's capacitance is judged as the delay it adds. At an input that is the
# delay of the top's driver, taken as sign-off's port driver BUFx4_ASAP7_75t_R
# at the slow corner, whose steepest step in its cell_rise table is 2.07 ps a
# fF (33.5 to 39.5 ps from 2.88 to 5.76 fF). At an output it is the steepest
# load slope of the pin's own delay tables in the release 1.1 view. That delay
# is judged alone against the pin's smallest setup margin at the corner, and
# added to each mode's worst setup change against that mode's margin.
INPUT_DRIVER_PS_PER_FF = 2.07
LIMIT_TOLERANCE = 0.0001

SETUP_CHECKS = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_CHECKS = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
DELAY_ARCS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
CLOCK_TREE_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}
CHECK_TABLES = {"rise_constraint", "fall_constraint"}
DELAY_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}

LIBRARY_SIMPLE = {
    "comment", "delay_model", "simulation", "leakage_power_unit", "current_unit",
    "pulling_resistance_unit", "time_unit", "voltage_unit",
    "input_threshold_pct_rise", "input_threshold_pct_fall",
    "output_threshold_pct_rise", "output_threshold_pct_fall",
    "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
    "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall",
    "slew_derate_from_library", "nom_process", "nom_temperature", "nom_voltage",
}
LIBRARY_COMPLEX = {"capacitive_load_unit", "library_features"}
TYPE_SIMPLE = {"base_type", "data_type", "bit_width", "bit_from", "bit_to"}
PIN_ELECTRICAL = {"capacitance", "rise_capacitance", "fall_capacitance"}
PIN_LIMITS = {"max_transition", "max_capacitance"}


class LibertyError(Exception):
    pass


# Reading

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<continuation>\\\r?\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[{}():;,])
  | (?P<word>[^\s{}():;,"\\]+)
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    line = 1
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            result.append(("string", value[1:-1].replace("\\\n", ""), line))
        elif kind in ("punct", "word"):
            result.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return result


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = tokens(Path(path).read_text(), path)
        self.index = 0
        self.notes = []

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "", self.last_line())

    def last_line(self):
        return self.items[-1][2] if self.items else 1

    def take(self):
        item = self.peek()
        self.index += 1
        return item

    def fail(self, item, message):
        raise LibertyError(f"{self.path}:{item[2]}: {message} (at {item[1]!r})")

    def expect(self, text):
        item = self.take()
        if item[0] != "punct" or item[1] != text:
            self.fail(item, f"expected '{text}'")
        return item

    def end_of_statement(self, name, last_line):
        # write_timing_model leaves the semicolon off the cell's area, so that
        # one attribute may end with its line. Anywhere else it is an error.
        item = self.peek()
        if item[0] == "punct" and item[1] == ";":
            self.take()
        elif name == "area" and (item[2] > last_line or item[0] == "end"):
            self.notes.append(f"{self.path}:{last_line}: '{name}' ends without ';', read to the end of its line")
        else:
            self.fail(item, f"expected ';' after {name}")

    def arguments(self):
        args = []
        current = []
        while True:
            item = self.take()
            if item[0] == "end":
                self.fail(item, "unterminated argument list")
            if item[0] == "punct" and item[1] == ")":
                if current or args:
                    args.append(" ".join(current))
                return args, item[2]
            if item[0] == "punct" and item[1] == ",":
                args.append(" ".join(current))
                current = []
            elif item[0] in ("word", "string"):
                current.append(item[1])
            else:
                self.fail(item, "unexpected token in an argument list")

    def body(self, group, closing):
        while True:
            item = self.take()
            if item[0] == "end":
                if closing:
                    self.fail(item, f"group {group.name} opened at line {group.line} is not closed")
                return
            if item[0] == "punct" and item[1] == "}":
                if not closing:
                    self.fail(item, "unmatched '}'")
                return
            if item[0] != "word":
                self.fail(item, "expected an attribute or group name")
            name = item[1]
            after = self.take()
            if after[0] == "punct" and after[1] == ":":
                value = self.take()
                if value[0] not in ("word", "string"):
                    self.fail(value, f"expected a value for {name}")
                self.end_of_statement(name, value[2])
                group.simple.append((name, value[1], item[2]))
            elif after[0] == "punct" and after[1] == "(":
                args, close_line = self.arguments()
                following = self.peek()
                if following[0] == "punct" and following[1] == "{":
                    self.take()
                    child = Group(name, args, item[2])
                    self.body(child, True)
                    group.groups.append(child)
                else:
                    self.end_of_statement(name, close_line)
                    group.complex.append((name, args, item[2]))
            else:
                self.fail(after, f"expected ':' or '(' after {name}")

    def parse(self):
        top = Group("", [], 1)
        self.body(top, False)
        if len(top.groups) != 1 or top.groups[0].name != "library" or top.simple or top.complex:
            raise LibertyError(f"{self.path}: expected exactly one library group")
        return top.groups[0]


# Interpretation

class Table:
    def __init__(self, name, variables, axes, values, line):
        self.name = name
        self.variables = variables
        self.axes = axes
        self.values = values
        self.line = line


class Arc:
    def __init__(self, pin, line):
        self.pin = pin
        self.line = line
        self.related_pin = ""
        self.timing_type = "combinational"
        self.timing_sense = ""
        self.tables = {}

    def key(self):
        return (self.related_pin, self.timing_type)

    def label(self):
        source = f" from {self.related_pin}" if self.related_pin else ""
        return f"{self.timing_type}{source}"


class Pin:
    def __init__(self, name, bus, line):
        self.name = name
        self.bus = bus
        self.line = line
        self.direction = None
        self.clock = False
        self.electrical = {}
        self.limits = {}
        self.arcs = {}


class View:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.templates = {}
        self.types = {}
        self.buses = {}
        self.pins = {}
        self.area = None
        self.cell = None
        self.notes = []


def number(text, path, line, what):
    try:
        value = float(text)
    except ValueError:
        raise LibertyError(f"{path}:{line}: {what} is not a number ({text!r})")
    if not math.isfinite(value):
        raise LibertyError(f"{path}:{line}: {what} is not finite ({text!r})")
    return value


def number_list(text, path, line, what):
    parts = [part.strip() for part in text.split(",")]
    if not parts or any(part == "" for part in parts):
        raise LibertyError(f"{path}:{line}: {what} has an empty entry ({text!r})")
    return [number(part, path, line, what) for part in parts]


def unexpected(path, group, names):
    for name, _, line in group.simple:
        if name not in names.get("simple", set()):
            raise LibertyError(f"{path}:{line}: attribute '{name}' in {group.name} is not interpreted")
    for name, _, line in group.complex:
        if name not in names.get("complex", set()):
            raise LibertyError(f"{path}:{line}: attribute '{name}(...)' in {group.name} is not interpreted")
    for child in group.groups:
        if child.name not in names.get("groups", set()):
            raise LibertyError(f"{path}:{child.line}: group '{child.name}' in {group.name} is not interpreted")


def single(path, group, name):
    values = [(value, line) for key, value, line in group.simple if key == name]
    if len(values) > 1:
        raise LibertyError(f"{path}:{values[1][1]}: '{name}' given twice in {group.name}")
    return values[0] if values else (None, group.line)


def read_template(path, group):
    unexpected(path, group, {"simple": {"variable_1", "variable_2", "variable_3"},
                             "complex": {"index_1", "index_2", "index_3"}})
    if len(group.args) != 1:
        raise LibertyError(f"{path}:{group.line}: lu_table_template needs one name")
    variables = {}
    indices = {}
    for name, value, _ in group.simple:
        variables[int(name[-1])] = value
    for name, args, line in group.complex:
        if len(args) != 1:
            raise LibertyError(f"{path}:{line}: {name} needs one quoted list")
        indices[int(name[-1])] = number_list(args[0], path, line, name)
    if sorted(variables) != list(range(1, len(variables) + 1)):
        raise LibertyError(f"{path}:{group.line}: template {group.args[0]} has gaps in its variables")
    return {"variables": variables, "indices": indices, "line": group.line}


def read_table(path, view, group):
    unexpected(path, group, {"complex": {"index_1", "index_2", "index_3", "values"}})
    if len(group.args) != 1:
        raise LibertyError(f"{path}:{group.line}: table {group.name} needs one template name")
    template_name = group.args[0]
    inline = {}
    rows = None
    for name, args, line in group.complex:
        if name == "values":
            if rows is not None:
                raise LibertyError(f"{path}:{line}: values given twice in {group.name}")
            rows = [number_list(arg, path, line, "values") for arg in args]
        else:
            if len(args) != 1:
                raise LibertyError(f"{path}:{line}: {name} needs one quoted list")
            inline[int(name[-1])] = number_list(args[0], path, line, name)
    if rows is None:
        raise LibertyError(f"{path}:{group.line}: table {group.name} has no values")
    if template_name == "scalar":
        if inline:
            raise LibertyError(f"{path}:{group.line}: scalar table {group.name} with an index")
        axes = ()
        variables = ()
    else:
        if template_name not in view.templates:
            raise LibertyError(f"{path}:{group.line}: table {group.name} names an unknown template {template_name}")
        template = view.templates[template_name]
        axes = []
        for dimension in sorted(template["variables"]):
            axis = inline.get(dimension, template["indices"].get(dimension))
            if axis is None:
                raise LibertyError(f"{path}:{group.line}: table {group.name} has no index_{dimension}")
            axes.append(tuple(axis))
        extra = set(inline) - set(template["variables"])
        if extra:
            raise LibertyError(f"{path}:{group.line}: table {group.name} has an index beyond its template")
        axes = tuple(axes)
        variables = tuple(template["variables"][dimension] for dimension in sorted(template["variables"]))
    values = [value for row in rows for value in row]
    expected = math.prod(len(axis) for axis in axes) if axes else 1
    if len(values) != expected:
        raise LibertyError(f"{path}:{group.line}: table {group.name} has {len(values)} values for {expected} points")
    return Table(group.name, variables, axes, values, group.line)


def read_arc(path, view, pin, group):
    unexpected(path, group, {"simple": {"related_pin", "timing_type", "timing_sense"},
                             "groups": CHECK_TABLES | DELAY_TABLES})
    arc = Arc(pin.name, group.line)
    related, _ = single(path, group, "related_pin")
    if related is not None:
        if len(related.split()) != 1:
            raise LibertyError(f"{path}:{group.line}: related_pin with several pins ({related!r}) is not interpreted")
        arc.related_pin = related
    timing_type, _ = single(path, group, "timing_type")
    if timing_type is not None:
        arc.timing_type = timing_type
    sense, _ = single(path, group, "timing_sense")
    arc.timing_sense = sense or ""
    known = SETUP_CHECKS | HOLD_CHECKS | DELAY_ARCS | CLOCK_TREE_ARCS
    if arc.timing_type not in known:
        raise LibertyError(f"{path}:{group.line}: timing_type {arc.timing_type} is not interpreted")
    allowed = CHECK_TABLES if arc.timing_type in SETUP_CHECKS | HOLD_CHECKS else DELAY_TABLES
    for child in group.groups:
        if child.name not in allowed:
            raise LibertyError(f"{path}:{child.line}: table {child.name} in a {arc.timing_type} arc is not interpreted")
        if child.name in arc.tables:
            raise LibertyError(f"{path}:{child.line}: table {child.name} given twice in one arc")
        arc.tables[child.name] = read_table(path, view, child)
    if not arc.tables:
        raise LibertyError(f"{path}:{group.line}: arc {arc.label()} on {pin.name} has no table")
    if arc.timing_type in CLOCK_TREE_ARCS and arc.related_pin:
        raise LibertyError(f"{path}:{group.line}: {arc.timing_type} with a related pin is not interpreted")
    if arc.timing_type not in CLOCK_TREE_ARCS and not arc.related_pin:
        raise LibertyError(f"{path}:{group.line}: {arc.timing_type} arc on {pin.name} has no related pin")
    if arc.key() in pin.arcs:
        raise LibertyError(f"{path}:{group.line}: two {arc.label()} arcs on {pin.name}")
    pin.arcs[arc.key()] = arc


def read_pin(path, view, group, bus):
    unexpected(path, group, {"simple": {"direction", "clock"} | PIN_ELECTRICAL | PIN_LIMITS,
                             "groups": {"timing"}})
    if len(group.args) != 1:
        raise LibertyError(f"{path}:{group.line}: pin group needs one name")
    name = group.args[0]
    if ":" in name or " " in name:
        raise LibertyError(f"{path}:{group.line}: pin range or list {name!r} is not interpreted")
    if name in view.pins:
        raise LibertyError(f"{path}:{group.line}: pin {name} given twice")
    pin = Pin(name, bus["name"] if bus else None, group.line)
    direction, _ = single(path, group, "direction")
    pin.direction = direction or (bus["direction"] if bus else None)
    if pin.direction not in ("input", "output", "inout"):
        raise LibertyError(f"{path}:{group.line}: pin {name} has no interpreted direction ({pin.direction})")
    clock, line = single(path, group, "clock")
    if clock not in (None, "true", "false"):
        raise LibertyError(f"{path}:{line}: clock : {clock} on {name} is not interpreted")
    pin.clock = clock == "true"
    for key, value, line in group.simple:
        if key in PIN_ELECTRICAL:
            if key in pin.electrical:
                raise LibertyError(f"{path}:{line}: {key} given twice on {name}")
            pin.electrical[key] = number(value, path, line, key)
        elif key in PIN_LIMITS:
            if key in pin.limits:
                raise LibertyError(f"{path}:{line}: {key} given twice on {name}")
            pin.limits[key] = number(value, path, line, key)
    for child in group.groups:
        if child.args:
            raise LibertyError(f"{path}:{child.line}: named timing group on {name} is not interpreted")
        read_arc(path, view, pin, child)
    view.pins[name] = pin
    if bus:
        bus["members"].append(name)


def read_view(path):
    parser = Parser(path)
    library = parser.parse()
    view = View(path)
    unexpected(path, library, {"simple": LIBRARY_SIMPLE, "complex": LIBRARY_COMPLEX,
                               "groups": {"lu_table_template", "type", "cell"}})
    view.header["library"] = ",".join(library.args)
    for name, value, line in library.simple:
        if name in view.header:
            raise LibertyError(f"{path}:{line}: {name} given twice")
        view.header[name] = value
    for name, args, line in library.complex:
        if name in view.header:
            raise LibertyError(f"{path}:{line}: {name} given twice")
        view.header[name] = ",".join(arg.strip() for arg in args)
    if view.header.get("time_unit") != "1ps":
        raise LibertyError(f"{path}: time_unit {view.header.get('time_unit')!r}, the margins are in 1ps")
    if view.header.get("capacitive_load_unit", "").replace(" ", "") != "1,fF":
        raise LibertyError(f"{path}: capacitive_load_unit {view.header.get('capacitive_load_unit')!r}, expected 1,fF")

    cells = []
    for group in library.groups:
        if group.name == "lu_table_template":
            view.templates[group.args[0]] = read_template(path, group)
        elif group.name == "type":
            unexpected(path, group, {"simple": TYPE_SIMPLE})
            view.types[group.args[0]] = {name: value for name, value, _ in group.simple}
        else:
            cells.append(group)
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    view.cell = cell.args[0] if cell.args else ""
    unexpected(path, cell, {"simple": {"area", "is_macro_cell"}, "groups": {"pin", "bus"}})
    area, line = single(path, cell, "area")
    if area is not None:
        view.area = number(area, path, line, "area")
    for group in cell.groups:
        if group.name == "pin":
            read_pin(path, view, group, None)
            continue
        unexpected(path, group, {"simple": {"bus_type", "direction"} | PIN_ELECTRICAL | PIN_LIMITS,
                                 "groups": {"pin"}})
        bus_type, _ = single(path, group, "bus_type")
        if bus_type not in view.types:
            raise LibertyError(f"{path}:{group.line}: bus {group.args[0]} has an unknown bus_type {bus_type}")
        direction, _ = single(path, group, "direction")
        bus = {"name": group.args[0], "type": bus_type, "direction": direction, "members": [],
               "electrical": {}, "limits": {}, "line": group.line}
        for key, value, line in group.simple:
            if key in PIN_ELECTRICAL:
                bus["electrical"][key] = number(value, path, line, key)
            elif key in PIN_LIMITS:
                bus["limits"][key] = number(value, path, line, key)
        if bus["name"] in view.buses:
            raise LibertyError(f"{path}:{group.line}: bus {bus['name']} given twice")
        view.buses[bus["name"]] = bus
        for child in group.groups:
            read_pin(path, view, child, bus)
    for pin in view.pins.values():
        for arc in pin.arcs.values():
            if arc.related_pin and arc.related_pin not in view.pins:
                raise LibertyError(f"{path}:{arc.line}: arc on {pin.name} relates to an unknown pin {arc.related_pin}")
    view.notes = parser.notes
    return view


def read_margins(paths):
    margins = {}
    for path in paths:
        for number_of_line, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "pin":
                continue
            if len(fields) < 5 or fields[1] not in MODES or fields[2] not in CORNERS:
                raise LibertyError(f"{path}:{number_of_line}: cannot read the margin line {line!r}")
            pin, mode, corner = fields[:3]
            slacks = []
            for field in fields[3:5]:
                if field == "none":
                    slacks.append(None)
                else:
                    slacks.append(number(field, path, number_of_line, "slack"))
            if (pin, mode, corner) in margins:
                raise LibertyError(f"{path}:{number_of_line}: a second margin for {pin} in {mode} at {corner}")
            margins[(pin, mode, corner)] = tuple(slacks)
    return margins


# Comparison

def arc_modes(view, arc):
    clock = arc.related_pin or arc.pin
    if clock in CLOCK_MODES:
        return (CLOCK_MODES[clock],)
    if view.pins[clock].clock:
        return None
    return MODES


def point_name(table, index):
    if not table.axes:
        return "scalar"
    position = []
    for axis in reversed(table.axes):
        position.append(axis[index % len(axis)])
        index //= len(axis)
    return "at " + ", ".join(f"{variable} {value:g}" for variable, value in zip(table.variables, reversed(position)))


def worst_change(reference, eco, sign):
    worst = None
    for index, (before, after) in enumerate(zip(reference.values, eco.values)):
        change = sign * (after - before)
        if worst is None or change > worst[0]:
            worst = (change, index)
    return worst


class Comparison:
    def __init__(self):
        self.failures = []
        self.failing_pins = set()
        self.notes = []
        self.rows = []
        self.counts = {}

    def fail(self, text, pin=None):
        self.failures.append(text)
        if pin:
            self.failing_pins.add(pin)


def compare_limits(result, where, before, after, judged, pin):
    for key in sorted(set(before) | set(after)):
        if key in before and key not in after:
            result.notes.append(f"{where}: {key} {before[key]:g} removed in the ECO view")
        elif key not in before:
            if judged:
                result.fail(f"{where}: new {key} {after[key]:g} that release 1.1 does not have", pin)
        elif after[key] < before[key] - LIMIT_TOLERANCE and judged:
            result.fail(f"{where}: {key} shrinks from {before[key]:g} to {after[key]:g}", pin)


def compare_electrical(result, where, before, after, judged, pin, strict=True):
    growth = None
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after:
            result.fail(f"{where}: {key} present in only one view", pin)
            continue
        change = after[key] - before[key]
        growth = change if growth is None else max(growth, change)
        if strict and change > CAPACITANCE_TOLERANCE_FF and judged:
            result.fail(f"{where}: {key} grows by {change:.4f} fF ({before[key]:.4f} to {after[key]:.4f}), "
                        f"tolerance {CAPACITANCE_TOLERANCE_FF} fF", pin)
    return growth


def load_slope(pin_view):
    """Steepest delay step per fF of load over a pin's delay tables."""
    slope = None
    for arc in pin_view.arcs.values():
        for table_name in ("cell_rise", "cell_fall"):
            table = arc.tables.get(table_name)
            if table is None or "total_output_net_capacitance" not in table.variables:
                continue
            axis_index = table.variables.index("total_output_net_capacitance")
            loads = table.axes[axis_index]
            stride = 1
            for axis in table.axes[axis_index + 1:]:
                stride *= len(axis)
            for index, value in enumerate(table.values):
                position = (index // stride) % len(loads)
                if position + 1 < len(loads):
                    step = (table.values[index + stride] - value) / (loads[position + 1] - loads[position])
                    slope = step if slope is None else max(slope, step)
    return slope


def compare_corner(result, corner, reference, eco, margins, judged):
    tag = corner
    for key in sorted(set(reference.header) | set(eco.header)):
        if reference.header.get(key) != eco.header.get(key):
            result.fail(f"{tag}: library attribute {key} differs ({reference.header.get(key)!r}, {eco.header.get(key)!r})")
    if reference.cell != eco.cell:
        result.fail(f"{tag}: cell {reference.cell} against {eco.cell}")
    if reference.area != eco.area:
        result.notes.append(f"{tag}: area {reference.area} in release 1.1, {eco.area} in the ECO view")

    for name in sorted(set(reference.types) | set(eco.types)):
        if reference.types.get(name) != eco.types.get(name):
            result.fail(f"{tag}: bus type {name} differs ({reference.types.get(name)}, {eco.types.get(name)})")
    for name in sorted(set(reference.buses) | set(eco.buses)):
        if name not in eco.buses or name not in reference.buses:
            result.fail(f"{tag}: bus {name} only in the {'release 1.1' if name in reference.buses else 'ECO'} view")
            continue
        before, after = reference.buses[name], eco.buses[name]
        for key in ("type", "direction"):
            if before[key] != after[key]:
                result.fail(f"{tag}: bus {name} {key} {before[key]} against {after[key]}", name)
        if sorted(before["members"]) != sorted(after["members"]):
            result.fail(f"{tag}: bus {name} has other member pins", name)
        compare_electrical(result, f"{tag} bus {name}", before["electrical"], after["electrical"], judged, name)
        compare_limits(result, f"{tag} bus {name}", before["limits"], after["limits"], judged, name)

    pins = 0
    arcs = 0
    tables = 0
    points = 0
    for name in sorted(set(reference.pins) | set(eco.pins), key=pin_order):
        if name not in eco.pins:
            result.fail(f"{tag}: pin {name} missing from the ECO view", name)
            continue
        if name not in reference.pins:
            result.fail(f"{tag}: pin {name} added in the ECO view", name)
            continue
        before, after = reference.pins[name], eco.pins[name]
        pins += 1
        where = f"{tag} {name}"
        if before.direction != after.direction:
            result.fail(f"{where}: direction {before.direction} against {after.direction}", name)
        if before.clock != after.clock:
            result.fail(f"{where}: clock attribute {before.clock} against {after.clock}", name)
        if before.bus != after.bus:
            result.fail(f"{where}: bus {before.bus} against {after.bus}", name)
        growth = compare_electrical(result, where, before.electrical, after.electrical, judged, name, strict=False)
        compare_limits(result, where, before.limits, after.limits, judged, name)
        limit_change = None
        for key in set(before.limits) & set(after.limits):
            change = after.limits[key] - before.limits[key]
            limit_change = change if limit_change is None else min(limit_change, change)

        # Worst change a mode, in the direction that hurts each check type
        worst = {mode: {"setup": None, "hold": None} for mode in MODES}
        active = set()
        for key in sorted(set(before.arcs) | set(after.arcs)):
            if key not in after.arcs:
                result.fail(f"{where}: arc {before.arcs[key].label()} missing from the ECO view", name)
                continue
            if key not in before.arcs:
                result.fail(f"{where}: arc {after.arcs[key].label()} added in the ECO view", name)
                continue
            old, new = before.arcs[key], after.arcs[key]
            arcs += 1
            if old.timing_sense != new.timing_sense:
                result.fail(f"{where}: arc {old.label()} sense {old.timing_sense or 'unset'} "
                            f"against {new.timing_sense or 'unset'}", name)
            modes = arc_modes(reference, old)
            if modes is None:
                result.fail(f"{where}: arc {old.label()} relates to a clock with no mode", name)
                continue
            active.update(modes)
            for table_name in sorted(set(old.tables) | set(new.tables)):
                if table_name not in old.tables or table_name not in new.tables:
                    result.fail(f"{where}: arc {old.label()} table {table_name} in only one view", name)
                    continue
                old_table, new_table = old.tables[table_name], new.tables[table_name]
                if len(old_table.axes) != len(new_table.axes) or any(
                        len(a) != len(b) or any(abs(x - y) > 1e-9 for x, y in zip(a, b))
                        for a, b in zip(old_table.axes, new_table.axes)):
                    result.fail(f"{where}: arc {old.label()} table {table_name} has other indices "
                                f"(lines {old_table.line} and {new_table.line}), so its points cannot be compared", name)
                    continue
                tables += 1
                points += len(old_table.values)
                if old.timing_type in SETUP_CHECKS:
                    directions = (("setup", 1),)
                elif old.timing_type in HOLD_CHECKS:
                    directions = (("hold", 1),)
                else:
                    directions = (("setup", 1), ("hold", -1))
                for kind, sign in directions:
                    change, index = worst_change(old_table, new_table, sign)
                    for mode in modes:
                        held = worst[mode][kind]
                        if held is None or change > held[0]:
                            worst[mode][kind] = (change, f"{old.label()} {table_name} {point_name(old_table, index)}")

        # Capacitance growth as the delay that it adds, against the pin's
        # smallest setup margin at this corner; that delay also adds to the
        # worst setup change of each mode below, as both take from one margin
        cap_delay = 0.0
        if judged and growth is not None and growth > CAPACITANCE_TOLERANCE_FF:
            entries = [margins.get((name, mode, corner)) for mode in MODES]
            limits = [entry[0] for entry in entries if entry is not None and entry[0] is not None]
            slope = INPUT_DRIVER_PS_PER_FF if before.direction == "input" else load_slope(before)
            if any(entry is None for entry in entries):
                result.fail(f"{where}: capacitance grows by {growth:.4f} fF, and the pin has no margin", name)
            elif not limits:
                result.notes.append(f"{where}: capacitance grows by {growth:.4f} fF, on a pin that no "
                                    f"constrained path passes")
            elif slope is None:
                result.fail(f"{where}: capacitance grows by {growth:.4f} fF, and the pin has no delay table "
                            f"to judge it by", name)
            elif (cap_delay := growth * slope) > min(limits):
                result.fail(f"{where}: capacitance grows by {growth:.4f} fF ({growth * slope:.2f} ps at "
                            f"{slope:.2f} ps/fF), over the top's setup margin {min(limits):.2f} ps", name)
            else:
                result.notes.append(f"{where}: capacitance grows by {growth:.4f} fF, {growth * slope:.2f} ps at "
                                    f"{slope:.2f} ps/fF, within the top's setup margin {min(limits):.2f} ps")

        if not active:
            result.rows.append((name, corner, "-", None, None, None, None, growth, limit_change))
        for mode in MODES:
            if mode not in active:
                continue
            if not judged:
                margin = ("n/a", "n/a")
            elif (name, mode, corner) in margins:
                margin = margins[(name, mode, corner)]
                # A margin of none means that no constrained path passes
                for kind, limit in zip(("setup", "hold"), margin):
                    held = worst[mode][kind]
                    if held is None or limit is None:
                        continue
                    if held[0] > limit:
                        result.fail(f"{where} {mode} {kind}: worst change {held[0]:+.2f} ps ({held[1]}) "
                                    f"exceeds the top's margin {limit:.2f} ps", name)
                    elif kind == "setup" and cap_delay > 0 and held[0] + cap_delay > limit:
                        result.fail(f"{where} {mode} setup: worst change {held[0]:+.2f} ps ({held[1]}) "
                                    f"and capacitance growth {cap_delay:.2f} ps together exceed the top's "
                                    f"margin {limit:.2f} ps", name)
            else:
                result.fail(f"{where}: no margin for {mode} at {corner}, and the pin has {mode} arcs", name)
                margin = ("missing", "missing")
            result.rows.append((name, corner, mode, worst[mode]["setup"], margin[0],
                                worst[mode]["hold"], margin[1], growth, limit_change))
    result.counts[corner] = (pins, arcs, tables, points)


def pin_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def show(value, digits=2):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    if isinstance(value, tuple):
        value = value[0]
    return f"{value + 0.0:+.{digits}f}"


def show_margin(value):
    if value is None:
        return "none"
    if isinstance(value, str):
        return value
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="folder with release 1.1's psc_beam_<corner>.lib")
    parser.add_argument("--eco", required=True, help="folder with the ECO's psc_beam_<corner>.lib")
    parser.add_argument("--margins", required=True, nargs="+", help="tables from top_margins.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--typical", action="store_true", help="also compare the typical views, for information")
    args = parser.parse_args()

    result = Comparison()
    corners = list(CORNERS) + (["typical"] if args.typical else [])
    views = {}
    try:
        margins = read_margins(args.margins)
    except (OSError, UnicodeDecodeError, LibertyError) as error:
        result.fail(f"margins: {error}")
        margins = {}
    for corner in corners:
        for side, folder in (("reference", args.reference), ("eco", args.eco)):
            path = Path(folder) / f"psc_beam_{corner}.lib"
            try:
                views[(side, corner)] = read_view(path)
            except (OSError, UnicodeDecodeError, LibertyError) as error:
                result.fail(f"{corner}: {error}")
    for view in views.values():
        result.notes.extend(note for note in view.notes if note not in result.notes)

    if margins:
        for corner in CORNERS:
            for mode in MODES:
                if not any(key[1] == mode and key[2] == corner for key in margins):
                    result.fail(f"margins: no table for {mode} at {corner}")
        if ("reference", "slow") in views:
            known = set(views[("reference", "slow")].pins)
            strays = sorted({key[0] for key in margins} - known)
            if strays:
                result.fail(f"margins: {len(strays)} pins that the view does not have, such as {strays[:5]}")

    for corner in corners:
        if ("reference", corner) in views and ("eco", corner) in views:
            compare_corner(result, corner, views[("reference", corner)], views[("eco", corner)],
                           margins, corner in CORNERS)
        else:
            result.fail(f"{corner}: not compared, a view is missing or unreadable")

    lines = [
        "View comparison of psc_beam",
        f"release 1.1 views: {Path(args.reference).resolve()}",
        f"ECO views:         {Path(args.eco).resolve()}",
        "margins:           " + " ".join(str(Path(path).resolve()) for path in args.margins),
        f"A pin's capacitance growth counts as the delay it adds ({INPUT_DRIVER_PS_PER_FF} ps/fF at an input, "
        "the pin's own load slope at an output) against the top's smallest setup margin there, and "
        "added to each mode's worst setup change against that mode's margin; bus "
        f"capacitance may grow by at most {CAPACITANCE_TOLERANCE_FF} fF, and limits may shrink by at most "
        f"{LIMIT_TOLERANCE} (ps or fF). Changes are ECO minus release 1.1 in the direction that hurts (ps): a larger check "
        "value, a larger delay or transition against setup, a smaller one against hold. Typical is for "
        "information and has no margins.",
        "",
        f"{'corner':<8} {'pins':>6} {'arcs':>6} {'tables':>7} {'points':>7} "
        f"{'setup_change':>12} {'hold_change':>12} {'cap_change':>10}",
    ]
    for corner in corners:
        if corner not in result.counts:
            continue
        rows = [row for row in result.rows if row[1] == corner]
        largest = []
        for column in (3, 5):
            changes = [row[column][0] for row in rows if row[column] is not None]
            largest.append(max(changes) if changes else None)
        growths = [row[7] for row in rows if row[7] is not None]
        largest.append(max(growths) if growths else None)
        lines.append(f"{corner:<8} {result.counts[corner][0]:>6} {result.counts[corner][1]:>6} "
                     f"{result.counts[corner][2]:>7} {result.counts[corner][3]:>7} "
                     f"{show(largest[0]):>12} {show(largest[1]):>12} {show(largest[2], 4):>10}")
    lines += ["", "Worst change per pin and the top's margin (ps; capacitance in fF)",
              f"{'pin':<16} {'corner':<8} {'mode':<6} {'setup_change':>12} {'setup_margin':>12} "
              f"{'hold_change':>12} {'hold_margin':>12} {'cap_change':>10} {'limit_change':>12}  worst setup point"]
    for name, corner, mode, setup, setup_margin, hold, hold_margin, growth, limit_change in result.rows:
        where = setup[1] if isinstance(setup, tuple) else ""
        lines.append(f"{name:<16} {corner:<8} {mode:<6} {show(setup):>12} {show_margin(setup_margin):>12} "
                     f"{show(hold):>12} {show_margin(hold_margin):>12} {show(growth, 4):>10} "
                     f"{show(limit_change):>12}  {where}")
    lines += ["", f"Notes ({len(result.notes)})"] + [f"NOTE {note}" for note in result.notes]
    lines += ["", f"Failures ({len(result.failures)})"] + [f"FAIL {failure}" for failure in result.failures]
    verdict = "PASS" if not result.failures else "FAIL"
    summary = f"view_compare: {verdict}, {len(result.failures)} failures"
    if result.failing_pins:
        summary += " on " + ", ".join(sorted(result.failing_pins, key=pin_order))
    lines += ["", summary]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    for failure in result.failures[:20]:
        print(f"FAIL {failure}")
    print(summary)
    print(f"view_compare: report {args.report}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
