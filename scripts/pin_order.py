#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py: pin order document from the routed DEFs
# ----------------------------------------------------------------------------
import argparse
import hashlib
import re
import sys

SIDES = ("west", "east", "north", "south")

# Neighbours by side: name, the pins' phrase in the text, and their ports
NEIGHBOURS = {
    "west":  [("equalizer", "pins that face the equalizer", r"eq_|err_")],
    "east":  [("LDPC decoder", "pins that face the LDPC decoder", r"dec_llr_|dec_bit_")],
    "north": [("PCS", "pins that face the PCS", r"pcs_")],
    "south": [("control bus", "pins of the AXI4-Lite control bus", r"s_axi_"),
              ("test", "scan pins", r"scan_"),
              ("clocking", "clock and reset pins", r"(clk|aclk|rst_n|aresetn)$")],
}

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}

ALONG = {"west": "bottom to top", "east": "bottom to top", "north": "left to right", "south": "left to right"}

ORIENTS = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),  "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"FAIL pin order: {message}")
    sys.exit(1)


# ============================================================================
# DEF reading
# ============================================================================

def read_def(path):
    with open(path, "rb") as design:
        data = design.read()
    text = re.sub(r"(?m)^\s*#.*$", "", data.decode())
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    corners = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            fail(f"{path}: cannot read the pin statement '{' '.join(tokens[:6])}'")
        pin = read_pin(path, tokens, scale)
        if pin["name"] in pins:
            fail(f"{path}: pin {pin['name']} is given twice")
        pins[pin["name"]] = pin
    return {"path": path, "sha256": hashlib.sha256(data).hexdigest(), "die": corners, "pins": pins}


def read_pin(path, tokens, scale):
    pin = {"name": tokens[1], "net": None, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token == "+":
            index += 1
            continue
        if token == "NET":
            pin["net"] = following
            index += 2
        elif token == "SPECIAL":
            pin["special"] = True
            index += 1
        elif token in ("DIRECTION", "USE"):
            pin[token.lower()] = following
            index += 2
        elif token == "PORT" or (port is None and token in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
            port = {"shapes": [], "location": None, "orient": None}
            pin["ports"].append(port)
            index += 1 if token == "PORT" else 0
        elif token in ("LAYER", "POLYGON"):
            layer = following
            index += 2
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = read_points(tokens, index, scale)
            if token == "LAYER":
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            port["shapes"].append((token.lower(), layer, tuple(points)))
        elif token == "VIA":
            points, after = read_points(tokens, index + 2, scale)
            port["shapes"].append(("via", following, tuple(points)))
            index = after
        elif token in ("PLACED", "FIXED", "COVER"):
            points, index = read_points(tokens, index + 1, scale)
            port["location"] = points[0]
            port["orient"] = tokens[index]
            index += 1
        else:
            fail(f"{path}: pin {pin['name']} has the unknown keyword {token}")
    if pin["direction"] is None or not pin["ports"] or any(p["location"] is None for p in pin["ports"]):
        fail(f"{path}: pin {pin['name']} has no direction or placement")
    return pin


def read_points(tokens, index, scale):
    points = []
    while index + 3 < len(tokens) and tokens[index] == "(":
        if tokens[index + 3] != ")":
            break
        points.append((int(tokens[index + 1]) / scale, int(tokens[index + 2]) / scale))
        index += 4
    return points, index


# ============================================================================
# Frozen pins
# ============================================================================

def first_difference(reference, other):
    if reference["die"] != other["die"]:
        return f"die area {spell(reference['die'])} in {reference['path']}, {spell(other['die'])} in {other['path']}"
    for name in sorted(set(reference["pins"]) | set(other["pins"])):
        for design, rest in ((reference, other), (other, reference)):
            if name not in design["pins"]:
                return f"pin {name} is in {rest['path']} but not in {design['path']}"
    for name in sorted(reference["pins"]):
        first, second = reference["pins"][name], other["pins"][name]
        for field in ("net", "direction", "use", "special"):
            if first[field] != second[field]:
                return f"pin {name}: {field} {first[field]} in {reference['path']}, {second[field]} in {other['path']}"
        if len(first["ports"]) != len(second["ports"]):
            return f"pin {name}: {len(first['ports'])} ports in {reference['path']}, {len(second['ports'])} in {other['path']}"
        for number, (one, two) in enumerate(zip(first["ports"], second["ports"])):
            layers = [[shape[1] for shape in port["shapes"]] for port in (one, two)]
            checks = (("layer", layers[0], layers[1]),
                      ("shape", one["shapes"], two["shapes"]),
                      ("position", one["location"], two["location"]),
                      ("orientation", one["orient"], two["orient"]))
            for field, mine, theirs in checks:
                if mine != theirs:
                    return (f"pin {name}, port {number}: {field} {spell(mine)} in {reference['path']}, "
                            f"{spell(theirs)} in {other['path']}")
    return None


def spell(value):
    if isinstance(value, tuple) and value and all(isinstance(item, float) for item in value):
        return "(" + " ".join(f"{item:g}" for item in value) + ")"
    if isinstance(value, (list, tuple)):
        return " ".join(spell(item) for item in value)
    return str(value)


# ============================================================================
# Sides and neighbours
# ============================================================================

def centre(pin):
    port = pin["ports"][0]
    transform = ORIENTS[port["orient"]]
    xs, ys = [], []
    for _, _, points in port["shapes"]:
        for x, y in points:
            x, y = transform(x, y)
            xs.append(port["location"][0] + x)
            ys.append(port["location"][1] + y)
    if not xs:
        return port["location"], (0.0, 0.0)
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2), (max(xs) - min(xs), max(ys) - min(ys))


def place_pins(design):
    left, bottom, right, top = design["die"]
    rows = []
    for pin in design["pins"].values():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        (x, y), size = centre(pin)
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        side = min(distances, key=distances.get)
        along, across = (y - bottom, x - left) if side in ("west", "east") else (x - left, y - bottom)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        port, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        neighbour = next((label for label, _, pattern in NEIGHBOURS[side] if re.match(pattern, port)), None)
        if neighbour is None:
            fail(f"pin {pin['name']} lies on the {side} edge, which none of its neighbours faces")
        layers = sorted({shape[1] for shape in pin["ports"][0]["shapes"]})
        rows.append({"side": side, "along": along, "across": across, "size": size, "port": port, "bit": bit,
                     "direction": pin["direction"], "layer": " ".join(layers), "neighbour": neighbour})
    if not rows:
        fail(f"{design['path']} has no signal pins")
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["along"], row["port"], row["bit"] or 0))
    for side in SIDES:
        for index, row in enumerate(row for row in rows if row["side"] == side):
            row["index"] = index + 1
    return rows


# ============================================================================
# Document
# ============================================================================

def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for cells in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark, over=False):
    rule = mark * len(text)
    return ([rule] if over else []) + [text, rule, ""]


def shapes_phrase(rows):
    kinds = sorted({(row["layer"], f"{row['size'][0]:.3f} x {row['size'][1]:.3f} um") for row in rows})
    return " and ".join(f"{layer} shapes of {size}" for layer, size in kinds)


def write_document(designs, rows, out):
    title = "Genesee-SDM pin order"
    lines = heading(title, "=", over=True)
    lines += [
        "This document is generated by ``scripts/pin_order.py`` from the routed",
        "DEFs listed below and must not be edited by hand. ``make pin-order``",
        "writes it again into ``build/pin_order.rst``, and ``make pin-order-check``",
        "fails when that file and this one differ.",
        "",
    ]
    lines += table(["DEF", "sha256"], [[f"``{design['path']}``", design["sha256"]] for design in designs])
    lines.append("")

    left, bottom, right, top = designs[0]["die"]
    supplies = ", ".join(f"{pin['name']} on {' '.join(sorted({shape[1] for port in pin['ports'] for shape in port['shapes']}))}"
                         for pin in sorted(designs[0]["pins"].values(), key=lambda pin: pin["name"])
                         if pin["special"] or pin["use"] in ("POWER", "GROUND"))
    lines += heading("1. Pins", "=")
    lines += [
        f"Genesee-SDM has {len(rows)} signal pins on a die of {right - left:.3f} x {top - bottom:.3f} um.",
        "The pins of the DEFs above are identical in name, direction, layer,",
        "shape and position, and the script fails when they are not.",
        f"The supply pins ({supplies}) are not listed.",
        "",
        "Positions are the pin centres along the edge, in um from the die's lower",
        "left corner. West and east pins are listed from bottom to top, north and",
        "south pins from left to right. The number of a pin counts along its",
        "whole edge, from 1. The pins of each edge are summarized below.",
        "",
    ]
    summary = []
    for side in SIDES:
        for label, _, _ in NEIGHBOURS[side]:
            group = [row for row in rows if row["side"] == side and row["neighbour"] == label]
            if group:
                summary.append([side, label, len(group), f"{group[0]['along']:.3f}", f"{group[-1]['along']:.3f}"])
    lines += table(["Edge", "Neighbour", "Pins", "First, um", "Last, um"], summary)
    lines.append("")

    for number, side in enumerate(SIDES, start=2):
        edge = [row for row in rows if row["side"] == side]
        if not edge:
            continue
        across = sorted({f"{row['across']:.3f}" for row in edge})
        axis = "x" if side in ("west", "east") else "y"
        where = f"at {axis} = {across[0]} um" if len(across) == 1 else f"at {axis} from {across[0]} to {across[-1]} um"
        groups = [(label, phrase, [row for row in edge if row["neighbour"] == label])
                  for label, phrase, _ in NEIGHBOURS[side]]
        groups = [group for group in groups if group[2]]
        lines += heading(f"{number}. {side.capitalize()} edge", "=")
        lines += [
            f"The {side} edge holds {len(edge)} pins, with their centres {where} and",
            f"{shapes_phrase(edge)}. They are listed from {ALONG[side]}.",
        ]
        if any(group[-1]["index"] - group[0]["index"] + 1 != len(group) for _, _, group in groups):
            lines.append("The groups share the edge, so the numbers of one group skip those of the others.")
        lines.append("")
        for part, (label, phrase, group) in enumerate(groups, start=1):
            if len(groups) > 1:
                lines += heading(f"{number}.{part} {label[0].upper() + label[1:]}", "-")
            lines.append(f"The {len(group)} {phrase} are listed below.")
            lines.append("")
            body = [[row["index"], f"``{row['port']}``", "\\-" if row["bit"] is None else row["bit"],
                     DIRECTIONS.get(row["direction"], row["direction"].lower()), row["layer"],
                     f"{row['along']:.3f}"] for row in group]
            lines += table(["#", "Port", "Bit", "Dir", "Layer", "Position, um"], body)
            lines.append("")

    with open(out, "w") as document:
        document.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="designs", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    designs = [read_def(path) for path in args.designs]
    for other in designs[1:]:
        difference = first_difference(designs[0], other)
        if difference:
            fail(difference)
    rows = place_pins(designs[0])
    write_document(designs, rows, args.out)
    counts = ", ".join(f"{side} {sum(row['side'] == side for row in rows)}" for side in SIDES)
    print(f"PASS pin order: {len(rows)} signal pins ({counts}), same in {len(designs)} DEFs, in {args.out}")


if __name__ == "__main__":
    main()
