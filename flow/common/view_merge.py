#!/usr/bin/env python3
# ============================================================================
# view_merge.py : derated check arcs into a plain Liberty view
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Timing groups that constrain a pin. The level above derates a view's
# delay arcs as it derates its own cells, but takes these as written.
CHECK_TYPES = re.compile(r"^(setup|hold|recovery|removal|skew|nochange_high|nochange_low|"
                         r"non_seq_setup|non_seq_hold)_(rising|falling)$|^(min_pulse_width|minimum_period)$")
DELAY_TYPES = re.compile(r"^(combinational(_rise|_fall)?|rising_edge|falling_edge|preset|clear|"
                         r"three_state_(enable|disable)(_rise|_fall)?|(min|max)_clock_tree_path)$")

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class LibertyError(Exception):
    pass


# ------------------------------------------------------------ reading
def tokens(text, name):
    """Tokens with their offsets, without blanks, comments and line joins."""
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{name} line {line}: not read: {text[position:position + 40]!r}")
        value = match.group(0)
        if not (value.isspace() or value.startswith("/*") or value == "\\\n"):
            found.append((value, match.start(), match.end()))
        position = match.end()
    return found


class Node:
    def __init__(self, kind, name, arguments, start):
        self.kind = kind            # group, simple or complex
        self.name = name
        self.arguments = arguments  # tuple of token texts
        self.children = []
        self.start = start
        self.end = start

    def attribute(self, name):
        for child in self.children:
            if child.kind == "simple" and child.name == name:
                return child.arguments[0].strip('"') if child.arguments else ""
        return None


def parse(text, name):
    stream = tokens(text, name)
    position = 0

    def fail(message):
        offset = stream[min(position, len(stream) - 1)][1] if stream else 0
        raise LibertyError(f"{name} line {text.count(chr(10), 0, offset) + 1}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            fail("unexpected end of file")
        value = stream[position]
        if expected is not None and value[0] != expected:
            fail(f"expected {expected!r}, found {value[0]!r}")
        position += 1
        return value

    def statements(closing):
        nodes = []
        while position < len(stream) and stream[position][0] != "}":
            word, start, _ = take()
            if word in "(){}:;,":
                fail(f"statement starts with {word!r}")
            if stream[position][0] == ":":
                take(":")
                values = []
                while stream[position][0] != ";":
                    values.append(take()[0])
                node = Node("simple", word, tuple(values), start)
                node.end = take(";")[2]
            else:
                take("(")
                values = []
                while stream[position][0] != ")":
                    value = take()[0]
                    if value != ",":
                        values.append(value)
                end = take(")")[2]
                if position < len(stream) and stream[position][0] == "{":
                    take("{")
                    node = Node("group", word, tuple(values), start)
                    node.children = statements(True)
                    node.end = take("}")[2]
                else:
                    node = Node("complex", word, tuple(values), start)
                    node.end = take(";")[2] if position < len(stream) and stream[position][0] == ";" else end
            nodes.append(node)
        if not closing and position < len(stream):
            fail("unmatched '}'")
        return nodes

    nodes = statements(False)
    libraries = [node for node in nodes if node.kind == "group" and node.name == "library"]
    if len(libraries) != 1 or len(nodes) != 1:
        raise LibertyError(f"{name}: expected one library group, found {len(nodes)} statements")
    return libraries[0]


# ------------------------------------------------------------ comparing
def compare(plain, derated, path, inside_timing, replacements, differences):
    """Walks both trees together. Outside timing groups every statement must
    be equal; inside them only the values of tables may differ."""
    here = f"{path}/{plain.name}({','.join(plain.arguments)})"
    if (plain.kind, plain.name) != (derated.kind, derated.name):
        raise LibertyError(f"{here}: {derated.kind} {derated.name} in the derated model")
    if plain.kind == "complex" and plain.name == "values" and inside_timing:
        if len(plain.arguments) != len(derated.arguments):
            raise LibertyError(f"{here}: table sizes differ")
        return
    if plain.arguments != derated.arguments:
        raise LibertyError(f"{here}: {' '.join(derated.arguments)} in the derated model")
    if len(plain.children) != len(derated.children):
        raise LibertyError(f"{here}: {len(plain.children)} statements, {len(derated.children)} "
                           f"in the derated model")
    timing = plain.kind == "group" and plain.name == "timing"
    for first, second in zip(plain.children, derated.children):
        compare(first, second, here, inside_timing or timing, replacements, differences)
    if not timing:
        return
    kind = plain.attribute("timing_type") or "combinational"
    if CHECK_TYPES.match(kind):
        replacements.append((plain, derated))
        differences.setdefault(kind, []).extend(table_differences(plain, derated))
    elif not DELAY_TYPES.match(kind):
        raise LibertyError(f"{here}: timing_type {kind} is neither a check nor a delay")


def numbers(node):
    found = []
    for argument in node.arguments:
        found += [float(value) for value in argument.strip('"').split(",") if value.strip()]
    return found


def table_differences(plain, derated):
    changes = []
    for first, second in zip(plain.children, derated.children):
        if first.kind == "group":
            changes += table_differences(first, second)
        elif first.kind == "complex" and first.name == "values":
            changes += [b - a for a, b in zip(numbers(first), numbers(second))]
    return changes


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="check arcs of a derated view into the plain one")
    parser.add_argument("--plain", required=True, help="model written without derates")
    parser.add_argument("--derated", required=True, help="model written with the mode's derates")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    plain_text = Path(arguments.plain).read_text()
    derated_text = Path(arguments.derated).read_text()
    try:
        plain = parse(plain_text, arguments.plain)
        derated = parse(derated_text, arguments.derated)
        replacements = []
        differences = {}
        compare(plain, derated, "", False, replacements, differences)
    except LibertyError as error:
        print(f"view_merge: FAIL, {error}")
        return 1
    if not replacements:
        print("view_merge: FAIL, the models hold no check arc")
        return 1
    changed = [kind for kind, changes in differences.items() if any(abs(c) > 0 for c in changes)]
    if not changed:
        print("view_merge: FAIL, the derated model's check arcs equal the plain model's, "
              "so no derate was read")
        return 1

    # Each check group of the plain text is replaced by its derated twin.
    pieces = []
    position = 0
    for first, second in sorted(replacements, key=lambda pair: pair[0].start):
        pieces.append(plain_text[position:first.start])
        pieces.append(derated_text[second.start:second.end])
        position = first.end
    pieces.append(plain_text[position:])
    merged = "".join(pieces)
    header, newline, rest = merged.partition("\n")
    note = ("/* Check arcs (setup, hold, recovery, removal, pulse width, period) are taken from a "
            "model written with the mode's derates, by flow/common/view_merge.py. */")
    if header.startswith("/*"):
        merged = header + newline + note + "\n" + rest
    else:
        merged = note + "\n" + merged
    Path(arguments.output).write_text(merged)

    print(f"view_merge: {Path(arguments.output).name}, {len(replacements)} check arcs from the derated model")
    for kind in sorted(differences):
        changes = differences[kind]
        if changes:
            print(f"view_merge:   {kind:<16} {len(changes):6d} entries, change {min(changes):+8.2f} "
                  f"to {max(changes):+8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
