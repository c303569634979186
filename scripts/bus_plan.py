#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

SEGMENTS = [
    ("stamp_pins", "stamp", "Pins to input register", "Input register, edge 0"),
    ("stamp_buffer", "stamp", "Input register to stamp buffer", "Stamp buffer, edge 1"),
    ("stamp_pointers", "stamp", "Buffer pointers to stamp buffer and packer stage",
     "Stamp buffer, edge 1, and packer stage, edge 3"),
    ("stamp_pack", "stamp", "Stamp buffer to packer stage", "Packer stage, edge 3"),
    ("stamp_crossbar", "stamp", "Packer stage quads to write station", "Write station, edge 4"),
    ("stamp_crossbar_control", "stamp", "Packer stage control to write station",
     "Write station, edge 4"),
    ("write_bus", "write", "Write station to station at the macros", "Station at the macros, edge 5"),
    ("write_sram", "write", "Station at the macros to SRAM write pins", "Staging SRAM write, edge 6"),
    ("read_address", "read", "Grant register to SRAM read pins", "Staging SRAM read, edge g+2"),
    ("read_station", "read", "SRAM read data to read station", "Read station, edge g+3"),
    ("read_select", "read", "Core select to read station", "Read station, edge g+3"),
    ("read_bus", "dispatch", "Read station to output register", "Output register, edge g+4"),
    ("dispatch_control", "dispatch", "Beat stage to output register", "Output register, edge g+4"),
    ("dispatch_pins", "dispatch", "Output register to pins", "``disp_*`` pins, output delay"),
]
PATHS = {"stamp": "Stamp", "write": "Staging write", "read": "Staging read", "dispatch": "Dispatch"}

# bits per lane and bus width, for registers whose lane is their bit index
LANE_BITS = {
    "u_stamp_in.input_quad": (64, 256),
    "u_stamp_in.buffer_quad": (64, 256),
    "u_lane_xbar.pack_quad": (64, 256),
    "u_lane_xbar.lane_data": (64, 256),
    "u_lane_xbar.lane_row": (6, 24),
    "u_lane_xbar.lane_valid": (1, 4),
    "u_arbiter.disp_data": (64, 256),
    "u_arbiter.disp_quad_valid": (1, 4),
    "disp_data": (64, 256),
    "disp_quad_valid": (1, 4),
}

LATENCIES = [
    ("Stamp at the pins to its warp eligible for dispatch", 6, 5, ["stamp", "write"]),
    ("Grant to first beat at the pins", 5, 4, ["read", "dispatch"]),
    ("Completion at the pins to fence at the pins", 5, 4, []),
]


def fail(message):
    print(f"BUS FAIL: {message}")
    sys.exit(1)


def read_data(file_name, corner):
    try:
        with open(file_name) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        fail(f"{file_name} not read: {error}")
    header = {}
    rows = {}
    unreached = defaultdict(list)
    done = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        word = line.split(" ", 1)
        if done is not None:
            fail(f"{file_name}:{number}: line after the end mark")
        if fields[0] == "path" and len(fields) == 8:
            _, segment, capture, launch, setup, hold, length, layers = fields
            try:
                layer_lengths = {}
                for item in filter(None, layers.split(",")):
                    layer, microns = item.split(":")
                    layer_lengths[layer] = float(microns)
                rows[(segment, capture)] = {
                    "segment": segment, "capture": capture, "launch": launch,
                    "setup": float(setup), "hold": float(hold),
                    "length": float(length), "layers": layer_lengths,
                }
            except ValueError:
                fail(f"{file_name}:{number}: unparsed line: {line}")
        elif fields[0] == "unreached" and len(fields) == 3:
            unreached[fields[1]].append(fields[2])
        elif len(word) == 2 and word[0] in ("corner", "odb", "spef", "sdc"):
            header[word[0]] = word[1]
        elif len(word) == 2 and word[0] == "done" and word[1].isdigit():
            done = int(word[1])
        else:
            fail(f"{file_name}:{number}: unparsed line: {line}")
    if done is None:
        fail(f"{file_name} has no end mark, so its session did not finish")
    if done != len(rows):
        fail(f"{file_name} holds {len(rows)} paths where its end mark gives {done}")
    if header.get("corner") != corner:
        fail(f"{file_name} is from corner {header.get('corner')}, not {corner}")
    for key in ("odb", "spef", "sdc"):
        if key not in header:
            fail(f"{file_name} does not name its {key}")
    return header, rows, unreached


def instance(pin):
    name = pin.rpartition("/")[0] or pin
    return name.split("$")[0]


def group(pin):
    name = re.sub(r"g_lane\[\d+\]", "g_lane[k]", instance(pin))
    name = re.sub(r"g_core\[\d+\]", "g_core[c]", name)
    return re.sub(r"\[\d+\]$", "", name)


def lane(pin):
    found = re.search(r"g_lane\[(\d+)\]", pin)
    if found:
        return int(found.group(1))
    found = re.fullmatch(r"(.*)\[(\d+)\]", instance(pin))
    if found and found.group(1) in LANE_BITS:
        width, bus = LANE_BITS[found.group(1)]
        return int(found.group(2)) % bus // width
    return None


def core(pin):
    found = re.search(r"u_staging_lane\.g_core\[(\d+)\]", pin)
    return int(found.group(1)) if found else None


def paragraph(text):
    # inline literals are kept on one line
    text = re.sub(r"``[^`]*``", lambda found: found.group(0).replace(" ", "\0"), text)
    lines = textwrap.wrap(text, width=79, break_long_words=False, break_on_hyphens=False)
    return [line.replace("\0", " ") for line in lines] + [""]


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def shown_in(text):
    return re.sub(r"(?<![\w./-])/[^\s'\"`]+", lambda match: shown(match.group(0)), text)


def signed(value):
    return f"{value:+.1f}"


def spread(values, worst, text):
    low, high = min(values), max(values)
    if low == high:
        return text(worst)
    return f"{text(worst)} ({text(low)} to {text(high)})"


def layer_shares(rows):
    totals = defaultdict(float)
    for row in rows:
        for layer, microns in row["layers"].items():
            totals[layer] += microns
    whole = sum(totals.values())
    if whole == 0:
        return "none"
    ranked = sorted(totals.items(), key=lambda item: -item[1])
    return ", ".join(f"{layer} {100 * microns / whole:.0f}%" if microns / whole >= 0.005 else f"{layer} <1%"
                     for layer, microns in ranked)


def groups(pins):
    counts = defaultdict(int)
    for pin in pins:
        counts[group(pin)] += 1
    ranked = sorted(counts, key=lambda name: (-counts[name], name))
    return ", ".join(f"``{name}``" for name in ranked)


def names(pins):
    counts = defaultdict(int)
    for pin in pins:
        counts[group(pin)] += 1
    leaves = defaultdict(list)
    for name in sorted(counts, key=lambda name: (-counts[name], name)):
        prefix, _, leaf = name.rpartition(".")
        if leaf.startswith("u_"):
            prefix, leaf = "", name
        leaves[prefix].append(leaf)
    parts = []
    for prefix, items in leaves.items():
        listed = ", ".join(f"``{leaf}``" for leaf in items)
        parts.append(f"``{prefix}``: {listed}" if prefix else listed)
    return "; ".join(parts)


def summary(slow_rows, fast):
    lengths = [row["length"] for row in slow_rows]
    setup_slow = [row["setup"] for row in slow_rows]
    setup_fast = [fast[(row["segment"], row["capture"])]["setup"] for row in slow_rows]
    return {
        "bits": len(slow_rows),
        "length": spread(lengths, max(lengths), lambda value: f"{value:.1f}"),
        "layers": layer_shares(slow_rows),
        "setup_slow": spread(setup_slow, min(setup_slow), signed),
        "setup_fast": spread(setup_fast, min(setup_fast), signed),
        "worst_slow": min(setup_slow),
        "worst_fast": min(setup_fast),
        "hold_slow": min(row["hold"] for row in slow_rows),
        "hold_fast": min(fast[(row["segment"], row["capture"])]["hold"] for row in slow_rows),
    }


def table(title, widths, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + body:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    for name in ("run", "commit", "command"):
        if not getattr(options, name).strip():
            fail(f"no {name} given")
        setattr(options, name, shown_in(getattr(options, name)))

    slow_header, slow, slow_unreached = read_data(options.slow, "slow")
    fast_header, fast, fast_unreached = read_data(options.fast, "fast")
    for key in ("odb", "spef", "sdc"):
        if slow_header[key] != fast_header[key]:
            fail(f"the corners read different {key} files: {slow_header[key]} and {fast_header[key]}")
    known = [segment[0] for segment in SEGMENTS]
    for key in slow.keys() | fast.keys():
        if key[0] not in known:
            fail(f"segment {key[0]} is not in the plan")
    if slow.keys() != fast.keys():
        missing = sorted(slow.keys() ^ fast.keys())
        fail(f"{len(missing)} capture pins are timed at one corner only, such as {missing[0][1]}")
    by_segment = defaultdict(list)
    for row in slow.values():
        by_segment[row["segment"]].append(row)
    for segment in known:
        if not by_segment[segment]:
            fail(f"segment {segment} has no timed path")
    unreached = {segment: sorted(set(slow_unreached[segment]) | set(fast_unreached[segment])) for segment in known}

    titles = {segment: title for segment, _, title, _ in SEGMENTS}
    stations = {segment: station for segment, _, _, station in SEGMENTS}
    paths = {segment: path for segment, path, _, _ in SEGMENTS}
    totals = {segment: summary(by_segment[segment], fast) for segment in known}

    out = []
    add = out.extend
    add(["Pixel wave scheduler bus plan", "=" * 29, ""])
    add(paragraph(
        "The quads of every stamp cross ``pws`` on two long buses. The write bus of each lane runs from "
        "the write stations next to the lane crossbar up to the lane's station at the macros, and its "
        "read bus runs from the read station in the lane's channel down to the dispatch output register. "
        "This plan gives every register-to-register segment of the stamp, staging write, staging read and "
        "dispatch paths with its routed length and its slack at SS and FF from extracted parasitics."))

    add(["Source", "------", ""])
    add(paragraph(
        f"This document is generated by ``{options.command}``, so edits by hand are lost at the next run. "
        f"It was made from run ``{options.run}`` at commit {options.commit}, with these inputs:"))
    add(table("Inputs", [20, 80], ["Input", "File"], [
        ["Routed database", f"``{shown(slow_header['odb'])}``"],
        ["Parasitics", f"``{shown(slow_header['spef'])}``"],
        ["Constraints", f"``{shown(slow_header['sdc'])}`` (mode ``func``)"],
    ]))
    add(paragraph(
        "Each corner is timed in an OpenROAD session of its own with only that corner's libraries "
        "loaded, because OpenSTA mixes the corners in the latency of the divided clock when both are "
        "loaded. ASAP7 has one extraction rule set, so the same SPEF is read at both corners. The clocks "
        "are propagated, and the port budgets count from the built tree's mean arrival."))
    add(paragraph(
        "Each capture pin of a segment is represented by its worst setup path from the segment's launch "
        "registers at SS. The routed length of that path is the detailed-route wire from each driver pin "
        "to the next load pin on the path, summed over the path's nets, so branches of a net to other "
        "loads are not counted. The layers are given by their share of that length. Slack is the setup "
        "slack of the capture pin at each corner, and a segment shows its worst value with the range "
        "over its bits."))

    add(["Segments", "--------", ""])
    body = [[PATHS[paths[segment]], titles[segment],
             names(row["launch"] for row in by_segment[segment]),
             names(row["capture"] for row in by_segment[segment]), stations[segment]]
            for segment in known]
    add(table("Bus segments", [10, 22, 26, 26, 16], ["Path", "Segment", "Launch", "Capture", "Station"], body))
    body = []
    for segment in known:
        total = totals[segment]
        body.append([titles[segment], str(total["bits"]), total["length"], total["layers"],
                     total["setup_slow"], total["setup_fast"]])
    add(table("Routed length and setup slack, worst and range over the bits", [26, 6, 16, 20, 16, 16], [
        "Segment", "Bits", "Length (um)", "Layers", "SS setup slack (ps)", "FF setup slack (ps)",
    ], body))

    longest = max(slow.values(), key=lambda row: row["length"])
    add(paragraph(
        f"The longest segment is {longest['length']:.1f} um, from ``{longest['launch']}`` to "
        f"``{longest['capture']}`` ({titles[longest['segment']].lower()})."))
    if not any("g_lane[" in row["launch"] for row in by_segment["read_select"]):
        add(paragraph(
            "The netlist holds no core register in the lanes, because synthesis merged the lanes' "
            "copies of the read core with an equal register outside them. The core select of every read "
            f"station is therefore launched from {groups(row['launch'] for row in by_segment['read_select'])} "
            "and crosses to each lane's channel."))

    crossing = defaultdict(list)
    for row in slow.values():
        found = re.search(r"g_lane\[(\d+)\]", row["launch"])
        if found and lane(row["capture"]) is not None and int(found.group(1)) != lane(row["capture"]):
            crossing[(row["segment"], instance(row["launch"]))].append(row)
    if crossing:
        add(paragraph(
            "Some bits launch from a register in another lane's channel, where synthesis kept one "
            "register for equal copies in several lanes:"))
        body = []
        for (segment, launch), rows in sorted(crossing.items()):
            lanes = sorted({lane(row["capture"]) for row in rows})
            body.append([titles[segment], f"``{launch}``", ", ".join(map(str, lanes)),
                         f"{max(row['length'] for row in rows):.1f}", signed(min(row["setup"] for row in rows))])
        add(table("Launches from another lane", [30, 34, 12, 12, 12], [
            "Segment", "Launch", "Capture lanes", "Longest (um)", "SS setup slack (ps)",
        ], body))

    body = []
    for path in PATHS:
        rows = [row for row in slow.values() if paths[row["segment"]] == path]
        worst = min(rows, key=lambda row: row["setup"])
        body.append([
            PATHS[path], titles[worst["segment"]], f"``{worst['launch']}``", f"``{worst['capture']}``",
            f"{worst['length']:.1f}", signed(worst["setup"]),
            signed(fast[(worst["segment"], worst["capture"])]["setup"]),
        ])
    add(paragraph("The timing path with the least setup slack at SS in each of the four paths is:"))
    add(table("Worst setup paths", [10, 18, 24, 24, 8, 8, 8], [
        "Path", "Segment", "Launch", "Capture", "Length (um)", "SS setup slack (ps)", "FF setup slack (ps)",
    ], body))

    if any(unreached.values()):
        add(paragraph("Some capture pins have no timed path from their segment's launch registers:"))
        body = [[titles[segment], names(unreached[segment]), str(len(unreached[segment]))]
                for segment in known if unreached[segment]]
        add(table("Capture pins without a path", [40, 48, 12], ["Segment", "Capture", "Bits"], body))

    add(["Lane buses", "----------", ""])
    add(paragraph(
        "The routed lane buses replace the estimates of *Pixel wave scheduler specification*, section "
        "Floorplan. Each length is the longest bit of the bus."))
    body = []
    for number in range(4):
        write = [row for row in by_segment["write_bus"] if lane(row["capture"]) == number]
        read = [row for row in by_segment["read_bus"] if lane(row["capture"]) == number]
        if not write or not read:
            fail(f"lane {number} has no write or no read bus in the data")
        body.append([str(number), f"{max(row['length'] for row in write):.1f}", layer_shares(write),
                     f"{max(row['length'] for row in read):.1f}", layer_shares(read)])
    add(table("Lane bus lengths, routed", [8, 14, 32, 14, 32], [
        "Lane", "Write bus (um)", "Write bus layers", "Read bus (um)", "Read bus layers",
    ], body))

    add(["Hold", "----", ""])
    body = [[titles[segment], signed(totals[segment]["hold_slow"]), signed(totals[segment]["hold_fast"])]
            for segment in known]
    add(table("Worst hold slack (ps)", [50, 25, 25], ["Segment", "SS", "FF"], body))
    missed = [segment for segment in known if min(totals[segment]["hold_slow"], totals[segment]["hold_fast"]) < 0]
    if missed:
        add(paragraph("Hold is missed on " + ", ".join(titles[segment].lower() for segment in missed) + "."))
    else:
        add(paragraph("Hold is met on every segment at both corners."))

    add(["Latencies", "---------", ""])
    body = []
    verdicts = []
    for title, required, planned, members in LATENCIES:
        segments = [segment for segment in known if paths[segment] in members]
        if segments:
            worst_slow = min(totals[segment]["worst_slow"] for segment in segments)
            worst_fast = min(totals[segment]["worst_fast"] for segment in segments)
            slack = f"{signed(worst_slow)} at SS, {signed(worst_fast)} at FF"
        else:
            slack = "no segment in the plan"
        failing = [segment for segment in segments
                   if min(totals[segment]["worst_slow"], totals[segment]["worst_fast"]) < 0]
        needed = planned + len({stations[segment] for segment in failing})
        body.append([title, str(required), str(planned), slack, str(needed)])
        verdicts.append((title, required, failing, needed))
    add(table("Latencies in cycles", [36, 12, 12, 24, 16], [
        "Path", "Required", "Planned", "Worst setup slack of its segments (ps)", "With the routed buses",
    ], body))

    add(paragraph(
        "The stamp path keeps its stations at edges 0 to 6 of the pipeline in *Pixel wave scheduler "
        "specification*, section Pipeline: the input register, the stamp buffer, the lookup and "
        "decision stages, the packer stage, the write station, the station at the macros and the "
        "staging SRAM write. Its warp is eligible from cycle 5, against the 6 required, and the SRAM "
        "write at edge 6 comes one edge before the earliest read at edge 7. The dispatch path keeps the "
        "grant register, the SRAM read, the read station and the output register at edges g+1 to g+4, "
        "so the first beat is at the pins 4 cycles after its grant, against 5. The completion path has "
        "no segment in the plan and keeps its 4 cycles against 5."))
    failing = [segment for _, _, segments, _ in verdicts for segment in segments]
    if not failing:
        worst = min(slow.values(), key=lambda row: row["setup"])
        add(paragraph(
            f"Every segment meets setup at both corners, with the least slack {signed(worst['setup'])} ps at SS "
            f"on the {titles[worst['segment']].lower()} segment, so none needs a further station and each path "
            "keeps its spare cycle."))
    else:
        add(paragraph(
            "Setup is missed on " + ", ".join(titles[segment].lower() for segment in failing) + ". A "
            "further station on such a segment takes the spare cycle of its path, as the last column "
            "of the table shows."))
    for title, required, _, needed in verdicts:
        if needed > required:
            add(paragraph(f"{title} then takes {needed} cycles against the {required} required."))

    add(["Segments by lane", "----------------", ""])
    add(paragraph(
        "Ahead of the crossbar a stamp's quad q travels on its own 64 bits, so the stamp segments are "
        "listed under lane q for quad q. Bits that serve every lane, such as the stamp's tile and the "
        "dispatch sideband, are listed last."))
    header = ["Segment", "Bits", "Length (um)", "Layers", "SS setup slack (ps)", "FF setup slack (ps)"]
    widths = [30, 6, 16, 20, 14, 14]
    for number in (0, 1, 2, 3, None):
        body = []
        for segment in known:
            rows = [row for row in by_segment[segment] if lane(row["capture"]) == number]
            for which in sorted({core(row["capture"]) for row in rows}, key=lambda value: (value is not None, value)):
                part = [row for row in rows if core(row["capture"]) == which]
                total = summary(part, fast)
                label = titles[segment] + ("" if which is None else f", core {which}")
                body.append([label, str(total["bits"]), total["length"], total["layers"],
                             total["setup_slow"], total["setup_fast"]])
        if body:
            add(table(f"Lane {number}" if number is not None else "Bits of every lane", widths, header, body))

    try:
        with open(options.output, "w") as channel:
            channel.write("\n".join(out).rstrip("\n") + "\n")
    except OSError as error:
        fail(f"{options.output} not written: {error}")
    print(f"BUS PASS: {len(slow)} capture pins in {len(known)} segments written to {options.output}")


if __name__ == "__main__":
    main()
