"""Arc-by-arc comparison of two sets of the tile's timing views."""

import argparse
import bisect
import itertools
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
TABLE_NAMES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
               "rise_constraint", "fall_constraint")
CELL_GROUPS = ("pin", "bus", "pg_pin")
PIN_GROUPS = ("timing",)
OUTPUT_EDGES = ("rising_edge", "falling_edge")
# Library attributes that must agree between the two sets of one corner
HEADER = ("time_unit", "nom_process", "nom_voltage", "nom_temperature", "delay_model")

# Kind of each compared table, and the sign of a difference (sign-off minus
# flow) that makes the flow's set optimistic: a later output, a longer
# constraint or a higher capacitance. Early output times count the other way.
KINDS = (
    ("clock to output, late", +1, "ps"),
    ("clock to output, early", -1, "ps"),
    ("output transition", +1, "ps"),
    ("setup", +1, "ps"),
    ("hold", +1, "ps"),
    ("minimum period", +1, "ps"),
    ("minimum pulse width", +1, "ps"),
    ("clock tree, late", +1, "ps"),
    ("clock tree, early", -1, "ps"),
    ("input capacitance", +1, "fF"),
)
LIMITED_UNIT = "ps"
SHORT = {"related_pin_transition": "clk", "input_net_transition": "clk",
         "constrained_pin_transition": "data", "total_output_net_capacitance": "load"}
# Which measured quantity at the tile's pins feeds each table variable
OPERATING = {"related_pin_transition": "clock", "input_net_transition": "clock",
             "constrained_pin_transition": "data", "total_output_net_capacitance": "load"}
OPERATING_LINES = {"clock": "tile clk slew", "data": "tile input slew", "load": "tile output load"}


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.children = []

    def name(self):
        return self.args[0] if self.args else ""

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


def unquote(word):
    if word.startswith('"'):
        return word[1:-1]
    return word


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    found = []
    for line_number, line in enumerate(text.split("\n"), 1):
        end = 0
        for match in TOKEN.finditer(line):
            if line[end:match.start()].strip():
                raise ViewError(f"{path}:{line_number}: '{line[end:match.start()].strip()}' not understood")
            found.append((match.group(0), line_number))
            end = match.end()
        if line[end:].strip():
            raise ViewError(f"{path}:{line_number}: '{line[end:].strip()}' not understood")
    if not found:
        raise ViewError(f"{path}: no Liberty text")
    return found


def parse(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"{path}: missing or empty")
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text, path)
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][1]
        raise ViewError(f"{path}:{line}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        word = tokens[position][0]
        if expected is not None and word != expected:
            fail(f"expected '{expected}', found '{word}'")
        position += 1
        return word

    def peek():
        if position >= len(tokens):
            fail("unexpected end of file")
        return tokens[position][0]

    def statement(parent):
        line = tokens[position][1]
        word = take()
        if word in "{}();:,":
            fail(f"unexpected '{word}'")
        following = take()
        if following == ":":
            value = []
            while peek() != ";":
                if tokens[position][1] != line:
                    fail(f"attribute {word} has no ';'")
                value.append(unquote(take()))
            take(";")
            parent.attributes.setdefault(word, []).append(" ".join(value))
            return
        if following != "(":
            fail(f"'{word}' is followed by '{following}'")
        args = []
        while peek() != ")":
            item = take()
            if item != ",":
                args.append(unquote(item))
        take(")")
        if position < len(tokens) and tokens[position][0] == "{":
            take("{")
            group = Group(word, args, line)
            while peek() != "}":
                statement(group)
            take("}")
            parent.children.append(group)
        else:
            if position < len(tokens) and tokens[position][0] == ";":
                take(";")
            parent.complex.append((word, args))

    root = Group("file", [], 0)
    statement(root)
    if position != len(tokens):
        fail("text after the library group")
    if len(root.children) != 1 or root.children[0].kind != "library":
        raise ViewError(f"{path}: no single library group")
    library = root.children[0]
    # The writer marks its early clock-to-output groups with an sdf_cond and
    # says so in a comment; without that comment the marking is not known.
    library.early_marked = "Early times stand in the groups with an sdf_cond" in text
    return library


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise ViewError(f"{where}: not a list of numbers: {text[:60]}")


def complex_values(group, name):
    return [args for word, args in group.complex if word == name]


class Table:
    def __init__(self, axes, values):
        self.axes = axes
        self.values = values

    def at(self, point):
        """Value at {variable: value}, interpolated and extrapolated linearly as STA does."""
        if not self.axes:
            return self.values[0]
        position = []
        for variable, index in self.axes:
            if variable not in point:
                raise ViewError(f"no value for {variable}")
            x = point[variable]
            if len(index) == 1:
                position.append((0, 0, 0.0))
                continue
            upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
            lower = upper - 1
            fraction = (x - index[lower]) / (index[upper] - index[lower])
            position.append((lower, upper, fraction))
        if len(position) == 1:
            lower, upper, fraction = position[0]
            return self.values[lower] + fraction * (self.values[upper] - self.values[lower])
        (row0, row1, row_fraction), (column0, column1, column_fraction) = position
        width = len(self.axes[1][1])

        def value(row, column):
            return self.values[row * width + column]

        top = value(row0, column0) + column_fraction * (value(row0, column1) - value(row0, column0))
        bottom = value(row1, column0) + column_fraction * (value(row1, column1) - value(row1, column0))
        return top + row_fraction * (bottom - top)


def read_table(group, templates, where):
    template = group.name()
    if template == "scalar":
        variables = []
        indexes = {}
    elif template in templates:
        variables, indexes = templates[template]
    else:
        raise ViewError(f"{where}: unknown template '{template}'")
    if len(variables) > 2:
        raise ViewError(f"{where}: {len(variables)}-dimensional table not handled")
    axes = []
    for number, variable in enumerate(variables, 1):
        if variable not in OPERATING:
            raise ViewError(f"{where}: variable {variable} not understood")
        own = complex_values(group, f"index_{number}")
        index = numbers(own[0][0], where) if own else indexes.get(number)
        if not index:
            raise ViewError(f"{where}: no index_{number}")
        if any(later <= earlier for earlier, later in zip(index, index[1:])):
            raise ViewError(f"{where}: index_{number} does not rise")
        axes.append((variable, index))
    rows = complex_values(group, "values")
    if len(rows) != 1:
        raise ViewError(f"{where}: {len(rows)} values statements")
    values = [value for row in rows[0] for value in numbers(row, where)]
    expected = 1
    for _, index in axes:
        expected *= len(index)
    if len(values) != expected:
        shape = "x".join(str(len(index)) for _, index in axes) or "scalar"
        raise ViewError(f"{where}: {len(values)} values for a {shape} table")
    return Table(axes, values)


def kind_of(timing_type, early, table, where):
    if timing_type in OUTPUT_EDGES:
        if table.endswith("transition"):
            return "output transition"
        return "clock to output, early" if early else "clock to output, late"
    if timing_type.startswith("setup_"):
        return "setup"
    if timing_type.startswith("hold_"):
        return "hold"
    if timing_type == "minimum_period":
        return "minimum period"
    if timing_type == "min_pulse_width":
        return "minimum pulse width"
    if timing_type == "max_clock_tree_path":
        return "clock tree, late"
    if timing_type == "min_clock_tree_path":
        return "clock tree, early"
    raise ViewError(f"{where}: timing type {timing_type} not handled")


class View:
    """The one cell of a timing view: header, pins, and arcs by key."""

    def __init__(self, path):
        self.path = path
        library = parse(path)
        self.library_name = library.name()
        self.header = {name: library.attribute(name) for name in HEADER}
        load_units = complex_values(library, "capacitive_load_unit")
        self.header["capacitive_load_unit"] = " ".join(load_units[0]) if load_units else None
        if self.header["time_unit"] != "1ps" or self.header["capacitive_load_unit"] != "1 fF":
            raise ViewError(f"{path}: units {self.header['time_unit']} and {self.header['capacitive_load_unit']}, "
                            "1ps and 1 fF expected")
        templates = {}
        for group in library.children:
            if group.kind == "lu_table_template":
                variables = []
                indexes = {}
                for number in (1, 2, 3):
                    variable = group.attribute(f"variable_{number}")
                    if variable:
                        variables.append(variable)
                    index = complex_values(group, f"index_{number}")
                    if index:
                        indexes[number] = numbers(index[0][0], f"{path}:{group.line}")
                templates[group.name()] = (variables, indexes)
        cells = [group for group in library.children if group.kind == "cell"]
        if len(cells) != 1:
            raise ViewError(f"{path}: {len(cells)} cells, one expected")
        self.cell = cells[0].name()

        pins = {}
        for group in cells[0].children:
            if group.kind not in CELL_GROUPS:
                raise ViewError(f"{path}:{group.line}: group {group.kind} in the cell not handled")
            if group.kind == "bus" and any(member.kind != "pin" for member in group.children):
                raise ViewError(f"{path}:{group.line}: bus {group.name()} holds more than pins")
            for pin in group.children if group.kind == "bus" else [group]:
                if pin.kind != "pin":
                    continue
                if pin.name() in pins:
                    raise ViewError(f"{path}:{pin.line}: pin {pin.name()} twice")
                pins[pin.name()] = pin
        if not pins:
            raise ViewError(f"{path}: no pins")

        self.directions = {}
        self.capacitance = {}
        self.arcs = {}
        for name, pin in pins.items():
            self.directions[name] = pin.attribute("direction", "")
            if self.directions[name] not in ("input", "output", "inout"):
                raise ViewError(f"{path}:{pin.line}: pin {name} has direction '{self.directions[name]}'")
            if pin.attribute("capacitance") is not None:
                self.capacitance[name] = numbers(pin.attribute("capacitance"), f"{path}:{pin.line}")[0]
            for timing in pin.children:
                where = f"{path}:{timing.line}"
                if timing.kind not in PIN_GROUPS:
                    raise ViewError(f"{where}: group {timing.kind} in pin {name} not handled")
                related = timing.attribute("related_pin", "")
                timing_type = timing.attribute("timing_type", "combinational")
                early = "sdf_cond" in timing.attributes
                if early and not library.early_marked:
                    raise ViewError(f"{where}: sdf_cond without the writer's note that it marks early times")
                key = (name, related, timing_type, early)
                if key in self.arcs:
                    raise ViewError(f"{where}: arc {describe(key)} twice")
                tables = {}
                for table in timing.children:
                    if table.kind not in TABLE_NAMES:
                        raise ViewError(f"{where}: table {table.kind} not handled")
                    if table.kind in tables:
                        raise ViewError(f"{where}: {table.kind} twice")
                    table_where = f"{path}:{table.line}"
                    tables[table.kind] = (kind_of(timing_type, early, table.kind, table_where),
                                          read_table(table, templates, table_where))
                if not tables:
                    raise ViewError(f"{where}: arc {describe(key)} has no table")
                self.arcs[key] = tables
        self.check_early_late()

    def check_early_late(self):
        """Each early clock-to-output table lies at or below its late twin at the twin's index points."""
        for key, tables in self.arcs.items():
            pin, related, timing_type, early = key
            if timing_type not in OUTPUT_EDGES:
                continue
            twin = (pin, related, timing_type, not early)
            if twin not in self.arcs:
                raise ViewError(f"{self.path}: arc {describe(key)} has no {'late' if early else 'early'} twin")
            if not early:
                continue
            for name in ("cell_rise", "cell_fall"):
                if name not in tables or name not in self.arcs[twin]:
                    continue
                low, high = tables[name][1], self.arcs[twin][name][1]
                for spot in grid(low, high):
                    if low.at(spot) > high.at(spot) + 0.5:
                        raise ViewError(f"{self.path}: {describe(key)} {name} is later than the late arc "
                                        f"at {point_text(spot)}: the sdf_cond marking is not what is assumed")


def describe(key):
    pin, related, timing_type, early = key
    text = f"{related}->{pin} {timing_type}" if related else f"{pin} {timing_type}"
    return text + (" (early)" if early else "")


def grid(first, second):
    """Every point of either table's index, as {variable: value}."""
    if [variable for variable, _ in first.axes] != [variable for variable, _ in second.axes]:
        raise ViewError("tables index different variables")
    points = [{}]
    for (variable, one), (_, other) in zip(first.axes, second.axes):
        values = sorted(set(one) | set(other))
        points = [dict(point, **{variable: value}) for point in points for value in values]
    return points


def operating_box(table, operating):
    """Every combination of the measured minimum, median and maximum of the table's variables."""
    choices = []
    for variable, _ in table.axes:
        choices.append([(variable, value) for value in operating[OPERATING[variable]]])
    return [dict(combination) for combination in itertools.product(*choices)]


def signed(value):
    return f"{value if value else 0.0:+.2f}"


def point_text(spot):
    return " ".join(f"{SHORT.get(variable, variable)}={value:g}" for variable, value in spot.items())


class Row:
    """One compared table: sign-off minus flow over the union grid and over the operating box."""

    def __init__(self, kind, key, table, grid_differences, box_differences):
        self.kind = kind
        self.key = key
        self.table = table
        self.grid = grid_differences
        self.box = box_differences


def compare_corner(flow_path, signoff_path, operating):
    flow = View(flow_path)
    signoff = View(signoff_path)
    problems = []
    if flow.cell != signoff.cell:
        problems.append(f"cell {flow.cell} against {signoff.cell}")
    if flow.library_name != signoff.library_name:
        problems.append(f"library {flow.library_name} against {signoff.library_name}")
    for name in flow.header:
        if flow.header[name] != signoff.header[name]:
            problems.append(f"{name} {flow.header[name]} against {signoff.header[name]}")
    for pin in sorted(set(flow.directions) ^ set(signoff.directions)):
        problems.append(f"pin {pin} missing in {'the sign-off set' if pin in flow.directions else 'the flow set'}")
    for pin in sorted(set(flow.directions) & set(signoff.directions)):
        if flow.directions[pin] != signoff.directions[pin]:
            problems.append(f"pin {pin} is {flow.directions[pin]} in one set and {signoff.directions[pin]} in the other")
    for key in sorted(set(flow.arcs) ^ set(signoff.arcs)):
        problems.append(f"arc {describe(key)} missing in {'the sign-off set' if key in flow.arcs else 'the flow set'}")

    rows = []
    for pin in sorted(set(flow.capacitance) | set(signoff.capacitance)):
        if flow.directions.get(pin) != "input":
            continue
        if pin not in flow.capacitance or pin not in signoff.capacitance:
            problems.append(f"pin {pin}: capacitance in one set only")
            continue
        difference = signoff.capacitance[pin] - flow.capacitance[pin]
        rows.append(Row("input capacitance", (pin, "", "capacitance", False), "",
                        [(difference, {})], [(difference, {}, flow.capacitance[pin], signoff.capacitance[pin])]))

    for key in sorted(set(flow.arcs) & set(signoff.arcs)):
        for table in sorted(set(flow.arcs[key]) ^ set(signoff.arcs[key])):
            problems.append(f"arc {describe(key)}: {table} in one set only")
        for table in sorted(set(flow.arcs[key]) & set(signoff.arcs[key])):
            kind, one = flow.arcs[key][table]
            _, other = signoff.arcs[key][table]
            try:
                grid_differences = [(other.at(spot) - one.at(spot), spot) for spot in grid(one, other)]
                box_differences = []
                for spot in operating_box(one, operating):
                    box_differences.append((other.at(spot) - one.at(spot), spot, one.at(spot), other.at(spot)))
            except ViewError as error:
                problems.append(f"arc {describe(key)} {table}: {error}")
                continue
            rows.append(Row(kind, key, table, grid_differences, box_differences))
    if problems:
        raise ViewError(f"{flow_path} against {signoff_path}:\n  " + "\n  ".join(problems))
    return rows


def summarize(corner, rows, limit, listing):
    header = ("kind", "tables", "unit", "sign-off minus flow, grid", "flow optimistic, operating box",
              "worst arc in the box")
    table = []
    over = []
    for kind, sign, unit in KINDS:
        chosen = [row for row in rows if row.kind == kind]
        if not chosen:
            continue
        low = min(d for row in chosen for d, _ in row.grid)
        high = max(d for row in chosen for d, _ in row.grid)
        worst = max(((sign * d, row, spot, flow, signoff) for row in chosen for d, spot, flow, signoff in row.box),
                    key=lambda item: item[0])
        amount, row, spot, flow, signoff = worst
        where = " ".join(filter(None, (describe(row.key), row.table, f"at {point_text(spot)}" if spot else "")))
        table.append((kind, str(len(chosen)), unit, f"{signed(low)} to {signed(high)}", signed(amount), where))
        if unit != LIMITED_UNIT:
            continue
        for row in chosen:
            amount, spot, flow, signoff = max(((sign * d, spot, flow, signoff) for d, spot, flow, signoff in row.box),
                                              key=lambda item: item[0])
            if amount > limit:
                over.append((amount, kind, row, spot, flow, signoff))
    widths = [max(len(item[column]) for item in [header] + table) for column in range(len(header))]
    lines = [f"corner {corner}"]
    for item in [header] + table:
        lines.append("  " + "  ".join(text.ljust(width) for text, width in zip(item, widths)).rstrip())
    over.sort(key=lambda item: -item[0])
    lines.append(f"  tables where the flow set is optimistic by more than {limit:g} ps in the operating box: {len(over)}")
    for amount, kind, row, spot, flow, signoff in over[:listing]:
        lines.append(f"    {signed(amount)}  {kind}  {describe(row.key)} {row.table} at {point_text(spot)}"
                     f"  flow {flow:.2f} sign-off {signoff:.2f}")
    if len(over) > listing:
        lines.append(f"    ... {len(over) - listing} more")
    return lines, over


def read_operating(path):
    """Minimum, median and maximum of the clock slew, input slew and output load at the tiles' pins."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"{path}: missing or empty")
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^FAIL", text, re.M):
        raise ViewError(f"{path}: the top's timing run failed")
    operating = {}
    for quantity, label in OPERATING_LINES.items():
        match = re.search(rf"^{label} \((?:ps|fF)\): min (\S+) median (\S+) max (\S+)$", text, re.M)
        if not match:
            raise ViewError(f"{path}: no line '{label}'")
        try:
            values = [float(value) for value in match.groups()]
        except ValueError:
            raise ViewError(f"{path}: {label} not numbers: {match.group(0)}")
        if not values[0] <= values[1] <= values[2] or values[0] < 0:
            raise ViewError(f"{path}: {label} out of order: {match.group(0)}")
        operating[quantity] = values
    return operating


def corner_report(text):
    corner, _, path = text.partition("=")
    if not corner or not path:
        raise argparse.ArgumentTypeError("give CORNER=REPORT")
    return corner, path


TOP_LINE = re.compile(r"^(worst (?:setup|hold)|(?:setup|hold) at tile \S+) (?:(-?[0-9.]+) ps from (\S+) to (\S+)|untimed)$")


def read_top(path):
    """{line label: (slack or None, startpoint, endpoint)} of one top timing report."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"{path}: missing or empty")
    found = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("FAIL"):
                raise ViewError(f"{path}: {line}")
            match = TOP_LINE.match(line)
            if not match:
                continue
            label, slack, start, end = match.groups()
            if label in found:
                raise ViewError(f"{path}: '{label}' twice")
            found[label] = (float(slack) if slack is not None else None, start, end)
    for check in ("setup", "hold"):
        if f"worst {check}" not in found:
            raise ViewError(f"{path}: no worst {check} line")
        if not any(label.startswith(f"{check} at tile ") and value[0] is not None for label, value in found.items()):
            raise ViewError(f"{path}: no timed {check} path at a tile pin")
    return found


def top_pair(text):
    label, _, paths = text.partition("=")
    flow, _, signoff = paths.partition(",")
    if not label or not flow or not signoff:
        raise argparse.ArgumentTypeError("give LABEL=FLOW_REPORT,SIGNOFF_REPORT")
    return label, flow, signoff


def slack_text(value):
    return "untimed" if value is None else f"{value:.1f}"


def compare_top(pairs):
    """The top's slack with either set, worst overall and at the tiles' pins."""
    summary = [("session", "check", "worst, flow", "worst, sign-off", "change",
                "at tile pins, flow", "at tile pins, sign-off", "change", "pins")]
    details = []
    for label, flow_path, signoff_path in pairs:
        flow = read_top(flow_path)
        signoff = read_top(signoff_path)
        if set(flow) != set(signoff):
            raise ViewError(f"{flow_path} and {signoff_path} report different lines: "
                            f"{sorted(set(flow) ^ set(signoff))}")
        for check in ("setup", "hold"):
            worst = f"worst {check}"
            pins = [name for name in flow if name.startswith(f"{check} at tile ")]
            timed = [name for name in pins if flow[name][0] is not None and signoff[name][0] is not None]
            if len(timed) != len([name for name in pins if flow[name][0] is not None or signoff[name][0] is not None]):
                raise ViewError(f"{label}: a group of tile pins is timed with one set only")
            flow_tile = min(timed, key=lambda name: flow[name][0])
            signoff_tile = min(timed, key=lambda name: signoff[name][0])
            summary.append((label, check, slack_text(flow[worst][0]), slack_text(signoff[worst][0]),
                            f"{signoff[worst][0] - flow[worst][0]:+.1f}",
                            slack_text(flow[flow_tile][0]), slack_text(signoff[signoff_tile][0]),
                            f"{signoff[signoff_tile][0] - flow[flow_tile][0]:+.1f}",
                            signoff_tile.split()[-1]))
            for name in [worst] + sorted(pins):
                one, other = flow[name][0], signoff[name][0]
                change = f"{other - one:+.1f}" if one is not None and other is not None else ""
                path = f"  {signoff[name][1]} -> {signoff[name][2]}" if other is not None else ""
                details.append(f"  {label:<10} {name:<32} {slack_text(one):>8} {slack_text(other):>8} {change:>6}{path}")
    widths = [max(len(row[column]) for row in summary) for column in range(len(summary[0]))]
    lines = ["slack of the top (ps) with the flow set and with the sign-off set"]
    for row in summary:
        lines.append("  " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append("every line: session, path, flow, sign-off, change, and the sign-off set's path")
    lines.extend(details)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", help="folder of the flow's views")
    parser.add_argument("--signoff", help="folder of the views from the sign-off parasitics")
    parser.add_argument("--corners", nargs="+")
    parser.add_argument("--name", default="gce_tile")
    parser.add_argument("--limit", type=float, default=3.0, help="ps of optimism listed table by table")
    parser.add_argument("--listing", type=int, default=12)
    parser.add_argument("--operating", type=corner_report, action="append", default=[],
                        help="CORNER=REPORT, the top's timing report with the flow's views, whose slews and "
                             "loads at the tiles' pins give the operating box of that corner")
    parser.add_argument("--top", type=top_pair, nargs="+",
                        help="LABEL=FLOW_REPORT,SIGNOFF_REPORT: compare the top's timing reports instead")
    options = parser.parse_args()

    if options.top:
        try:
            print("\n".join(compare_top(options.top)))
        except (ViewError, OSError) as error:
            print(f"FAIL {error}")
            return 1
        print(f"TOP TIMING COMPARED ({len(options.top)} sessions with each set)")
        return 0
    if not (options.flow and options.signoff and options.corners):
        parser.error("give --flow, --signoff and --corners, or --top")

    reports = dict(options.operating)
    total = 0
    try:
        for corner in options.corners:
            if corner not in reports:
                raise ViewError(f"no operating report for corner {corner}")
            operating = read_operating(reports[corner])
            flow_path = os.path.join(options.flow, f"{options.name}_{corner}.lib")
            signoff_path = os.path.join(options.signoff, f"{options.name}_{corner}.lib")
            rows = compare_corner(flow_path, signoff_path, operating)
            lines, over = summarize(corner, rows, options.limit, options.listing)
            print(f"flow {flow_path}")
            print(f"sign-off {signoff_path}")
            print(f"operating box from {reports[corner]}: "
                  + ", ".join(f"{OPERATING_LINES[quantity]} {'/'.join(f'{value:g}' for value in values)}"
                              for quantity, values in operating.items()))
            print("\n".join(lines))
            print()
            total += len(over)
    except (ViewError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    print("differences are sign-off minus flow; the box takes the minimum, median and maximum of each variable")
    print(f"VIEWS COMPARED ({' '.join(options.corners)}): {total} tables optimistic by more than {options.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
