# Netlist simulation helpers

import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "netsim")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIBS = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7")
OPENROAD = os.environ.get("OPENROAD", shutil.which("openroad") or os.path.join(FLOW_HOME, "..", "tools", "install",
                                                                                "OpenROAD", "bin", "openroad"))

START = time.time()


def step(message):
    print(f"[{time.time() - START:7.1f} s] {message}", flush=True)


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"cannot run: {name} is not installed")
    return path


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"cannot run: {what} {path or '(none given)'} does not exist")
    return os.path.abspath(path)


def run(command, log_path, quiet=False):
    # Keep the whole output in the log and echo it, so progress lines show as they come
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                                   env=dict(os.environ, TMPDIR="/tmp"))
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line)
            if not quiet:
                print(f"    {line}", end="", flush=True)
        process.wait()
    if process.returncode != 0:
        if quiet:
            sys.stdout.writelines(lines[-30:])
        fail(f"{os.path.basename(command[0])} exited with {process.returncode} (log {log_path})")
    return "".join(lines)


def cell_models(random_start=False):
    # Build the kit cells' models from Liberty once per checkout
    need_tool("yosys")
    folder = os.path.join(BUILD, "cells")
    models = os.path.join(folder, "asap7_cells.v")
    if random_start:
        return random_start_models(cell_models(), os.path.join(folder, "asap7_cells_random.v"))
    if os.path.isfile(models):
        return models
    os.makedirs(folder, exist_ok=True)
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        found = [path for path in sorted(glob.glob(os.path.join(KIT_LIBS, f"*_{flavour}_TT_*.lib*"))) if "FAKE" not in path]
        if not found:
            fail(f"cannot run: no {flavour} typical Liberty under {KIT_LIBS}")
        libraries += found
    step(f"cell models: read_liberty on {len(libraries)} Liberty files")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {models}.liberty\n"
    script_path = os.path.join(folder, "cells.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", script_path], os.path.join(folder, "yosys.log"), quiet=True)

    # Write the clock gates by hand, because read_liberty skips clock_gating_integrated_cell
    gates = set()
    for path in libraries:
        if "_SEQ_" in path:
            with open(path) as handle:
                gates.update(re.findall(r"cell \((ICG\w+)\)", handle.read()))
    if not gates:
        fail("cannot run: no ICG cell found in the sequential Liberty files")
    with open(models + ".liberty") as handle:
        text = handle.read()
    for gate in sorted(gates):
        text += (f"module {gate}(CLK, ENA, SE, GCLK);\n"
                 "  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n"
                 "  reg enable_latched;\n"
                 "  always @*\n    if (!CLK) enable_latched = ENA | SE;\n"
                 "  assign GCLK = CLK & enable_latched;\n"
                 "endmodule\n")
    with open(models, "w") as handle:
        handle.write(text)
    os.remove(models + ".liberty")
    step(f"cell models: {text.count('endmodule')} cells in {os.path.relpath(models, ROOT)}")
    return models


def random_start_models(models, path):
    # Give every flop and latch of the cell models a random first state
    if os.path.isfile(path) and os.path.getmtime(path) >= os.path.getmtime(models):
        return path
    with open(models) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*)reg (\w+);$", r"\1reg \2;\n\1initial \2 = $random;", text, flags=re.M)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def instantiated_masters(path):
    with open(path) as handle:
        return set(re.findall(r"^\s+([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", handle.read(), re.M)) - {"module", "input",
                                                                                                   "output", "wire"}


def physical_stubs(netlists, sources, folder):
    # Give fill, tap and decap cells empty modules; any other missing master stops the run
    defined = defined_modules(sources)
    missing = set()
    for netlist in netlists:
        missing |= instantiated_masters(netlist) - defined
    physical = sorted(name for name in missing if re.match(r"(TAPCELL|FILLER|DECAP)", name))
    unknown = sorted(missing - set(physical))
    if unknown:
        fail(f"cannot run: no model for {', '.join(unknown[:10])}")
    stub_path = os.path.join(folder, "physical_cells.v")
    with open(stub_path, "w") as handle:
        for name in physical:
            handle.write(f"module {name};\nendmodule\n")
    return stub_path


def netlist_from(path, level, folder):
    # Accept a Verilog netlist as it is, or write one from an OpenROAD database
    need_file(path, f"{level} netlist")
    if not path.endswith(".odb"):
        return os.path.abspath(path)
    if not os.path.isfile(OPENROAD):
        fail(f"cannot run: openroad is not installed ({OPENROAD})")
    stage = os.path.basename(path)[:-4]
    netlist = os.path.join(folder, f"{level}_{stage}.v")

    # Reuse a written netlist only if it came from this very database
    source = os.path.abspath(path)
    record = netlist + ".source"
    if os.path.isfile(netlist) and os.path.isfile(record) and os.path.getmtime(netlist) > os.path.getmtime(path):
        with open(record) as handle:
            if handle.read().strip() == source:
                return netlist
    step(f"write {os.path.relpath(netlist, ROOT)} from {os.path.relpath(os.path.abspath(path), ROOT)}")
    script = os.path.join(folder, f"write_{level}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {netlist}\n")
    run([OPENROAD, "-no_init", "-no_splash", "-exit", script], os.path.join(folder, f"write_{level}.log"), quiet=True)
    need_file(netlist, "written netlist")
    with open(record, "w") as handle:
        handle.write(source + "\n")
    return netlist


def rtl_files(exclude=(), replace=()):
    # List the RTL, with a replacement file standing in for the module file of the same name
    files = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.v")))
    substitutes = {os.path.basename(path): os.path.abspath(path) for path in replace}
    for name in substitutes:
        if not os.path.isfile(os.path.join(ROOT, "rtl", name)):
            fail(f"cannot run: {name} replaces no file of rtl/")
    chosen = []
    for path in files:
        name = os.path.basename(path)
        if any(re.fullmatch(pattern, name) for pattern in exclude):
            continue
        chosen.append(substitutes.get(name, path))
    return chosen


def sram_models():
    return [os.path.join(ROOT, "tb", "bsa_fault_pkg.sv")] + sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.v")))
