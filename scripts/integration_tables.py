# Figure tables of the integration guide

import argparse
import hashlib
import json
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET_PCT = 3.0
POWER_SCALE = 1.25
CORNERS = ("SS", "TT", "FF")

INTERFACES = [
    ("Activation", ["act_valid", "act_ready", "act_data"]),
    ("Weight", ["wgt_valid", "wgt_ready", "wgt_data"]),
    ("Result", ["res_valid", "res_ready", "res_data"]),
    ("Core clock and reset", ["clk", "rst_n"]),
    ("Register port", ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]),
    ("Register clock and reset", ["reg_clk", "reg_rst_n"]),
    ("TAP", ["tck", "trst_n", "tms", "tdi", "tdo"]),
    ("Scan", ["scan_en", "scan_in", "scan_out"]),
]


def stop(message):
    # Leave directly, because openroad -python turns sys.exit into a traceback
    print(f"integration_tables: FAIL, {message}", flush=True)
    os._exit(1)


def read_report(path, name):
    if not os.path.exists(path):
        stop(f"{path} does not exist")
    print(f"integration_tables: reading {path}")
    with open(path) as stream:
        report = json.load(stream)
    if report.get("name") != name:
        stop(f"{path} is the report of {report.get('name')}, not {name}")
    for check in ("clocks", "ir"):
        if check not in report.get("checks", {}):
            stop(f"{path} has no {check} check")
    return report


def figure(report, key):
    value = report.get("figures", {}).get(key)
    if value is None:
        stop(f"the report of {report['name']} has no figure {key}")
    return float(value)


def table(title, header, widths, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines + [""]


def replace(text, marker, lines, document):
    start = f".. {marker} start"
    end = f".. {marker} end"
    pattern = re.compile(r"^" + re.escape(start) + r"$.*?^" + re.escape(end) + r"$", re.S | re.M)
    if not pattern.search(text):
        stop(f"{document} has no '{start}' and '{end}' markers")
    return pattern.sub(lambda match: "\n".join([start, ""] + lines + [end]), text)


def check_database(path, report):
    layouts = [digest for file, digest in report.get("inputs", {}).items() if file.endswith("6_final.odb")]
    if not layouts:
        stop(f"the report of {report['name']} names no final database among its inputs")
    with open(path, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    if digest not in layouts:
        stop(f"{path} is not the database that the sign-off run of {report['name']} read")


# Pin table from the routed top
def pin_rows(path):
    print(f"integration_tables: reading {path}")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None:
        stop(f"cannot read {path}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    left, bottom, right, top = die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu

    ports = {}
    straps = {}
    for term in block.getBTerms():
        boxes = []
        for pin in term.getBPins():
            for box in pin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin() / dbu, box.yMin() / dbu,
                              box.xMax() / dbu, box.yMax() / dbu))
        if not boxes:
            stop(f"port {term.getName()} has no pin shape")
        if term.getSigType() in ("POWER", "GROUND"):
            straps[term.getName()] = boxes
        else:
            ports[term.getName()] = boxes

    # Group the signal ports by interface
    rows = []
    claimed = set()
    for interface, bases in INTERFACES:
        names, sides, layers, spans = [], set(), set(), []
        for base in bases:
            members = [name for name in ports if re.sub(r"\[\d+\]$", "", name) == base]
            if not members:
                stop(f"the database has no port {base}")
            claimed.update(members)
            bits = sorted(int(re.search(r"\[(\d+)\]$", name).group(1)) for name in members if name != base)
            names.append(f"{base}[{bits[-1]}:{bits[0]}]" if bits else base)
            for name in members:
                for layer, x0, y0, x1, y1 in ports[name]:
                    layers.add(layer)
                    if y0 <= bottom + 0.01:
                        sides.add("south")
                        spans += [x0, x1]
                    elif y1 >= top - 0.01:
                        sides.add("north")
                        spans += [x0, x1]
                    elif x0 <= left + 0.01:
                        sides.add("west")
                        spans += [y0, y1]
                    elif x1 >= right - 0.01:
                        sides.add("east")
                        spans += [y0, y1]
                    else:
                        stop(f"port {name} is not on an edge of the die")
        if len(sides) != 1:
            stop(f"the {interface} ports lie on {sorted(sides)}")
        side = sides.pop()
        axis = "x" if side in ("south", "north") else "y"
        rows.append([interface, ", ".join(names), side, ", ".join(sorted(layers)),
                     f"{axis} = {min(spans):.2f} to {max(spans):.2f}"])
    unclaimed = sorted(set(ports) - claimed)
    if unclaimed:
        stop(f"ports in no interface: {', '.join(unclaimed)}")

    # Describe the supply straps
    for net in ("VDD", "VSS"):
        if net not in straps:
            stop(f"the database has no {net} port")
    layers = {box[0] for net in straps for box in straps[net]}
    widths = {round(box[3] - box[1], 3) for net in straps for box in straps[net]}
    counts = {net: len(straps[net]) for net in straps}
    starts = sorted(box[1] for box in straps["VDD"])
    pitch = round(starts[1] - starts[0], 3) if len(starts) > 1 else 0.0
    first = min((min(box[1] for box in straps[net]), net) for net in straps)
    if len(layers) != 1 or len(widths) != 1:
        stop(f"supply straps on {sorted(layers)} with widths {sorted(widths)}")
    rows.append(["Supply", "VDD, VSS", "over the die", layers.pop(),
                 f"{counts['VDD']} VDD and {counts['VSS']} VSS straps, {widths.pop():.2f} um wide at a "
                 f"{pitch:.2f} um pitch per net, the first ({first[1]}) at x = {first[0]:.2f}"])
    print(f"integration_tables: {len(claimed)} signal ports in {len(INTERFACES)} interfaces")
    return rows


# Insertion delay and port-register skew from sign-off
def clock_rows(report, level, modes):
    rows = []
    clocks = []
    for key in report["figures"]:
        found = re.match(r"^clock_arrival_(.+)_([a-z]+)_(SS|TT|FF)_ns$", key)
        if found and found.group(2) in modes and found.group(1) not in clocks:
            clocks.append(found.group(1))
    if not clocks:
        stop(f"the report of {report['name']} has no clock_arrival figures")
    skews = {}
    for item in report["checks"]["clocks"]["items"]:
        if not item["name"].startswith("port_skew/"):
            continue
        _, mode, corner, clock = item["name"].split("/")
        value = re.match(r"^([0-9.eE+-]+) ns \(at most ([0-9.eE+-]+)\)", item["text"])
        if not value:
            stop(f"cannot read {item['name']}: {item['text']}")
        skews[(clock, mode, corner)] = (float(value.group(1)), float(value.group(2)))
    for clock in clocks:
        groups = []
        for mode in modes:
            key = f"clock_arrival_{clock}_{mode}_SS_ns"
            if key not in report["figures"]:
                continue
            arrivals = tuple(round(1000 * figure(report, f"clock_arrival_{clock}_{mode}_{corner}_ns"), 1)
                             for corner in CORNERS)
            for group in groups:
                if group[1] == arrivals:
                    group[0].append(mode)
                    break
            else:
                groups.append([[mode], arrivals])
        for group_modes, arrivals in groups:
            measured = [skews[(clock, mode, corner)] for mode in group_modes for corner in CORNERS
                        if (clock, mode, corner) in skews]
            if not measured:
                stop(f"the report of {report['name']} has no port skew for {clock} in {group_modes}")
            worst = max(measured, key=lambda skew: skew[0] / skew[1])
            rows.append([level, clock, ", ".join(group_modes)] + [f"{arrival:.1f}" for arrival in arrivals]
                        + [f"{1000 * worst[0]:.1f} (at most {1000 * worst[1]:.1f})"])
    return rows


# Static drop per level and rail
def drops(report):
    found = {}
    for item in report["checks"]["ir"]["items"]:
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"^([0-9.eE+-]+) % \(at most ([0-9.eE+-]+)\), ([0-9.eE+-]+) mV at (\S+)", item["text"])
        if not value:
            stop(f"cannot read {item['name']}: {item['text']}")
        found[item["name"][len("drop/"):]] = (float(value.group(1)), float(value.group(2)), float(value.group(3)),
                                              value.group(4))
    for net in ("VDD", "VSS"):
        if net not in found:
            stop(f"the report of {report['name']} gives no drop on {net}")
    return found


def runs_of(first, second, joint):
    # Name a run once when both levels come from it
    if first == second:
        return first
    return f"{first}{joint}{second}"


def drop_rows(tile, top, tile_run, top_run):
    tile_drops = drops(tile)
    top_drops = drops(top)
    rows = []
    for level, run, found in (("bsa_tile", tile_run, tile_drops), ("baelo_bsa", top_run, top_drops)):
        for net in ("VDD", "VSS"):
            percent, limit, millivolts, where = found[net]
            digits = 3 if percent < 1 else 2
            rows.append([level, net, f"{percent:.{digits}f}% ({millivolts:.2f} mV)", f"{limit:g}%", where, run])
    for net in ("VDD", "VSS"):
        total = POWER_SCALE * (tile_drops[net][0] + top_drops[net][0])
        rows.append(["both levels at 1.25 times the power", net, f"{total:.2f}%", f"{TARGET_PCT:g}%",
                     f"{TARGET_PCT - total:.2f}% of the limit unused", runs_of(tile_run, top_run, ", ")])
    return rows


parser = argparse.ArgumentParser(description="Write the pin, clock and drop tables of the integration guide.")
parser.add_argument("--top-db", required=True, help="routed top that the top's sign-off run read")
parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
parser.add_argument("--tile-report", required=True, help="report.json of the tile's sign-off run")
parser.add_argument("--top-run", required=True, help="run record of the top, as the tables name it")
parser.add_argument("--tile-run", required=True, help="run record of the tile, as the tables name it")
parser.add_argument("--guide", default=os.path.join(ROOT, "doc", "integration.rst"))
args = parser.parse_args()

top = read_report(args.top_report, "baelo_bsa")
tile = read_report(args.tile_report, "bsa_tile")
check_database(args.top_db, top)
source = (f".. Written by openroad -python -no_init scripts/integration_tables.py from {args.top_db}, {args.top_report} and "
          f"{args.tile_report}.")

# Name the sign-off runs
if args.top_run == args.tile_run:
    runs = f"runs of {args.top_run}"
else:
    runs = f"runs of {args.top_run} and {args.tile_run}"

# Write the pin table
pins = [source, ""] + table(f"Pin groups (routed database of {args.top_run})",
                            ["Interface", "Ports", "Side", "Layer", "Span along the edge (um)"],
                            [16, 34, 9, 7, 34], pin_rows(args.top_db))

# Write the clock table
rows = clock_rows(top, "baelo_bsa", ["func", "bist", "shift", "capture"])
rows += clock_rows(tile, "bsa_tile", ["func", "shift", "capture"])
clocks = [source, ""] + table(f"Insertion delay in ps (sign-off {runs})",
                              ["Level", "Clock", "Modes", "SS", "TT", "FF", "Port-register skew, worst"],
                              [11, 9, 20, 9, 9, 9, 23], rows)

# Write the drop table
power = [source, "",
         f"The workload draws {figure(top, 'power_mw'):.1f} mW in the block (mode func, typical corner), each "
         f"tile counted at the {figure(tile, 'power_mw'):.2f} mW of its own run (sign-off {runs}).", ""]
power += table(f"Static drop at the workload's power (sign-off {runs})",
               ["Level", "Rail", "Drop", "Limit", "Worst at", "Run"], [18, 7, 16, 8, 29, 22],
               drop_rows(tile, top, args.tile_run, args.top_run))

# Replace the tables between their markers
with open(args.guide) as stream:
    text = stream.read()
text = replace(text, "pin table", pins, args.guide)
text = replace(text, "clock table", clocks, args.guide)
text = replace(text, "drop table", power, args.guide)
with open(args.guide, "w") as stream:
    stream.write(text)
print(f"integration_tables: pin, clock and drop tables written to {args.guide}")
