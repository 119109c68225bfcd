#!/usr/bin/env python3
# ============================================================================
# view_arcs.py : measured check arcs into a Liberty view
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_merge import LibertyError, numbers, parse  # noqa: E402

SETUP_TYPES = {"setup_rising", "setup_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling"}
UNMEASURED_CHECKS = {"recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
                     "skew_rising", "skew_falling", "nochange_high_high", "nochange_high_low",
                     "nochange_low_high", "nochange_low_low", "non_seq_setup_rising",
                     "non_seq_setup_falling", "non_seq_hold_rising", "non_seq_hold_falling"}
CLOCK_VARIABLE = "related_pin_transition"
DATA_VARIABLES = {"constrained_pin_transition", "input_net_transition"}


# ------------------------------------------------------------ tables
def templates(library):
    found = {}
    for node in library.children:
        if node.kind == "group" and node.name == "lu_table_template":
            found[node.arguments[0]] = node
    return found


def index_values(node, name):
    for child in node.children:
        if child.kind == "complex" and child.name == name:
            return numbers(child)
    return None


def check_tables(library):
    """Every setup and hold table of the cell: pin, related pin, type, data
    edge, clock and data index values, whether rows follow the clock, and
    the values node."""
    known = templates(library)
    tables = []
    for cell in library.children:
        if cell.kind != "group" or cell.name != "cell":
            continue
        for pin in cell.children:
            if pin.kind != "group" or pin.name not in ("pin", "bus"):
                continue
            pins = [pin] if pin.name == "pin" else [node for node in pin.children
                                                     if node.kind == "group" and node.name == "pin"]
            for member in pins:
                name = member.arguments[0].strip('"')
                for timing in member.children:
                    if timing.kind != "group" or timing.name != "timing":
                        continue
                    kind = timing.attribute("timing_type") or "combinational"
                    if kind in UNMEASURED_CHECKS:
                        raise LibertyError(f"pin {name}: {kind} arcs are not measured")
                    if kind not in SETUP_TYPES | HOLD_TYPES:
                        continue
                    related = timing.attribute("related_pin")
                    for table in timing.children:
                        if table.kind != "group" or table.name not in ("rise_constraint", "fall_constraint"):
                            continue
                        tables.append(describe(name, related, kind, table, known))
    return tables


def describe(pin, related, kind, table, known):
    template = known.get(table.arguments[0])
    if template is None:
        raise LibertyError(f"pin {pin} {kind}: template {table.arguments[0]} not found")
    variables = [template.attribute(f"variable_{number}") for number in (1, 2)]
    indexes = [index_values(table, f"index_{number}") or index_values(template, f"index_{number}")
               for number in (1, 2)]
    values = [child for child in table.children if child.kind == "complex" and child.name == "values"]
    if len(values) != 1:
        raise LibertyError(f"pin {pin} {kind}: table without values")
    clock = data = None
    rows_follow_clock = None
    for number, variable in enumerate(variables):
        if variable is None:
            continue
        if variable == CLOCK_VARIABLE:
            clock = indexes[number]
        elif variable in DATA_VARIABLES:
            data = indexes[number]
        else:
            raise LibertyError(f"pin {pin} {kind}: index variable {variable} is not a transition")
        if number == 0:
            rows_follow_clock = variable == CLOCK_VARIABLE
    if data is None:
        raise LibertyError(f"pin {pin} {kind}: table has no data transition index")
    return {"pin": pin, "related": related, "kind": kind,
            "edge": "rise" if table.name == "rise_constraint" else "fall",
            "clock": clock or [], "data": data, "rows_follow_clock": rows_follow_clock,
            "node": values[0]}


def table_key(table):
    return (table["pin"], table["kind"], table["edge"])


# ------------------------------------------------------------ list
def list_tables(arguments):
    library = parse(Path(arguments.model).read_text(), arguments.model)
    tables = check_tables(library)
    if not tables:
        print(f"view_arcs: FAIL, {arguments.model} holds no setup or hold table")
        return 1
    lines = []
    for table in tables:
        clock = ",".join(f"{value:g}" for value in table["clock"]) or "-"
        data = ",".join(f"{value:g}" for value in table["data"])
        lines.append(f"table {table['pin']} {table['related']} {table['kind']} {table['edge']} {clock} {data}\n")
    Path(arguments.output).write_text("".join(lines))
    return 0


def lower_values(statement, amount):
    """A values statement with every number lowered, in the writer's two
    decimals."""
    head, _, rest = statement.partition("(")
    body = re.sub(r"-?\d+(\.\d*)?(e-?\d+)?", lambda found: f"{float(found.group(0)) - amount:.2f}", rest)
    return f"{head}({body}"


# ------------------------------------------------------------ merge
def read_measured(path):
    measured = {}
    guard = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["guard", "clock_to_output_early"] and len(words) == 3 and guard is None:
            guard = float(words[2])
            continue
        if words[0] != "arc" or len(words) != 7:
            raise LibertyError(f"{path} line {number}: not read: {line}")
        key = (words[1], words[2], words[3])
        measured.setdefault(key, {})[(int(words[4]), int(words[5]))] = float(words[6])
    if guard is None:
        raise LibertyError(f"{path}: no clock-to-output guard")
    return measured, guard


# ------------------------------------------------------------ clock to output
def table_points(table, known):
    """Values of a delay table by its index pair."""
    template = known.get(table.arguments[0])
    if template is None:
        raise LibertyError(f"template {table.arguments[0]} not found")
    indexes = [index_values(table, f"index_{number}") or index_values(template, f"index_{number}")
               for number in (1, 2)]
    values = [child for child in table.children if child.kind == "complex" and child.name == "values"]
    if len(values) != 1 or None in indexes:
        raise LibertyError(f"table {table.arguments[0]} without values or indexes")
    flat = numbers(values[0])
    if len(flat) != len(indexes[0]) * len(indexes[1]):
        raise LibertyError(f"table {table.arguments[0]}: {len(flat)} values")
    return {(first, second): flat[row * len(indexes[1]) + column]
            for row, first in enumerate(indexes[0]) for column, second in enumerate(indexes[1])}, values[0]


def early_output_tables(library):
    """The cell_rise and cell_fall tables of the early clock-to-output arc
    of every output pin. The writer gives each output one early and one
    late arc from the clock; the early arc must lie at or below the late
    one at every index point the two share, or it is not taken."""
    known = templates(library)
    found = []
    for cell in library.children:
        if cell.kind != "group" or cell.name != "cell":
            continue
        for pin in cell.children:
            if pin.kind != "group" or pin.name not in ("pin", "bus"):
                continue
            pins = [pin] if pin.name == "pin" else [node for node in pin.children
                                                     if node.kind == "group" and node.name == "pin"]
            for member in pins:
                name = member.arguments[0].strip('"')
                arcs = {}
                for timing in member.children:
                    if timing.kind != "group" or timing.name != "timing":
                        continue
                    kind = timing.attribute("timing_type")
                    if kind in ("rising_edge", "falling_edge"):
                        arcs.setdefault((timing.attribute("related_pin"), kind), []).append(timing)
                for (related, kind), timings in sorted(arcs.items()):
                    if len(timings) != 2:
                        raise LibertyError(f"pin {name} {kind} from {related}: {len(timings)} arcs, "
                                           f"not one early and one late")
                    tables = [{table.name: table_points(table, known) for table in timing.children
                               if table.kind == "group" and table.name in ("cell_rise", "cell_fall")}
                              for timing in timings]
                    if any(set(side) != {"cell_rise", "cell_fall"} for side in tables):
                        raise LibertyError(f"pin {name} {kind} from {related}: no cell_rise and cell_fall")
                    orders = set()
                    for edge in ("cell_rise", "cell_fall"):
                        first, second = tables[0][edge][0], tables[1][edge][0]
                        shared = set(first) & set(second)
                        if not shared:
                            raise LibertyError(f"pin {name} {kind} {edge}: the two arcs share no index point")
                        if all(first[point] <= second[point] for point in shared):
                            orders.add(0)
                        elif all(second[point] <= first[point] for point in shared):
                            orders.add(1)
                        else:
                            raise LibertyError(f"pin {name} {kind} {edge}: neither arc lies below the other")
                    if len(orders) != 1:
                        raise LibertyError(f"pin {name} {kind} from {related}: early arc differs by edge")
                    early = tables[orders.pop()]
                    found += [(name, early[edge][1]) for edge in ("cell_rise", "cell_fall")]
    return found


def merge(arguments):
    text = Path(arguments.model).read_text()
    library = parse(text, arguments.model)
    tables = check_tables(library)
    measured, guard = read_measured(arguments.arcs)
    keys = {table_key(table) for table in tables}
    extra = sorted(set(measured) - keys)
    if extra:
        raise LibertyError(f"measured arcs without a table in the model: {extra[:5]}")

    edits = [(table["node"], table) for table in tables]
    edits += [(node, None) for _, node in early_output_tables(library)]
    pieces = []
    position = 0
    changes = {}
    for node, table in sorted(edits, key=lambda edit: edit[0].start):
        if table is None:
            old = numbers(node)
            changes.setdefault("clock_to_output_early", []).extend([-guard] * len(old))
            pieces.append(text[position:node.start])
            pieces.append(lower_values(text[node.start:node.end], guard))
            position = node.end
            continue
        values = measured.get(table_key(table))
        if values is None:
            raise LibertyError(f"pin {table['pin']} {table['kind']} {table['edge']}: not measured")
        clock_count = max(len(table["clock"]), 1)
        rows = []
        for first in range(clock_count if table["rows_follow_clock"] else len(table["data"])):
            row = []
            for second in range(len(table["data"]) if table["rows_follow_clock"] else clock_count):
                clock, data = (first, second) if table["rows_follow_clock"] else (second, first)
                if (clock, data) not in values:
                    raise LibertyError(f"pin {table['pin']} {table['kind']} {table['edge']}: "
                                       f"no value at clock index {clock}, data index {data}")
                row.append(values[(clock, data)])
            rows.append(row)
        old = numbers(table["node"])
        new = [value for row in rows for value in row]
        if len(old) != len(new):
            raise LibertyError(f"pin {table['pin']} {table['kind']}: {len(old)} values, {len(new)} measured")
        changes.setdefault(table["kind"], []).extend(b - a for a, b in zip(old, new))
        body = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)
        pieces.append(text[position:table["node"].start])
        pieces.append(f"values({body});")
        position = table["node"].end
    pieces.append(text[position:])
    merged = "".join(pieces)

    note = ("/* Setup and hold tables are measured on the timer's own path ends in the session that "
            f"wrote this model, by flow/common/view_arcs.py, with a clock guard of {guard:.2f} ps on the "
            "setup arcs and off the early clock-to-output arcs. */")
    header, newline, rest = merged.partition("\n")
    merged = header + newline + note + "\n" + rest if header.startswith("/*") else note + "\n" + merged
    Path(arguments.output).write_text(merged)

    print(f"view_arcs: {Path(arguments.output).name}, {len(tables)} setup and hold tables measured")
    for kind in sorted(changes):
        values = changes[kind]
        print(f"view_arcs:   {kind:<16} {len(values):6d} entries, measured minus written "
              f"{min(values):+8.2f} to {max(values):+8.2f}")
    return 0


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="measured setup and hold tables of a Liberty view")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="the setup and hold tables to measure")
    listing.add_argument("--model", required=True)
    listing.add_argument("--output", required=True)
    merging = commands.add_parser("merge", help="measured values into the tables")
    merging.add_argument("--model", required=True)
    merging.add_argument("--arcs", required=True, help="measured values, one per line")
    merging.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        return list_tables(arguments) if arguments.command == "list" else merge(arguments)
    except LibertyError as error:
        print(f"view_arcs: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
