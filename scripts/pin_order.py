#!/usr/bin/env python3
import argparse
import csv
import re
import sys


class LefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF ABSTRACT
# Only the statements that OpenROAD's abstract writer uses are read, and any other line is
# an error, so that a shape is never dropped unseen.
def read_lef(path):
    macros = {}
    macro = None
    pin = None
    shapes = None
    layer = None
    section = "top"
    with open(path) as lef:
        lines = lef.readlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]

        def fail(reason="unparsed line"):
            raise LefError(f"{path}:{number}: {reason}: {line.strip()}")

        if section == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and words[-1] == ";":
                continue
            if keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
                section = "macro"
                continue
            if words == ["UNITS"]:
                section = "units"
                continue
            if words == ["END", "LIBRARY"]:
                section = "end"
                continue
            fail()
        elif section == "units":
            if words == ["END", "UNITS"]:
                section = "top"
                continue
            if words[-1] != ";":
                fail()
        elif section == "macro":
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") and words[-1] == ";":
                continue
            if keyword == "SIZE":
                match = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", " ".join(words))
                if not match:
                    fail()
                macro["size"] = (float(match.group(1)), float(match.group(2)))
                continue
            if keyword == "ORIGIN":
                match = re.fullmatch(r"ORIGIN (\S+) (\S+) ;", " ".join(words))
                if not match:
                    fail()
                macro["origin"] = (float(match.group(1)), float(match.group(2)))
                continue
            if keyword == "PIN" and len(words) == 2:
                name = unescape(words[1])
                if name in macro["pins"]:
                    fail("pin defined twice")
                pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][name] = pin
                section = "pin"
                continue
            if words == ["OBS"]:
                section = "obs"
                continue
            if words == ["END", macro["name"]]:
                section = "top"
                continue
            fail()
        elif section == "pin":
            if keyword == "DIRECTION" and words[-1] == ";":
                pin["direction"] = " ".join(words[1:-1])
                continue
            if keyword == "USE" and len(words) == 3:
                pin["use"] = words[1]
                continue
            if (keyword == "SHAPE" or keyword.startswith("ANTENNA")) and words[-1] == ";":
                continue
            if words == ["PORT"]:
                section = "port"
                layer = None
                continue
            if keyword == "END" and len(words) == 2 and unescape(words[1]) == pin["name"]:
                section = "macro"
                continue
            fail()
        elif section in ("port", "obs"):
            if keyword == "LAYER" and words[-1] == ";":
                layer = words[1]
                continue
            if keyword == "CLASS" and words[-1] == ";":
                continue
            if keyword in ("RECT", "POLYGON") and words[-1] == ";":
                if layer is None:
                    fail("shape before any LAYER")
                try:
                    values = [float(word) for word in words[1:-1] if word != "MASK"]
                except ValueError:
                    fail()
                if keyword == "RECT" and len(values) != 4 or len(values) < 4 or len(values) % 2:
                    fail()
                xs = values[0::2]
                ys = values[1::2]
                if section == "port":
                    pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                continue
            if words == ["END"]:
                section = "pin" if section == "port" else "macro"
                continue
            fail()
        else:
            fail("text after END LIBRARY")
    if section != "end":
        raise LefError(f"{path}: ends inside {section} section, without END LIBRARY")
    return macros


def read_macro(path):
    macros = read_lef(path)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected exactly one")
    macro = next(iter(macros.values()))
    if macro["size"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    return macro


# PIN ORDER
# Each signal pin is placed on the edge that its shape touches. Pins are counted from the
# southwest along every edge: west to east on the south and north edges, south to north on
# the west and east edges, starting at 1.
def pin_order(macro):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    rows = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise LefError(f"pin {name} has no shape")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        x1, x2 = x1 + origin_x, x2 + origin_x
        y1, y2 = y1 + origin_y, y2 + origin_y
        gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > 1e-3:
            raise LefError(f"pin {name} does not touch an edge ({gaps[edge]:.3f} um from the {edge} edge)")
        rows.append({"pin": name, "edge": edge, "layer": layer,
                     "x": round((x1 + x2) / 2, 3), "y": round((y1 + y2) / 2, 3)})

    for edge in ("north", "south", "east", "west"):
        along = "x" if edge in ("north", "south") else "y"
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["pin"]))
        for order, row in enumerate(on_edge, 1):
            row["order"] = order
    edges = ("north", "east", "south", "west")
    return sorted(rows, key=lambda row: (edges.index(row["edge"]), row["order"]))


FIELDS = ["pin", "edge", "order", "layer", "x_um", "y_um"]


def write_csv(rows, path):
    with open(path, "w", newline="") as output:
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(FIELDS)
        for row in rows:
            writer.writerow([row["pin"], row["edge"], row["order"], row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}"])


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a block from its LEF abstract.")
    parser.add_argument("lef")
    parser.add_argument("-o", "--output", required=True, help="CSV file to write")
    args = parser.parse_args()
    try:
        macro = read_macro(args.lef)
        rows = pin_order(macro)
    except (OSError, LefError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1
    if not rows:
        print(f"pin_order: {args.lef} has no signal pins", file=sys.stderr)
        return 1
    write_csv(rows, args.output)
    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in ("north", "east", "south", "west")}
    print(f"pin_order: {len(rows)} pins of {macro['name']} in {args.output} "
          + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
