#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py: placed DEF against floorplan and scan rules
# ----------------------------------------------------------------------------
"""Hold a placed DEF of sdm and its layout settings to the floorplan rules."""

import argparse
import collections
import re
import sys

PIN_SIDES = [
    ("eq_", "west"), ("err_", "west"),
    ("dec_", "east"),
    ("pcs_", "north"),
    ("s_axi_", "south"), ("scan_", "south"),
    ("clk", "south"), ("aclk", "south"), ("rst_n", "south"), ("aresetn", "south"),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIGNAL_LAYER = "M7"
CLOCK_PINS = {"CLK": "clock", "GCLK": "clock"}
FLOP_MASTER = re.compile(r"^SDFH")
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Failure(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            macros[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE", "pins": pins,
            }
    return macros


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Failure("%s: no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}
    found = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in found:
            raise Failure("%s: no %s section" % (path, name))

    components = {}
    for statement in statements(found["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": ORIENT_NAMES.get(place.group(4), place.group(4)) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(found["PINS"]):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layers = re.findall(r"LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        pins[name] = {
            "layers": layers, "special": special,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
        }
    design["pins"] = pins

    nets = {}
    for statement in statements(found["NETS"]):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        head = statement.split("+", 1)[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
        nets[name] = {"terms": terms, "layers": layers}
    design["nets"] = nets

    blockages = []
    for statement in statements(found.get("BLOCKAGES", "")):
        if "PLACEMENT" in statement:
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append({"soft": "SOFT" in statement, "box": [int(value) / scale for value in box]})
    design["blockages"] = blockages
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", found.get("SPECIALNETS", "")))
    rows = [tuple(int(v) / scale for v in match) for match in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)]
    if not rows:
        raise Failure("%s: no ROW statements" % path)
    design["core"] = [min(x for x, _ in rows), min(y for _, y in rows)]
    return design


# ============================================================================
# Rules
# ============================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, passed, detail):
        print("%s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def box_of(component, lef):
    macro = lef[component["master"]]
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_outline(design, lef, settings, report):
    site, row = float(settings["site_width"]), float(settings["row_height"])
    width = int(settings["core_sites"]) * site
    height = int(settings["core_rows"]) * row
    aspect = width / height
    report.rule("core_aspect", abs(aspect - float(settings["core_aspect"])) < 0.02,
                "%.2f x %.2f um, %.3f:1" % (width, height, aspect))
    core_area = width * height
    cells = taps = macros = 0.0
    for component in design["components"].values():
        macro = lef.get(component["master"])
        if macro is None:
            raise Failure("no LEF view of %s" % component["master"])
        area = macro["width"] * macro["height"]
        if macro["class"].startswith("BLOCK"):
            macros += area
        elif component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            taps += area if component["master"].startswith("TAPCELL") else 0.0
        else:
            cells += area
    allowance = float(settings["routing_allowance"])
    placed = (cells + taps + macros) / core_area
    routed = (cells * (1 + allowance) + taps + macros) / core_area
    target = float(settings["target_utilization"])
    report.rule("utilization", abs(routed - target) <= 0.02,
                "placed %.1f%%, with %.0f%% for tree, repair and hold %.1f%% (target %.0f%%); cells %.0f, taps %.0f, macros %.0f um2"
                % (100 * placed, 100 * allowance, 100 * routed, 100 * target, cells, taps, macros))


def check_macros(design, lef, settings, report):
    groups = collections.defaultdict(list)
    for name, component in design["components"].items():
        if lef[component["master"]]["class"].startswith("BLOCK"):
            groups[component["master"]].append((name, component))
    banks = groups.get(settings["bank_master"], [])
    stores = groups.get(settings["store_master"], [])
    report.rule("macro_count", len(banks) == 16 and len(stores) == 4,
                "%d banks, %d candidate macros" % (len(banks), len(stores)))
    if not banks or not stores:
        return [], []

    wrong = [name for name, component in banks + stores if component["orient"] not in ("R0", "MY") or component["status"] not in ("FIXED", "FIRM")]
    report.rule("macro_orientation", not wrong, "all R0 or MY and fixed" if not wrong else "not R0/MY or not fixed: " + " ".join(wrong[:4]))

    boxes = [(name, box_of(component, lef)) for name, component in banks + stores]
    clashes = ["%s/%s" % (a[0], b[0]) for i, a in enumerate(boxes) for b in boxes[i + 1:] if overlaps(a[1], b[1])]
    report.rule("macro_overlap", not clashes, "none" if not clashes else " ".join(clashes[:3]))

    core_llx, core_lly = design["core"]
    site, row, margin = float(settings["site_width"]), float(settings["row_height"]), float(settings["core_margin"])
    core_urx = core_llx + int(settings["core_sites"]) * site
    core_ury = core_lly + int(settings["core_rows"]) * row
    bank_boxes = [box_of(component, lef) for _, component in banks]
    store_boxes = [box_of(component, lef) for _, component in stores]
    bank_x = (min(box[0] for box in bank_boxes), max(box[2] for box in bank_boxes))
    store_x = (min(box[0] for box in store_boxes), max(box[2] for box in store_boxes))
    outside = [box for box in bank_boxes + store_boxes
               if box[0] < core_llx - 1e-6 or box[1] < core_lly - 1e-6 or box[2] > core_urx + 1e-6 or box[3] > core_ury + 1e-6]
    report.rule("macro_inside_core", not outside, "all inside" if not outside else "%d outside the core" % len(outside))
    report.rule("group_x_ranges", store_x[1] <= bank_x[0] + 1e-6,
                "candidate store x %.2f-%.2f, banks x %.2f-%.2f" % (store_x + bank_x))
    report.rule("banks_east_edge", core_urx - bank_x[1] < site + 1e-6, "array east edge %.3f, core %.3f" % (bank_x[1], core_urx))
    top = max(box[3] for box in store_boxes)
    report.rule("stores_north_edge", core_ury - top < row + 1e-6 and all(abs(box[3] - top) < 1e-3 for box in store_boxes),
                "store top %.3f, core %.3f" % (top, core_ury))

    channels = []
    for kind, members, width in (("bank", banks, float(settings["bank_channel"])), ("store", stores, float(settings["store_channel"]))):
        facing_east = [box_of(component, lef) for _, component in members if component["orient"] == "MY"]
        facing_west = [box_of(component, lef) for _, component in members if component["orient"] == "R0"]
        bad = []
        for east in facing_east:
            partner = [west for west in facing_west if abs(west[1] - east[1]) < 1e-3 and west[0] > east[2] - 1e-6]
            if not partner:
                bad.append(east)
                continue
            west = min(partner, key=lambda box: box[0])
            gap = west[0] - east[2]
            if abs(gap - width) > 0.5:
                bad.append(east)
            channels.append((kind, [east[2], min(east[1], west[1]), west[0], max(east[3], west[3])]))
        report.rule("%s_channels" % kind, not bad and facing_east,
                    "%d pin edges face %.1f um channels" % (len(facing_east), width) if not bad else "%d macros without a facing partner at %.1f um" % (len(bad), width))
    return channels, bank_boxes + store_boxes


def merge_channels(channels):
    merged = {}
    for kind, box in channels:
        key = (kind, round(box[0], 3), round(box[2], 3))
        if key in merged:
            old = merged[key][1]
            merged[key] = (kind, [old[0], min(old[1], box[1]), old[2], max(old[3], box[3])])
        else:
            merged[key] = (kind, box)
    return list(merged.values())


def check_keepouts(design, lef, settings, channels, macro_boxes, report):
    depth = float(settings["mouth_depth"])
    core_lly = design["core"][1]
    core_ury = core_lly + int(settings["core_rows"]) * float(settings["row_height"])
    soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
    missing = []
    for kind, box in merge_channels(channels):
        mouths = [[box[0], box[1], box[2], box[1] + depth]]
        if box[3] < core_ury - float(settings["row_height"]):
            mouths.append([box[0], box[3] - depth, box[2], box[3]])
        for mouth in mouths:
            covered = any(b[0] <= mouth[0] + 0.1 and b[2] >= mouth[2] - 0.1 and overlaps(b, mouth) for b in soft)
            if not covered:
                missing.append("%s channel at x %.1f" % (kind, box[0]))
    report.rule("channel_keepouts", channels and not missing,
                "%d soft blockages cover every channel mouth" % len(soft) if not missing else "uncovered: " + ", ".join(missing))

    halo = float(settings["macro_halo"])
    crowded = []
    for name, component in design["components"].items():
        macro = lef[component["master"]]
        if macro["class"].startswith("BLOCK") or component["x"] is None:
            continue
        box = [component["x"], component["y"], component["x"] + macro["width"], component["y"] + macro["height"]]
        for macro_box in macro_boxes:
            grown = [macro_box[0] - halo + 0.01, macro_box[1] - halo + 0.01, macro_box[2] + halo - 0.01, macro_box[3] + halo - 0.01]
            if overlaps(box, grown):
                crowded.append(name)
                break
    report.rule("macro_halo", not crowded, "no cell within %.1f um of a macro" % halo if not crowded else "%d cells in a macro halo, such as %s" % (len(crowded), crowded[0]))


def side_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(design, report):
    wrong = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        port = name.split("[")[0]
        expected = next((side for prefix, side in PIN_SIDES if port == prefix or (prefix.endswith("_") and port.startswith(prefix))), None)
        if expected is None or pin["x"] is None:
            wrong.append("%s (no side or not placed)" % name)
            continue
        count += 1
        side = side_of(pin, design["die"])
        if side != expected:
            wrong.append("%s on %s, not %s" % (name, side, expected))
    report.rule("pin_sides", not wrong and count, "%d pins on their sides" % count if not wrong else "; ".join(wrong[:5]) + (" and %d more" % (len(wrong) - 5) if len(wrong) > 5 else ""))


def check_layers(design, settings, report):
    limit = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    high = set()
    for pin in design["pins"].values():
        if not pin["special"]:
            high.update(layer for layer in pin["layers"] if LAYER_ORDER.index(layer) > limit)
    for net in design["nets"].values():
        high.update(layer for layer in net["layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
    for key in ("signal_layers", "clock_layers"):
        top = settings[key].split("-")[-1]
        if LAYER_ORDER.index(top) > limit:
            high.add("%s=%s" % (key, settings[key]))
    report.rule("routing_layers", not high, "signals, clocks and pins on %s and below" % TOP_SIGNAL_LAYER if not high else "above %s: %s" % (TOP_SIGNAL_LAYER, " ".join(sorted(high))))


def check_scan(design, lef, settings, report):
    components, nets = design["components"], design["nets"]
    pin_net = {}
    net_terms = {}
    for net_name, net in nets.items():
        net_terms[net_name] = net["terms"]
        for inst, pin in net["terms"]:
            pin_net[(inst, pin)] = net_name

    def direction(inst, pin):
        if inst == "PIN":
            return "INPUT" if design["pins"].get(pin, {}).get("special") is False else "INPUT"
        return lef[components[inst]["master"]]["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    def driver(net_name):
        for inst, pin in net_terms.get(net_name, []):
            if inst == "PIN":
                return ("PIN", pin)
            if direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_of(inst, seen=0):
        net_name = pin_net.get((inst, "CLK"))
        while net_name is not None and seen < 64:
            source = driver(net_name)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            pins = lef[master]["pins"]
            following = "CLK" if "CLK" in pins else ("A" if "A" in pins else None)
            if following is None:
                return None
            net_name = pin_net.get((source[0], following))
            seen += 1
        return None

    flops = {name for name, component in components.items() if FLOP_MASTER.match(component["master"])}

    # Scan nets may pass through buffers and inverters that repair added.
    def reached(net_name):
        found, ports, queue, seen = [], [], [net_name], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in net_terms.get(current, []):
                if inst == "PIN":
                    ports.append(pin.replace("\\", ""))
                elif inst in flops and pin == "SI":
                    found.append(inst)
                elif inst not in flops and direction(inst, pin) == "INPUT" and re.match(r"^(BUF|INV|HB|CKINV)", components[inst]["master"]):
                    queue.append(pin_net.get((inst, "Y")))
        return found, ports

    chains = int(settings["scan_chains_clk"]) + 1
    visited = set()
    problems = []
    summary = []
    for index in range(chains):
        expected_clock = "aclk" if index == chains - 1 else "clk"
        net_name = "scan_in[%d]" % index
        if net_name not in net_terms:
            net_name = "scan_in\\[%d\\]" % index
        length = 0
        clocks = collections.Counter()
        while True:
            loads, ports = reached(net_name)
            if len(loads) != 1:
                break
            inst = loads[0]
            if inst in visited:
                problems.append("chain %d loops at %s" % (index, inst))
                break
            visited.add(inst)
            clocks[clock_of(inst)] += 1
            length += 1
            net_name = pin_net.get((inst, "QN"))
        ended = "scan_out[%d]" % index in ports and not loads
        if not length or not ended:
            problems.append("chain %d: %d flops, %s" % (index, length, "then %d scan inputs" % len(loads) if loads else "does not reach scan_out[%d]" % index))
        if set(clocks) != {expected_clock}:
            problems.append("chain %d clocks %s, expected %s only" % (index, dict(clocks), expected_clock))
        summary.append("%d:%d" % (index, length))
    unchained = len(flops) - len(visited)
    if unchained:
        problems.append("%d scan flops in no chain" % unchained)
    report.rule("scan_chains", not problems,
                "%d chains (%s), chain %d on aclk" % (chains, " ".join(summary), chains - 1) if not problems else "; ".join(problems[:4]))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        for key in ("core_sites", "core_rows", "routing_allowance"):
            if key not in settings:
                raise Failure("%s has no %s" % (arguments.settings, key))
        lef = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
    except (OSError, Failure) as error:
        print("FAIL inputs                 %s" % error)
        sys.exit(1)

    report = Report()
    try:
        check_outline(design, lef, settings, report)
        channels, macro_boxes = check_macros(design, lef, settings, report)
        check_keepouts(design, lef, settings, channels, macro_boxes, report)
        check_pins(design, report)
        check_scan(design, lef, settings, report)
        check_layers(design, settings, report)
    except (KeyError, ValueError, Failure) as error:
        print("FAIL inputs                 %s: %s" % (type(error).__name__, error))
        sys.exit(1)
    if report.failed:
        print("FAIL %d rules broken" % report.failed)
        sys.exit(1)
    print("PASS all rules")


if __name__ == "__main__":
    main()
