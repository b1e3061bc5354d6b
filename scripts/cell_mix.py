# Cell mix of each level

import argparse
import glob
import gzip
import os
import re

import odb

SLVT_LIMIT = 28.0
HOLD_LIMIT = 8.0

# Repair names every hold buffer that it inserts holdN and logs how many it inserted. The logged count
# does not give the count in the database: setup repair removes some hold buffers again, and on the top
# rebuilt with a 15 ps hold margin the global-route step left 395 new holdN buffers where it logged 343.
# So each holdN cell must be a buffer or a delay cell, and the logs are only read for their total.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
HOLD_LOG = re.compile(r"Inserted (\d+) hold buffers")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def stop(message):
    # Leave directly, because openroad -python turns sys.exit into a traceback
    print(f"cell_mix: FAIL, {message}", flush=True)
    os._exit(1)


def read_database(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        stop(f"{path} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = []
    for instance in block.getInsts():
        master = instance.getMaster()
        signals = [pin for pin in master.getMTerms() if pin.getSigType() not in ("POWER", "GROUND")]
        if not signals:
            continue
        area = master.getWidth() * master.getHeight() / dbu ** 2
        cells.append((instance.getName(), master.getName(), area, master.isBlock()))
    return block.getName(), cells


def read_areas(files):
    areas = {}
    pattern = re.compile(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([0-9.eE+-]+)')
    for path in files:
        if not os.path.exists(path):
            stop(f"{path} does not exist")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for name, area in pattern.findall(stream.read()):
                areas[name] = float(area)
    if not areas:
        stop("the Liberty files give no cell area")
    return areas


def read_netlist(path, areas, levels):
    with open(path) as stream:
        text = stream.read()
    modules = dict(re.findall(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", text, re.M | re.S))
    if not modules:
        stop(f"{path} holds no module")
    instances = {name: re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M)
                 for name, body in modules.items()}
    used = {master for found in instances.values() for master, _ in found}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top modules; give a flat netlist")
    cells = []
    for master, name in instances[tops[0]]:
        if master in modules:
            stop(f"{path} is hierarchical ({name} is a {master}); give a flat netlist")
        if PHYSICAL.match(master):
            continue
        if master in areas:
            cells.append((name.lstrip("\\"), master, areas[master], False))
        elif master in levels or master.startswith("fakeram"):
            cells.append((name.lstrip("\\"), master, 0.0, True))
        else:
            stop(f"{path}: no Liberty area for {master} ({name})")
    return tops[0], cells


def step(name):
    numbers = re.match(r"(\d+)(?:_(\d+))?_", name)
    if not numbers:
        return ()
    return tuple(int(number) for number in numbers.groups() if number)


def inserted_hold_buffers(logs, design):
    if not os.path.isdir(logs):
        stop(f"no flow logs at {logs}, so the hold buffers' names cannot be confirmed")

    # Count the flow's step logs up to the design's own stage, since later steps add more. A variant whose
    # earlier stages are links to base (the ECO) counts base's logs for those stages.
    reached = step(os.path.basename(design))
    total = 0
    paths = sorted(glob.glob(os.path.join(logs, "[1-6]_*.log")))
    base = os.path.join(os.path.dirname(logs), "base")
    if os.path.basename(logs) != "base" and os.path.isdir(base):
        own = {step(os.path.basename(path)) for path in paths}
        paths += [path for path in sorted(glob.glob(os.path.join(base, "[1-5]_*.log")))
                  if step(os.path.basename(path)) not in own]
    for path in paths:
        done = step(os.path.basename(path))
        if path.endswith(".tmp.log") or (reached and done[:len(reached)] > reached):
            continue
        with open(path, errors="replace") as stream:
            total += sum(int(count) for count in HOLD_LOG.findall(stream.read()))
    return total


def measure(name, cells, logs, design):
    figures = {"cells": 0, "slvt": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "macros": {}}
    for instance, master, area, is_macro in cells:
        if is_macro:
            figures["macros"][master] = figures["macros"].get(master, 0) + 1
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            stop(f"{name}: cannot tell the threshold voltage of {master} ({instance})")
        figures["cells"] += 1
        figures["area"] += area
        figures["slvt"] += flavour.group(1) == "SL"
        if HOLD_NAME.match(instance):
            if not HOLD_MASTER.match(master):
                stop(f"{name}: {instance} is named like a hold buffer but is a {master}")
            figures["hold"] += 1
            figures["hold_area"] += area
    if not figures["cells"]:
        stop(f"{name} holds no standard cell")
    inserted = inserted_hold_buffers(logs, design)
    print(f"cell_mix: {name}: {figures['hold']} hold buffers in the design, {inserted} inserted by the flow's logs")
    if inserted and not figures["hold"]:
        stop(f"{name}: the flow inserted {inserted} hold buffers, and none is named like {HOLD_NAME.pattern}")
    if figures["hold"] and not inserted:
        stop(f"{name}: {figures['hold']} cells are named like hold buffers, but the flow's logs inserted none")
    return figures


def row(label, figures):
    slvt = 100.0 * figures["slvt"] / figures["cells"]
    hold = 100.0 * figures["hold_area"] / figures["area"]
    ok = slvt <= SLVT_LIMIT and hold < HOLD_LIMIT
    print(f"{label:<27} {figures['cells']:>8} {figures['slvt']:>7} {slvt:>7.1f} {figures['hold']:>6} "
          f"{figures['hold_area']:>9.1f} {figures['area']:>10.1f} {hold:>6.2f}  {'PASS' if ok else 'FAIL'}")
    return ok


parser = argparse.ArgumentParser(description="SLVT share of cells and hold-buffer share of cell area, per level.")
parser.add_argument("designs", nargs="+", help="each level's database (.odb) or flat netlist (.v)")
parser.add_argument("--liberty", nargs="*", help="Liberty files for a netlist's cell areas (default: the kit's slow views)")
parser.add_argument("--logs", default=os.path.join(ROOT, "build", "flow", "logs", "asap7"),
                    help="the flow's log folder, which holds NAME/VARIANT/*.log")
parser.add_argument("--variant", nargs="*", default=[], metavar="NAME=VARIANT",
                    help="flow variant of a level's logs, such as bsa_tile=eco (default: the database's own folder)")
args = parser.parse_args()

# Read every level
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
kit = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
liberty = args.liberty or sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*")))
levels = {}
names = ["bsa_tile", "baelo_bsa"]
areas = None
for path in args.designs:
    if not os.path.exists(path):
        stop(f"{path} does not exist")
    print(f"cell_mix: reading {path}", flush=True)
    if path.endswith(".odb"):
        name, cells = read_database(path)
    else:
        areas = areas or read_areas(liberty)
        name, cells = read_netlist(path, areas, names)
    variants = dict(item.split("=", 1) for item in args.variant)
    variant = variants.get(name) or (os.path.basename(os.path.dirname(os.path.abspath(path)))
                                     if path.endswith(".odb") else "base")
    levels[name] = measure(name, cells, os.path.join(args.logs, name, variant), path)

# Print each level, then the whole block with each hardened level once for every copy
print()
print(f"{'level':<27} {'cells':>8} {'SLVT':>7} {'SLVT %':>7} {'hold':>6} {'hold um2':>9} {'cell um2':>10} {'hold %':>6}")
passed = all([row(name, figures) for name, figures in levels.items()])
for name, figures in levels.items():
    copies = {master: count for master, count in figures["macros"].items() if master in levels}
    if not copies:
        continue
    whole = {key: figures[key] for key in ("cells", "slvt", "area", "hold", "hold_area")}
    for master, count in copies.items():
        for key in whole:
            whole[key] += count * levels[master][key]
    label = f"{name} with " + ", ".join(f"{count} {master}" for master, count in copies.items())
    passed = row(label, whole) and passed
print()
print(f"cell_mix: limits SLVT at most {SLVT_LIMIT:g}% of cells, hold buffers under {HOLD_LIMIT:g}% of cell area")
print(f"cell_mix: {'PASS' if passed else 'FAIL'}", flush=True)
os._exit(0 if passed else 1)
