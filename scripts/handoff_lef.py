# Supply pins of the top's LEF abstract

import argparse
import os
import re
import tomllib

import odb


def stop(message):
    # Leave directly, because openroad -python turns sys.exit into a traceback
    print(f"handoff_lef: FAIL, {message}", flush=True)
    os._exit(1)


parser = argparse.ArgumentParser(description="Give the abstract's VDD and VSS pins the M8 and M9 straps.")
parser.add_argument("database", help="routed top-level database")
parser.add_argument("abstract", help="LEF from write_abstract_lef")
parser.add_argument("output", help="LEF to write")
parser.add_argument("--bumps", required=True, help="bump source points of sign-off (TOML)")
args = parser.parse_args()
supply_layers = ("M8", "M9")
supplies = {"VDD": "POWER", "VSS": "GROUND"}

# Collect the straps
print(f"handoff_lef: reading {args.database}", flush=True)
db = odb.dbDatabase.create()
db = odb.read_db(db, args.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
straps = {}
for name in supplies:
    net = block.findNet(name)
    if net is None:
        stop(f"the database has no net {name}")
    straps[name] = {layer: [] for layer in supply_layers}
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in supply_layers:
                continue
            rect = tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            straps[name][box.getTechLayer().getName()].append(rect)
    for layer in supply_layers:
        if not straps[name][layer]:
            stop(f"{name} has no {layer} straps")
        print(f"handoff_lef: {name} {len(straps[name][layer])} {layer} straps")

# Check that no other net uses the supply layers
for net in block.getNets():
    if net.getName() in supplies:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT) \
                and decoder.getLayer().getName() in supply_layers:
            stop(f"net {net.getName()} is routed on {decoder.getLayer().getName()}")

# Read the abstract
with open(args.abstract) as stream:
    lines = stream.read().split("\n")
given = {}
kept = []
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r"^\s*PIN (\S+)\s*$", line)
    if match and match.group(1) in supplies:
        name = match.group(1)
        end = next(i for i in range(index, len(lines)) if re.match(rf"^\s*END {name}\s*$", lines[i]))
        given[name] = sorted({l.split()[1] for l in lines[index:end] if re.match(r"^\s*LAYER \S+ ;", l)})
        index = end + 1
        continue
    kept.append(line)
    index += 1
for name in supplies:
    print(f"handoff_lef: write_abstract_lef gave {name} on {', '.join(given.get(name, [])) or 'no layer'}")

# Drop the supply layers from the blockages
# The tool blocks every occupied layer whole, which would cover the supply pins on M8 and M9.
result = []
in_obs = False
skipping = False
for line in kept:
    if re.match(r"^\s*OBS\s*$", line):
        in_obs = True
    elif in_obs and re.match(r"^\s*END\s*$", line):
        in_obs = False
        skipping = False
    elif in_obs and re.match(r"^\s*LAYER \S+ ;", line):
        skipping = line.split()[1] in supply_layers
    if in_obs and skipping:
        continue
    result.append(line)


# Write the supply pins ahead of the blockages
def micron(value):
    text = f"{value:.3f}"
    if abs(float(text) - value) > 1e-9:
        stop(f"{value} um is off the LEF grid of 1 nm")
    return text


pins = []
for name, use in supplies.items():
    pins += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in supply_layers:
        pins.append(f"      LAYER {layer} ;")
        for rect in sorted(straps[name][layer]):
            pins.append("        RECT  " + " ".join(micron(v) for v in rect) + " ;")
    pins += ["    END", f"  END {name}"]
obs = next((i for i, line in enumerate(result) if re.match(r"^\s*OBS\s*$", line)), None)
if obs is None:
    stop(f"{args.abstract} has no OBS")
result[obs:obs] = pins

# Check the bumps
# Every source point of sign-off's bump array must lie on an M9 pin shape of its own net.
with open(args.bumps, "rb") as stream:
    bumps = tomllib.load(stream)["power"]["sources"]
for name in supplies:
    points = bumps.get(name, [])
    if not points:
        stop(f"{args.bumps} has no {name} sources")
    for layer, x, y in points:
        if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in straps[name].get(layer, [])):
            stop(f"the {name} bump point ({x}, {y}) on {layer} lies on no {name} pin")
    print(f"handoff_lef: {len(points)} {name} bump points lie on {name} pins")

# Name the change in the header
note = ("# PIN VDD and VSS hold the M8 and M9 straps, and OBS leaves out M8 and M9, by scripts/handoff_lef.py, "
        "because write_abstract_lef gives the M9 straps only and blocks M8 and M9 whole")
header = next(i for i, line in enumerate(result) if not line.startswith("#"))
result.insert(header, note)
with open(args.output, "w") as stream:
    stream.write("\n".join(result))
print(f"handoff_lef: wrote {args.output}")
