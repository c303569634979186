#!/usr/bin/env python3
import math
import struct
import sys
import zlib
from array import array

SCALE = 7.0
MARGIN_LEFT, MARGIN_RIGHT, MARGIN_TOP, MARGIN_BOTTOM = 70, 30, 50, 70
LEGEND_HEIGHT = 130

# Each bin of two rows is drawn in the colour of the unit with the most cell
# area around it, at one of a few shades of its density, to keep the picture
# flat and small. Fully placed bins reach about 70% cell area.
BIN = 0.54
BLUR_RADIUS = 1
DENSITY_FLOOR = 0.05
DENSITY_LEVELS = 4
COVERAGE_GAIN = 1.5
STRAP_ALPHA = 0.10

BACKGROUND = (14, 17, 23)
DIE_FILL = (24, 28, 36)
TEXT = (225, 228, 235)
MACRO_FILL = (30, 42, 70)
MACRO_EDGE = (150, 180, 255)
MACRO_PINS = (0, 220, 220)
STRAP = (210, 210, 210)

UNITS = [
    ("u_stamp_in", (235, 80, 80)),
    ("u_tile_map", (245, 150, 205)),
    ("u_resident", (175, 115, 240)),
    ("u_lane_xbar", (240, 240, 240)),
    ("g_packer[0]", (255, 150, 40)),
    ("g_packer[1]", (250, 215, 80)),
    ("g_packer[2]", (255, 195, 160)),
    ("g_packer[3]", (190, 90, 30)),
    ("g_lane[0]", (70, 150, 255)),
    ("g_lane[1]", (120, 200, 255)),
    ("g_lane[2]", (60, 110, 220)),
    ("g_lane[3]", (150, 170, 255)),
    ("g_core[0]", (60, 200, 180)),
    ("g_core[1]", (40, 170, 150)),
    ("g_core[2]", (100, 225, 205)),
    ("g_core[3]", (30, 140, 125)),
    ("u_arbiter", (80, 205, 95)),
    ("u_completion", (200, 235, 110)),
    ("u_event_counters", (190, 170, 140)),
    ("u_ctl", (80, 215, 235)),
    ("u_clock_div", (80, 215, 235)),
    ("buffer", (115, 118, 125)),
]
UNIT_COLOURS = dict(UNITS)

PIN_GROUPS = [
    ("stamp", (240, 80, 80)),
    ("cmp", (250, 225, 60)),
    ("fence", (235, 110, 235)),
    ("disp", (80, 215, 110)),
    ("ctl, clock, reset, scan", (90, 215, 240)),
]
PIN_COLOURS = dict(PIN_GROUPS)

LEGEND_UNITS = [
    ("u_stamp_in", ["u_stamp_in"]),
    ("u_tile_map", ["u_tile_map"]),
    ("u_resident", ["u_resident"]),
    ("u_lane_xbar", ["u_lane_xbar"]),
    ("g_packer[0-3]", [f"g_packer[{k}]" for k in range(4)]),
    ("g_lane[0-3]", [f"g_lane[{k}]" for k in range(4)]),
    ("g_core[0-3]", [f"g_core[{k}]" for k in range(4)]),
    ("u_arbiter", ["u_arbiter"]),
    ("u_completion", ["u_completion"]),
    ("u_event_counters", ["u_event_counters"]),
    ("u_ctl, u_clock_div", ["u_ctl"]),
    ("clock tree, repair", ["buffer"]),
]

FIELDS = {"die": 5, "core": 5, "macro": 8, "cell": 7, "strap": 6, "pin": 6}

FONT = """
a ..... ..... .###. ....# .#### #...# .#### .....
b #.... #.... ####. #...# #...# #...# ####. .....
c ..... ..... .###. #.... #.... #.... .###. .....
d ....# ....# .#### #...# #...# #...# .#### .....
e ..... ..... .###. #...# ##### #.... .###. .....
f ..##. .#... ###.. .#... .#... .#... .#... .....
g ..... ..... .#### #...# #...# .#### ....# .###.
h #.... #.... ####. #...# #...# #...# #...# .....
i ..#.. ..... .##.. ..#.. ..#.. ..#.. .###. .....
j ...#. ..... ..##. ...#. ...#. ...#. #..#. .##..
k #.... #.... #..#. #.#.. ##... #.#.. #..#. .....
l .##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###. .....
m ..... ..... ##.#. #.#.# #.#.# #.#.# #.#.# .....
n ..... ..... ####. #...# #...# #...# #...# .....
o ..... ..... .###. #...# #...# #...# .###. .....
p ..... ..... ####. #...# #...# ####. #.... #....
q ..... ..... .#### #...# #...# .#### ....# ....#
r ..... ..... #.##. ##..# #.... #.... #.... .....
s ..... ..... .#### #.... .###. ....# ####. .....
t .#... .#... ###.. .#... .#... .#..# ..##. .....
u ..... ..... #...# #...# #...# #..## .##.# .....
v ..... ..... #...# #...# #...# .#.#. ..#.. .....
w ..... ..... #...# #...# #.#.# #.#.# .#.#. .....
x ..... ..... #...# .#.#. ..#.. .#.#. #...# .....
y ..... ..... #...# #...# #...# .#### ....# .###.
z ..... ..... ##### ...#. ..#.. .#... ##### .....
0 .###. #...# #..## #.#.# ##..# #...# .###. .....
1 ..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###. .....
2 .###. #...# ....# ...#. ..#.. .#... ##### .....
3 ##### ...#. ..#.. ...#. ....# #...# .###. .....
4 ...#. ..##. .#.#. #..#. ##### ...#. ...#. .....
5 ##### #.... ####. ....# ....# #...# .###. .....
6 ..##. .#... #.... ####. #...# #...# .###. .....
7 ##### ....# ...#. ..#.. .#... .#... .#... .....
8 .###. #...# #...# .###. #...# #...# .###. .....
9 .###. #...# #...# .#### ....# ...#. .##.. .....
. ..... ..... ..... ..... ..... .##.. .##.. .....
, ..... ..... ..... ..... ..... .##.. .##.. .#...
- ..... ..... ..... .###. ..... ..... ..... .....
_ ..... ..... ..... ..... ..... ..... ##### .....
: ..... .##.. .##.. ..... .##.. .##.. ..... .....
/ ....# ....# ...#. ..#.. .#... #.... #.... .....
[ .###. .#... .#... .#... .#... .#... .###. .....
] .###. ...#. ...#. ...#. ...#. ...#. .###. .....
( ...#. ..#.. .#... .#... .#... ..#.. ...#. .....
) .#... ..#.. ...#. ...#. ...#. ..#.. .#... .....
"""
GLYPHS = {" ": ["....."] * 8}
for glyph_line in FONT.strip().splitlines():
    character, *glyph_rows = glyph_line.split()
    GLYPHS[character] = glyph_rows


def fail(message):
    print(f"PICTURE FAIL: {message}")
    sys.exit(1)


def read_dump(dump_path):
    try:
        lines = open(dump_path).read().splitlines()
    except OSError as error:
        fail(f"{dump_path} can't be read ({error.strerror})")
    layout = {"macro": [], "cell": [], "net": [], "strap": [], "pin": []}
    for number, line in enumerate(lines, 1):
        words = line.split()
        kind = words[0] if words else ""
        try:
            if kind == "net":
                layout["net"].append([int(word) for word in words[1:]])
            elif kind == "design":
                if len(words) != 3:
                    raise ValueError
                layout[kind] = words[1:]
            elif kind in ("die", "core"):
                if len(words) != FIELDS[kind]:
                    raise ValueError
                layout[kind] = [float(word) for word in words[1:5]]
            elif kind == "macro":
                if len(words) != FIELDS[kind]:
                    raise ValueError
                layout["macro"].append((int(words[1]), [float(word) for word in words[2:7]], words[7]))
            elif kind == "cell":
                if len(words) != FIELDS[kind]:
                    raise ValueError
                layout["cell"].append((int(words[1]), [float(word) for word in words[2:6]], words[6]))
            elif kind == "strap":
                if len(words) != FIELDS[kind]:
                    raise ValueError
                layout["strap"].append((words[1], [float(word) for word in words[2:6]]))
            elif kind == "pin":
                if len(words) != FIELDS[kind]:
                    raise ValueError
                layout["pin"].append(([float(word) for word in words[1:5]], words[5]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{dump_path} line {number} not understood: {line[:60]}")
    for kind in ("design", "die", "core"):
        if kind not in layout:
            fail(f"{dump_path} has no {kind} record")
    for kind in ("macro", "cell", "net", "strap", "pin"):
        if not layout[kind]:
            fail(f"{dump_path} has no {kind} records")
    return layout


def macro_unit(name):
    parts = name.split(".")
    if parts[0] == "u_tile_map" or parts[0].startswith(("g_lane[", "g_core[")):
        return parts[0]
    fail(f"macro {name} belongs to no known unit")


def macro_label(name):
    parts = name.split(".")
    if parts[0] == "u_tile_map":
        return ["map"]
    core = next(part for part in parts if part.startswith("g_core["))[7:-1]
    if parts[0].startswith("g_lane["):
        return [f"lane {parts[0][7:-1]}", f"core {core}"]
    return ["warp", "table", f"core {core}"]


def pin_group(name):
    for prefix in ("stamp", "cmp", "fence", "disp"):
        if name.startswith(prefix + "_"):
            return prefix
    return "ctl, clock, reset, scan"


def resolve_units(layout):
    # Cells without a unit take the one most of their neighbours have, one
    # net step at a time from the flops and macros, so a gate joins the unit
    # whose registers it sits between. Buffers pass a unit on but are drawn
    # as their own class.
    units = {}
    for ident, _, tag in layout["cell"]:
        if tag not in ("-", "buffer"):
            if tag not in UNIT_COLOURS:
                fail(f"cell {ident} has unknown unit {tag}")
            units[ident] = tag
    for ident, _, name in layout["macro"]:
        units[ident] = macro_unit(name)
    open_cells = {ident for ident, _, tag in layout["cell"] if tag in ("-", "buffer")}

    while True:
        votes = {}
        for members in layout["net"]:
            known = [units[member] for member in members if member in units]
            waiting = [member for member in members if member in open_cells and member not in units]
            if not known or not waiting:
                continue
            weight = 1.0 / (len(members) - 1)
            for member in waiting:
                tally = votes.setdefault(member, {})
                for unit in known:
                    tally[unit] = tally.get(unit, 0.0) + weight
        if not votes:
            break
        for member, tally in votes.items():
            units[member] = max(sorted(tally), key=tally.get)

    classes = {}
    for ident, _, tag in layout["cell"]:
        classes[ident] = "buffer" if tag == "buffer" else units.get(ident, "buffer")
    unresolved = sum(1 for ident, _, tag in layout["cell"] if tag == "-" and ident not in units)
    return classes, unresolved


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def blend(self, x, y, colour, alpha=1.0):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            for channel in range(3):
                old = self.pixels[offset + channel]
                self.pixels[offset + channel] = int(old + (colour[channel] - old) * alpha + 0.5)

    def fill(self, x0, y0, x1, y1, colour, alpha=1.0):
        for y in range(max(0, int(y0)), min(self.height, int(math.ceil(y1)))):
            for x in range(max(0, int(x0)), min(self.width, int(math.ceil(x1)))):
                self.blend(x, y, colour, alpha)

    def outline(self, x0, y0, x1, y1, colour, thickness=1):
        x0, y0, x1, y1 = int(round(x0)), int(round(y0)), int(round(x1)), int(round(y1))
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, string, colour=TEXT, size=1):
        for character in string:
            rows = GLYPHS.get(character)
            if rows is None:
                fail(f"no glyph for '{character}'")
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(x + column * size, y + row * size,
                                  x + (column + 1) * size, y + (row + 1) * size, colour)
            x += 6 * size

    def save(self, png_path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride])
                       for row in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(png_path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def blur(values, width, height, radius):
    span = 2 * radius + 1
    rows = array("d", values)
    for y in range(height):
        start = y * width
        line = values[start:start + width]
        total = sum(line[:radius])
        for x in range(width):
            if x + radius < width:
                total += line[x + radius]
            if x - radius - 1 >= 0:
                total -= line[x - radius - 1]
            rows[start + x] = total / span
    result = array("d", rows)
    for x in range(width):
        column = rows[x::width]
        total = sum(column[:radius])
        for y in range(height):
            if y + radius < height:
                total += column[y + radius]
            if y - radius - 1 >= 0:
                total -= column[y - radius - 1]
            result[y * width + x] = total / span
    return result


def text_width(string, size=1):
    return 6 * size * len(string) - size


def main(dump_path, png_path):
    layout = read_dump(dump_path)
    classes, unresolved = resolve_units(layout)
    die = layout["die"]
    die_width = int(math.ceil((die[2] - die[0]) * SCALE))
    die_height = int(math.ceil((die[3] - die[1]) * SCALE))
    width = MARGIN_LEFT + die_width + MARGIN_RIGHT
    height = MARGIN_TOP + die_height + MARGIN_BOTTOM + LEGEND_HEIGHT
    canvas = Canvas(width, height)

    def px(x):
        return MARGIN_LEFT + (x - die[0]) * SCALE

    def py(y):
        return MARGIN_TOP + (die[3] - y) * SCALE

    canvas.fill(px(die[0]), py(die[3]), px(die[2]), py(die[1]), DIE_FILL)

    # cells by unit
    names = list(UNIT_COLOURS)
    columns = int(math.ceil((die[2] - die[0]) / BIN))
    rows = int(math.ceil((die[3] - die[1]) / BIN))
    areas = [array("d", bytes(8 * columns * rows)) for _ in names]
    for ident, box, _ in layout["cell"]:
        area = areas[names.index(classes[ident])]
        x0, x1 = (box[0] - die[0]) / BIN, (box[2] - die[0]) / BIN
        y0, y1 = (die[3] - box[3]) / BIN, (die[3] - box[1]) / BIN
        for row in range(int(y0), min(rows, int(math.ceil(y1)))):
            share_y = min(row + 1, y1) - max(row, y0)
            for column in range(int(x0), min(columns, int(math.ceil(x1)))):
                area[row * columns + column] += share_y * (min(column + 1, x1) - max(column, x0))
    areas = [blur(area, columns, rows, BLUR_RADIUS) for area in areas]
    shades = []
    for index in range(columns * rows):
        shares = [area[index] for area in areas]
        density = sum(shares)
        if density < DENSITY_FLOOR:
            shades.append(None)
            continue
        level = math.ceil(min(1.0, density * COVERAGE_GAIN) * DENSITY_LEVELS) / DENSITY_LEVELS
        shades.append((UNIT_COLOURS[names[shares.index(max(shares))]], level))
    for y in range(die_height):
        row = min(rows - 1, int((y + 0.5) / SCALE / BIN))
        for x in range(die_width):
            shade = shades[row * columns + min(columns - 1, int((x + 0.5) / SCALE / BIN))]
            if shade:
                canvas.blend(MARGIN_LEFT + x, MARGIN_TOP + y, *shade)

    # power straps
    for _, box in layout["strap"]:
        canvas.fill(px(box[0]), py(box[3]), max(px(box[2]), px(box[0]) + 1), max(py(box[1]), py(box[3]) + 1),
                    STRAP, STRAP_ALPHA)

    # outline
    core = layout["core"]
    canvas.outline(px(core[0]), py(core[3]), px(core[2]), py(core[1]), (70, 75, 85))
    canvas.outline(px(die[0]), py(die[3]), px(die[2]), py(die[1]), (150, 155, 165))

    # macros
    for _, box, name in layout["macro"]:
        x0, y0, x1, y1, pin_x = box
        canvas.fill(px(x0), py(y1), px(x1), py(y0), MACRO_FILL, 0.85)
        canvas.outline(px(x0), py(y1), px(x1), py(y0), MACRO_EDGE, 2)
        side = px(x0) if abs(pin_x - x0) < abs(pin_x - x1) else px(x1) - 3
        canvas.fill(side, py(y1) + 2, side + 3, py(y0) - 2, MACRO_PINS)
        lines = macro_label(name)
        top = (py(y1) + py(y0)) / 2 - 5 * len(lines)
        for row, line in enumerate(lines):
            canvas.text(int((px(x0) + px(x1) - text_width(line)) / 2), int(top + 10 * row), line)

    # pins
    spans = {}
    for box, name in layout["pin"]:
        group = pin_group(name)
        colour = PIN_COLOURS[group]
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        x, y = int(px(centre_x)), int(py(centre_y))
        if abs(box[1] - die[1]) < 0.01:
            canvas.fill(x, py(die[1]) + 2, x + 1, py(die[1]) + 14, colour)
            low, high = spans.get(group, (x, x))
            spans[group] = (min(low, x), max(high, x))
        elif abs(box[3] - die[3]) < 0.01:
            canvas.fill(x, py(die[3]) - 14, x + 1, py(die[3]) - 2, colour)
        elif abs(box[0] - die[0]) < 0.01:
            canvas.fill(px(die[0]) - 14, y, px(die[0]) - 2, y + 1, colour)
        elif abs(box[2] - die[2]) < 0.01:
            canvas.fill(px(die[2]) + 2, y, px(die[2]) + 14, y + 1, colour)
        else:
            fail(f"pin {name} is not on the die edge")
    south = py(die[1])
    for row, group in enumerate(sorted(spans, key=lambda group: spans[group][0])):
        low, high = spans[group]
        wide = high - low > 2 * text_width(group, 2)
        label_y = south + 22 if wide else south + 20 + (row % 2) * 20
        canvas.text(int((low + high - text_width(group, 2)) / 2), int(label_y), group, PIN_COLOURS[group], 2)

    # title and legend
    top = MARGIN_TOP + die_height + MARGIN_BOTTOM
    title = (f"{layout['design'][0]} ({layout['design'][1]}), die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um,"
             " cells shaded by unit")
    canvas.text(MARGIN_LEFT, 16, title, TEXT, 2)
    column_width, row_height = 320, 22

    def entry(slot, label, indent=62):
        x = MARGIN_LEFT + (slot // 5) * column_width
        y = top + (slot % 5) * row_height
        canvas.text(x + indent, y, label, TEXT, 2)
        return x, y

    for slot, (label, members) in enumerate(LEGEND_UNITS):
        x, y = entry(slot, label)
        for number, unit in enumerate(members):
            canvas.fill(x + 14 * number, y, x + 14 * number + 12, y + 14, UNIT_COLOURS[unit])

    x, y = entry(12, "sram, pin side")
    canvas.fill(x, y, x + 26, y + 14, MACRO_FILL)
    canvas.outline(x, y, x + 26, y + 14, MACRO_EDGE, 2)
    canvas.fill(x, y + 2, x + 3, y + 12, MACRO_PINS)
    x, y = entry(13, "straps m5 to m9")
    for offset in range(0, 54, 9):
        canvas.fill(x + offset, y, x + offset + 3, y + 14, STRAP, 0.35)
    x, y = entry(14, "20 um", int(20 * SCALE) + 10)
    canvas.fill(x, y + 6, x + 20 * SCALE, y + 8, TEXT)
    canvas.fill(x, y + 2, x + 2, y + 12, TEXT)
    canvas.fill(x + 20 * SCALE - 2, y + 2, x + 20 * SCALE, y + 12, TEXT)

    for slot, (group, colour) in enumerate(PIN_GROUPS, 15):
        x, y = entry(slot, f"{group} pins")
        for offset in range(0, 54, 4):
            canvas.fill(x + offset, y + 1, x + offset + 1, y + 13, colour)

    canvas.save(png_path)
    counts = {}
    for unit in classes.values():
        counts[unit] = counts.get(unit, 0) + 1
    print(f"picture: {png_path}, {width} x {height} px, {len(classes)} cells, {len(layout['macro'])} macros, "
          f"{len(layout['pin'])} pins, {unresolved} cells without a unit drawn with the buffers")
    for unit, _ in UNITS:
        if unit in counts:
            print(f"  {unit:18} {counts[unit]:6}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py DUMP PNG")
    main(sys.argv[1], sys.argv[2])
