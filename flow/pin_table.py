import argparse
import re
import sys
import textwrap
from collections import defaultdict

SIDES = ("south", "west", "north", "east")
ALONG = {"south": "x", "north": "x", "west": "y", "east": "y"}


class TableError(Exception):
    pass


# DEF
def read_def(path):
    design = {"rows": [], "pins": {}}
    pin = None
    in_pins = False
    ended = False
    with open(path) as file:
        for line in file:
            words = line.replace("(", " ").replace(")", " ").replace(";", " ").split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(value) for value in words[1:5])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                ended = True
                break
            elif in_pins and words[0] == "-":
                pin = {"shapes": [], "place": None}
                design["pins"][words[1]] = pin
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
            elif in_pins and pin is not None and words[:2] == ["+", "LAYER"]:
                pin["shapes"].append((words[2], tuple(int(value) for value in words[3:7])))
            elif in_pins and pin is not None and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                if words[4] != "N" or pin["place"] is not None:
                    raise TableError("a pin with several ports or turned from N is not handled")
                pin["place"] = (int(words[2]), int(words[3]))
    if "dbu" not in design or "die" not in design or not design["rows"] or not design["pins"] or not ended:
        raise TableError(f"{path} lacks its units, die area, rows or a whole PINS section")
    return design


def shapes_of(pin, name):
    if pin["place"] is None:
        raise TableError(f"{name} is not placed")
    x, y = pin["place"]
    return [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)) for layer, box in pin["shapes"]]


def um(value, dbu):
    return f"{value / dbu:,.2f}"


# OUTLINE
def outline_lines(design):
    dbu = design["dbu"]
    die = design["die"]
    if die[:2] != (0, 0):
        raise TableError(f"the die does not start at the origin: {die}")
    heights = sorted({row[1] for row in design["rows"]})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in design["rows"]), heights[0],
            max(row[2] for row in design["rows"]), heights[-1] + row_height)
    width, height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    return [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Item",
        "     - Value",
        "   * - Die",
        f"     - {um(width, dbu)} × {um(height, dbu)} um, from (0, 0) to ({um(die[2], dbu)}, {um(die[3], dbu)})",
        "   * - Core",
        f"     - {um(core_width, dbu)} × {um(core_height, dbu)} um, from ({um(core[0], dbu)}, {um(core[1], dbu)})"
        f" to ({um(core[2], dbu)}, {um(core[3], dbu)})",
        "   * - Rows",
        f"     - {len(heights)} rows of {um(row_height, dbu)} um",
        "   * - Aspect ratio",
        f"     - {width / height:.2f} (die), {core_width / core_height:.2f} (core)",
    ]


# SIGNAL PINS
def side_of(box, die, name):
    touching = [side for side, edge in (("west", box[0] == die[0]), ("south", box[1] == die[1]),
                                         ("east", box[2] == die[2]), ("north", box[3] == die[3])) if edge]
    if len(touching) != 1:
        raise TableError(f"{name} touches {len(touching)} die edges")
    return touching[0]


def index_ranges(indices):
    ranges = []
    for index in sorted(indices):
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(ranges))


# where bit 0 of a bus lies along its edge
def bit_order(members, side):
    if len(members) < 2:
        return ""
    positions = [centre for _, centre in sorted(members)]
    low_end = {"x": "west", "y": "south"}[ALONG[side]]
    high_end = {"x": "east", "y": "north"}[ALONG[side]]
    if all(lower < upper for lower, upper in zip(positions, positions[1:])):
        return f"bit 0 at the {low_end} end"
    if all(lower > upper for lower, upper in zip(positions, positions[1:])):
        return f"bit 0 at the {high_end} end"
    return "not in index order"


def pin_lines(design):
    dbu = design["dbu"]
    groups = defaultdict(list)
    sizes = defaultdict(set)
    for name, pin in design["pins"].items():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        shapes = shapes_of(pin, name)
        if len(shapes) != 1:
            raise TableError(f"{name} has {len(shapes)} shapes")
        layer, box = shapes[0]
        side = side_of(box, design["die"], name)
        centre = {"x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2}[ALONG[side]]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups[(base, pin.get("direction", "?"), side, layer)].append((index, centre))
        sizes[(side, layer)].add((box[2] - box[0], box[3] - box[1]))

    rows = []
    for (base, direction, side, layer), members in groups.items():
        indices = [index for index, _ in members if index is not None]
        label = f"{base}[{index_ranges(indices)}]" if indices else base
        low = min(centre for _, centre in members)
        high = max(centre for _, centre in members)
        position = um(low, dbu) if low == high else f"{um(low, dbu)} to {um(high, dbu)}"
        rows.append((SIDES.index(side), low, label, direction.lower(), side, layer, position,
                     bit_order(members, side)))
    rows.sort()

    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Direction",
        "     - Edge",
        "     - Layer",
        "     - Position (um)",
        "     - Bits",
    ]
    for _, _, label, direction, side, layer, position, order in rows:
        lines += [f"   * - ``{label}``", f"     - {direction}", f"     - {side}", f"     - {layer}",
                  f"     - {position}", f"     - {order}".rstrip()]
    lines.append("")
    for (side, layer), shapes in sorted(sizes.items(), key=lambda item: SIDES.index(item[0][0])):
        text = ", ".join(f"{um(width, dbu)} × {um(height, dbu)} um" for width, height in sorted(shapes))
        along = ALONG[side]
        lines += textwrap.wrap(f"Every {side} pin is a {text} rectangle on {layer} at the die edge, and its"
                               f" position is the {along} coordinate of its centre.", 80)
    return lines


# SUPPLY PINS
def supply_lines(design):
    dbu = design["dbu"]
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Net",
        "     - Layer",
        "     - Straps",
        "     - Width (um)",
        "     - Pitch (um)",
        "     - First and last centre, x (um)",
        "     - Extent, y (um)",
    ]
    found = 0
    for name, pin in sorted(design["pins"].items()):
        if pin.get("use") not in ("POWER", "GROUND"):
            continue
        found += 1
        shapes = shapes_of(pin, name)
        layers = sorted({layer for layer, _ in shapes})
        if len(layers) != 1:
            raise TableError(f"{name} has pin shapes on {', '.join(layers)}")
        straps = sorted({(box[0], box[2]) for _, box in shapes})
        widths = sorted({right - left for left, right in straps})
        centres = [(left + right) / 2 for left, right in straps]
        pitches = sorted({upper - lower for lower, upper in zip(centres, centres[1:])})
        if len(widths) != 1 or len(pitches) > 1:
            raise TableError(f"{name} straps are not uniform: widths {widths}, pitches {pitches}")
        for left, right in straps:
            spans = [box for _, box in shapes if (box[0], box[2]) == (left, right)]
            if min(box[1] for box in spans) != design["die"][1] or max(box[3] for box in spans) != design["die"][3]:
                raise TableError(f"{name} strap at x {um(left, dbu)} does not run from die edge to die edge")
        pitch = um(pitches[0], dbu) if pitches else "-"
        lines += [f"   * - ``{name}``", f"     - {layers[0]}", f"     - {len(straps)}", f"     - {um(widths[0], dbu)}",
                  f"     - {pitch}", f"     - {um(centres[0], dbu)} to {um(centres[-1], dbu)}",
                  f"     - {um(design['die'][1], dbu)} to {um(design['die'][3], dbu)}"]
    if found < 2:
        raise TableError(f"{found} supply pins in the DEF")
    return lines


# DOCUMENT
def fill(text, region, lines):
    begin = f".. generated by flow/pin_table.py from the routed DEF: {region}"
    end = f".. end of generated {region}"
    pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
    if len(pattern.findall(text)) != 1:
        raise TableError(f"the document needs exactly one pair of markers for {region}")
    body = "\n".join([begin, ""] + lines + ["", end])
    return pattern.sub(lambda _: body, text)


def main():
    parser = argparse.ArgumentParser(description="Write the outline, pin and supply tables of the integration notes.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--doc", required=True, help="document with the marked regions, rewritten in place")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
        with open(arguments.doc) as file:
            text = file.read()
        text = fill(text, "outline", outline_lines(design))
        text = fill(text, "pin table", pin_lines(design))
        text = fill(text, "supply pins", supply_lines(design))
    except (TableError, OSError, ValueError, IndexError) as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1
    with open(arguments.doc, "w") as file:
        file.write(text)
    print(f"pin table: {len(design['pins'])} pins of {arguments.def_file} written into {arguments.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
