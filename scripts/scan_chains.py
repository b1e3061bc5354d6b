# Scan chain definitions from the final netlist

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
TILE = "bsa_tile"
CHAIN_COUNT = {"bsa_tile": 4, "baelo_bsa": 16}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SCAN_PERIOD = 10.0

# Register clock mux
# bsa_clk_mux instances its AO22 by hand, and test_mode selects B1 (clk_test) in scan.
CLOCK_MUX = ("u_reg_clk_mux", "B1")

keep_alive = []


def stop(message, code=1):
    # Leave directly, because openroad -python turns sys.exit into a traceback
    print(message, flush=True)
    sys.stderr.flush()
    os._exit(code)


def fail(message):
    stop(f"scan_chains: FAIL, {message}")


def step(message):
    print(f"scan_chains: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


# Liberty functions

def parse_expression(text):
    # Liberty boolean expression to a function of a dict of pin values
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            value = lambda pins: not operand(pins)
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            value = lambda pins, constant=token == "1": constant
        elif re.match(r"[A-Za-z_]", token):
            value = lambda pins, name=token: pins[name]
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            value = lambda pins, inner=value: not inner(pins)
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = primary()
            value = lambda pins, left=value, right=right: left(pins) and right(pins)
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            right = both()
            value = lambda pins, left=value, right=right: left(pins) != right(pins)
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            value = lambda pins, left=value, right=right: left(pins) or right(pins)
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(text)
    return result


def strip_groups(body):
    while True:
        stripped = re.sub(r"\{[^{}]*\}", "", body)
        if stripped == body:
            return body
        body = stripped


def group_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise ValueError("unbalanced Liberty group")


def read_liberty(masters):
    # Pins, functions and storage of the kit cells that the design uses, from the typical Liberty files
    wanted = set(masters)
    cells = {}
    paths = sorted(path for flavour in FLAVOURS.values()
                   for path in glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"*_{flavour}_TT_*.lib*"))
                   if "FAKE" not in path)
    if not paths:
        fail(f"cannot run: no typical Liberty files under {PLATFORM}/lib/NLDM")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end() - 1:group_end(text, match.end() - 1)]
            cell = {"pins": {}, "storage": None, "clock_gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                attributes = strip_groups(body[pin.end():group_end(body, pin.end() - 1) - 1])
                direction = re.search(r"direction\s*:\s*(\w+)", attributes)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                cell["pins"][pin.group(1)] = {"direction": direction.group(1) if direction else None,
                                              "function": function.group(1) if function else None}
            for kind in ("ff", "latch"):
                storage = re.search(kind + r"\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", body)
                if storage:
                    fields = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", storage.group(3)))
                    cell["storage"] = {"kind": kind, "state": storage.group(1), "inverse": storage.group(2), **fields}
            cells[name] = cell
    return cells


def classify(name, liberty):
    # Role of a cell on a chain or a clock path, from its Liberty function
    cell = liberty.get(name)
    if cell is None:
        return {"role": "unknown", "reason": "no Liberty cell"}
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    storage = cell["storage"]
    if cell["clock_gate"]:
        return {"role": "clock gate", "clock": "CLK"}
    if storage is None and len(inputs) == 1 and len(outputs) == 1 and cell["pins"][outputs[0]]["function"]:
        function = parse_expression(cell["pins"][outputs[0]]["function"])
        values = [function({inputs[0]: value}) for value in (False, True)]
        if values == [False, True]:
            return {"role": "buffer", "input": inputs[0], "output": outputs[0], "inverts": False}
        if values == [True, False]:
            return {"role": "inverter", "input": inputs[0], "output": outputs[0], "inverts": True}
        return {"role": "unknown", "reason": "constant output"}
    if storage and len(outputs) == 1 and cell["pins"][outputs[0]]["function"]:
        output = parse_expression(cell["pins"][outputs[0]]["function"])

        def out(state):
            return output({storage["state"]: state, storage["inverse"]: not state})

        if storage["kind"] == "ff" and {"SI", "SE", "D"} <= set(inputs):
            next_state = parse_expression(storage["next_state"])
            roles = {}
            for enable in (False, True):
                table = {(data, scan): out(next_state({"D": data, "SI": scan, "SE": enable}))
                         for data in (False, True) for scan in (False, True)}
                if all(table[(False, scan)] == table[(True, scan)] for scan in (False, True)) \
                        and table[(False, False)] != table[(False, True)]:
                    roles["shift"] = (enable, table[(False, True)] is False)
                elif all(table[(data, False)] == table[(data, True)] for data in (False, True)):
                    roles["capture"] = enable
            clock = storage.get("clocked_on", "")
            edges = {"CLK": "rising", "!CLK": "falling", "CLK'": "falling"}
            if set(roles) != {"shift", "capture"} or clock.replace(" ", "") not in edges:
                return {"role": "unknown", "reason": "flop without a scan multiplexer"}
            return {"role": "scan flop", "output": outputs[0], "shift_enable": int(roles["shift"][0]),
                    "inverts": roles["shift"][1], "edge": edges[clock.replace(" ", "")]}
        if storage["kind"] == "latch" and storage.get("data_in") == "D":
            data = [out(False), out(True)]
            enable = storage.get("enable", "").replace(" ", "")
            opens = {"CLK": "high", "!CLK": "low", "CLK'": "low"}.get(enable)
            if opens is None or data[0] == data[1]:
                return {"role": "unknown", "reason": "latch without a clock enable"}
            return {"role": "latch", "output": outputs[0], "inverts": data == [True, False], "open_while": opens}
    return {"role": "unknown", "reason": "neither buffer, inverter, scan flop nor latch"}


# Netlist

def read_block(path, lefs):
    if not os.path.isfile(path):
        fail(f"cannot run: {path} does not exist")
    if path.endswith(".odb"):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        keep_alive.append(db)
        return db.getChip().getBlock()
    from openroad import Design, Tech
    tech = Tech()
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"cannot run: LEF {lef} does not exist")
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(path)
    with open(path) as handle:
        modules = re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)
    if not modules:
        fail(f"{path} holds no module")
    design.link(modules[-1])
    keep_alive.extend([tech, design])
    return design.getBlock()


def kit_lefs():
    folder = os.path.join(PLATFORM, "lef")
    return [os.path.join(folder, "asap7_tech_1x_201209.lef")] + \
        [os.path.join(folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]


def driver_of(net):
    return [term for term in net.getITerms() if term.isOutputSignal()]


def input_port(net):
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return plain(term.getName())
    return None


class Netlist:
    def __init__(self, block, liberty):
        self.block = block
        self.liberty = liberty
        self.roles = {}
        self.clocks = {}

    def role(self, inst):
        master = inst.getMaster().getName()
        if master == TILE:
            return {"role": "tile"}
        if master not in self.roles:
            self.roles[master] = classify(master, self.liberty)
        return self.roles[master]

    def source(self, net, what):
        # Walk up from a net through buffers and inverters to the port or cell that drives it
        inversions = 0
        for _ in range(64):
            if net is None:
                fail(f"{what} is not connected")
            port = input_port(net)
            if port:
                return port, inversions, None
            drivers = driver_of(net)
            if len(drivers) != 1:
                fail(f"{what}: net {plain(net.getName())} has {len(drivers)} drivers")
            inst = drivers[0].getInst()
            role = self.role(inst)
            if role["role"] not in ("buffer", "inverter"):
                return None, inversions, drivers[0]
            inversions += role["inverts"]
            net = inst.findITerm(role["input"]).getNet()
        fail(f"{what}: more than 64 buffers")

    def clock(self, term, what):
        # Root port, clock tree and inversions of a clock pin in scan mode
        net = term.getNet()
        if net is None:
            fail(f"{what}: clock pin {term.getMTerm().getName()} is not connected")
        key = net.getName()
        if key not in self.clocks:
            tree = None
            inversions = 0
            for _ in range(64):
                port, more, driver = self.source(net, what)
                inversions += more
                if port:
                    self.clocks[key] = (port, tree or port, inversions)
                    break
                inst = driver.getInst()
                role = self.role(inst)
                if plain(inst.getName()).startswith(CLOCK_MUX[0]):
                    tree = "register"
                    net = inst.findITerm(CLOCK_MUX[1]).getNet()
                elif role["role"] == "clock gate":
                    net = inst.findITerm(role["clock"]).getNet()
                else:
                    fail(f"{what}: clock passes {plain(inst.getName())} ({inst.getMaster().getName()}), "
                         "which is no buffer, inverter, clock gate or the register clock mux")
            else:
                fail(f"{what}: clock path longer than 64 cells")
        return self.clocks[key]


def trace_chain(netlist, index, tiles):
    # Follow scan_out[index] back to scan_in[index], one driver at a time
    block = netlist.block
    out_port = block.findBTerm(f"scan_out[{index}]")
    if out_port is None:
        fail(f"the design has no port scan_out[{index}]")
    net = out_port.getNet()
    stages = []
    for _ in range(len(block.getInsts()) + 2):
        where = f"chain {index}, {len(stages)} stages before scan_out[{index}]"
        if net is None:
            fail(f"{where}: the chain is open")
        port = input_port(net)
        if port is not None:
            if port != f"scan_in[{index}]":
                fail(f"{where}: the chain starts at port {port}, not scan_in[{index}]")
            break
        drivers = driver_of(net)
        if len(drivers) != 1:
            fail(f"{where}: net {plain(net.getName())} has {len(drivers)} drivers")
        term = drivers[0]
        inst = term.getInst()
        name = plain(inst.getName())
        pin = term.getMTerm().getName()
        role = netlist.role(inst)
        if role["role"] == "tile":
            match = re.fullmatch(r"scan_out\[(\d+)\]", plain(pin))
            if not match or tiles is None:
                fail(f"{where}: unparsed tile pin {name}/{pin}")
            part = int(match.group(1))
            stages.append({"kind": "tile", "instance": name, "chain": part, "inst": inst})
            net = inst.findITerm(f"scan_in[{part}]").getNet()
        elif role["role"] in ("buffer", "inverter"):
            stages.append({"kind": role["role"], "instance": name, "inverts": role["inverts"]})
            net = inst.findITerm(role["input"]).getNet()
        elif role["role"] == "scan flop" and pin == role["output"]:
            stages.append({"kind": "flop", "instance": name, "cell": inst.getMaster().getName(),
                           "inverts": role["inverts"], "inst": inst})
            net = inst.findITerm("SI").getNet()
        elif role["role"] == "latch" and pin == role["output"]:
            stages.append({"kind": "lockup", "instance": name, "cell": inst.getMaster().getName(),
                           "inverts": role["inverts"], "open_while": role["open_while"], "inst": inst})
            net = inst.findITerm("D").getNet()
        else:
            fail(f"{where}: unparsed cell {name} ({inst.getMaster().getName()}, pin {pin}): "
                 f"{role.get('reason', role['role'])}")
    else:
        fail(f"chain {index} does not reach scan_in[{index}]")
    stages.reverse()
    return stages


def build_chain(netlist, index, stages, tiles):
    # Number the cells from scan_in and follow the polarity
    cells, lockups, segments = [], [], []
    parity = False
    buffers = inverters = 0
    edges = set()
    clock_ports = set()
    trees = []
    for stage in stages:
        kind = stage["kind"]
        if kind in ("buffer", "inverter"):
            buffers += kind == "buffer"
            inverters += kind == "inverter"
            parity ^= stage["inverts"]
        elif kind == "flop":
            inst = stage["inst"]
            port, tree, clock_inversions = netlist.clock(inst.findITerm("CLK"), f"chain {index}, {stage['instance']}")
            role = netlist.role(inst)
            edge = role["edge"] if clock_inversions % 2 == 0 else {"rising": "falling", "falling": "rising"}[role["edge"]]
            edges.add(edge)
            clock_ports.add(port)
            cells.append({"position": len(cells) + 1, "instance": stage["instance"], "cell": stage["cell"],
                          "inverted": parity})
            trees.append(tree)
            parity ^= stage["inverts"]
        elif kind == "lockup":
            inst = stage["inst"]
            port, tree, clock_inversions = netlist.clock(inst.findITerm("CLK"), f"chain {index}, {stage['instance']}")
            opens = stage["open_while"] if clock_inversions % 2 == 0 else {"high": "low", "low": "high"}[stage["open_while"]]
            lockups.append({"instance": stage["instance"], "cell": stage["cell"], "after_cell": len(cells),
                            "clock": port, "clock_tree": tree, "open_while": f"{port} {opens}"})
            parity ^= stage["inverts"]
        elif kind == "tile":
            tile = stage["instance"]
            port, _, clock_inversions = netlist.clock(stage["inst"].findITerm("clk"), f"chain {index}, {tile}/clk")
            if clock_inversions % 2:
                fail(f"chain {index}: the clock of {tile} is inverted")
            clock_ports.add(port)
            definition = tiles["chains"][stage["chain"]]
            offset = len(cells)
            for lockup in definition["lockups"]:
                lockups.append(dict(lockup, instance=f"{tile}/{lockup['instance']}", after_cell=offset + lockup["after_cell"],
                                    clock=port, clock_tree=tile, tile=tile))
            for cell in definition["cells"]:
                cells.append({"position": len(cells) + 1, "instance": f"{tile}/{cell['instance']}", "cell": cell["cell"],
                              "inverted": parity ^ cell["inverted"]})
                trees.append(tile)
            edges.add(definition["clock"]["edge"])
            buffers += definition["buffers"]
            inverters += definition["inverters"]
            parity ^= definition["output_inverted"]
            segments.append({"first": offset + 1, "last": len(cells), "clock_tree": tile, "tile": tile,
                             "tile_chain": stage["chain"], "tile_scan_in": f"scan_in[{stage['chain']}]",
                             "tile_scan_out": f"scan_out[{stage['chain']}]"})
    if not cells:
        fail(f"chain {index} holds no scan cell")
    if len(edges) != 1 or len(clock_ports) != 1:
        fail(f"chain {index} is clocked from {sorted(clock_ports)} on {sorted(edges)} edges")

    # Split the top cells into runs of one clock tree
    top_segments = []
    for position, tree in enumerate(trees, 1):
        if any(segment["first"] <= position <= segment["last"] for segment in segments):
            continue
        if top_segments and top_segments[-1]["clock_tree"] == tree and top_segments[-1]["last"] == position - 1:
            top_segments[-1]["last"] = position
        else:
            top_segments.append({"first": position, "last": position, "clock_tree": tree})
    segments = sorted(top_segments + segments, key=lambda segment: segment["first"])

    # Require a lockup wherever the clock tree changes, clocked from the launching tree
    for before, after in zip(segments, segments[1:]):
        if before["clock_tree"] == after["clock_tree"]:
            continue
        between = [lockup for lockup in lockups if lockup["after_cell"] == before["last"]]
        if not between:
            fail(f"chain {index} passes from tree {before['clock_tree']} to {after['clock_tree']} after cell "
                 f"{before['last']} without a lockup latch")
        if between[0]["clock_tree"] != before["clock_tree"]:
            fail(f"chain {index}: lockup {between[0]['instance']} is clocked from {between[0]['clock_tree']}, "
                 f"not from the launching tree {before['clock_tree']}")
    return {
        "name": f"chain{index}",
        "index": index,
        "scan_in": f"scan_in[{index}]",
        "scan_out": f"scan_out[{index}]",
        "length": len(cells),
        "clock": {"port": clock_ports.pop(), "edge": edges.pop()},
        "output_inverted": parity,
        "buffers": buffers,
        "inverters": inverters,
        "lockups": lockups,
        "segments": segments,
        "cells": cells,
    }


def scan_enable(netlist, design):
    # Polarity of scan_en at every scan cell and tile pin
    levels = set()
    loads = 0
    for inst in netlist.block.getInsts():
        role = netlist.role(inst)
        if role["role"] == "scan flop":
            term, shift = inst.findITerm("SE"), role["shift_enable"]
        elif role["role"] == "tile":
            term, shift = inst.findITerm("scan_en"), 1
        else:
            continue
        what = f"scan enable of {plain(inst.getName())}"
        port, inversions, _ = netlist.source(term.getNet(), what)
        if port != "scan_en":
            fail(f"{what} comes from {port or 'logic'}, not from scan_en")
        levels.add(shift ^ (inversions % 2))
        loads += 1
    if len(levels) != 1:
        fail(f"scan_en shifts some cells high and others low in {design}")
    return levels.pop(), loads


def own_cells(chain):
    # Cells of the level itself, without those of the tiles it passes
    inside = [(segment["first"], segment["last"]) for segment in chain["segments"] if "tile" in segment]
    return [cell for cell in chain["cells"] if not any(first <= cell["position"] <= last for first, last in inside)]


# Cross-check

def check_report(path, design, chains, flop_count):
    with open(path) as handle:
        report = json.load(handle)
    problems = []
    if report.get("design") != design:
        problems.append(f"the report describes {report.get('design')}")
    if report.get("flops") != flop_count:
        problems.append(f"the report counts {report.get('flops')} scan flops, the netlist {flop_count}")
    listed = {entry["index"]: entry for entry in report.get("chains", [])}
    if sorted(listed) != list(range(len(chains))):
        problems.append(f"the report lists chains {sorted(listed)}")
    for chain in chains:
        entry = listed.get(chain["index"])
        if entry is None:
            continue
        label = f"chain {chain['index']}"
        names = [cell["instance"] for cell in own_cells(chain)]
        for key in ("scan_in", "scan_out"):
            if entry.get(key) != chain[key]:
                problems.append(f"{label}: report {key} {entry.get(key)}, netlist {chain[key]}")
        if entry.get("flops") != names:
            first = next((n for n, (a, b) in enumerate(zip(entry.get("flops", []), names)) if a != b),
                         min(len(entry.get("flops", [])), len(names)))
            problems.append(f"{label}: the report's flop order differs from the netlist at flop {first + 1} "
                            f"(report {len(entry.get('flops', []))} flops, netlist {len(names)})")
        if entry.get("length") != len(names):
            problems.append(f"{label}: report length {entry.get('length')}, netlist {len(names)}")
        if design == TILE:
            inverting = chain["output_inverted"]
        else:
            tile_cells = [segment for segment in chain["segments"] if "tile" in segment]
            inverting = chain["cells"][tile_cells[0]["first"] - 1]["inverted"] if tile_cells else chain["output_inverted"]
        if entry.get("inversions", 0) % 2 != inverting:
            problems.append(f"{label}: the report's {entry.get('inversions')} inversions disagree with the netlist's "
                            f"polarity ({'inverted' if inverting else 'not inverted'})")
        if design != TILE:
            lockups = [lockup["instance"] for lockup in chain["lockups"] if "tile" not in lockup]
            if entry.get("lockups") != lockups:
                problems.append(f"{label}: report lockups {entry.get('lockups')}, netlist {lockups}")
            tiles = [segment for segment in chain["segments"] if "tile" in segment]
            if entry.get("tile") != (tiles[0]["tile"] if tiles else None) or \
                    entry.get("tile_chains") != [segment["tile_chain"] for segment in tiles]:
                problems.append(f"{label}: report tile {entry.get('tile')} chains {entry.get('tile_chains')}, netlist "
                                f"{[(segment['tile'], segment['tile_chain']) for segment in tiles]}")
            if entry.get("total_length") != chain["length"]:
                problems.append(f"{label}: report total length {entry.get('total_length')}, netlist {chain['length']}")
    return problems


def read_tap(path):
    with open(path) as handle:
        tap = json.load(handle)
    instruction = next((entry for entry in tap["instructions"] if entry["name"] == "MODE"), None)
    values = tap["registers"]["MODE"]["fields"][0]["values"]
    if instruction is None or "SCAN" not in values:
        fail(f"{path} defines no MODE instruction with a SCAN value")
    return tap, instruction, values["SCAN"]


def procedures(design, enable_level, tap_path):
    shift = {"scan_en": enable_level}
    capture = {"scan_en": 1 - enable_level}
    if design == TILE:
        setup = [{"action": "pins", "values": {"test_mode": 1, "rst_n": 1},
                  "note": "test_mode enables every clock gate; the top drives it from the TAP's MODE"}]
        return setup, shift, capture
    tap, instruction, scan_value = read_tap(tap_path)
    length = tap["registers"]["MODE"]["length"]
    setup = [
        {"action": "pins", "values": {"trst_n": 1, "rst_n": 0, "reg_rst_n": 0, "scan_en": 1 - enable_level},
         "note": "clk running at the scan period; a pulse on trst_n before this step resets the TAP"},
        {"action": "tap_instruction", "instruction": instruction["name"], "opcode": instruction["opcode"],
         "length": tap["instruction_register"]["length"]},
        {"action": "tap_data", "register": "MODE", "value": format(int(scan_value, 0), f"0{length}b"), "length": length,
         "note": "test_mode rises at Update-DR; keep trst_n high afterwards, because a TAP reset ends scan mode"},
        {"action": "pins", "values": {"rst_n": 1, "reg_rst_n": 1},
         "note": "the reset synchronizers pass the reset pins straight through in scan"},
    ]
    return setup, shift, capture


def write_definitions(path, data):
    # Keep one scan cell to a line
    text = json.dumps(data, indent=2)
    text = re.sub(r"\{\n\s+\"position\": (\d+),\n\s+\"instance\": (\"(?:[^\"\\]|\\.)*\"),\n\s+\"cell\": (\"[^\"]*\"),"
                  r"\n\s+\"inverted\": (true|false)\n\s+\}",
                  r'{"position": \1, "instance": \2, "cell": \3, "inverted": \4}', text)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text + "\n")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a final netlist and write their definitions")
    parser.add_argument("database", help="final database (.odb) or Verilog netlist of bsa_tile or baelo_bsa")
    parser.add_argument("--out", required=True, help="definition file to write")
    parser.add_argument("--report", help="the flow's chain report to check against (default: scan_chains.json beside "
                                         "the database)")
    parser.add_argument("--tile", help="definition file of bsa_tile, for the top")
    parser.add_argument("--tap", default=os.path.join(ROOT, "doc", "tap.json"), help="TAP definitions")
    parser.add_argument("--lef", action="append", default=[], help="further LEF for a Verilog netlist")
    args = parser.parse_args()

    # Read the netlist and the cells it uses
    step(f"reading {relative(args.database)}")
    block = read_block(args.database, kit_lefs() + args.lef)
    design = block.getName()
    if design not in CHAIN_COUNT:
        fail(f"unknown design {design}")
    masters = {inst.getMaster().getName() for inst in block.getInsts()}
    liberty = read_liberty(masters)
    step(f"{design}: {len(block.getInsts())} instances of {len(masters)} cells, {len(liberty)} found in Liberty")
    netlist = Netlist(block, liberty)

    tiles = None
    if design != TILE:
        if not args.tile or not os.path.isfile(args.tile):
            fail(f"cannot run: the top needs the tile's definition file (--tile {args.tile})")
        with open(args.tile) as handle:
            tiles = json.load(handle)
        if tiles.get("design") != TILE or len(tiles.get("chains", [])) != CHAIN_COUNT[TILE]:
            fail(f"{args.tile} is no definition file of the tile's {CHAIN_COUNT[TILE]} chains")
        step(f"tile chains from {relative(args.tile)}")

    # Trace every chain
    count = CHAIN_COUNT[design]
    if block.findBTerm(f"scan_in[{count}]") is not None:
        fail(f"{design} has more than {count} scan inputs")
    chains = []
    for index in range(count):
        chain = build_chain(netlist, index, trace_chain(netlist, index, tiles), tiles)
        chains.append(chain)
        step(f"chain {index}: {chain['length']} cells, {len(chain['lockups'])} lockups, "
             f"{'inverted' if chain['output_inverted'] else 'not inverted'}, {chain['buffers']} buffers, "
             f"{chain['inverters']} inverters")

    # Hold every scan flop, lockup and tile chain to exactly one place
    flops = sorted(plain(inst.getName()) for inst in block.getInsts() if netlist.role(inst)["role"] == "scan flop")
    latches = sorted(plain(inst.getName()) for inst in block.getInsts() if netlist.role(inst)["role"] == "latch")
    placed = [cell["instance"] for chain in chains for cell in own_cells(chain)]
    placed_latches = [lockup["instance"] for chain in chains for lockup in chain["lockups"] if "tile" not in lockup]
    if sorted(placed) != flops:
        missing = sorted(set(flops) - set(placed))
        twice = sorted({name for name in placed if placed.count(name) > 1})
        fail(f"{len(missing)} scan flops on no chain {missing[:3]}, {len(twice)} on two {twice[:3]}")
    if sorted(placed_latches) != latches:
        fail(f"latches off the chains: {sorted(set(latches) - set(placed_latches))[:3]}")
    if tiles is not None:
        parts = sorted((segment["tile"], segment["tile_chain"]) for chain in chains for segment in chain["segments"]
                       if "tile" in segment)
        expected = sorted((plain(inst.getName()), part) for inst in block.getInsts()
                          if inst.getMaster().getName() == TILE for part in range(CHAIN_COUNT[TILE]))
        if parts != expected:
            fail(f"the chains pass tile chains {parts[:4]}..., expected every chain of every tile once")

    if len({(chain["clock"]["port"], chain["clock"]["edge"]) for chain in chains}) != 1:
        fail(f"the chains shift on different clocks: {sorted({str(chain['clock']) for chain in chains})}")

    # Derive the scan enable from the cells it reaches
    level, loads = scan_enable(netlist, design)
    step(f"scan_en reaches {loads} scan cells and tile pins, active {'high' if level else 'low'}")

    # Check against the flow's report
    report = args.report or os.path.join(os.path.dirname(os.path.abspath(args.database)), "scan_chains.json")
    if not os.path.isfile(report):
        fail(f"cannot run: the flow's chain report {report} does not exist")
    problems = check_report(report, design, chains, len(flops))
    for problem in problems[:20]:
        print(f"  mismatch: {problem}")
    if problems:
        fail(f"{len(problems)} mismatches between the netlist and {relative(report)}")
    step(f"the chains agree with {relative(report)}")

    # Write the definitions
    setup, shift, capture = procedures(design, level, args.tap)
    clock = chains[0]["clock"]
    lengths = [chain["length"] for chain in chains]
    data = {
        "design": design,
        "generated_by": "scripts/scan_chains.py",
        "source": {"database": relative(args.database), "sha256": digest(args.database),
                   "report": relative(report)},
        "scan_cell": "cell state is the value at SI (D in capture); QN drives the chain",
        "scan_enable": {"port": "scan_en", "active": "high" if level else "low", "shift": level, "capture": 1 - level},
        "test_setup": setup,
        "shift": {"pins": shift, "clock": clock["port"], "edge": clock["edge"], "period_ns": SCAN_PERIOD},
        "capture": {"pins": capture, "clock": clock["port"], "edge": clock["edge"], "period_ns": SCAN_PERIOD},
        "chain_count": len(chains),
        "longest": max(lengths),
        "shortest": min(lengths),
    }
    if tiles is not None:
        data["tile_definitions"] = {"source": tiles["source"], "sha256": digest(args.tile)}
    data["chains"] = chains
    write_definitions(args.out, data)
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    stop(f"scan_chains: PASS, {len(chains)} chains of {min(lengths)} to {max(lengths)} cells ({spread:.2f}%), "
         f"{sum(len(chain['lockups']) for chain in chains)} lockups, written to {relative(args.out)}", 0)


main()
