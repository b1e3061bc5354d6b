# Floorplan and scan check

import argparse
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

# Targets
# The tile's outline is sized from its synthesized cells, so its utilization is measured on those. The
# tolerance covers the outline's rounding to whole 2.16 um steps.
TILE_UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_LIMIT = 12.0
SRAM_SPACING = 4.0
CLOCK_WINDOW = 10.0
CHAIN_SPREAD = 0.02
TOP_LAYER = {"bsa_tile": "M6", "baelo_bsa": "M7"}
CHAINS = {"bsa_tile": 4, "baelo_bsa": 16}

# Pin sides, with the tile in R0
PIN_SIDES = {
    "bsa_tile": [
        (r"^(clk|rst_n|slc_.*|scan_.*|test_mode)$", "south"),
        (r"^(weight_.*|unload_.*)$", "north"),
    ],
    "baelo_bsa": [
        (r"^(clk|rst_n|act_.*|wgt_.*)$", "south"),
        (r"^res_.*$", "north"),
        (r"^(reg_.*|tck|trst_n|tms|tdi|tdo)$", "west"),
        (r"^scan_.*$", "east"),
    ],
}
SETTINGS = ["MAX_ROUTING_LAYER", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "TILE_VIEWS"]

# Port boundary of the top
# Every cell on a port's net, clocks and resets included, must sit within the limit of the pin, so that the
# pin sees the load and drive of one cell beside it. The distance is Manhattan, from the nearest edge of the
# pin's shapes to the centre of the cell pin's shapes. An exception names the port and gives its reason.
BOUNDARY_LIMIT = 20.0
BOUNDARY_EXCEPTIONS = {}

# The placed database has no clock tree yet: the clock pins still drive their sinks, and the flow puts their
# buffer at the pin once the tree stands. The final database holds them to the rule.
BOUNDARY_PLACED_EXCEPTIONS = {
    "clk": "no clock tree before CTS; its pin buffer is added after the tree is built",
    "reg_clk": "no clock tree before CTS; its pin buffer is added after the tree is built",
    "tck": "no clock tree before CTS; its pin buffer is added after the tree is built",
}
BOUNDARY_LEVELS = ["baelo_bsa"]

failures = []
keep_alive = []


def stop(message, code=1):
    # Leave directly, because openroad -python turns sys.exit into a traceback
    print(message, flush=True)
    sys.stderr.flush()
    os._exit(code)


def report(ok, item, text):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
    if not ok:
        failures.append(item)


def read_settings(config, project_root):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "-s", "--no-print-directory", "-C", flow_home, f"DESIGN_CONFIG={os.path.abspath(config)}",
               f"PROJECT_ROOT={project_root}", f"WORK_HOME={project_root}/build/flow"]
    command += [f"print-{name}" for name in SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"check_floorplan: FAIL, cannot read the settings of {config}\n{result.stderr}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS:
            settings[name] = value.strip()
    return settings


def read_block(path, settings):
    if not os.path.exists(path):
        stop(f"check_floorplan: FAIL, {path} does not exist")
    if path.endswith((".def", ".def.txt")):
        tech = Tech()
        for lef in [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split():
            if not os.path.exists(lef):
                stop(f"check_floorplan: FAIL, cannot read the DEF without {lef}")
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(path)
        keep_alive.extend([tech, design])
        return design.getBlock()
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    keep_alive.append(db)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def instances(block, master_pattern):
    return sorted((i for i in block.getInsts() if re.fullmatch(master_pattern, i.getMaster().getName())),
                  key=lambda i: i.getName())


def gap(first, second):
    # Separation of two boxes along x and y, negative where they overlap
    return (max(second.xMin() - first.xMax(), first.xMin() - second.xMax()),
            max(second.yMin() - first.yMax(), first.yMin() - second.yMax()))


def check_utilization(block, level, synth_path):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    placed = sum(area(block, i.getMaster()) for i in block.getInsts())
    print(f"INFO utilization: {100 * placed / core_area:.1f}% of the core with every placed cell and macro")
    if level != "bsa_tile":
        return
    if not os.path.exists(synth_path):
        report(False, "utilization", f"cannot run: synthesized database {synth_path} does not exist")
        return
    synthesized = read_block(synth_path, {})
    cells = sum(area(synthesized, i.getMaster()) for i in synthesized.getInsts())
    utilization = 100 * cells / core_area
    report(abs(utilization - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"synthesized cells fill {utilization:.1f}% of the core (target {TILE_UTILIZATION:g} "
           f"+/- {UTILIZATION_TOLERANCE:g} points)")


def check_square(block):
    for name, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        width, height = microns(block, box.dx()), microns(block, box.dy())
        report(abs(width - height) <= 0.01, f"square {name}", f"{width:.3f} x {height:.3f} um")


def check_pins(block, level):
    die = block.getDieArea()
    wrong = []
    unplaced = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = re.sub(r"\[\d+\]$", "", term.getName())
        expected = [side for pattern, side in PIN_SIDES[level] if re.fullmatch(pattern, name)]
        if term.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            unplaced.append(term.getName())
            continue
        box = term.getBBox()
        distance = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
                    "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
        side = min(distance, key=distance.get)
        if expected[:1] != [side]:
            wrong.append(f"{term.getName()} on {side}")
        if level == "baelo_bsa" and name in ("clk", "rst_n"):
            middle = (die.xMin() + die.xMax()) / 2
            offset = microns(block, abs((box.xMin() + box.xMax()) / 2 - middle))
            report(offset <= CLOCK_WINDOW, f"pin {name}", f"{offset:.1f} um from the middle of the south edge "
                   f"(limit {CLOCK_WINDOW:g})")
    report(not unplaced, "pins placed", f"{len(unplaced)} unplaced" + (f": {unplaced[:5]}" if unplaced else ""))
    report(not wrong, "pin sides", f"{len(wrong)} pins on a wrong side" + (f": {wrong[:5]}" if wrong else ""))


def check_macros(block):
    srams = instances(block, r"fakeram.*")
    tiles = {int(re.search(r"\d+$", t.getName()).group()): t for t in instances(block, "bsa_tile")}
    unfixed = [m.getName() for m in srams + list(tiles.values())
               if m.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report(not unfixed, "macros fixed", f"{len(srams)} SRAMs and {len(tiles)} tiles, unfixed: {unfixed or 'none'}")

    # Orientation
    wrong = [f"{m.getName()} {m.getOrient()}" for m in srams if m.getOrient() not in ("R0", "MY")]
    report(not wrong, "SRAM orientation", f"R0 or MY only, wrong: {wrong or 'none'}")
    wrong = [f"u_tile{k} {t.getOrient()}" for k, t in tiles.items() if t.getOrient() != ("MX" if k < 4 else "R0")]
    report(len(tiles) == 8 and not wrong, "tile orientation", f"south row MX, north row R0, wrong: {wrong or 'none'}")

    # SRAM keep-outs
    close = []
    for k, first in enumerate(srams):
        for second in srams[k + 1:]:
            gap_x, gap_y = gap(first.getBBox(), second.getBBox())
            if max(microns(block, gap_x), microns(block, gap_y)) < SRAM_SPACING:
                close.append(f"{first.getName()}/{second.getName()}")
    report(not close, "SRAM spacing", f"at least {SRAM_SPACING:g} um between SRAMs, too close: {close or 'none'}")

    # Channels between tiles
    channels = []
    for k in range(8):
        if k % 4 != 3 and k in tiles and k + 1 in tiles:
            channels.append((f"u_tile{k}|u_tile{k + 1}", gap(tiles[k].getBBox(), tiles[k + 1].getBBox())[0]))
        if k < 4 and k in tiles and k + 4 in tiles:
            channels.append((f"u_tile{k}|u_tile{k + 4}", gap(tiles[k].getBBox(), tiles[k + 4].getBBox())[1]))
    widths = [microns(block, width) for _, width in channels]
    bad = [f"{name} {microns(block, width):.3f}" for name, width in channels
           if not 0 < microns(block, width) <= CHANNEL_LIMIT]
    report(len(channels) == 10 and not bad, "tile channels",
           f"{len(channels)} channels of {min(widths, default=0):.3f} to {max(widths, default=0):.3f} um "
           f"(limit {CHANNEL_LIMIT:g}), wrong: {bad or 'none'}")

    # Weight SRAMs beside their tiles
    astray = []
    for k, tile in tiles.items():
        found = [m for m in srams if re.match(rf"u_sram_weight{k}\b", m.getName())]
        if len(found) != 1:
            astray.append(f"weight SRAM {k} missing")
            continue
        sram, box = found[0].getBBox(), tile.getBBox()
        margin = block.getDbUnitsPerMicron() * CHANNEL_LIMIT / 2
        outside = sram.yMax() <= box.yMin() if k < 4 else sram.yMin() >= box.yMax()
        if not (box.xMin() - margin <= sram.xMin() and sram.xMax() <= box.xMax() + margin and outside):
            astray.append(found[0].getName())
    report(not astray, "weight SRAMs", f"each in its tile's column on the outer side, astray: {astray or 'none'}")


def check_layers(block, level, settings):
    limit = TOP_LAYER[level]
    setting = settings.get("MAX_ROUTING_LAYER", "")
    report(layer_number(setting) == layer_number(limit), "routing layer setting",
           f"MAX_ROUTING_LAYER is {setting or 'unset'} (must be {limit})")
    high = set()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            high.update(box.getTechLayer().getName() for box in pin.getBoxes()
                        if layer_number(box.getTechLayer().getName()) > layer_number(limit))
    report(not high, "pin layers", f"no signal pin above {limit}, found: {sorted(high) or 'none'}")


def scan_flops(block):
    return [i for i in block.getInsts() if i.getMaster().getName().startswith("SDF")]


def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal() and term.getNet() is not None:
            return term.getNet()
    return None


def successors(net, end):
    # Chain elements that a net reaches, through any buffers and inverters placed on it
    found, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(term.getName() == end for term in net.getBTerms()):
            found.append(("end", None, None))
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst, pin = term.getInst(), term.getMTerm().getName()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst, output_net(inst)))
            elif master.startswith("DLL") and pin == "D":
                found.append(("lockup", inst, output_net(inst)))
            elif master == "bsa_tile" and pin.startswith("scan_in"):
                k = int(re.search(r"\d+", pin).group())
                out = inst.findITerm(f"scan_out[{k}]")
                found.append(("tile", (inst, k), out.getNet() if out else None))
            elif re.match(r"(BUF|INV|HB)", master):
                nets.append(output_net(inst))
    return found


def trace_chain(block, index, tile_lengths):
    # Follow scan_in[index] to scan_out[index], counting flops and lockups and passing through tiles
    start = block.findBTerm(f"scan_in[{index}]")
    end = f"scan_out[{index}]"
    net = start.getNet() if start else None
    flops, lockups, members = 0, 0, []
    for _ in range(len(block.getInsts()) + 2):
        if net is None:
            return None, f"chain {index} is broken after {flops} flops"
        steps = successors(net, end)
        if len(steps) != 1:
            return None, f"chain {index} has {len(steps)} successors after {flops} flops"
        kind, inst, net = steps[0]
        if kind == "end":
            return (flops, lockups, members), None
        if kind == "flop":
            flops += 1
            members.append(inst)
        elif kind == "lockup":
            lockups += 1
        elif kind == "tile":
            if tile_lengths is None:
                return None, f"chain {index} passes a tile whose chain lengths are unknown"
            flops += tile_lengths[inst[1]]
    return None, f"chain {index} does not end"


def stitched(block):
    # Unstitched, the scan_in ports drive nothing
    for term in block.getBTerms():
        net = term.getNet()
        if term.getName().startswith("scan_in") and net is not None:
            if any(load.isInputSignal() for load in net.getITerms()):
                return True
    return False


def chain_lengths(block, count, tile_lengths=None):
    results, errors = [], []
    for index in range(count):
        result, error = trace_chain(block, index, tile_lengths)
        if error:
            errors.append(error)
        else:
            results.append(result)
    return results, errors


def check_chains(block, level, tile_db):
    if not stitched(block):
        report(False, "chains", "NOT CHECKED: the scan chains are not stitched in this database")
        return
    tile_lengths = None
    if level == "baelo_bsa":
        if not os.path.exists(tile_db):
            report(False, "chains", f"cannot run: tile database {tile_db} does not exist")
            return
        tile = read_block(tile_db, {})
        if not stitched(tile):
            report(False, "chains", f"cannot run: the tile database {tile_db} has no stitched chains")
            return
        results, errors = chain_lengths(tile, CHAINS["bsa_tile"])
        if errors:
            report(False, "chains", f"tile: {'; '.join(errors)}")
            return
        tile_lengths = [flops for flops, _, _ in results]
    results, errors = chain_lengths(block, CHAINS[level], tile_lengths)
    if errors:
        report(False, "chains", "; ".join(errors))
        return
    lengths = [flops for flops, _, _ in results]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report(spread <= CHAIN_SPREAD, "chain lengths", f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} "
           f"flops, spread {100 * spread:.2f}% (limit {100 * CHAIN_SPREAD:g}%), "
           f"{sum(l for _, l, _ in results)} lockup latches")
    on_chains = {inst.getName() for _, _, members in results for inst in members}
    missing = [f.getName() for f in scan_flops(block) if f.getName() not in on_chains]
    report(not missing, "flops on chains",
           f"{len(missing)} scan flops on no chain" + (f": {missing[:3]}" if missing else ""))

    # Keep each synchronizer's stages consecutive
    # The first stage may reach its second stage through inverters or buffers, and nothing else.
    broken = []
    for flop in block.getInsts():
        if ".stage1" not in flop.getName():
            continue
        second = flop.getName().replace(".stage1", ".stage2")
        sinks, nets = set(), [output_net(flop)]
        while nets:
            net = nets.pop()
            for term in (net.getITerms() if net else []):
                inst = term.getInst()
                if not term.isInputSignal() or inst == flop:
                    continue
                if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                    nets.append(output_net(inst))
                else:
                    sinks.add(inst.getName())
        if sinks != {second}:
            broken.append(flop.getName())
    report(not broken, "synchronizers", f"first stages that feed more than their second stage: {broken[:3] or 'none'}")


def terminal_point(term):
    found, x, y = term.getAvgXY()
    if found:
        return x, y
    box = term.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def manhattan(box, x, y):
    return max(box.xMin() - x, 0, x - box.xMax()) + max(box.yMin() - y, 0, y - box.yMax())


def boundary_distances(block):
    # Farthest cell pin on each port's net, in um, with the number of cell pins on it
    rows, unplaced = [], []
    for term in block.getBTerms():
        net = term.getNet()
        if net is None or term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(term.getName())
            continue
        cells = list(net.getITerms())
        worst, farthest = None, "no cell on the net"
        for cell in cells:
            x, y = terminal_point(cell)
            distance = microns(block, min(manhattan(box, x, y) for box in boxes))
            if worst is None or distance > worst:
                worst = distance
                farthest = f"{cell.getInst().getName()}/{cell.getMTerm().getName()} " \
                           f"({cell.getInst().getMaster().getName()})"
        rows.append((term.getName(), worst, len(cells), net.getSigType(), farthest))
    rows.sort(key=lambda row: -1 if row[1] is None else row[1], reverse=True)
    return rows, unplaced


def check_boundary(block, level, exceptions):
    rows, unplaced = boundary_distances(block)
    judged = level in BOUNDARY_LEVELS
    print(f"INFO port boundary: {len(rows)} ports with a net, farthest cell pin from each pin "
          f"(Manhattan, limit {BOUNDARY_LIMIT:g} um{'' if judged else ', reported only at this level'})")
    print(f"  {'port':<18} {'um':>8} {'pins':>6}  {'type':<7} farthest cell pin")
    shown = [row for row in rows if row[1] is None or row[1] > BOUNDARY_LIMIT][:20] or rows[:10]
    for name, worst, count, kind, farthest in shown:
        distance = "-" if worst is None else f"{worst:.1f}"
        note = "  (excepted)" if name in exceptions else ""
        print(f"  {name:<18} {distance:>8} {count:>6}  {kind:<7} {farthest}{note}")
    over = [row for row in rows if row[1] is None or row[1] > BOUNDARY_LIMIT]

    # Summarize each bus
    buses = {}
    for name, worst, _, _, _ in rows:
        bus = buses.setdefault(re.sub(r"\[\d+\]$", "", name), [0, 0, 0.0])
        bus[0] += 1
        bus[1] += worst is None or worst > BOUNDARY_LIMIT
        bus[2] = max(bus[2], worst or 0.0)
    print(f"  {'bus':<18} {'ports':>6} {'over':>6} {'worst um':>9}")
    for bus, (count, far, worst) in sorted(buses.items(), key=lambda item: -item[1][2]):
        print(f"  {bus:<18} {count:>6} {far:>6} {worst:>9.1f}")

    excepted = [row for row in over if row[0] in exceptions]
    missed = [row for row in over if row[0] not in exceptions]
    for name, reason in sorted(exceptions.items()):
        print(f"INFO boundary exception {name}: {reason}")
    unknown = sorted(set(exceptions) - {row[0] for row in rows})
    if judged and unknown:
        report(False, "boundary exceptions", f"no such port with a net: {unknown}")
    worst = max((row[1] for row in rows if row[1] is not None), default=0.0)
    text = (f"{len(missed)} of {len(rows)} ports have a cell over {BOUNDARY_LIMIT:g} um from their pin, "
            f"{len(excepted)} excepted, {len(unplaced)} unplaced, worst {worst:.1f} um")
    if missed:
        text += ": " + ", ".join(f"{name} {'no cell' if far is None else f'{far:.1f}'}"
                                 for name, far, _, _, _ in missed[:10])
    if judged:
        report(not missed and not unplaced, "port boundary", text)
    else:
        print(f"INFO port boundary: {text}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("database", help="placed database (.odb) or DEF")
    parser.add_argument("--config", required=True, help="flow settings of the level (config.mk)")
    parser.add_argument("--synth", help="synthesized database of the tile (default: 1_synth.odb beside the database)")
    parser.add_argument("--tile-db", help="stitched tile database, for the top's chains "
                        "(default: the tile's 3_place.odb)")
    parser.add_argument("--only", choices=["boundary"], help="run one check alone, on any stage's database")
    args = parser.parse_args()
    project_root = os.path.abspath(os.environ.get("PROJECT_ROOT", os.getcwd()))

    print(f"check_floorplan: reading {args.config}")
    settings = read_settings(args.config, project_root)
    print(f"check_floorplan: reading {args.database}")
    block = read_block(args.database, settings)
    level = block.getName()
    if level not in TOP_LAYER:
        stop(f"check_floorplan: FAIL, unknown design {level}")
    die = block.getDieArea()
    print(f"INFO design: {level}, die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um")

    if args.only == "boundary":
        check_boundary(block, level, BOUNDARY_EXCEPTIONS)
        if failures:
            stop(f"check_floorplan: FAIL ({len(failures)}: {', '.join(failures)})")
        stop("check_floorplan: PASS", 0)

    synth = args.synth or os.path.join(os.path.dirname(os.path.abspath(args.database)), "1_synth.odb")
    check_utilization(block, level, synth)
    if level == "bsa_tile":
        check_square(block)
    else:
        check_macros(block)
    check_pins(block, level)
    check_layers(block, level, settings)
    check_chains(block, level, args.tile_db or os.path.join(settings.get("TILE_VIEWS", ""), "3_place.odb"))
    check_boundary(block, level, BOUNDARY_PLACED_EXCEPTIONS)

    if failures:
        stop(f"check_floorplan: FAIL ({len(failures)}: {', '.join(failures)})")
    stop("check_floorplan: PASS", 0)


main()
