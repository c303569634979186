#!/usr/bin/env python3
import re
import sys

SOUTH_TABLE = "South edge ports, west to east"
WEST_TABLE = "West edge ports"
LIMIT = 10


def fail(message):
    print(f"PINS FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")


def list_table(text, title):
    lines = text.splitlines()
    directive = f".. list-table:: {title}"
    if directive not in lines:
        fail(f"table '{title}' not found in the interface")
    rows = []
    for line in lines[lines.index(directive) + 1:]:
        if not line.strip():
            continue
        if not line.startswith("   "):
            break
        body = line.strip()
        if body.startswith(":"):
            continue
        if body.startswith("* -"):
            rows.append([body[3:].strip()])
        elif body.startswith("-") and rows:
            rows[-1].append(body[1:].strip())
        elif rows:
            rows[-1][-1] += " " + body
        else:
            fail(f"line '{body}' of table '{title}' not understood")
    if len(rows) < 2:
        fail(f"table '{title}' has no ports")
    return rows


def table_bits(text, title):
    header, *rows = list_table(text, title)
    if "Port" not in header or "Width" not in header:
        fail(f"table '{title}' has no Port or Width column")
    port_column = header.index("Port")
    width_column = header.index("Width")
    bits = []
    for row in rows:
        if len(row) != len(header):
            fail(f"row '{row[0]}' of table '{title}' has {len(row)} cells, not {len(header)}")
        names = re.findall(r"``(\w+)``", row[port_column])
        widths = [width.strip() for width in row[width_column].split(",")]
        if not names or len(names) != len(widths) or not all(width.isdigit() for width in widths):
            fail(f"row '{row[port_column]}' of table '{title}' not understood")
        for name, width in zip(names, widths):
            width = int(width)
            bits += [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
    return bits


def lef_pins(text):
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        fail(f"the LEF holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"macro {macros[0]} has no SIZE")
    pins = {}
    name = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "PIN" and len(words) == 2:
                name = words[1]
                pins[name] = {"use": "SIGNAL", "layers": set(), "boxes": []}
                layer = None
            continue
        pin = pins[name]
        if words == ["END", name]:
            name = None
        elif words[0] in ("DIRECTION", "SHAPE", "PORT") or words[0].startswith("ANTENNA") or words == ["END"]:
            continue
        elif words[0] == "USE" and len(words) == 3:
            pin["use"] = words[1]
        elif words[0] == "LAYER" and len(words) == 3:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
            try:
                pin["boxes"].append([float(word) for word in words[1:5]])
            except ValueError:
                fail(f"line {number} of the LEF, in pin {name}, not understood: {line.strip()}")
            pin["layers"].add(layer)
        else:
            fail(f"line {number} of the LEF, in pin {name}, not understood: {line.strip()}")
    if name is not None:
        fail(f"pin {name} has no END")
    return macros[0], float(size.group(1)), float(size.group(2)), pins


def main():
    if len(sys.argv) != 3:
        fail("usage: check_pins.py LEF INTERFACE")
    lef_path, interface_path = sys.argv[1:]
    lef = read_text(lef_path)
    interface = read_text(interface_path)

    south_expected = table_bits(interface, SOUTH_TABLE)
    west_expected = table_bits(interface, WEST_TABLE)
    macro, width, height, pins = lef_pins(lef)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []

    # edges
    edges = {"south": [], "west": [], "north": [], "east": []}
    for name, pin in signals.items():
        if not pin["boxes"]:
            problems.append(f"pin {name} has no shape")
            continue
        left = min(box[0] for box in pin["boxes"])
        bottom = min(box[1] for box in pin["boxes"])
        right = max(box[2] for box in pin["boxes"])
        top = max(box[3] for box in pin["boxes"])
        touched = [edge for edge, touches in (
            ("south", bottom <= 1e-6), ("west", left <= 1e-6),
            ("north", top >= height - 1e-6), ("east", right >= width - 1e-6)) if touches]
        if len(touched) != 1:
            problems.append(f"pin {name} touches {len(touched)} edges ({' '.join(touched) or 'none'})")
            continue
        along = (left + right) / 2 if touched[0] in ("south", "north") else (bottom + top) / 2
        edges[touched[0]].append((along, name))

    # ports against the tables
    listed = south_expected + west_expected
    for name in sorted({name for name in listed if listed.count(name) > 1}):
        problems.append(f"port {name} is listed twice in the port tables")
    expected_edge = {name: "south" for name in south_expected}
    expected_edge.update({name: "west" for name in west_expected})
    found_edge = {name: edge for edge, placed in edges.items() for _, name in placed}
    for name, edge in expected_edge.items():
        if name not in signals:
            problems.append(f"pin {name} missing")
        elif name in found_edge and found_edge[name] != edge:
            problems.append(f"pin {name} on the {found_edge[name]} edge, expected {edge}")
    for name in signals:
        if name not in expected_edge:
            problems.append(f"pin {name} is in no port table")

    # south order
    south = sorted(edges["south"])
    for (first, first_name), (second, second_name) in zip(south, south[1:]):
        if abs(second - first) < 1e-6:
            problems.append(f"south pins {first_name} and {second_name} share x = {first:.3f}")
    south_found = [(along, name) for along, name in south if name in south_expected]
    south_wanted = [name for name in south_expected if found_edge.get(name) == "south"]
    misplaced = [(position, found, wanted, along)
                 for position, ((along, found), wanted) in enumerate(zip(south_found, south_wanted), 1)
                 if found != wanted]
    for position, found, wanted, along in misplaced[:LIMIT]:
        problems.append(f"south pin {position} from the west (x = {along:.3f}) is {found}, expected {wanted}")
    if len(misplaced) > LIMIT:
        problems.append(f"{len(misplaced) - LIMIT} more south pins out of order")

    if problems:
        for problem in problems:
            print(f"PINS: {problem}")
        count = len(problems)
        fail(f"{count} problem{'' if count == 1 else 's'} with the pins of {macro} in {lef_path}")

    layers = {edge: " ".join(sorted({layer for _, name in edges[edge] for layer in signals[name]["layers"]}))
              for edge in ("south", "west")}
    print(f"PINS PASS: {macro} in {lef_path}, {len(edges['south'])} south pins in the interface's order "
          f"on {layers['south']}, {len(edges['west'])} west pins on {layers['west']}, none north or east")


if __name__ == "__main__":
    main()
