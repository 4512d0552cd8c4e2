#!/usr/bin/env python3
"""Late clock-to-output tables of a block's timing model, on a grid fine enough to need no large shift.

The model writer keeps fewer points in a late table than it computes and raises the whole table by
the largest amount by which interpolation between the kept points reads short at the points left
out (up to 1.18 ps over flat timing at its own points on run r36's layout of rtu). Kept at every
point that the writer computes, a late table would still read up to 0.83 ps short between them there.
So 'points' lists, for each output's late clock arc, a denser grid: the clock slews of SLEWS and the
table's own largest slew, and the net's own load and each point of LOADS above it, up to the table's
own largest load; the kit's load points are there with their geometric means, and the slews add the
middles above 10 ps and steps of 40 ps above 160 ps, where the slow tables of rtu4 read 0.95 ps short
at 200 ps with steps of 80 (views of run r4-10's layout). It also lists the middle of every cell of that grid. Flat timing of the routed
block measures the late delays at both (flow/views_late.tcl). 'rewrite' puts the grid's delays into
the late cell_rise and cell_fall tables in place of the writer's, on templates of its own, reads each
table between its points at the middles as a timing tool reads it, and raises that table by the
largest amount by which it reads short there, so that, as with the writer, no late delay reads short
at a point measured. Early arcs, transitions and clock tree arcs stay as written.

The setup and hold tables of the input ports are rebuilt the same way by 'constraint-points' and
'constraint-rewrite', against the clock slew (related_pin_transition) and the data slew at the port
(constrained_pin_transition). The writer's checks are the router's own timing of the block, which takes
the inputs of a gate that share a net as switching together. On run r43's layout (release 2.1 of rtu,
commit c0db608) that put the fall hold of ray_valid 1.04 ps above the model check's flat timing, through
an AO32 cell with two inputs on one net, and hwdata's setup up to 11.3 ps above it. Flat timing therefore
measures every table with such inputs taken one by one, as sign-off's timer takes them, and with the
constraints' derates, since the parent derates no check. Each input starts at its model clock's edge
with no delay, every input at the same slew, so one timing update serves all ports. A figure is taken
as the model check takes it, worst over the endpoints of the port: data delay from the port, less
(setup) or plus (hold) the capturing register's clock latency, plus the library check, with no port
delay and no uncertainty. The resets reach their registers only under delay bounds, and their recovery
checks are taken from those paths with the register's clock latency, as the writer takes them. Each
table spans clock slews from 0 to the writer's largest and data slews from 0 to the port's own
largest, and is raised by its own largest shortfall at the middles of its cells. A table that reads
below flat timing is short, for setup and for hold alike.

CLOCK_SLEWS and DATA_SLEWS come from flat timing of all 3,632 tables of run r43's layout at the slow
corner on a grid of 5 ps steps to 40 ps and 10 ps steps above, on both axes. The tables are straight
between the kit's slew points (5, 10, 20, 40, 80, 160 and 320 ps) of the first cell, and bend again
where later stages cross theirs, near 70 and 150 ps of tck's slew and below 40 ps and near 70 and
150 ps of data slew. Between the points below, interpolation read at most 0.15 ps short of that grid
(21 tables over 0.1 ps, mean 0.01 ps), where the writer's eight points on each axis read up to 0.79 ps
short (538 tables over 0.1 ps).

usage: model_late_tables.py points MODEL.lib GRID MIDDLES
       model_late_tables.py rewrite MODEL.lib GRID_DELAYS MIDDLE_DELAYS OUTPUT.lib REPORT
       model_late_tables.py constraint-points MODEL.lib GRID MIDDLES
       model_late_tables.py constraint-rewrite MODEL.lib GRID_CHECKS MIDDLE_CHECKS OUTPUT.lib REPORT
"""

import re
import sys

SLEWS = [0.0, 5.0, 10.0, 15.0, 20.0, 30.0, 40.0, 60.0, 80.0, 120.0, 160.0, 200.0, 240.0, 280.0]
# the kit's output load points in fF, 0.36 to 92.16, and the geometric mean of each pair
KIT_LOADS = [0.36 * 2 ** step for step in range(9)]
LOADS = sorted(KIT_LOADS + [round((low * high) ** 0.5, 4) for low, high in zip(KIT_LOADS, KIT_LOADS[1:])])
# a point this close above the net's own load, or the table's own largest slew, adds nothing
GAP = 1.05
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}

CLOCK_SLEWS = [0.0, 5.0, 10.0, 15.0, 20.0, 30.0, 40.0, 50.0, 60.0, 70.0, 80.0, 100.0, 120.0, 140.0, 150.0, 160.0,
               200.0, 240.0, 280.0]
DATA_SLEWS = [0.0, 5.0, 10.0, 15.0, 20.0, 25.0, 30.0, 35.0, 40.0, 50.0, 60.0, 70.0, 80.0, 100.0, 120.0, 140.0, 150.0,
              160.0, 200.0, 240.0, 280.0]
CHECKS = {"setup_rising": ("setup", "rising"), "setup_falling": ("setup", "falling"),
          "hold_rising": ("hold", "rising"), "hold_falling": ("hold", "falling")}
# timing groups of input pins that hold no setup or hold table
OTHER_INPUT_GROUPS = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}
CONSTRAINTS = ("rise_constraint", "fall_constraint")


def fail(message):
    sys.stderr.write(f"model_late_tables: {message}\n")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(" ", "").split(",") if value]


def read_templates(lines):
    templates = {}
    name = None
    for line in lines:
        match = re.match(r"\s*lu_table_template\((\w+)\)\s*\{", line)
        if match:
            name = match.group(1)
            templates[name] = {}
            continue
        if name is None:
            continue
        match = re.match(r"\s*(variable_\d|index_\d)\s*(?::\s*(\w+)\s*;|\((.*)\);)", line)
        if match:
            key = match.group(1)
            templates[name][key] = match.group(2) if key.startswith("variable") else numbers(match.group(3))
        elif re.match(r"\s*\}", line):
            name = None
    return templates


def timing_groups(lines):
    """Every timing group of a pin: (pin, direction, related pin or None, timing type, body, first line, last line)."""
    groups = []
    pin = None
    direction = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"    pin\(\"(.+)\"\)\s*\{", line)
        if match:
            pin = match.group(1)
            direction = None
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match:
            direction = match.group(1)
        if re.match(r"      timing\(\)\s*\{", line):
            end = index + 1
            while not re.match(r"      \}", lines[end]):
                end += 1
            body = "\n".join(lines[index:end + 1])
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            related = re.search(r"related_pin\s*:\s*\"(.+)\"\s*;", body)
            groups.append((pin, direction, related.group(1) if related else None, kind.group(1) if kind else None,
                           body, index, end))
            index = end
        index += 1
    return groups


def late_groups(lines):
    """Each output pin's late clock arc: (pin, related pin, edge, first line, last line)."""
    groups = []
    for pin, direction, related, kind, body, first, last in timing_groups(lines):
        if direction == "output" and kind in EDGES and "sdf_cond" not in body:
            if not related:
                fail(f"the late arc of {pin} names no related pin")
            groups.append((pin, related, EDGES[kind], first, last))
    return groups


def constraint_groups(lines):
    """Each input pin's setup or hold group: (pin, related pin, check, clock edge, first line, last line)."""
    groups = []
    for pin, direction, related, kind, body, first, last in timing_groups(lines):
        if direction != "input" or kind in OTHER_INPUT_GROUPS:
            continue
        if kind not in CHECKS:
            fail(f"the input {pin} has a timing group of type {kind}, which is not rebuilt")
        if not related:
            fail(f"the {kind} group of {pin} names no related pin")
        groups.append((pin, related, *CHECKS[kind], first, last))
    return groups


def table_template(lines, first, last, table):
    for line in lines[first:last + 1]:
        match = re.match(r"\s*" + table + r"\((\w+)\)\s*\{", line)
        if match:
            return match.group(1)
    return None


def table_axes(templates, template, variables, pin):
    entry = templates.get(template)
    if not entry or (entry.get("variable_1"), entry.get("variable_2")) != variables:
        fail(f"a table of {pin} is not indexed by {variables[0]} and {variables[1]} ({template})")
    return entry["index_1"], entry["index_2"]


def grid(templates, template, pin):
    slews, loads = table_axes(templates, template, ("input_net_transition", "total_output_net_capacitance"), pin)
    if slews[0] != 0.0 or slews[-1] <= SLEWS[-1] * GAP:
        fail(f"the late table of {pin} spans clock slews {slews[0]} to {slews[-1]} ps")
    own = loads[0]
    full_loads = [own] + [load for load in LOADS if load > own * GAP and load <= loads[-1]]
    if full_loads[-1] != loads[-1]:
        full_loads.append(loads[-1])
    return SLEWS + [slews[-1]], full_loads


def constraint_grid(templates, template, pin):
    """The clock slews and data slews of a constraint table on the finer grid."""
    slews, data_slews = table_axes(templates, template, ("related_pin_transition", "constrained_pin_transition"), pin)
    if slews[0] != 0.0 or slews[-1] <= CLOCK_SLEWS[-1] * GAP:
        fail(f"the constraint table of {pin} spans clock slews {slews[0]} to {slews[-1]} ps")
    if data_slews[0] != 0.0 or data_slews[-1] <= DATA_SLEWS[1] * GAP:
        fail(f"the constraint table of {pin} spans data slews {data_slews[0]} to {data_slews[-1]} ps")
    own = data_slews[-1]
    return CLOCK_SLEWS + [slews[-1]], [slew for slew in DATA_SLEWS if slew * GAP < own] + [own]


def middles(values):
    return [(low + high) / 2 for low, high in zip(values, values[1:])]


def write_points(path, clocks, rows):
    with open(path, "w") as file:
        for clock, slews in sorted(clocks.items()):
            file.write(f"clock {clock} " + " ".join(f"{slew:g}" for slew in slews) + "\n")
        file.write("\n".join(rows) + "\n")


def points(model, grid_path, middles_path):
    lines = open(model).read().split("\n")
    templates = read_templates(lines)
    clocks = {}
    rows = []
    middle_rows = []
    for pin, related, edge, first, last in late_groups(lines):
        grids = set()
        for table in ("cell_rise", "cell_fall"):
            template = table_template(lines, first, last, table)
            if template is None:
                fail(f"the late arc of {pin} has no {table} table")
            slews, loads = grid(templates, template, pin)
            grids.add((tuple(slews), tuple(loads)))
        if len(grids) != 1:
            fail(f"the late rise and fall tables of {pin} span different slews or loads")
        slews, loads = grids.pop()
        if clocks.setdefault(related, slews) != slews:
            fail(f"the late tables from {related} span different clock slews")
        rows.append(f"output {pin} {related} {edge} " + " ".join(f"{load:g}" for load in loads))
        # the net's own load comes first, as the measurement sets each load above it
        middle_rows.append(f"output {pin} {related} {edge} {loads[0]:g} "
                           + " ".join(f"{load:g}" for load in middles(loads)))
    if not rows:
        fail(f"{model} has no late clock arc at an output")
    write_points(grid_path, clocks, rows)
    write_points(middles_path, {clock: middles(slews) for clock, slews in clocks.items()}, middle_rows)
    print(f"{grid_path}, {middles_path}: {len(rows)} late arcs from {len(clocks)} clocks")


def constraint_tables(lines, first, last, pin):
    tables = [table for table in CONSTRAINTS if table_template(lines, first, last, table) is not None]
    if not tables:
        fail(f"a setup or hold group of {pin} has no constraint table")
    return tables


def constraint_points(model, grid_path, middles_path):
    lines = open(model).read().split("\n")
    templates = read_templates(lines)
    clocks = {}
    inputs = {}
    checks = []
    for pin, related, check, edge, first, last in constraint_groups(lines):
        for table in constraint_tables(lines, first, last, pin):
            slews, data_slews = constraint_grid(templates, table_template(lines, first, last, table), pin)
            if clocks.setdefault(related, slews) != slews:
                fail(f"the constraint tables against {related} span different clock slews")
            if inputs.setdefault(pin, data_slews) != data_slews:
                fail(f"the constraint tables of {pin} span different data slews")
        transitions = [table.split("_")[0] for table in constraint_tables(lines, first, last, pin)]
        checks.append(f"check {pin} {related} {check} {edge} " + " ".join(transitions))
    if not checks:
        fail(f"{model} has no setup or hold group at an input")
    for path, slews_of in ((grid_path, lambda slews: slews), (middles_path, middles)):
        rows = [f"input {pin} " + " ".join(f"{slew:g}" for slew in slews_of(data_slews))
                for pin, data_slews in sorted(inputs.items())]
        write_points(path, {clock: slews_of(slews) for clock, slews in clocks.items()}, rows + checks)
    print(f"{grid_path}, {middles_path}: {len(checks)} setup and hold groups of {len(inputs)} inputs "
          f"against {len(clocks)} clocks")


def read_measured(path):
    measured = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}: cannot read the line '{line.strip()}'")
        try:
            pin, slew, load, rise, fall = fields[0], float(fields[1]), float(fields[2]), float(fields[3]), float(fields[4])
        except ValueError:
            fail(f"{path}: cannot read the line '{line.strip()}'")
        measured.setdefault(pin, {})[(slew, load)] = (rise, fall)
    if not measured:
        fail(f"{path} holds no delay")
    return measured


def read_checks(path):
    """Checks by flat timing: {(pin, clock, check, edge, transition): {(clock slew, data slew): ps}}."""
    measured = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 8 or fields[2] not in ("setup", "hold") or fields[3] not in ("rising", "falling"):
            fail(f"{path}: cannot read the line '{line.strip()}'")
        try:
            point = (float(fields[4]), float(fields[5]))
            figures = [None if value == "-" else float(value) for value in fields[6:8]]
        except ValueError:
            fail(f"{path}: cannot read the line '{line.strip()}'")
        for transition, figure in zip(("rise", "fall"), figures):
            if figure is not None:
                measured.setdefault((*fields[0:4], transition), {})[point] = figure
    if not measured:
        fail(f"{path} holds no check")
    return measured


def key(value):
    """A point as the points files write it."""
    return float(f"{value:g}")


def table_rows(first_axis, second_axis, figures, missing):
    """The rows of a table from the figures at its points; MISSING formats the error for a point without one."""
    rows = []
    for first in first_axis:
        row = []
        for second in second_axis:
            found = figures.get((key(first), key(second)))
            if found is None:
                fail(missing.format(first, second))
            row.append(found)
        rows.append(row)
    return rows


def interpolate(slews, loads, rows, slew, load):
    def bracket(index, value):
        for position in range(len(index) - 1):
            if index[position] <= value <= index[position + 1]:
                return position
        fail(f"{value} lies outside {index[0]} to {index[-1]}")
    i, j = bracket(slews, slew), bracket(loads, load)
    x = (slew - slews[i]) / (slews[i + 1] - slews[i])
    y = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - x) * (1 - y) * rows[i][j] + x * (1 - y) * rows[i + 1][j]
            + (1 - x) * y * rows[i][j + 1] + x * y * rows[i + 1][j + 1])


def shortfall(first_axis, second_axis, rows, figures, name):
    """The shift that a table needs, its least reading against the middles, and where: (shift, difference, x, y)."""
    short = 0.0
    worst = None
    count = 0
    for (first, second), figure in figures.items():
        if second < second_axis[0] or first > first_axis[-1] or second > second_axis[-1]:
            continue
        count += 1
        difference = interpolate(first_axis, second_axis, rows, first, second) - figure
        if worst is None or difference < worst[0]:
            worst = (difference, first, second)
        short = max(short, -difference)
    cells = (len(first_axis) - 1) * (len(second_axis) - 1)
    if count < cells:
        fail(f"the middles file has {count} middles of {name}, which has {cells} cells")
    return (round(short + 0.005, 2) if short > 0 else 0.0, *worst)


def old_table(lines, first, last, table, templates):
    """The writer's table as a map from (slew, load) to delay."""
    for index in range(first, last + 1):
        match = re.match(r"\s*" + table + r"\((\w+)\)\s*\{", lines[index])
        if not match:
            continue
        entry = templates[match.group(1)]
        end = index + 1
        while not re.match(r"\s*\}", lines[end]):
            end += 1
        values = re.sub(r"\s|\\", "", "".join(lines[index + 1:end]))
        values = re.match(r"values\((.*)\);", values)
        if not values:
            fail(f"cannot read the {table} table at line {index + 1}")
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
        slews, loads = entry["index_1"], entry["index_2"]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            fail(f"the {table} table at line {index + 1} does not fill its template")
        return {(key(slew), key(load)): rows[i][j] for i, slew in enumerate(slews) for j, load in enumerate(loads)}
    fail(f"no {table} table between lines {first + 1} and {last + 1}")


def writer_over(lines, first, last, table, templates, first_axis, second_axis, rows):
    """How far the writer's table stands above the new one's flat timing, at the points that both hold."""
    writer = old_table(lines, first, last, table, templates)
    return [writer[point] - value for point, value in
            (((key(x), key(y)), rows[i][j]) for i, x in enumerate(first_axis) for j, y in enumerate(second_axis))
            if point in writer]


def rebuild_group(lines, first, last, names, name, tables):
    """The lines of a timing group with the tables NAMES on template NAME, holding TABLES' values."""
    rebuilt = []
    skip = False
    for line in lines[first:last + 1]:
        match = re.match(r"(\s*)(" + "|".join(names) + r")\((\w+)\)\s*\{", line)
        if match:
            indent, table = match.group(1), match.group(2)
            rebuilt.append(f"{indent}{table}({name}) {{")
            values = [",".join(f"{value:.2f}" for value in row) for row in tables[table]]
            rebuilt.append(" values(" + ",\\\n ".join(f'"{row}"' for row in values) + ");")
            rebuilt.append(f"{indent}}}")
            skip = True
            continue
        if skip:
            if re.match(r"\s*\}", line):
                skip = False
            continue
        rebuilt.append(line)
    return rebuilt


def finish(lines, edits, templates, variables, comment, output, report, report_lines):
    """Puts the rebuilt groups and the new templates into the model and writes it, and the report."""
    existing = read_templates(lines)
    for first, last, rebuilt in sorted(edits, reverse=True):
        lines[first:last + 1] = rebuilt
    # the new templates go after the last one that the model defines
    last_template = max(index for index, line in enumerate(lines) if re.match(r"\s*lu_table_template\(", line))
    while not re.match(r"  \}", lines[last_template]):
        last_template += 1
    added = []
    for (first_axis, second_axis), name in templates.items():
        if name in existing:
            fail(f"the model already defines the template {name}")
        added += [f"  lu_table_template({name}) {{",
                  f"    variable_1 : {variables[0]};",
                  f"    variable_2 : {variables[1]};",
                  '    index_1("' + ",".join(f"{value:g}" for value in first_axis) + '");',
                  '    index_2("' + ",".join(f"{value:g}" for value in second_axis) + '");',
                  "  }"]
    lines[last_template + 1:last_template + 1] = added
    header = next(index for index, line in enumerate(lines) if re.match(r"library\s*\(", line))
    lines.insert(header + 1, comment)
    with open(output, "w") as file:
        file.write("\n".join(lines))
    with open(report, "w") as file:
        file.write("\n".join(report_lines) + "\n")


def rewrite(model, grid_path, middles_path, output, report):
    lines = open(model).read().split("\n")
    templates = read_templates(lines)
    measured = read_measured(grid_path)
    measured_middles = read_measured(middles_path)
    new_templates = {}
    edits = []
    rows_of_report = []
    over_all = []
    for pin, related, edge, first, last in late_groups(lines):
        template = table_template(lines, first, last, "cell_rise")
        slews, loads = grid(templates, template, pin)
        name = new_templates.setdefault((tuple(slews), tuple(loads)), f"late_clock_output_{len(new_templates) + 1}")
        if pin not in measured or pin not in measured_middles:
            fail(f"{grid_path} or {middles_path} has no delay of {pin}")
        tables = {}
        for position, table in enumerate(("cell_rise", "cell_fall")):
            figures = {point: delays[position] for point, delays in measured[pin].items()}
            rows = table_rows(slews, loads, figures, f"{grid_path} has no delay of {pin} at {{:g}} ps and {{:g}} fF")
            # read between the points at each middle; the table rises by the largest shortfall
            middle_figures = {point: figures[position] for point, figures in measured_middles[pin].items()}
            guard, difference, slew, load = shortfall(slews, loads, rows, middle_figures, f"{pin}'s {table} table")
            tables[table] = [[value + guard for value in row] for row in rows]
            over = writer_over(lines, first, last, table, templates, slews, loads, rows)
            over_all += over
            rows_of_report.append((pin, table, guard, difference, slew, load, max(over) if over else None))
        edits.append((first, last, rebuild_group(lines, first, last, ("cell_rise", "cell_fall"), name, tables)))
    if not edits:
        fail(f"{model} has no late clock arc at an output")
    if not over_all:
        fail("no point of the writer's late tables lies on the new grid")
    report_lines = [f"# late clock-to-output tables of {output.split('/')[-1]}: the shift of each table (its largest "
                    f"shortfall at the middles of its cells), the worst middle before the shift, and how far the "
                    f"writer's table stood above flat timing at its own points; ps, fF",
                    "# port table shift worst_middle at_slew at_load writer_over_flat"]
    for pin, table, guard, difference, slew, load, over in sorted(rows_of_report, key=lambda row: -row[2]):
        report_lines.append(f"{pin} {table} {guard:.2f} {difference:+.3f} {slew:g} {load:g} "
                            + (f"{over:+.3f}" if over is not None else "-"))
    finish(lines, edits, new_templates, ("input_net_transition", "total_output_net_capacitance"),
           "  /* The late clock-to-output tables (cell_rise and cell_fall in the timing groups without "
           "sdf_cond) hold flat timing of the routed block on a finer grid, each raised by its largest "
           "shortfall between points; written by scripts/model_late_tables.py. */", output, report, report_lines)
    guards = [row[2] for row in rows_of_report]
    print(f"{output}: {len(edits)} late arcs on {len(new_templates)} templates; shifts 0 to {max(guards):.2f} ps "
          f"(mean {sum(guards) / len(guards):.3f}); the writer's late tables stood {min(over_all):+.2f} to "
          f"{max(over_all):+.2f} ps from flat timing at their own points")


def constraint_rewrite(model, grid_path, middles_path, output, report):
    lines = open(model).read().split("\n")
    templates = read_templates(lines)
    measured = read_checks(grid_path)
    measured_middles = read_checks(middles_path)
    new_templates = {}
    edits = []
    rows_of_report = []
    over_all = []
    for pin, related, check, edge, first, last in constraint_groups(lines):
        tables = {}
        names = constraint_tables(lines, first, last, pin)
        grids = {tuple(map(tuple, constraint_grid(templates, table_template(lines, first, last, table), pin)))
                 for table in names}
        if len(grids) != 1:
            fail(f"the {check} tables of {pin} span different slews")
        slews, data_slews = grids.pop()
        name = new_templates.setdefault((slews, data_slews), f"flat_constraint_{len(new_templates) + 1}")
        for table in names:
            label = (pin, related, check, edge, table.split("_")[0])
            if label not in measured or label not in measured_middles:
                fail(f"{grid_path} or {middles_path} has no {label[4]} {check} of {pin} against {related} ({edge})")
            rows = table_rows(slews, data_slews, measured[label],
                              f"{grid_path} has no {label[4]} {check} of {pin} at {{:g}} and {{:g}} ps")
            guard, difference, slew, data_slew = shortfall(slews, data_slews, rows, measured_middles[label],
                                                           f"{pin}'s {check} {table} table")
            tables[table] = [[value + guard for value in row] for row in rows]
            over = writer_over(lines, first, last, table, templates, slews, data_slews, rows)
            if not over:
                fail(f"no point of the writer's {check} {table} table of {pin} lies on the new grid")
            over_all += over
            rows_of_report.append((pin, related, f"{check}_{edge}", table, guard, difference, slew, data_slew,
                                   min(over), max(over)))
        edits.append((first, last, rebuild_group(lines, first, last, names, name, tables)))
    if not edits:
        fail(f"{model} has no setup or hold group at an input")
    report_lines = [f"# setup and hold tables of {output.split('/')[-1]}: the shift of each table (its largest "
                    f"shortfall at the middles of its cells), the worst middle before the shift, and how far the "
                    f"writer's table stood from flat timing at its own points (least and most); ps",
                    "# port clock group table shift worst_middle at_clock_slew at_data_slew writer_least writer_most"]
    for pin, related, group, table, guard, difference, slew, data_slew, least, most in \
            sorted(rows_of_report, key=lambda row: -row[4]):
        report_lines.append(f"{pin} {related} {group} {table} {guard:.2f} {difference:+.3f} {slew:g} {data_slew:g} "
                            f"{least:+.3f} {most:+.3f}")
    finish(lines, edits, new_templates, ("related_pin_transition", "constrained_pin_transition"),
           "  /* The setup and hold tables of the inputs (rise_constraint and fall_constraint in the setup and "
           "hold groups) hold flat timing of the routed block with the block's derates on a finer grid, each "
           "raised by its largest shortfall between points; written by scripts/model_late_tables.py. */",
           output, report, report_lines)
    guards = [row[4] for row in rows_of_report]
    print(f"{output}: {len(rows_of_report)} setup and hold tables of {len(edits)} groups on {len(new_templates)} "
          f"templates; shifts 0 to {max(guards):.2f} ps (mean {sum(guards) / len(guards):.3f}, "
          f"{sum(1 for guard in guards if guard > 0.1)} over 0.1 ps); the writer's tables stood "
          f"{min(over_all):+.2f} to {max(over_all):+.2f} ps from flat timing at their own points")


def main(argv):
    if len(argv) == 4 and argv[0] == "points":
        points(argv[1], argv[2], argv[3])
    elif len(argv) == 6 and argv[0] == "rewrite":
        rewrite(*argv[1:])
    elif len(argv) == 4 and argv[0] == "constraint-points":
        constraint_points(argv[1], argv[2], argv[3])
    elif len(argv) == 6 and argv[0] == "constraint-rewrite":
        constraint_rewrite(*argv[1:])
    else:
        sys.stderr.write(__doc__)
        sys.exit(2)


if __name__ == "__main__":
    main(sys.argv[1:])
