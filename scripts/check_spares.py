#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

PREFIX = "sky130_fd_sc_hd__"
PHYSICAL = re.compile(r"__(fill|decap|tap)\w*$")
SCAN_FLOP = re.compile(r"__s(e)?df\w*$")
SPARE_NAME = re.compile(r"spare_g(\d\d)_(?:tie|(\w+)_(\d+))$")
LIST_HEADER = "group instance cell x_um y_um orient planned_x_um planned_y_um".split()
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
           "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
DEF_ORIENTS = set(ORIENTS.values())
ROTATED = {"W", "E", "FW", "FE"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
WIRINGS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
SOURCES = {"DIST", "NETLIST", "TEST", "TIMING", "USER"}
VIA = re.compile(r"[A-Za-z_][\w\[\]$.]*$")


class Failures:
    def __init__(self):
        self.lines = []
        self.kinds = []

    def add(self, kind, message):
        self.lines.append(f"FAIL {message}")
        if kind not in self.kinds:
            self.kinds.append(kind)


def integer(token):
    return token.lstrip("-").isdigit()


def read_lef(path):
    sizes = {}
    pins = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
            elif words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[macro][pin] = None
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION" and pins[macro][pin] != "SUPPLY":
                pins[macro][pin] = words[1]
            elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[macro][pin] = "SUPPLY"
    return sizes, pins


def read_list(path, failures):
    entries = []
    seen = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != LIST_HEADER:
        failures.add("list", f"{path} line 1 is not the header '{' '.join(LIST_HEADER)}'")
        return entries
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        name = SPARE_NAME.match(fields[1]) if len(fields) == 8 else None
        try:
            group = int(fields[0])
            x, y, _, _ = (float(fields[index]) for index in (3, 4, 6, 7))
        except (ValueError, IndexError):
            name = None
        if not name or int(name.group(1)) != group or not fields[2].startswith(PREFIX) \
                or fields[5] not in ORIENTS and fields[5] not in DEF_ORIENTS \
                or name.group(2) and name.group(2) != fields[2][len(PREFIX):]:
            failures.add("list", f"{path} line {number} not understood: {line.strip()}")
            continue
        if fields[1] in seen:
            failures.add("list", f"{path} line {number}: {fields[1]} listed twice")
            continue
        seen.add(fields[1])
        entries.append({"group": group, "name": fields[1], "master": fields[2], "x": x, "y": y,
                        "orient": ORIENTS.get(fields[5], fields[5]), "tie": name.group(2) is None})
    return entries


class Design:
    def __init__(self):
        self.dbu = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}

    def add_component(self, tokens):
        if len(tokens) < 3 or tokens[0] != "-":
            return False
        name, master = tokens[1], tokens[2]
        status, location, orient = "UNPLACED", None, None
        index = 3
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                return False
            key = tokens[index + 1]
            index += 2
            if key in PLACEMENTS:
                if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"] \
                        or not integer(tokens[index + 1]) or not integer(tokens[index + 2]) \
                        or index + 4 >= len(tokens) or tokens[index + 4] not in DEF_ORIENTS:
                    return False
                status, location, orient = key, (int(tokens[index + 1]), int(tokens[index + 2])), tokens[index + 4]
                index += 5
            elif key == "UNPLACED":
                status = key
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                if index >= len(tokens) or key == "SOURCE" and tokens[index] not in SOURCES:
                    return False
                index += 1
            elif key == "HALO":
                index += 1 if tokens[index:index + 1] == ["SOFT"] else 0
                if not all(integer(token) for token in tokens[index:index + 4]) or index + 4 > len(tokens):
                    return False
                index += 4
            elif key == "PROPERTY":
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                return False
        if name in self.components:
            return False
        self.components[name] = (master, status, location, orient)
        return True

    def add_net(self, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            return False
        name = tokens[1]
        pins = []
        index = 2
        count = len(tokens)
        while index < count and tokens[index] == "(":
            if index + 3 >= count:
                return False
            connection = (tokens[index + 1], tokens[index + 2])
            index += 3
            if tokens[index:index + 2] == ["+", "SYNTHESIZED"]:
                index += 2
            if index >= count or tokens[index] != ")":
                return False
            index += 1
            pins.append(connection)
        while index < count:
            if tokens[index] != "+" or index + 1 >= count:
                return False
            key = tokens[index + 1]
            index += 2
            if key in WIRINGS:
                index = self.wiring(tokens, index)
                if index is None:
                    return False
            elif key in ("USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"):
                if index >= count or key == "USE" and tokens[index] not in NET_USES \
                        or key == "SOURCE" and tokens[index] not in SOURCES:
                    return False
                index += 1
            elif key == "PROPERTY":
                while index < count and tokens[index] != "+":
                    index += 1
            else:
                return False
        if name in self.nets:
            return False
        self.nets[name] = pins
        return True

    @staticmethod
    def wiring(tokens, index):
        count = len(tokens)
        layer = True
        after_point = False
        while index < count:
            token = tokens[index]
            if layer:
                if token in ("(", "+", "NEW"):
                    return None
                layer = False
                after_point = False
                index += 1
            elif token == "NEW":
                layer = True
                index += 1
            elif token == "+":
                return index
            elif token == "(":
                end = tokens.index(")", index) if ")" in tokens[index:index + 6] else -1
                values = tokens[index + 1:end]
                if end < 0 or len(values) not in (2, 3) or not all(integer(value) or value == "*" for value in values):
                    return None
                index = end + 1
                after_point = True
            elif token == "RECT":
                values = tokens[index + 1:index + 7]
                if len(values) != 6 or values[0] != "(" or values[5] != ")" \
                        or not all(integer(value) for value in values[1:5]):
                    return None
                index += 7
            elif token == "VIRTUAL":
                values = tokens[index + 1:index + 5]
                if len(values) != 4 or values[0] != "(" or values[3] != ")":
                    return None
                index += 5
                after_point = True
            elif token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif after_point and VIA.match(token):
                index += 1
                if index < count and tokens[index] in DEF_ORIENTS:
                    index += 1
            else:
                return None
        return None if layer else index


def read_def(path, failures):
    design = Design()
    section = None
    declared = {}
    found = {"COMPONENTS": 0, "NETS": 0}
    closed = set()
    statement = []
    start = 0
    bad = 0
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                ended = ended or words == ["END", "DESIGN"]
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5:
                    design.dbu = int(words[3])
                elif words and words[0] in found and len(words) == 3 and words[2] == ";":
                    if words[0] in declared:
                        failures.add("def", f"{path} line {number}: a second {words[0]} section")
                        break
                    section = words[0]
                    declared[section] = int(words[1]) if words[1].isdigit() else -1
                continue
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "END":
                if statement or parts != ["END", section]:
                    failures.add("def", f"{path} line {number} not understood in {section}: {line.strip()}")
                    bad += 1
                closed.add(section)
                section = None
                statement = []
                continue
            if not statement:
                start = number
            while ";" in parts:
                end = parts.index(";")
                statement.extend(parts[:end])
                parts = parts[end + 1:]
                found[section] += 1
                understood = design.add_component(statement) if section == "COMPONENTS" else design.add_net(statement)
                if not understood:
                    bad += 1
                    if bad <= 10:
                        text = " ".join(statement)
                        failures.add("def", f"{path} line {start} not understood in {section}: "
                                            f"{text[:120]}{' ...' if len(text) > 120 else ''}")
                statement = []
                start = number
            statement.extend(parts)
    if bad > 10:
        failures.add("def", f"{path}: {bad} statements not understood in all")
    if design.dbu is None:
        failures.add("def", f"{path} has no UNITS DISTANCE MICRONS")
    if not ended:
        failures.add("def", f"{path} has no END DESIGN")
    for section in found:
        if section not in declared:
            failures.add("def", f"{path} has no {section} section")
        elif section not in closed:
            failures.add("def", f"{path} ends inside {section}")
        elif declared[section] != found[section]:
            failures.add("def", f"{path} declares {declared[section]} {section} and holds {found[section]}")
    for net, pins in design.nets.items():
        for pin in pins:
            if pin[0] == "PIN":
                continue
            if pin[0] not in design.components:
                failures.add("def", f"net {net} names {pin[0]}, which is no component")
            elif pin in design.pin_net:
                failures.add("def", f"{pin[0]}/{pin[1]} is on nets {design.pin_net[pin]} and {net}")
            else:
                design.pin_net[pin] = net
    return design


def box(design, sizes, name):
    master, _, (x, y), orient = design.components[name]
    width, height = (round(value * design.dbu) for value in sizes[master])
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser(description="check the spare cell groups of a layout")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--spares", required=True, help="spares.txt of the layout")
    parser.add_argument("--lef", required=True, help="standard cell LEF, for sizes and pin directions")
    parser.add_argument("--lower-row", required=True, help="configured cells of a group's lower row")
    parser.add_argument("--upper-row", required=True, help="configured cells of a group's upper row")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from any logic cell to a group")
    arguments = parser.parse_args()

    failures = Failures()
    rows = (sorted(arguments.lower_row.split()), sorted(arguments.upper_row.split()))
    if not rows[0] or not rows[1]:
        print("check_spares: FAIL (no group mix given for the lower and the upper row)")
        return 1
    try:
        sizes, lef_pins = read_lef(arguments.lef)
        entries = read_list(arguments.spares, failures)
        design = read_def(arguments.def_file, failures)
    except OSError as error:
        print(f"check_spares: FAIL (cannot read {error.filename}: {error.strerror})")
        return 1
    if not sizes:
        print(f"check_spares: FAIL (no cells in {arguments.lef})")
        return 1
    if not entries or design.dbu is None:
        for line in failures.lines:
            print(line)
        print(f"check_spares: FAIL ({', '.join(failures.kinds) or 'empty list'})")
        return 1
    dbu = design.dbu
    unknown = sorted({master for master, *_ in design.components.values()
                      if master.startswith(PREFIX) and master not in sizes})
    for master in unknown:
        failures.add("def", f"{master} is not in {arguments.lef}")

    # groups
    groups = {}
    for entry in entries:
        groups.setdefault(entry["group"], []).append(entry)
    if sorted(groups) != list(range(arguments.groups)):
        failures.add("count", f"the list holds {len(groups)} groups "
                              f"(g{min(groups):02d} to g{max(groups):02d}), {arguments.groups} expected")
    listed = {entry["name"] for entry in entries}
    for name in sorted(design.components):
        if SPARE_NAME.match(name) and name not in listed:
            failures.add("extra", f"{name} is in the DEF but not in the list")

    # cells, sites, ties
    boxes = {}
    for group in sorted(groups):
        members = sorted(groups[group], key=lambda entry: (entry["y"], entry["x"]))
        names = {entry["name"] for entry in members}
        ties = [entry for entry in members if entry["tie"]]
        net_name = f"spare_g{group:02d}_lo"
        tie_pins = design.nets.get(net_name)

        levels = sorted({entry["y"] for entry in members})
        if len(levels) != 2:
            failures.add("mix", f"group g{group:02d} stands on {len(levels)} rows, 2 expected")
        for row, level, configured in zip(("lower", "upper"), levels, rows):
            held = Counter(entry["master"][len(PREFIX):] for entry in members if entry["y"] == level)
            extra, short = held - Counter(configured), Counter(configured) - held
            if extra or short:
                failures.add("mix", f"group g{group:02d} {row} row (y {level:.2f} um) has "
                                    f"{' '.join(sorted(extra.elements())) or 'nothing'} beyond the configured mix "
                                    f"and lacks {' '.join(sorted(short.elements())) or 'nothing'}")
        height = sizes.get(ties[0]["master"], (0, 0))[1] if ties else 0
        if len(levels) == 2 and round((levels[1] - levels[0]) * 1000) != round(height * 1000):
            failures.add("mix", f"group g{group:02d}: rows at y {levels[0]:.2f} and {levels[1]:.2f} um are not adjacent")
        if len(ties) != 1:
            failures.add("tie", f"group g{group:02d} lists {len(ties)} ties")
        tie = ties[0]["name"] if len(ties) == 1 else None

        if tie_pins is None:
            failures.add("tie", f"group g{group:02d} has no tie net {net_name}")
            tie_pins = []
        else:
            for inst, pin in tie_pins:
                if inst not in names:
                    where = f"port {pin}" if inst == "PIN" else f"{inst}/{pin}"
                    failures.add("tie", f"net {net_name} carries {where}, outside group g{group:02d}")
            drivers = [(inst, pin) for inst, pin in tie_pins if inst in names and inst in design.components
                       and lef_pins.get(design.components[inst][0], {}).get(pin) == "OUTPUT"]
            if tie and drivers != [(tie, "LO")]:
                found = ", ".join(f"{inst}/{pin}" for inst, pin in drivers) or "nothing"
                failures.add("tie", f"net {net_name} is driven by {found}, not by {tie}/LO alone")

        placed = [entry["name"] for entry in members if entry["name"] in design.components
                  and design.components[entry["name"]][2] and design.components[entry["name"]][0] in sizes]
        corners = [box(design, sizes, name) for name in placed]
        if corners:
            boxes[group] = (min(c[0] for c in corners), min(c[1] for c in corners),
                            max(c[2] for c in corners), max(c[3] for c in corners))
        extent = boxes.get(group)
        inputs = sum(1 for inst, pin in tie_pins if inst in names and inst != tie)
        print(f"g{group:02d}: {len(members)} cells, rows at y {', '.join(f'{level:.2f}' for level in levels)} um, "
              + (f"box {extent[0] / dbu:.2f} {extent[1] / dbu:.2f} {extent[2] / dbu:.2f} {extent[3] / dbu:.2f}, "
                 if extent else "no box, ")
              + f"tie {tie or '?'} LO on {net_name} with {inputs} inputs")

        for entry in members:
            name = entry["name"]
            where = f"({entry['x']:.3f}, {entry['y']:.3f}) {entry['orient']}"
            if name not in design.components:
                print(f"  {name:26} {entry['master'][len(PREFIX):]:10} missing")
                failures.add("missing", f"{name} (group g{group:02d}) is missing from the DEF")
                continue
            master, status, location, orient = design.components[name]
            site = f"({location[0] / dbu:.3f}, {location[1] / dbu:.3f}) {orient}" if location else "unplaced"
            print(f"  {name:26} {master[len(PREFIX):]:10} {site:28} {status}")
            if master != entry["master"]:
                if SCAN_FLOP.search(master) and not SCAN_FLOP.search(entry["master"]):
                    failures.add("scan", f"{name} became a scan flop ({master}), listed as {entry['master']}")
                else:
                    failures.add("resized", f"{name} is {master}, listed as {entry['master']}")
            if status != "FIXED":
                failures.add("unfixed", f"{name} is {status}, not FIXED")
            if location is None or (location[0], location[1], orient) != \
                    (round(entry["x"] * dbu), round(entry["y"] * dbu), entry["orient"]):
                failures.add("moved", f"{name} is at {site}, listed at {where}")
            if master not in lef_pins:
                continue

            for pin, direction in sorted(lef_pins[master].items()):
                net = design.pin_net.get((name, pin))
                if direction == "SUPPLY":
                    continue
                if direction == "INPUT" and not entry["tie"]:
                    if net != net_name:
                        failures.add("untied", f"{name}/{pin} is on {f'net {net}' if net else 'no net'}, "
                                               f"not on {net_name}")
                elif entry["tie"] and pin == "LO":
                    if net != net_name:
                        failures.add("tie", f"{name}/LO is on {f'net {net}' if net else 'no net'}, not on {net_name}")
                elif direction in ("OUTPUT", "INOUT") and net is not None:
                    others = [other for other in design.nets[net] if other != (name, pin)]
                    if others:
                        shown = ", ".join(f"{inst}/{other}" for inst, other in others[:3])
                        failures.add("output", f"{name}/{pin} drives net {net}, which also holds {shown}"
                                               + (f" and {len(others) - 3} more" if len(others) > 3 else ""))
                elif direction not in ("INPUT", "OUTPUT", "INOUT"):
                    failures.add("def", f"{master} pin {pin} has no direction in {arguments.lef}")

    # area, and reach from each logic cell's centre to the nearest group's outline
    counts = {kind: [0, 0.0] for kind in ("spare", "logic", "tap", "decap", "fill")}
    macros = {}
    farthest = (-1.0, None, None)
    beyond = []
    limit = arguments.reach * dbu
    extents = list(boxes.items())
    for name, (master, status, location, orient) in design.components.items():
        if master not in sizes:
            macros[master] = macros.get(master, 0) + 1
            continue
        physical = PHYSICAL.search(master)
        kind = "spare" if name in listed else physical.group(1) if physical else "logic"
        counts[kind][0] += 1
        counts[kind][1] += sizes[master][0] * sizes[master][1]
        if kind != "logic":
            continue
        if location is None:
            failures.add("reach", f"logic cell {name} has no location")
            continue
        x0, y0, x1, y1 = box(design, sizes, name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        nearest = (float("inf"), None)
        for group, (gx0, gy0, gx1, gy1) in extents:
            distance = max(gx0 - x, 0, x - gx1) + max(gy0 - y, 0, y - gy1)
            if distance < nearest[0]:
                nearest = (distance, group)
        if nearest[0] > limit:
            beyond.append((nearest[0], name, nearest[1], master, (x, y)))
        if nearest[0] > farthest[0]:
            farthest = (nearest[0], name, nearest[1], master, (x, y))

    rest = [sum(counts[kind][index] for kind in counts if kind != "spare") for index in (0, 1)]
    print(f"spares: {counts['spare'][0]} cells in {len(groups)} groups, {counts['spare'][1]:.1f} um2, "
          f"{100 * counts['spare'][1] / max(counts['logic'][1], 1e-9):.2f}% of the logic area")
    print(f"rest: {rest[0]} cells, {rest[1]:.1f} um2 ("
          + ", ".join(f"{kind} {counts[kind][0]} cells {counts[kind][1]:.1f} um2" for kind in counts if kind != "spare")
          + ")")
    print("macros: " + (", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "none"))
    if not extents or farthest[1] is None:
        failures.add("reach", "no group or no logic cell to measure the reach")
    else:
        distance, name, group, master, (x, y) = farthest
        print(f"reach: farthest logic cell {name} ({master[len(PREFIX):]}) at ({x / dbu:.2f}, {y / dbu:.2f}) um, "
              f"{distance / dbu:.1f} um from g{group:02d} (limit {arguments.reach:g} um)")
        for distance, name, group, master, (x, y) in sorted(beyond, reverse=True)[:10]:
            print(f"beyond reach: {name} ({master[len(PREFIX):]}) at ({x / dbu:.2f}, {y / dbu:.2f}) um, "
                  f"{distance / dbu:.1f} um from g{group:02d}")
        if beyond:
            distance, name = max(beyond)[:2]
            failures.add("reach", f"{len(beyond)} logic cells lie farther than {arguments.reach:g} um from every group, "
                                  f"the farthest {name} at {distance / dbu:.1f} um")

    for line in failures.lines:
        print(line)
    if failures.lines:
        count = len(failures.lines)
        print(f"check_spares: FAIL ({count} failure{'s' if count > 1 else ''}: {', '.join(failures.kinds)})")
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
