#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

SIDES = ("north", "south", "east", "west")
ALONG = {"north": "x", "south": "x", "east": "y", "west": "y"}
SUPPLY_USES = ("POWER", "GROUND")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}

# DEF orientations applied to a pin shape's offset from the pin's placement
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


# READING
def split_words(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def read_point(words, at, what):
    if words[at:at + 1] != ["("] or words[at + 3:at + 4] != [")"]:
        raise DefError(f"{what}: expected a point ( x y ) at '{' '.join(words[at:at + 4])}'")
    try:
        return (int(words[at + 1]), int(words[at + 2])), at + 4
    except ValueError:
        raise DefError(f"{what}: '{words[at + 1]} {words[at + 2]}' is no point in database units")


def parse_pin(words):
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"a pin statement starts with '{' '.join(words[:3])}'")
    name = words[1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    at = 2
    while at < len(words):
        if words[at] != "+" or at + 1 >= len(words):
            raise DefError(f"pin {name}: unexpected '{words[at]}'")
        key = words[at + 1]
        at += 2
        if key in ("NET", "DIRECTION", "USE"):
            value = words[at]
            at += 1
            if key == "DIRECTION":
                pin["direction"] = value
            elif key == "USE":
                pin["use"] = value
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            low, at = read_point(words, at, f"pin {name}")
            high, at = read_point(words, at, f"pin {name}")
            port["shapes"].append((layer, low, high))
        elif key in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            point, at = read_point(words, at, f"pin {name}")
            orient = words[at] if at < len(words) else ""
            if orient not in ORIENT:
                raise DefError(f"pin {name}: unknown orientation '{orient}'")
            at += 1
            port["place"] = (point, orient)
        else:
            # Polygons, vias and antenna data have no use in the table, and
            # skipping them could hide a pin's only shape.
            raise DefError(f"pin {name}: '+ {key}' is not read by this script")
    return pin


def read_def(path):
    header = {"units": None, "die": None, "busbit": "[]", "design": None}
    declared = None
    body = []
    in_pins = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                body.append(line)
            elif words[0] == "DESIGN":
                header["design"] = words[1]
            elif words[0] == "BUSBITCHARS":
                header["busbit"] = words[1].strip('"')
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                tokens = split_words(line)
                points = []
                at = 1
                while tokens[at] == "(":
                    point, at = read_point(tokens, at, f"line {number}, DIEAREA")
                    points.append(point)
                if len(points) != 2:
                    raise DefError(f"line {number}: the die has {len(points)} points, and only a rectangle is read")
                (x0, y0), (x1, y1) = points
                header["die"] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            elif words[0] == "PINS":
                declared = int(words[1].rstrip(";"))
                in_pins = True
        else:
            raise DefError("no END PINS" if in_pins else "no PINS section")
    for key in ("units", "die", "design"):
        if header[key] is None:
            raise DefError(f"no {key.upper() if key != 'die' else 'DIEAREA'} statement before the PINS section")

    statements = [split_words(text) for text in " ".join(body).split(";")]
    pins = [parse_pin(words) for words in statements if words]
    if len(pins) != declared:
        raise DefError(f"the PINS section declares {declared} pins and holds {len(pins)}")
    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        raise DefError("a pin name appears twice")
    return header, pins


# GEOMETRY
def shape_boxes(pin):
    boxes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise DefError(f"pin {pin['name']} is not placed")
        (px, py), orient = port["place"]
        turn = ORIENT[orient]
        for layer, low, high in port["shapes"]:
            ax, ay = turn(*low)
            bx, by = turn(*high)
            boxes.append((layer, (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))))
    if not boxes:
        raise DefError(f"pin {pin['name']} has no shape")
    return boxes


def edge_of(name, box, die, units):
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = die
    where = f"({x0 / units:.3f} {y0 / units:.3f}) ({x1 / units:.3f} {y1 / units:.3f}) um"
    if x0 < dx0 or y0 < dy0 or x1 > dx1 or y1 > dy1:
        raise DefError(f"pin {name} at {where} lies outside the die")
    touched = [side for side, hit in (("north", y1 == dy1), ("south", y0 == dy0),
                                      ("east", x1 == dx1), ("west", x0 == dx0)) if hit]
    if not touched:
        raise DefError(f"pin {name} at {where} is off the die edge")
    if len(touched) > 1:
        raise DefError(f"pin {name} touches the {' and '.join(touched)} edges")
    return touched[0]


def signal_pins(pins, die, units, busbit):
    bus_name = re.compile(r"^(.*)" + re.escape(busbit[0]) + r"(\d+)" + re.escape(busbit[1]) + r"$")
    placed = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        boxes = shape_boxes(pin)
        if len(boxes) != 1:
            raise DefError(f"signal pin {pin['name']} has {len(boxes)} shapes, and the table takes one")
        layer, box = boxes[0]
        side = edge_of(pin["name"], box, die, units)
        low, high = (box[0], box[2]) if ALONG[side] == "x" else (box[1], box[3])
        match = bus_name.match(pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        placed.append({
            "name": pin["name"], "bus": bus, "bit": bit, "side": side, "layer": layer,
            "direction": DIRECTIONS.get(pin["direction"], str(pin["direction"]).lower()),
            "low": low, "high": high, "position": (low + high) / 2 / units,
            "size": ((high - low) / units, ((box[2] - box[0]) + (box[3] - box[1]) - (high - low)) / units),
        })
    return placed


def check_overlaps(placed):
    by_track = {}
    for pin in placed:
        by_track.setdefault((pin["side"], pin["layer"]), []).append(pin)
    for (side, layer), group in by_track.items():
        group.sort(key=lambda pin: pin["low"])
        for before, after in zip(group, group[1:]):
            if after["low"] <= before["high"]:
                raise DefError(f"pins {before['name']} and {after['name']} overlap on {layer} of the {side} edge")


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        if pin["use"] not in SUPPLY_USES:
            continue
        boxes = shape_boxes(pin)
        layers = sorted({layer for layer, _ in boxes})
        vertical = [box for _, box in boxes if box[3] - box[1] > box[2] - box[0]]
        if len(vertical) not in (0, len(boxes)):
            raise DefError(f"supply pin {pin['name']} mixes vertical and horizontal shapes")
        if vertical:
            centres = sorted((box[0] + box[2]) / 2 / units for _, box in boxes)
            widths = {(box[2] - box[0]) / units for _, box in boxes}
            span = ("y", min(box[1] for _, box in boxes) / units, max(box[3] for _, box in boxes) / units)
            axis = "x"
        else:
            centres = sorted((box[1] + box[3]) / 2 / units for _, box in boxes)
            widths = {(box[3] - box[1]) / units for _, box in boxes}
            span = ("x", min(box[0] for _, box in boxes) / units, max(box[2] for _, box in boxes) / units)
            axis = "y"
        rows.append([
            f"``{pin['name']}``", pin["use"].lower(), "/".join(layers), str(len(boxes)),
            "/".join(f"{width:.3f}" for width in sorted(widths)),
            f"{axis} {centres[0]:.3f}", f"{axis} {centres[-1]:.3f}", pitch_text(centres),
            f"{span[0]} {span[1]:.3f} to {span[2]:.3f}",
        ])
    return rows


# SUMMARY
def pitch_text(positions):
    steps = [after - before for before, after in zip(positions, positions[1:])]
    if not steps:
        return ""
    low, high = min(steps), max(steps)
    if high - low < 0.0005:
        return f"{low:.3f}"
    return f"{low:.3f} to {high:.3f}, mean {sum(steps) / len(steps):.3f}"


def bus_rows(placed, side):
    on_side = sorted((pin for pin in placed if pin["side"] == side), key=lambda pin: pin["position"])
    groups = {}
    for pin in on_side:
        groups.setdefault(pin["bus"], []).append(pin)
    rows = []
    for bus, members in sorted(groups.items(), key=lambda item: item[1][0]["position"]):
        bits = [pin["bit"] for pin in members]
        if None in bits:
            if len(members) != 1:
                raise DefError(f"{bus} is both a scalar and a bus, or appears twice")
            label, width, order = f"``{bus}``", "1", ""
        else:
            label = f"``{bus}[{max(bits)}:{min(bits)}]``"
            if bits == sorted(bits) or bits == sorted(bits, reverse=True):
                order = f"{bits[0]} to {bits[-1]}"
            else:
                order = "mixed"
            span = max(bits) - min(bits) + 1
            width = f"{len(bits)}" if span == len(bits) else f"{len(bits)} of {span}"
        first, last = members[0]["position"], members[-1]["position"]
        between = sum(1 for pin in on_side if pin["bus"] != bus and first < pin["position"] < last)
        if between:
            order = f"{order}, {between} other pins between".lstrip(", ")
        rows.append([
            label, width,
            "/".join(sorted({pin["direction"] for pin in members})),
            "/".join(sorted({pin["layer"] for pin in members})),
            f"{first:.3f}", f"{last:.3f}", pitch_text([pin["position"] for pin in members]), order,
        ])
    return rows


def edge_rows(placed, die, units):
    at = {"north": f"y = {die[3] / units:.3f}", "south": f"y = {die[1] / units:.3f}",
          "east": f"x = {die[2] / units:.3f}", "west": f"x = {die[0] / units:.3f}"}
    rows = []
    for side in SIDES:
        members = sorted((pin for pin in placed if pin["side"] == side), key=lambda pin: pin["position"])
        if not members:
            continue
        sizes = sorted({pin["size"] for pin in members})
        rows.append([
            side.capitalize(), at[side], str(len(members)),
            "/".join(sorted({pin["layer"] for pin in members})),
            f"{ALONG[side]} {members[0]['position']:.3f}", f"{ALONG[side]} {members[-1]['position']:.3f}",
            ", ".join(f"{along:.3f} x {depth:.3f}" for along, depth in sizes),
        ])
    return rows


# WRITING
def rst_table(title, heads, rows):
    widths = [max(len(cell) for cell in column) for column in zip(heads, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return "\n".join([f".. table:: {title}", "", rule, line(heads), rule] + [line(row) for row in rows] + [rule, ""])


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def render(path, header, pins):
    units, die = header["units"], header["die"]
    placed = signal_pins(pins, die, units, header["busbit"])
    check_overlaps(placed)
    supplies = supply_rows(pins, units)

    parts = [
        f".. Generated by scripts/pin_table.py from {path}\n"
        f"   (sha256 {file_digest(path)}) with make pin-tables.\n"
        f"   Edit the generator or the layout, not this file.\n",
        f"Design ``{header['design']}``, die from ({die[0] / units:.3f}, {die[1] / units:.3f}) to "
        f"({die[2] / units:.3f}, {die[3] / units:.3f}) um,\n"
        f"{len(placed)} signal pins and {len(supplies)} supply pins. Positions are pin centres in um,\n"
        f"from west to east on the north and south edges and from south to north on the\n"
        f"east and west edges. The order column gives the bits at the first and the last\n"
        f"position of each bus. A pin shape is given as its size along the edge by its\n"
        f"depth into the die.\n",
    ]
    parts.append(rst_table("Signal pins by edge",
                           ["Edge", "Edge at", "Pins", "Layer", "First", "Last", "Pin shape (um)"],
                           edge_rows(placed, die, units)))
    heads = ["Bus", "Width", "Dir", "Layer", "First", "Last", "Pitch", "Order"]
    for side in SIDES:
        rows = bus_rows(placed, side)
        if rows:
            along = "west to east" if ALONG[side] == "x" else "south to north"
            parts.append(rst_table(f"{side.capitalize()} edge, {ALONG[side]} in um from {along}", heads, rows))
    if supplies:
        parts.append(rst_table("Supply pins, strap centres in um",
                               ["Pin", "Use", "Layer", "Straps", "Width", "First", "Last", "Pitch", "Extent"],
                               supplies))
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description="RST table of a block's pins by edge and bus, from its DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("output", metavar="OUTPUT")
    args = parser.parse_args()

    try:
        header, pins = read_def(args.def_file)
        text = render(args.def_file, header, pins)
    except (OSError, DefError) as error:
        print(f"pin_table: FAIL, {args.def_file}: {error}", file=sys.stderr)
        return 1
    except (IndexError, ValueError) as error:
        print(f"pin_table: FAIL, {args.def_file}: a statement ends early or holds no number ({error})",
              file=sys.stderr)
        return 1

    # The table is written whole or not at all.
    partial = args.output + ".partial"
    with open(partial, "w") as out:
        out.write(text)
    os.replace(partial, args.output)
    print(f"pin_table: {args.output} from {args.def_file}, {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
