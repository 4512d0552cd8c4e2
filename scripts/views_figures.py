#!/usr/bin/env python3
"""Figures of the block's Liberty timing models, as tables for the integration notes."""

import argparse
import decimal
import hashlib
import os
import re
import sys
import textwrap


class ModelError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\[ \t]*\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.VERBOSE | re.DOTALL)

TIME_SCALES = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
LOAD_SCALES = {"ff": 1.0, "pf": 1e3}
TRANSITION_VARIABLES = {"input_net_transition", "input_transition_time", "related_pin_transition",
                        "constrained_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}
TABLE_GROUPS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
                "fall_constraint"}


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# tokens and groups

def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        kind = match.lastgroup
        value = match.group()
        if kind == "word" and "/*" in value:
            raise ModelError("%s:%d: unterminated comment" % (path, line))
        if kind == "string":
            tokens.append(("string", value[1:-1], line))
        elif kind in ("punct", "word", "newline"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, keep_newlines=False):
        while not keep_newlines and self.tokens[self.index][0] == "newline":
            self.index += 1
        return self.tokens[self.index]

    def take(self, keep_newlines=False):
        token = self.peek(keep_newlines)
        self.index += 1
        return token

    def fail(self, token, message):
        raise ModelError("%s:%d: %s" % (self.path, token[2], message))

    def statements(self, parent, closing):
        while True:
            token = self.peek()
            if token[0] == "end":
                if closing:
                    self.fail(token, "group %s(%s) of line %d is not closed"
                              % (parent.kind, ",".join(parent.names), parent.line))
                return
            if token[0] == "punct" and token[1] == "}" and closing:
                self.take()
                return
            if token[0] == "punct" and token[1] == ";":
                self.take()
                continue
            if token[0] not in ("word", "string"):
                self.fail(token, "unexpected '%s'" % token[1])
            self.statement(parent)

    def statement(self, parent):
        name = self.take()
        separator = self.take()
        if separator[0] == "punct" and separator[1] == ":":
            words = []
            while True:
                token = self.peek(keep_newlines=True)
                if token[0] in ("newline", "end") or (token[0] == "punct" and token[1] in ";}"):
                    break
                if token[0] == "punct":
                    self.fail(token, "unexpected '%s' in attribute %s" % (token[1], name[1]))
                words.append(self.take(keep_newlines=True)[1])
            if not words:
                self.fail(name, "attribute %s has no value" % name[1])
            if self.peek()[0] == "punct" and self.peek()[1] == ";":
                self.take()
            parent.simple[name[1]] = " ".join(words)
        elif separator[0] == "punct" and separator[1] == "(":
            arguments = []
            while True:
                token = self.take()
                if token[0] == "punct" and token[1] == ")":
                    break
                if token[0] == "punct" and token[1] == ",":
                    continue
                if token[0] not in ("word", "string"):
                    self.fail(token, "unexpected '%s' in %s(...)" % (token[1] or "end of file", name[1]))
                arguments.append(token[1])
            following = self.peek()
            if following[0] == "punct" and following[1] == "{":
                self.take()
                group = Group(name[1], arguments, name[2])
                parent.groups.append(group)
                self.statements(group, closing=True)
            else:
                if following[0] == "punct" and following[1] == ";":
                    self.take()
                parent.complex.setdefault(name[1], []).append(arguments)
        else:
            self.fail(separator, "expected ':' or '(' after %s" % name[1])


def parse_liberty(path):
    with open(path, encoding="utf-8", errors="strict") as handle:
        text = handle.read()
    parser = Parser(tokenize(text, path), path)
    top = Group("file", [], 1)
    parser.statements(top, closing=False)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise ModelError("%s: expected one library group, found %d groups" % (path, len(top.groups)))
    return libraries[0]


# units and tables

def time_scale(library, path):
    text = library.simple.get("time_unit")
    match = re.fullmatch(r"([0-9.]+)\s*([a-zA-Z]+)", text or "")
    if not match or match.group(2).lower() not in TIME_SCALES:
        raise ModelError("%s: time_unit is missing or unreadable (%r)" % (path, text))
    return float(match.group(1)) * TIME_SCALES[match.group(2).lower()]


def load_scale(library, path):
    entries = library.complex.get("capacitive_load_unit")
    if not entries or len(entries[-1]) != 2 or entries[-1][1].lower() not in LOAD_SCALES:
        raise ModelError("%s: capacitive_load_unit is missing or unreadable (%r)" % (path, entries))
    try:
        return float(entries[-1][0]) * LOAD_SCALES[entries[-1][1].lower()]
    except ValueError:
        raise ModelError("%s: capacitive_load_unit is unreadable (%r)" % (path, entries))


def numbers(text, where):
    fields = [field for field in re.split(r"[,\s]+", text.strip()) if field]
    try:
        return [float(field) for field in fields]
    except ValueError:
        raise ModelError("%s: %r is not a list of numbers" % (where, text))


class Table:
    def __init__(self, variables, indices, values, where):
        self.variables = variables
        self.indices = indices
        self.values = values
        self.where = where

    def lookup(self, point):
        combinations = [((), 1.0)]
        extrapolated = False
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise ModelError("%s: the table varies with %s, which the figure does not fix"
                                 % (self.where, variable))
            value = point[variable]
            if len(index) == 1:
                terms = [((0,), 1.0)]
            else:
                lower = 0
                while lower < len(index) - 2 and value > index[lower + 1]:
                    lower += 1
                fraction = (value - index[lower]) / (index[lower + 1] - index[lower])
                terms = [((lower,), 1.0 - fraction), ((lower + 1,), fraction)]
            if value < index[0] or value > index[-1]:
                extrapolated = True
            combinations = [(position + step, weight * factor)
                            for position, weight in combinations for step, factor in terms]
        total = 0.0
        for position, weight in combinations:
            entry = self.values
            for step in position:
                entry = entry[step]
            total += weight * entry
        return total, extrapolated


def read_table(group, templates, times, loads, where):
    if len(group.names) != 1:
        raise ModelError("%s: table %s names no template" % (where, group.kind))
    template_name = group.names[0]
    if template_name == "scalar":
        variables, indices = [], []
    elif template_name in templates:
        variables, indices = templates[template_name]
        indices = list(indices)
    else:
        raise ModelError("%s: table %s uses the undefined template %s" % (where, group.kind, template_name))
    for number in range(len(variables)):
        override = group.complex.get("index_%d" % (number + 1))
        if override:
            indices[number] = override[-1]
    if len(indices) != len(variables) or any(index is None for index in indices):
        raise ModelError("%s: table %s lacks an index of template %s" % (where, group.kind, template_name))
    scaled = []
    for variable, index in zip(variables, indices):
        if variable in TRANSITION_VARIABLES:
            scale = times
        elif variable in LOAD_VARIABLES:
            scale = loads
        else:
            scale = 1.0
        values = [value * scale for value in numbers(" ".join(index), "%s %s index" % (where, group.kind))]
        if not values or any(later <= earlier for earlier, later in zip(values, values[1:])):
            raise ModelError("%s: table %s has an index that does not rise (%s)" % (where, group.kind, index))
        scaled.append(values)
    rows = group.complex.get("values")
    if not rows or len(rows) != 1:
        raise ModelError("%s: table %s has no values" % (where, group.kind))
    rows = [numbers(row, "%s %s" % (where, group.kind)) for row in rows[0]]
    shape = [len(index) for index in scaled]
    if len(shape) == 0:
        flat = [value for row in rows for value in row]
        if len(flat) != 1:
            raise ModelError("%s: scalar table %s holds %d values" % (where, group.kind, len(flat)))
        values = flat[0] * times
    elif len(shape) == 1:
        flat = [value for row in rows for value in row]
        if len(flat) != shape[0]:
            raise ModelError("%s: table %s holds %d values for an index of %d"
                             % (where, group.kind, len(flat), shape[0]))
        values = [value * times for value in flat]
    elif len(shape) == 2:
        if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
            raise ModelError("%s: table %s is not %d by %d" % (where, group.kind, shape[0], shape[1]))
        values = [[value * times for value in row] for row in rows]
    else:
        raise ModelError("%s: table %s has %d variables" % (where, group.kind, len(shape)))
    return Table(variables, scaled, values, "%s %s" % (where, group.kind))


# the model

class Arc:
    def __init__(self, group, related, tables):
        self.kind = group.simple.get("timing_type", "combinational")
        self.sense = group.simple.get("timing_sense", "")
        self.related = related
        self.tables = tables


class Pin:
    def __init__(self, name, group):
        self.name = name
        self.direction = group.simple.get("direction")
        self.clock = group.simple.get("clock") == "true"
        self.min_period = group.simple.get("min_period")
        self.arcs = []


class Model:
    def __init__(self, path, cell_name):
        self.path = path
        self.name = os.path.basename(path)
        with open(path, "rb") as handle:
            self.digest = hashlib.sha256(handle.read()).hexdigest()
        library = parse_liberty(path)
        self.library = library.names[0] if library.names else ""
        self.times = time_scale(library, path)
        self.loads = load_scale(library, path)
        templates = {}
        for group in library.children("lu_table_template"):
            variables = []
            indices = []
            for number in (1, 2, 3):
                variable = group.simple.get("variable_%d" % number)
                if variable is None:
                    break
                variables.append(variable)
                index = group.complex.get("index_%d" % number)
                indices.append(index[-1] if index else None)
            if len(group.names) != 1:
                raise ModelError("%s:%d: lu_table_template without a name" % (path, group.line))
            templates[group.names[0]] = (variables, indices)
        cells = [group for group in library.children("cell") if group.names == [cell_name]]
        if len(cells) != 1:
            raise ModelError("%s: expected one cell %s, found %d" % (path, cell_name, len(cells)))
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pins(group, templates)
            elif group.kind in ("bus", "bundle"):
                if group.children("timing"):
                    raise ModelError("%s:%d: timing on %s %s as a whole is not read"
                                     % (path, group.line, group.kind, group.names[0]))
                for member in group.children("pin"):
                    self.add_pins(member, templates)
        for pin in self.pins.values():
            for arc in pin.arcs:
                for name in arc.related:
                    if name not in self.pins:
                        raise ModelError("%s: an arc of %s is related to %s, which is no pin"
                                         % (path, pin.name, name))

    def add_pins(self, group, templates):
        for name in group.names:
            if name in self.pins:
                raise ModelError("%s:%d: pin %s is given twice" % (self.path, group.line, name))
            pin = Pin(name, group)
            for timing in group.children("timing"):
                where = "%s:%d: pin %s" % (self.path, timing.line, name)
                related = timing.simple.get("related_pin", name).split()
                tables = {}
                for table in timing.groups:
                    if table.kind in TABLE_GROUPS:
                        if table.kind in tables:
                            raise ModelError("%s: table %s is given twice" % (where, table.kind))
                        tables[table.kind] = read_table(table, templates, self.times, self.loads, where)
                pin.arcs.append(Arc(timing, related, tables))
            self.pins[name] = pin

    def pin(self, name, direction):
        if name not in self.pins:
            raise ModelError("%s: no pin %s" % (self.path, name))
        pin = self.pins[name]
        if pin.direction != direction:
            raise ModelError("%s: pin %s is %s, not %s" % (self.path, name, pin.direction, direction))
        return pin


# figures

def read_arcs(model, pin, kinds, clock, table_kinds, point, required=True):
    arcs = [arc for arc in pin.arcs if arc.kind in kinds and (clock is None or clock in arc.related)]
    values = {}
    extrapolated = False
    for arc in arcs:
        for kind in table_kinds:
            if kind in arc.tables:
                value, outside = arc.tables[kind].lookup(point)
                values.setdefault(kind, []).append(value)
                extrapolated = extrapolated or outside
    missing = [kind for kind in table_kinds if kind not in values]
    if missing:
        if not required:
            return None, False
        raise ModelError("%s: pin %s has no %s arc%s with %s"
                         % (model.path, pin.name, " or ".join(sorted(kinds)),
                            " from " + clock if clock else "", " and ".join(missing)))
    return [value for kind in table_kinds for value in values[kind]], extrapolated


# a table of a clock tree path is named by the edge at the registers, which a negative-unate
# arc takes from the other edge of the block's pin
EDGE_TABLES = {"rise": {"positive_unate": "cell_rise", "negative_unate": "cell_fall"},
               "fall": {"positive_unate": "cell_fall", "negative_unate": "cell_rise"}}


def insertion(model, clock, edge=None, required=True):
    pin = model.pin(clock, "input")
    point = {"input_net_transition": 0.0, "input_transition_time": 0.0}
    bounds = []
    extrapolated = False
    for kind, pick in (("min_clock_tree_path", min), ("max_clock_tree_path", max)):
        values = {}
        for arc in pin.arcs:
            if arc.kind != kind:
                continue
            if edge and arc.sense in EDGE_TABLES[edge]:
                names = [EDGE_TABLES[edge][arc.sense]]
            else:
                names = ["cell_rise", "cell_fall"]
            for name in names:
                if name in arc.tables:
                    value, outside = arc.tables[name].lookup(point)
                    values.setdefault(name, []).append(value)
                    extrapolated = extrapolated or outside
        if not values or (edge is None and len(values) < 2):
            if required:
                raise ModelError("%s: pin %s has no %s arc with cell_rise and cell_fall"
                                 % (model.path, clock, kind))
            return None
        bounds.append(pick(value for group in values.values() for value in group))
    return bounds[0], bounds[1], extrapolated


def minimum_period(model, clock, required=True):
    pin = model.pin(clock, "input")
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
    values, _ = read_arcs(model, pin, {"minimum_period"}, None, ("rise_constraint", "fall_constraint"),
                          point, required=False)
    if values is not None:
        return max(values)
    if pin.min_period is not None:
        try:
            return float(pin.min_period) * model.times
        except ValueError:
            raise ModelError("%s: min_period of %s is unreadable (%r)" % (model.path, clock, pin.min_period))
    if required:
        raise ModelError("%s: pin %s states no minimum period" % (model.path, clock))
    return None


def clock_to_output(model, output, clock):
    pin = model.pin(output, "output")
    kinds = {"rising_edge", "falling_edge"}
    arcs = [arc for arc in pin.arcs if arc.kind in kinds and clock in arc.related]
    loads = [arc.tables[kind].indices[arc.tables[kind].variables.index(variable)][0]
             for arc in arcs for kind in ("cell_rise", "cell_fall") if kind in arc.tables
             for variable in LOAD_VARIABLES if variable in arc.tables[kind].variables]
    if not loads:
        raise ModelError("%s: pin %s has no clock-to-output table from %s that varies with load"
                         % (model.path, output, clock))
    load = min(loads)
    point = {"input_net_transition": 0.0, "input_transition_time": 0.0, "total_output_net_capacitance": load}
    values, extrapolated = read_arcs(model, pin, kinds, clock, ("cell_rise", "cell_fall"), point)
    return min(values), max(values), load, extrapolated


def check(model, data, clock, kinds):
    pin = model.pin(data, "input")
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    values, extrapolated = read_arcs(model, pin, kinds, clock, ("rise_constraint", "fall_constraint"), point)
    return max(values), extrapolated


def counts(model, clock):
    setup = hold = outputs = 0
    for pin in model.pins.values():
        related = [arc for arc in pin.arcs if clock in arc.related]
        if any(arc.kind.startswith("setup_") for arc in related):
            setup += 1
        if any(arc.kind.startswith("hold_") for arc in related):
            hold += 1
        if any(arc.kind in ("rising_edge", "falling_edge") for arc in related):
            outputs += 1
    return setup, hold, outputs


def corner_of(model, cell_name):
    prefix = cell_name + "_"
    if model.library.startswith(prefix):
        return model.library[len(prefix):]
    return os.path.splitext(model.name)[0]


# tables

def simple_table(header, rows):
    columns = len(header[0])
    widths = [max(len(line[column]) for line in header + rows) for column in range(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for line in header:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    for line in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# round half up from the decimal digits, as the tables give them, and not from the binary value
def picoseconds(value):
    exact = decimal.Decimal("%.9g" % value)
    return "{:,}".format(exact.quantize(decimal.Decimal("0.1"), rounding=decimal.ROUND_HALF_UP))


def span(pair):
    return "%s to %s" % (picoseconds(pair[0]), picoseconds(pair[1])) if pair else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="Liberty files, one for each corner")
    parser.add_argument("--cell", default="rtu")
    parser.add_argument("--clock", default="core_clk", help="clock of the figures")
    parser.add_argument("--output", default="result_valid", help="output of the clock-to-output figures")
    parser.add_argument("--input", default="ray_valid", help="input of the setup and hold figures")
    args = parser.parse_args()

    try:
        models = [Model(path, args.cell) for path in args.models]
        rows = []
        clock_rows = []
        loads = {}
        extrapolated = []
        for model in models:
            corner = corner_of(model, args.cell)
            tree = insertion(model, args.clock)
            early, late, load, outside_delay = clock_to_output(model, args.output, args.clock)
            setup, outside_setup = check(model, args.input, args.clock, {"setup_rising", "setup_falling"})
            hold, outside_hold = check(model, args.input, args.clock, {"hold_rising", "hold_falling"})
            period = minimum_period(model, args.clock)
            rows.append([corner, span(tree[:2]), picoseconds(early), picoseconds(late), picoseconds(setup),
                         picoseconds(hold), picoseconds(period)])
            loads[corner] = "%.2f fF" % load
            outside = tree[2] or outside_delay or outside_setup or outside_hold
            clocks = [pin.name for pin in model.pins.values() if pin.clock]
            if args.clock not in clocks:
                raise ModelError("%s: %s is not marked as a clock" % (model.path, args.clock))
            for clock in clocks:
                rising = insertion(model, clock, "rise", required=False)
                falling = insertion(model, clock, "fall", required=False)
                period = minimum_period(model, clock, required=False)
                outside = outside or any(tree and tree[2] for tree in (rising, falling))
                setup_pins, hold_pins, output_pins = counts(model, clock)
                clock_rows.append([corner, clock, span(rising[:2] if rising else None),
                                   span(falling[:2] if falling else None),
                                   picoseconds(period) if period is not None else "none",
                                   str(setup_pins), str(hold_pins), str(output_pins)])
            if outside:
                extrapolated.append(corner)
    except (ModelError, OSError, UnicodeDecodeError) as error:
        print("FAIL %s" % error, file=sys.stderr)
        return 1

    print("Read from %s." % ", ".join("%s (SHA-256 %s)" % (model.name, model.digest[:16]) for model in models))
    print()
    print(simple_table(
        [["Corner", "Insertion (ps)", "Clock to output", "Clock to output", "Setup", "Hold", "Minimum"],
         ["", "", "early (ps)", "late (ps)", "(ps)", "(ps)", "period (ps)"]], rows))
    print()
    if len(set(loads.values())) == 1:
        load_text = "%s at every corner" % next(iter(loads.values()))
    else:
        load_text = ", ".join("%s at the %s corner" % (load, corner) for corner, load in loads.items())
    notes = [
        "The insertion delay is that of ``%s``, from the least of its min_clock_tree_path arcs to the "
        "greatest of its max_clock_tree_path arcs, at zero input slew." % args.clock,
        "The clock to output is that of ``%s`` from ``%s``, at zero slew on the clock pin and the least "
        "load of its tables (%s). Early is the least delay of every arc and edge, late the greatest."
        % (args.output, args.clock, load_text),
        "The setup and hold checks are those of ``%s`` against ``%s``, at zero slew on both pins, each the "
        "worse of rise and fall." % (args.input, args.clock),
        "The minimum period is the minimum_period constraint on the ``%s`` pin, an estimate because it "
        "may rest on memory paths." % args.clock]
    if extrapolated:
        notes.append("Some figures of the %s corner lie outside their tables and were extrapolated."
                     % " and ".join(extrapolated))
    print(textwrap.fill(" ".join(notes), width=78))
    print()
    print(simple_table(
        [["Corner", "Clock", "Insertion from", "Insertion from", "Minimum", "Inputs with", "Inputs with",
          "Outputs with"],
         ["", "", "rising edge (ps)", "falling edge (ps)", "period (ps)", "setup check", "hold check",
          "clock arc"]], clock_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
