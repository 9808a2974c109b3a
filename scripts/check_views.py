#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from pin_order import FIELDS, LefError, read_macro


class LibertyError(Exception):
    pass


# LIBERTY
# A small reader of the whole syntax: groups, simple and complex attributes. Anything else
# is an error with its line.
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokenize(path, text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            # Quoted text is marked, so that a quoted bracket is never taken for one.
            quoted = token.startswith('"')
            tokens.append((token[1:-1] if quoted else token, line, quoted))
        line += token.count("\n")
        position = match.end()
    return tokens


def is_mark(token, marks):
    return not token[2] and token[0] in marks


def parse_group(path, tokens, index):
    """Reads the statements of a group from index up to its closing brace."""
    statements = []
    while True:
        if index >= len(tokens):
            raise LibertyError(f"{path}: ends inside a group")
        name, line, _ = tokens[index]
        if is_mark(tokens[index], "}"):
            return statements, index + 1
        if index + 1 >= len(tokens):
            raise LibertyError(f"{path}:{line}: ends after {name}")
        mark, _, quoted = tokens[index + 1]
        if quoted:
            raise LibertyError(f"{path}:{line}: unparsed statement {name}")
        if mark == ":":
            # OpenSTA's model writer leaves the semicolon off the cell area, so a simple
            # attribute also ends with its line.
            end = index + 2
            while end < len(tokens) and not is_mark(tokens[end], ";") and tokens[end][1] == line:
                if is_mark(tokens[end], "{}()"):
                    raise LibertyError(f"{path}:{tokens[end][1]}: unparsed attribute {name}")
                end += 1
            if end == index + 2:
                raise LibertyError(f"{path}:{line}: attribute {name} has no value")
            value = " ".join(token[0] for token in tokens[index + 2:end])
            statements.append(("attribute", name, value, line))
            index = end + 1 if end < len(tokens) and is_mark(tokens[end], ";") else end
        elif mark == "(":
            end = index + 2
            while end < len(tokens) and not is_mark(tokens[end], ")"):
                if is_mark(tokens[end], "{}(;"):
                    raise LibertyError(f"{path}:{tokens[end][1]}: unparsed arguments of {name}")
                end += 1
            arguments = [token[0] for token in tokens[index + 2:end] if not is_mark(token, ",")]
            after = tokens[end + 1] if end + 1 < len(tokens) else ("", 0, True)
            if is_mark(after, "{"):
                body, index = parse_group(path, tokens, end + 2)
                statements.append(("group", name, arguments, body, line))
            elif is_mark(after, ";"):
                statements.append(("complex", name, arguments, line))
                index = end + 2
            else:
                raise LibertyError(f"{path}:{line}: unparsed statement {name}")
        else:
            raise LibertyError(f"{path}:{line}: unparsed statement {name} {mark}")


def read_liberty(path):
    with open(path) as liberty:
        text = liberty.read()
    tokens = tokenize(path, text)
    if len(tokens) < 5 or tokens[0][0] != "library" or tokens[1][0] != "(":
        raise LibertyError(f"{path}: does not start with a library group")
    statements, index = parse_group(path, tokens + [("}", 0, False)], 0)
    if index != len(tokens) + 1 or len(statements) != 1:
        raise LibertyError(f"{path}: text after the library group")
    return statements[0]


def attributes(body):
    return {statement[1]: statement[2] for statement in body if statement[0] == "attribute"}


def groups(body, kind):
    return [statement for statement in body if statement[0] == "group" and statement[1] == kind]


# Pins of the one cell, with buses expanded through their types.
def liberty_cell(path):
    library = read_liberty(path)
    bus_types = {}
    for _, _, arguments, body, _ in groups(library[3], "type"):
        values = attributes(body)
        try:
            first, last = int(values["bit_from"]), int(values["bit_to"])
        except (KeyError, ValueError):
            raise LibertyError(f"{path}: type {arguments} has no bit_from or bit_to")
        bus_types[arguments[0]] = (first, last)
    cells = groups(library[3], "cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, expected exactly one")
    _, _, arguments, body, _ = cells[0]
    cell = {"name": arguments[0], "area": attributes(body).get("area"), "pins": {}, "supplies": {}}
    for _, _, arguments, pg_body, line in groups(body, "pg_pin"):
        cell["supplies"][arguments[0]] = attributes(pg_body).get("pg_type")

    def add_pin(name, direction, line):
        if direction not in ("input", "output", "inout", "internal"):
            raise LibertyError(f"{path}:{line}: pin {name} has direction {direction!r}")
        if name in cell["pins"]:
            raise LibertyError(f"{path}:{line}: pin {name} defined twice")
        cell["pins"][name] = direction

    for _, _, arguments, pin_body, line in groups(body, "pin"):
        for name in arguments:
            add_pin(name, attributes(pin_body).get("direction"), line)
    for _, _, arguments, bus_body, line in groups(body, "bus"):
        values = attributes(bus_body)
        if values.get("bus_type") not in bus_types:
            raise LibertyError(f"{path}:{line}: bus {arguments[0]} has an unknown bus_type")
        first, last = bus_types[values["bus_type"]]
        step = 1 if last >= first else -1
        bits = {f"{arguments[0]}[{bit}]" for bit in range(first, last + step, step)}
        for bit in sorted(bits):
            add_pin(bit, values.get("direction"), line)
        for _, _, bit_names, bit_body, bit_line in groups(bus_body, "pin"):
            direction = attributes(bit_body).get("direction")
            for bit in bit_names:
                if bit not in bits:
                    raise LibertyError(f"{path}:{bit_line}: pin {bit} is not a bit of bus {arguments[0]}")
                if direction is not None and direction != cell["pins"][bit]:
                    raise LibertyError(f"{path}:{bit_line}: pin {bit} differs from its bus in direction")
    if groups(body, "bundle"):
        raise LibertyError(f"{path}: bundles are not read")
    return cell


# PIN ORDER CSV
def read_pin_order(path):
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    if not rows or rows[0] != FIELDS:
        raise ValueError(f"{path}: the header is not {','.join(FIELDS)}")
    entries = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(FIELDS):
            raise ValueError(f"{path}:{number}: {len(row)} fields, expected {len(FIELDS)}")
        name, edge, order, layer, x, y = row
        if edge not in ("north", "south", "east", "west"):
            raise ValueError(f"{path}:{number}: unknown edge {edge}")
        try:
            entry = {"edge": edge, "order": int(order), "layer": layer, "x": float(x), "y": float(y)}
        except ValueError:
            raise ValueError(f"{path}:{number}: order, x or y is not a number")
        if name in entries:
            raise ValueError(f"{path}:{number}: pin {name} listed twice")
        entries[name] = entry
    if not entries:
        raise ValueError(f"{path}: no pins")
    return entries


def lef_direction(direction):
    if direction is None:
        return None
    return {"INPUT": "input", "OUTPUT": "output", "OUTPUT TRISTATE": "output", "INOUT": "inout",
            "FEEDTHRU": "inout"}.get(direction, direction)


def main():
    parser = argparse.ArgumentParser(description="Check that the LEF abstract, Liberty models and pin order agree.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--pins", required=True, help="pin order CSV")
    args = parser.parse_args()

    try:
        macro = read_macro(args.lef)
        cells = {path: liberty_cell(path) for path in args.liberty}
        order = read_pin_order(args.pins)
    except (OSError, LefError, LibertyError, ValueError) as error:
        print(f"check_views: {error}")
        print("CHECK VIEWS FAIL: an input is missing or could not be read")
        return 1

    problems = []

    def problem(text):
        problems.append(text)
        print(f"FAIL {text}")

    # LEF AGAINST LIBERTY
    lef_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[pin["use"]]
                for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        problem(f"{args.lef} has no power or ground pin")
    for name, pin in sorted(lef_pins.items()):
        if lef_direction(pin["direction"]) not in ("input", "output", "inout"):
            problem(f"{args.lef}: pin {name} has direction {pin['direction']}")
    width, height = macro["size"]
    for path, cell in cells.items():
        if cell["name"] != macro["name"]:
            problem(f"{path}: cell {cell['name']}, but the LEF macro is {macro['name']}")
        if cell["supplies"] != supplies:
            problem(f"{path} has the supply pins {cell['supplies']}, {args.lef} has {supplies}")
        liberty_pins = set(cell["pins"])
        for name in sorted(set(lef_pins) - liberty_pins):
            problem(f"pin {name} is in {args.lef} but not in {path}")
        for name in sorted(liberty_pins - set(lef_pins)):
            problem(f"pin {name} is in {path} but not in {args.lef}")
        for name in sorted(liberty_pins & set(lef_pins)):
            if cell["pins"][name] != lef_direction(lef_pins[name]["direction"]):
                problem(f"pin {name} is {lef_pins[name]['direction']} in {args.lef} but {cell['pins'][name]} in {path}")
        if cell["area"] is None:
            problem(f"{path} has no cell area")
        else:
            try:
                area = float(cell["area"])
            except ValueError:
                area = None
            if area is None or abs(area - width * height) > 1e-6 * width * height + 0.01:
                problem(f"{path}: area {cell['area']} against LEF SIZE {width} x {height} = {width * height:.4f} um2")

    # LIBERTY AGAINST LIBERTY
    first_path = args.liberty[0]
    for path in args.liberty[1:]:
        for kind in ("pins", "supplies"):
            changed = set(cells[path][kind].items()) ^ set(cells[first_path][kind].items())
            if changed:
                names = sorted({name for name, _ in changed})
                problem(f"{path} and {first_path} differ in {len(names)} {kind}, first {names[0]}")

    # PIN ORDER AGAINST LEF
    for name in sorted(set(lef_pins) - set(order)):
        problem(f"pin {name} is in {args.lef} but not in {args.pins}")
    for name in sorted(set(order) - set(lef_pins)):
        problem(f"pin {name} is in {args.pins} but not among the signal pins of {args.lef}")
    origin_x, origin_y = macro["origin"]
    for name in sorted(set(order) & set(lef_pins)):
        entry = order[name]
        inside = [shape for shape in lef_pins[name]["shapes"]
                  if shape[0] == entry["layer"]
                  and shape[1] + origin_x <= entry["x"] <= shape[3] + origin_x
                  and shape[2] + origin_y <= entry["y"] <= shape[4] + origin_y]
        if not inside:
            problem(f"pin {name} at ({entry['x']}, {entry['y']}) on {entry['layer']} is outside its LEF shapes")
        gaps = {"west": entry["x"], "east": width - entry["x"], "south": entry["y"], "north": height - entry["y"]}
        if min(gaps, key=gaps.get) != entry["edge"]:
            problem(f"pin {name} is listed on the {entry['edge']} edge but lies nearest the {min(gaps, key=gaps.get)} edge")
    for edge in ("north", "south", "east", "west"):
        along = "x" if edge in ("north", "south") else "y"
        listed = sorted((entry["order"], entry[along], name) for name, entry in order.items() if entry["edge"] == edge)
        if [item[0] for item in listed] != list(range(1, len(listed) + 1)):
            problem(f"the {edge} edge's order in {args.pins} is not 1 to {len(listed)}")
        elif [item[1] for item in listed] != sorted(item[1] for item in listed):
            problem(f"the {edge} edge's order in {args.pins} does not follow the pin positions")

    summary = (f"{len(lef_pins)} signal pins and {len(supplies)} supply pins in {args.lef}, "
               f"{len(cells)} Liberty models, {len(order)} rows in {args.pins}")
    if problems:
        print(f"CHECK VIEWS FAIL: {len(problems)} mismatches; {summary}")
        return 1
    print(f"CHECK VIEWS PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
