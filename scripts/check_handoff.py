#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import math
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Failures:
    def __init__(self, check):
        self.check = check
        self.lines = []

    def add(self, text):
        self.lines.append(text)

    def finish(self, summary):
        for line in self.lines[:100]:
            print("FAIL %s: %s" % (self.check, line))
        if len(self.lines) > 100:
            print("FAIL %s: ... and %d more" % (self.check, len(self.lines) - 100))
        if self.lines:
            print("%s: FAIL, %d faults" % (self.check, len(self.lines)))
            sys.exit(1)
        print("%s: PASS, %s" % (self.check, summary))


# GDS

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_gds(args):
    failures = Failures("gds")
    layout = sha256(args.layout)
    view = sha256(args.view)
    print("gds: %s %s" % (layout, args.layout))
    print("gds: %s %s" % (view, args.view))
    if layout != view:
        failures.add("the hand-off GDS differs from the layout's final GDS")
    failures.finish("the hand-off GDS is the layout's final GDS")


# DEF AND LEF

def read_def_pins(path):
    units = die = None
    pins = {}
    section = False
    text = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    sys.exit("%s: DIEAREA is not a rectangle" % path)
                die = tuple(numbers)
            elif line.startswith("PINS "):
                section = True
            elif line.startswith("END PINS"):
                break
            elif section:
                text += line
    if units is None or die is None or not section:
        sys.exit("%s: no UNITS, DIEAREA or PINS section" % path)
    for entry in text.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit("%s: unparsed pin entry %r" % (path, entry.strip()[:80]))
        pins[words[1]] = parse_def_pin(path, words)
    return units, die, pins


def parse_def_pin(path, words):
    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "special": False, "shapes": []}
    ports = []
    current = None
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            sys.exit("%s: pin %s: unparsed word %r" % (path, pin["name"], word))
        key = words[index + 1]
        if key == "NET":
            pin["net"] = words[index + 2]
            index += 3
        elif key == "SPECIAL":
            pin["special"] = True
            index += 2
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[index + 2]
            index += 3
        elif key == "PORT":
            current = {"layers": [], "place": None}
            ports.append(current)
            index += 2
        elif key == "LAYER":
            if current is None:
                current = {"layers": [], "place": None}
                ports.append(current)
            layer = words[index + 2]
            index += 3
            if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            box = words[index:index + 8]
            if [box[0], box[3], box[4], box[7]] != ["(", ")", "(", ")"]:
                sys.exit("%s: pin %s: unparsed layer shape" % (path, pin["name"]))
            current["layers"].append((layer, [int(value) for value in box[1:3] + box[5:7]]))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if current is None:
                sys.exit("%s: pin %s: placement without shapes" % (path, pin["name"]))
            x, y = int(words[index + 3]), int(words[index + 4])
            current["place"] = (x, y, words[index + 6])
            index += 7
        else:
            sys.exit("%s: pin %s: unparsed key %r" % (path, pin["name"], key))
    for port in ports:
        if port["place"] is None:
            sys.exit("%s: pin %s: a port is not placed" % (path, pin["name"]))
        x, y, orient = port["place"]
        turn = ORIENTATIONS[orient]
        for layer, (x0, y0, x1, y1) in port["layers"]:
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    pin["shapes"].sort()
    return pin


def read_lef_macro(path, scale):
    macro = None
    pins = {}
    pin = None
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    sys.exit("%s:%d: a second MACRO" % (path, number))
                macro = {"name": words[1], "size": None}
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None:
                macro["size"] = (to_dbu(words[1], scale), to_dbu(words[3], scale))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                if words[1] in pins:
                    sys.exit("%s:%d: pin %s appears twice" % (path, number, words[1]))
                pins[words[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                values = [to_dbu(value, scale) for value in words[1:5]]
                pin["shapes"].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                              max(values[0], values[2]), max(values[1], values[3]))))
            elif pin is not None and key in ("POLYGON", "VIA", "PATH"):
                sys.exit("%s:%d: pin %s has a %s, which this check does not read" % (path, number, pin["name"], key))
            elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin["shapes"].sort()
                pin = None
    if macro is None or macro["size"] is None:
        sys.exit("%s: no MACRO with a SIZE" % path)
    return macro, pins


def to_dbu(text, scale):
    return int(round(float(text) * scale))


def edge_of(shape, die):
    x0, y0, x1, y1 = shape
    edges = []
    if x0 == die[0]:
        edges.append("west")
    if x1 == die[2]:
        edges.append("east")
    if y0 == die[1]:
        edges.append("south")
    if y1 == die[3]:
        edges.append("north")
    return edges


def shifted_shapes(pin, die):
    return sorted((layer, (x0 + die[0], y0 + die[1], x1 + die[0], y1 + die[1])) for layer, (x0, y0, x1, y1) in pin["shapes"])


def micron(value, units):
    return "%.3f" % (value / units)


def shape_text(shape, units):
    layer, box = shape
    return "%s (%s)" % (layer, " ".join(micron(value, units) for value in box))


def check_lef(args):
    failures = Failures("lef")
    units, die, def_pins = read_def_pins(args.def_file)
    macro, lef_pins = read_lef_macro(args.lef, units)
    width, height = die[2] - die[0], die[3] - die[1]

    # OUTLINE
    if macro["size"] != (width, height):
        failures.add("SIZE %s x %s differs from the DEF's die %s x %s" % (
            micron(macro["size"][0], units), micron(macro["size"][1], units), micron(width, units), micron(height, units)))

    # SIGNAL PINS
    signals = {name: pin for name, pin in def_pins.items() if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in def_pins.items() if name not in signals}
    for name, pin in sorted(signals.items()):
        view = lef_pins.get(name)
        if view is None:
            failures.add("DEF port %s has no pin in the LEF" % name)
            continue
        if view["direction"] != pin["direction"]:
            failures.add("pin %s is %s in the LEF and %s in the DEF" % (name, view["direction"], pin["direction"]))
        if view["use"] != pin["use"]:
            failures.add("pin %s has USE %s in the LEF and %s in the DEF" % (name, view["use"], pin["use"]))
        shifted = shifted_shapes(view, die)
        if shifted != pin["shapes"]:
            failures.add("pin %s: LEF %s, DEF %s" % (name, ", ".join(shape_text(shape, units) for shape in shifted),
                                                    ", ".join(shape_text(shape, units) for shape in pin["shapes"])))
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.add("LEF pin %s is no port of the DEF" % name)

    # SUPPLY PINS
    for name, pin in sorted(supplies.items()):
        view = lef_pins.get(name)
        if view is None:
            failures.add("supply %s has no pin in the LEF" % name)
        elif view["use"] != pin["use"] or not view["shapes"]:
            failures.add("supply pin %s: USE %s with %d shapes in the LEF, USE %s in the DEF" % (
                name, view["use"], len(view["shapes"]), pin["use"]))
        elif shifted_shapes(view, die) != pin["shapes"]:
            failures.add("supply pin %s: %d shapes in the LEF and %d in the DEF, not the same" % (
                name, len(view["shapes"]), len(pin["shapes"])))
    if sorted(pin["use"] for pin in supplies.values()) != ["GROUND", "POWER"]:
        failures.add("the DEF has supply pins %s, not one POWER and one GROUND" % sorted(supplies))

    summary = "SIZE %s x %s um, %d signal pins and %d supply pins as in the DEF" % (
        micron(width, units), micron(height, units), len(signals), len(supplies))

    # NARROW REVISION
    if args.base_def:
        base_units, base_die, base_pins = read_def_pins(args.base_def)
        if base_units != units or base_die[:2] != die[:2] or base_die[3] != die[3]:
            failures.add("the base die %s does not share its origin and height with %s" % (base_die, die))
        shift = die[2] - base_die[2]
        counts = {}
        for name, base in sorted(base_pins.items()):
            if name not in signals:
                continue
            view = lef_pins.get(name)
            if view is None:
                continue
            edges = set()
            for _, box in base["shapes"]:
                edges.update(edge_of(box, base_die))
            if len(edges) != 1:
                failures.add("base pin %s is on edges %s, not on exactly one" % (name, sorted(edges) or "none"))
                continue
            edge = edges.pop()
            counts[edge] = counts.get(edge, 0) + 1
            wanted = [(layer, (x0 + shift, y0, x1 + shift, y1) if edge == "east" else (x0, y0, x1, y1))
                      for layer, (x0, y0, x1, y1) in base["shapes"]]
            placed = shifted_shapes(view, die)
            if placed != sorted(wanted):
                failures.add("%s pin %s: LEF %s, base position %s" % (
                    edge, name, ", ".join(shape_text(shape, units) for shape in placed),
                    ", ".join(shape_text(shape, units) for shape in sorted(wanted))))
        for name in sorted(set(signals) - set(base_pins)):
            failures.add("pin %s is not in the base DEF" % name)
        east = sorted((name for name, base in base_pins.items()
                       if name in signals and any("east" in edge_of(box, base_die) for _, box in base["shapes"])),
                      key=lambda name: (base_pins[name]["shapes"][0][1][1], name))
        apb = sorted(name for name in signals if name.startswith("apb_"))
        if sorted(east) != apb:
            failures.add("the base east edge holds %s, which are not the APB pins" % sorted(set(east) ^ set(apb)))
        narrow_order = sorted((name for name in east if name in lef_pins and lef_pins[name]["shapes"]),
                              key=lambda name: (lef_pins[name]["shapes"][0][1][1], name))
        if narrow_order != east:
            failures.add("the APB pins are not in their base order along the east edge")
        summary += "; against the base: %s pins, APB on the east edge %s um further west" % (
            ", ".join("%d %s" % (counts[edge], edge) for edge in sorted(counts)), micron(-shift, units))
    failures.finish(summary)


# RELEASED PINS
# The parent's floorplan holds the pins of the released abstract, so each
# later abstract of a revision must keep every signal pin where that release
# put it. A pin table lists the released abstract's outline and the shapes
# of its signal pins in microns; "pin-table" writes it from the released
# LEF, and "released" holds a new LEF to it.
TABLE_SCALE = 1000


def write_pin_table(args):
    macro, pins = read_lef_macro(args.lef, TABLE_SCALE)
    lines = ["# Generated by scripts/check_handoff.py pin-table from the abstract of %s; do not edit." % args.release,
             "SIZE %s %s" % (micron(macro["size"][0], TABLE_SCALE), micron(macro["size"][1], TABLE_SCALE))]
    count = 0
    for name in sorted(pins):
        pin = pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            sys.exit("%s: signal pin %s has no shape" % (args.lef, name))
        count += 1
        for layer, box in pin["shapes"]:
            lines.append("PIN %s %s %s %s" % (name, pin["direction"], layer,
                                              " ".join(micron(value, TABLE_SCALE) for value in box)))
    with open(args.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("pin-table: %d signal pins of %s written to %s" % (count, args.release, args.table))


def read_pin_table(path):
    size = None
    pins = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE" and len(words) == 3 and size is None:
                size = (to_dbu(words[1], TABLE_SCALE), to_dbu(words[2], TABLE_SCALE))
            elif words[0] == "PIN" and len(words) == 8:
                direction, shapes = pins.setdefault(words[1], (words[2], []))
                if direction != words[2]:
                    sys.exit("%s:%d: pin %s has two directions" % (path, number, words[1]))
                shapes.append((words[3], tuple(to_dbu(value, TABLE_SCALE) for value in words[4:8])))
            else:
                sys.exit("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    if size is None or not pins:
        sys.exit("%s: no SIZE or no PIN lines" % path)
    return size, {name: (direction, sorted(shapes)) for name, (direction, shapes) in pins.items()}


def check_released(args):
    failures = Failures("released")
    size, released = read_pin_table(args.table)
    macro, pins = read_lef_macro(args.lef, TABLE_SCALE)
    if macro["size"] != size:
        failures.add("SIZE %s x %s, released %s x %s" % (
            micron(macro["size"][0], TABLE_SCALE), micron(macro["size"][1], TABLE_SCALE),
            micron(size[0], TABLE_SCALE), micron(size[1], TABLE_SCALE)))
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, (direction, shapes) in sorted(released.items()):
        pin = signals.get(name)
        if pin is None:
            failures.add("released pin %s is not in the LEF" % name)
            continue
        if pin["direction"] != direction:
            failures.add("pin %s is %s, released as %s" % (name, pin["direction"], direction))
        if pin["shapes"] != shapes:
            failures.add("pin %s: LEF %s, released %s" % (
                name, ", ".join(shape_text(shape, TABLE_SCALE) for shape in pin["shapes"]),
                ", ".join(shape_text(shape, TABLE_SCALE) for shape in shapes)))
    for name in sorted(set(signals) - set(released)):
        failures.add("LEF pin %s was not released" % name)
    failures.finish("SIZE %s x %s um and all %d signal pins at their released positions (%s)" % (
        micron(size[0], TABLE_SCALE), micron(size[1], TABLE_SCALE), len(released), args.table))


# WRAPPER

def read_ports(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit("%s: no module header" % path)
    order = [name.strip() for name in module.group(2).split(",")]
    body = text[module.end():]
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w$]+)\s*;", body, re.M):
        declared[match.group(3)] = (match.group(1), match.group(2) or "")
    missing = [name for name in order if name not in declared]
    if missing:
        sys.exit("%s: ports without declaration: %s" % (path, missing))
    return module.group(1), [(name,) + declared[name] for name in order]


def write_wrapper(args):
    top, ports = read_ports(args.netlist)
    lines = ["module %s_wrapper (%s);" % (top, ", ".join(name for name, _, _ in ports))]
    lines += ["  %s %s%s;" % (direction, (width + " ") if width else "", name) for name, direction, width in ports]
    lines.append("  %s u_block (" % top)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print("wrapper: %d ports of %s brought out in %s" % (len(ports), top, args.output))


# LIBERTY

def liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    token = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+')
    stack = []
    words = []
    for match in token.finditer(text):
        item = match.group(0)
        if item == "{":
            head = words
            if len(head) < 3 or head[1] != "(" or head[-1] != ")":
                sys.exit("%s: unparsed group head %r" % (path, " ".join(head)))
            name = head[0]
            argument = " ".join(value.strip('"') for value in head[2:-1] if value != ",")
            group = {"type": name, "name": argument, "attributes": {}, "groups": []}
            if stack:
                stack[-1]["groups"].append(group)
            stack.append(group)
            words = []
        elif item == "}":
            if not stack:
                sys.exit("%s: unbalanced braces" % path)
            group = stack.pop()
            words = []
            if not stack:
                return group
        elif item == ";":
            if len(words) >= 3 and words[1] == ":" and stack:
                stack[-1]["attributes"][words[0]] = " ".join(value.strip('"') for value in words[2:])
            words = []
        elif item != "\\\n":
            words.append(item)
    sys.exit("%s: the library does not close" % path)


def liberty_arcs(path):
    library = liberty_groups(path)
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        sys.exit("%s: %d cells, not one" % (path, len(cells)))
    pins = {}

    def walk(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                pins[child["name"]] = child
            elif child["type"] == "bus":
                walk(child)
    walk(cells[0])
    checks = {name: set() for name in pins}
    delays = {name: set() for name in pins}
    for name, pin in pins.items():
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            for related in timing["attributes"].get("related_pin", "").split():
                if kind.startswith(("setup", "hold", "recovery", "removal")):
                    checks[name].add(kind.split("_")[0])
                elif kind in ("combinational", "rising_edge", "falling_edge"):
                    delays[name].add(related)
                    if related in delays:
                        delays[related].add(name)
    return cells[0]["name"], pins, checks, delays


# TIMING

GROUPS = [
    ("north in", "input", ["req_*", "blk_*"]),
    ("north out", "output", ["req_*", "blk_*"]),
    ("south in", "input", ["tex_*"]),
    ("south out", "output", ["tex_*"]),
    ("APB in", "input", ["apb_*"]),
    ("APB out", "output", ["apb_*"]),
    ("resets", "input", ["rst_n", "presetn"]),
    ("scan", "input", ["scan_in*", "scan_en", "test_mode"]),
    ("scan", "output", ["scan_out*"]),
]
CLOCKS = ["clk", "pclk"]


def group_of(name, direction):
    for group, wanted, patterns in GROUPS:
        if direction == wanted and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return None


def read_port_slacks(path):
    ports = {}
    corner = None
    pattern = re.compile(r"^port (\S+) (input|output|inout) pins=(\d+) case=(\S+) setup=(\S+) hold=(\S+)$")
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("corner "):
                corner = line.split()[1]
                continue
            match = pattern.match(line)
            if not match:
                sys.exit("%s: unparsed line %r" % (path, line))
            name, direction, pins, case, setup, hold = match.groups()
            ports[name] = {"direction": direction, "pins": int(pins), "case": case,
                           "setup": slack(setup), "hold": slack(hold)}
    if corner is None or not ports:
        sys.exit("%s: no corner or no ports" % path)
    return corner, ports


def slack(text):
    value = float(text)
    return None if math.isinf(value) or abs(value) > 1e20 else value


def read_hold_exemptions(path):
    exempt = []
    for line in open(path):
        match = re.match(r"\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{?([^\]}]+)\}?\]\s*$", line)
        if match:
            exempt += match.group(1).split()
    return exempt


def fmt(value):
    return "none" if value is None else "%.1f" % value


def check_timing(args):
    failures = Failures("timing %s" % args.corner)
    _, view = read_port_slacks(args.view)
    corner, flat = read_port_slacks(args.flat)
    if corner != args.corner:
        failures.add("the flat report is of corner %s" % corner)
    cell, pins, checks, delays = liberty_arcs(args.liberty)
    hold_exempt = read_hold_exemptions(args.sdc)
    listed = dict(item.split("=", 1) for item in args.expect_apart)

    # PORTS AND PINS
    for name in sorted(set(flat) ^ set(pins)):
        failures.add("port %s is %s" % (name, "not in the Liberty" if name in flat else "no port of the netlist"))
    for name in sorted(set(flat) ^ set(view)):
        failures.add("port %s is on one side only" % name)

    # ARCS
    notes = []
    for name in sorted(set(flat) & set(pins)):
        port = flat[name]
        direction = port["direction"]
        has_setup = "setup" in checks[name]
        has_hold = "hold" in checks[name]
        has_delay = bool(delays[name])
        if name in CLOCKS:
            if not has_delay and not any(name in delays[other] for other in delays):
                failures.add("clock %s is related to no arc" % name)
            continue
        if direction == "output":
            if not has_delay:
                failures.add("output %s has no delay arc" % name)
            continue
        if port["case"] != "-":
            if has_setup or has_hold or has_delay:
                notes.append("%s is held at %s and still has arcs" % (name, port["case"]))
            else:
                notes.append("%s: no arcs, held at %s by case analysis" % (name, port["case"]))
            continue
        if port["pins"] == 0:
            if has_setup or has_hold or has_delay:
                failures.add("input %s drives nothing in the netlist but has arcs" % name)
            else:
                notes.append("%s: no arcs, drives nothing in the routed netlist" % name)
            continue
        no_hold = any(fnmatch.fnmatchcase(name, pattern) for pattern in hold_exempt)
        if no_hold:
            if not has_setup or has_hold:
                failures.add("input %s: setup %s, hold %s, where the SDC drops its hold check" % (
                    name, has_setup, has_hold))
            else:
                notes.append("%s: setup only, the SDC drops its hold check" % name)
        elif not ((has_setup and has_hold) or has_delay):
            failures.add("input %s: setup %s, hold %s, no combinational arc" % (name, has_setup, has_hold))
    collapsed = {}
    for note in notes:
        bit = re.search(r"\[(\d+)\]", note)
        key = re.sub(r"\[\d+\]", "[%s]", note, count=1)
        collapsed.setdefault(key, []).append(int(bit.group(1)) if bit else None)
    for note, bits in sorted(collapsed.items()):
        print("arcs %s: %s" % (args.corner, note % bit_ranges(bits) if "%s" in note else note))

    # SLACKS
    checks_here = {"ss": ["setup"], "tt": ["setup", "hold"], "ff": ["hold"]}[args.corner]
    rows = []
    for group in dict.fromkeys(group for group, _, _ in GROUPS):
        members = [name for name in flat if group_of(name, flat[name]["direction"]) == group]
        for check in checks_here:
            view_worst = worst(view, members, check)
            flat_worst = worst(flat, members, check)
            differences = [abs(view[name][check] - flat[name][check]) for name in members
                           if name in view and view[name][check] is not None and flat[name][check] is not None]
            one_sided = [name for name in members if name in view and (view[name][check] is None) != (flat[name][check] is None)]
            rows.append((group, check, len(members), view_worst, flat_worst, max(differences, default=None), one_sided))
    others = [name for name in flat if name not in CLOCKS and group_of(name, flat[name]["direction"]) is None]
    for name in sorted(others):
        failures.add("port %s belongs to no group" % name)

    print("timing %s: %-10s %-5s %5s %9s %9s %7s %8s" % (args.corner, "group", "check", "ports", "view", "flat",
                                                        "diff", "port_max"))
    for group, check, count, view_worst, flat_worst, port_max, one_sided in rows:
        difference = None if view_worst is None or flat_worst is None else view_worst - flat_worst
        print("timing %s: %-10s %-5s %5d %9s %9s %7s %8s" % (args.corner, group, check, count, fmt(view_worst),
                                                           fmt(flat_worst), fmt(difference), fmt(port_max)))
        if one_sided:
            failures.add("%s %s: %d ports timed on one side only (%s)" % (
                group, check, len(one_sided), ", ".join(one_sided[:4])))
        if port_max is not None and port_max > args.tolerance:
            if group in listed:
                print("timing %s: %s %s outside %.1f ps, as listed: %s" % (
                    args.corner, group, check, args.tolerance, listed[group]))
            else:
                failures.add("%s %s: a port differs by %.1f ps" % (group, check, port_max))
    failures.finish("%d ports of %s, %d group checks within %.1f ps or listed" % (
        len(flat), cell, len(rows), args.tolerance))


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    ranges = []
    for bit in bits:
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(str(high) if high == low else "%d:%d" % (high, low) for high, low in ranges)


def worst(ports, members, check):
    values = [ports[name][check] for name in members if name in ports and ports[name][check] is not None]
    return min(values, default=None)


# SPEF

def check_spef(args):
    failures = Failures("spef %s" % args.corner)
    counts = {}
    drivers = []
    spef = None
    for line in open(args.report):
        words = line.split(None, 1)
        if not words:
            continue
        if words[0] == "spef":
            spef = words[1].strip()
        elif words[0] == "count":
            kind, count = words[1].split()
            counts[kind] = int(count)
        elif words[0] == "driver":
            drivers.append(words[1].strip())
        elif words[0] == "message":
            failures.add("reading the SPEF: %s" % words[1].strip())
        else:
            failures.add("unparsed report line %r" % line.strip())
    if spef is None or set(counts) != {"unannotated", "partially_unannotated"}:
        failures.add("the annotation report is incomplete")
    else:
        print("spef %s: %s: %d unannotated drivers, %d partially unannotated" % (
            args.corner, spef, counts["unannotated"], counts["partially_unannotated"]))
        if counts["unannotated"] + counts["partially_unannotated"] != len(drivers):
            failures.add("%d drivers counted but %d listed" % (
                counts["unannotated"] + counts["partially_unannotated"], len(drivers)))
    # A driver whose net has no load has nothing to annotate: the router left
    # it without a wire, so extraction writes no entry. The layout's DEF must
    # show that net with the driver's pin alone and no wiring. Each is listed.
    unloaded = [driver for driver in drivers if driver.endswith(" loads=0")]
    for driver in drivers:
        if driver not in unloaded:
            failures.add("not annotated: %s" % driver)
    nets = {}
    for driver in unloaded:
        match = re.search(r" net=(\S+) loads=0$", driver)
        if not match:
            failures.add("no net named in %r" % driver)
        else:
            nets[match.group(1)] = driver
    statements = def_nets(args.layout_def, set(nets))
    for net, driver in nets.items():
        statement = statements.get(net)
        if statement is None:
            failures.add("net %s of %s is not in %s" % (net, driver, args.layout_def))
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        wiring = re.findall(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
        if wiring:
            failures.add("net %s of %s has no load but carries wiring (%s) in the layout" % (
                net, driver, " ".join(sorted(set(wiring)))))
        elif len(pins) != 1:
            failures.add("net %s of %s has %d connections in the layout, not the driver alone" % (
                net, driver, len(pins)))
        else:
            print("spef %s: no load and no wire in the layout, nothing to annotate: %s" % (args.corner, driver))
    if drivers:
        print("spef %s: %d of the %d unannotated drivers have no load on their net" % (
            args.corner, len(unloaded), len(drivers)))
    failures.finish("every driver with a load in the routed netlist is annotated, and every other has no wire")


def def_nets(path, names):
    """The statements of the named nets in a DEF's NETS section, each as
    one string from its '-' to its ';'."""
    found = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = words[:1] == ["NETS"]
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if current is None and words[:1] == ["-"] and len(words) > 1 and words[1] in names:
                current = [words[1], line]
            elif current is not None:
                current[1] += line
            if current is not None and line.rstrip().endswith(";"):
                found[current[0]] = current[1]
                current = None
    if not inside:
        sys.exit("%s has no NETS section" % path)
    return found


# HAND-OFF SDC

BUDGET = re.compile(r"^set_(input|output)_delay\s")


def read_lines(path, failures):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        failures.add("cannot read %s: %s" % (path, error.strerror))
        return []
    return text.replace("\\\n", " ").split("\n")


def check_sdc(args):
    failures = Failures("sdc %s" % args.mode)

    # TEXT
    references = {}
    for number, line in enumerate(read_lines(args.sdc, failures), 1):
        if re.match(r"\s*source\b", line):
            failures.add("line %d holds a source line: %s" % (number, line.strip()))
        if "/opt" in line:
            failures.add("line %d names a path under /opt: %s" % (number, line.strip()))
        match = re.match(r"# (\w+) reference (\S+)$", line)
        if match:
            references[match.group(1)] = match.group(2)
    if not references:
        failures.add("the header names no reference pin")

    # LOAD
    if args.status != 0:
        failures.add("the session that loads the SDC exited with %d" % args.status)
    loaded = None
    for line in read_lines(args.report, failures):
        words = line.split(None, 1)
        if not words:
            continue
        if words[0] == "sdc":
            loaded = words[1]
        elif words[0] in ("error", "message"):
            failures.add("does not load alone: %s" % words[1])
        else:
            failures.add("unparsed report line %r" % line)
    if loaded is None:
        failures.add("the load report names no SDC")

    # BUDGETS
    # Every port delay as the timer holds it must count from its clock's
    # reference pin in the header.
    budgets = {}
    for line in read_lines(args.written, failures):
        if not BUDGET.match(line):
            continue
        port = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
        pin = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)
        if not port or not clock:
            failures.add("unparsed port delay %r" % line)
            continue
        name, clock = port.group(1), clock.group(1)
        if not pin:
            failures.add("port %s: the budget on %s has no reference pin" % (name, clock))
        elif clock not in references:
            failures.add("port %s: the header names no reference pin for %s" % (name, clock))
        elif pin.group(1) != references[clock]:
            failures.add("port %s: the budget on %s counts from %s, not %s" % (name, clock, pin.group(1),
                                                                             references[clock]))
        budgets.setdefault(clock, set()).add(name)
    if not budgets:
        failures.add("the timer holds no port delay")
    for clock in sorted(set(references) - set(budgets)):
        failures.add("no budget counts from %s's reference pin" % clock)
    for clock in sorted(budgets):
        print("sdc %s: %d ports on %s, from %s" % (args.mode, len(budgets[clock]), clock, references.get(clock)))
    failures.finish("%s loads alone, with no source line, and every port budget names its reference pin" %
                    args.sdc)


# DAMAGED VIEWS

def damage(args):
    if args.kind == "gds":
        data = bytearray(open(args.source, "rb").read())
        data[len(data) // 2] ^= 0xFF
        open(args.target, "wb").write(data)
        print("damage: byte %d of %s inverted" % (len(data) // 2, args.source))
    elif args.kind in ("lef-move", "lef-remove", "lef-bury"):
        damage_lef(args)
    elif args.kind == "liberty":
        damage_liberty(args)
    elif args.kind == "spef":
        damage_spef(args)
    elif args.kind == "def-wire":
        damage_def_wire(args)
    elif args.kind.startswith("sdc-"):
        damage_sdc(args)
    elif args.kind == "netlist":
        text = open(args.source).read()
        pattern = r"^(\s*)BUF\w+(\s+)(\S+)(\s+\(\.A\([^)]*\),\s*\.Y\(%s\)\);)" % re.escape(args.name)
        match = re.search(pattern, text, re.M)
        if not match:
            sys.exit("damage: no buffer drives %s in %s" % (args.name, args.source))
        text = text[:match.start()] + match.group(1) + "INVx4_ASAP7_75t_L" + match.group(2) + match.group(3) + \
            match.group(4) + text[match.end():]
        open(args.target, "w").write(text)
        print("damage: %s, which drives %s, is an INVx4_ASAP7_75t_L in place of a buffer" % (match.group(3), args.name))


def damage_lef(args):
    lines = open(args.source).read().split("\n")
    start = lines.index("  PIN %s" % args.name)
    end = lines.index("  END %s" % args.name, start)
    if args.kind == "lef-remove":
        del lines[start:end + 1]
        print("damage: pin %s removed" % args.name)
    elif args.kind == "lef-bury":
        size = [line.split() for line in lines if line.split()[:1] == ["SIZE"]]
        if not size:
            sys.exit("damage: %s has no SIZE" % args.source)
        width, height = float(size[0][1]), float(size[0][3])
        for index in range(start, end):
            words = lines[index].split()
            if words and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                # 5 um into the block from the edge that the pin lies on
                dx = -5.0 if x1 >= width - 0.001 else 5.0 if x0 <= 0.001 else 0.0
                dy = -5.0 if y1 >= height - 0.001 else 5.0 if y0 <= 0.001 else 0.0
                lines[index] = "        RECT  %g %g %g %g ;" % (round(x0 + dx, 3), round(y0 + dy, 3),
                                                             round(x1 + dx, 3), round(y1 + dy, 3))
                print("damage: pin %s moved 5 um into the block" % args.name)
                break
        else:
            sys.exit("damage: pin %s has no RECT" % args.name)
    else:
        for index in range(start, end):
            words = lines[index].split()
            if words and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                lines[index] = "        RECT  %g %g %g %g ;" % (x0, round(y0 + 0.576, 3), x1, round(y1 + 0.576, 3))
                print("damage: pin %s moved 0.576 um north" % args.name)
                break
        else:
            sys.exit("damage: pin %s has no RECT" % args.name)
    open(args.target, "w").write("\n".join(lines))


def damage_liberty(args):
    lines = open(args.source).read().split("\n")
    kept = []
    stack = []
    removed = 0
    for line in lines:
        opens = line.count("{")
        closes = line.count("}")
        if opens != closes and (opens, closes) != (1, 0) and (opens, closes) != (0, 1):
            sys.exit("damage: %s has a line with several braces" % args.source)
        if opens > closes:
            header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)', line)
            stack.append({"type": header.group(1) if header else "?", "name": header.group(2) if header else "",
                          "lines": [line], "drop": False})
            continue
        if stack:
            stack[-1]["lines"].append(line)
            if re.match(r'\s*related_pin\s*:\s*"%s"\s*;' % re.escape(args.name), line):
                stack[-1]["drop"] = True
        else:
            kept.append(line)
        for _ in range(closes - opens):
            group = stack.pop()
            owner = stack[-1] if stack else None
            if group["type"] == "timing" and (group["drop"] or (owner and owner["type"] == "pin" and owner["name"] == args.name)):
                removed += 1
                continue
            (owner["lines"] if owner else kept).extend(group["lines"])
    if stack or not removed:
        sys.exit("damage: %s does not close, or pin %s has no arcs" % (args.source, args.name))
    open(args.target, "w").write("\n".join(kept))
    print("damage: %d timing groups of pin %s removed" % (removed, args.name))


def damage_spef(args):
    index = None
    dropping = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if index is None and len(words) == 2 and words[1] == args.name and words[0].startswith("*"):
                index = words[0]
            if words[:2] == ["*D_NET", index]:
                dropping = True
            if not dropping:
                target.write(line)
            elif words[:1] == ["*END"]:
                dropping = False
    if index is None:
        sys.exit("damage: net %s is not in %s" % (args.name, args.source))
    print("damage: net %s (%s) removed" % (args.name, index))


def damage_def_wire(args):
    """Gives an unloaded net of the DEF a wire of 1 um on M2 at its start."""
    done = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if not done and words[:2] == ["-", args.name]:
                if not line.rstrip().endswith(";"):
                    sys.exit("damage: net %s of %s is not a one-line statement" % (args.name, args.source))
                line = line.rstrip()[:-1].rstrip() + "\n      + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;\n"
                done = True
            target.write(line)
    if not done:
        sys.exit("damage: net %s is not in %s" % (args.name, args.source))
    print("damage: net %s given a wire on M2" % args.name)


REFERENCE = re.compile(r"-clock (\w+) -reference_pin \[get_pins \{([^}]*)\}\]")


def damage_sdc(args):
    lines = open(args.source).read().split("\n")
    budget = next((index for index, line in enumerate(lines) if REFERENCE.search(line)), None)
    if budget is None:
        sys.exit("damage: %s has no port budget with a reference pin" % args.source)
    if args.kind == "sdc-source":
        first = next(index for index, line in enumerate(lines) if line.strip() and not line.startswith("#"))
        lines.insert(first, "source /opt/signoff/sdc.tcl")
        print("damage: the helper's source line put back ahead of line %d" % (first + 1))
    elif args.kind == "sdc-helper":
        lines[budget] = REFERENCE.sub(lambda match: "{*}[at_mean_arrival %s]" % match.group(1), lines[budget], 1)
        print("damage: line %d takes its clock from at_mean_arrival again" % (budget + 1))
    else:
        lines[budget] = REFERENCE.sub(lambda match: "-clock %s -reference_pin [get_pins {%s}]" % (
            match.group(1), args.name), lines[budget], 1)
        print("damage: line %d counts from %s" % (budget + 1, args.name))
    open(args.target, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("layout")
    gds.add_argument("view")
    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("def_file")
    lef.add_argument("--base-def")
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("output")
    timing = commands.add_parser("timing")
    timing.add_argument("corner", choices=["ss", "tt", "ff"])
    timing.add_argument("view")
    timing.add_argument("flat")
    timing.add_argument("liberty")
    timing.add_argument("sdc")
    timing.add_argument("--tolerance", type=float, required=True)
    timing.add_argument("--expect-apart", action="append", default=[])
    spef = commands.add_parser("spef")
    spef.add_argument("corner")
    spef.add_argument("report")
    spef.add_argument("layout_def")
    damaged = commands.add_parser("damage")
    damaged.add_argument("kind", choices=["gds", "lef-move", "lef-remove", "lef-bury", "liberty", "spef", "def-wire",
                                           "netlist", "sdc-source", "sdc-helper", "sdc-pin"])
    damaged.add_argument("source")
    damaged.add_argument("target")
    damaged.add_argument("--name")
    sdc = commands.add_parser("sdc")
    sdc.add_argument("mode")
    sdc.add_argument("sdc")
    sdc.add_argument("report")
    sdc.add_argument("written")
    sdc.add_argument("--status", type=int, required=True)
    table = commands.add_parser("pin-table")
    table.add_argument("lef")
    table.add_argument("table")
    table.add_argument("--release", required=True)
    released = commands.add_parser("released")
    released.add_argument("lef")
    released.add_argument("table")
    args = parser.parse_args()
    {"gds": check_gds, "lef": check_lef, "wrapper": write_wrapper, "timing": check_timing,
     "spef": check_spef, "sdc": check_sdc, "damage": damage, "pin-table": write_pin_table, "released": check_released}[args.command](args)


if __name__ == "__main__":
    main()
