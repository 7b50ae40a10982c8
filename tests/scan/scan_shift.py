#!/usr/bin/env python3
# Scan shift simulation of the gate netlists

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
CLOCK_GATE = "tests/models/ICGx1_ASAP7_75t_R.sv"
MACRO_MODELS = ["rtl/fakeregfile_128x64.sv", "rtl/fakeram_256x64.sv", "rtl/fakeram7_64x28.sv"]
CHAINS = {"tile": 4, "top": 6}


def say(text):
    print(f"scan: {text}", flush=True)


def fail(text):
    say(text)
    print("FAIL", flush=True)
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, log {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")


def liberty_files():
    """The typical libraries of the three flavours used by the flow."""
    names = []
    for flavour in ("RVT", "LVT", "SLVT"):
        names += [f"asap7sc7p5t_AO_{flavour}_TT_nldm_211120.lib.gz",
                  f"asap7sc7p5t_OA_{flavour}_TT_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{flavour}_TT_nldm_211120.lib.gz",
                  f"asap7sc7p5t_INVBUF_{flavour}_TT_nldm_220122.lib.gz",
                  f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib"]
    paths = [os.path.join(LIBRARY, name) for name in names]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail(f"Liberty file {missing[0]} is missing")
    return paths


def write_cell_models(paths, build):
    """Turn the Liberty functions into Verilog models with Yosys; clock gates come from the project's own model."""
    target = os.path.join(build, "asap7_cells.v")
    script = os.path.join(build, "asap7_cells.ys")
    with open(script, "w") as handle:
        for path in paths:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"write_verilog -noattr {target}\n")
    say("writing cell models from Liberty with Yosys")
    if run(["yosys", "-q", "-s", script], os.path.join(build, "yosys.log"), 600) != 0 or not os.path.isfile(target):
        fail(f"Yosys could not write the cell models, log {build}/yosys.log")
    return target


def write_netlist(database, target, build):
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {target}\n")
    say(f"writing {target} from {database}")
    if run(["openroad", "-no_init", "-exit", script], target + ".log", 600) != 0 or not os.path.isfile(target):
        fail(f"OpenROAD could not write {target}, log {target}.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--netlist", help="netlist of the level")
    parser.add_argument("--database", help="database to write the netlist of the level from")
    parser.add_argument("--tile-netlist", help="netlist of csi_tile, for the top")
    parser.add_argument("--tile-database", help="database to write the tile netlist from, for the top")
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=7)
    options = parser.parse_args()
    os.chdir(ROOT)

    build = os.path.join(options.build, options.level)
    os.makedirs(build, exist_ok=True)
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    # Collect the netlists
    design = "csi_top" if options.level == "top" else "csi_tile"
    if options.database:
        if not os.path.isfile(options.database):
            fail(f"database {options.database} is missing")
        options.netlist = os.path.join(build, f"{design}.v")
        write_netlist(options.database, options.netlist, build)
    if options.tile_database:
        if not os.path.isfile(options.tile_database):
            fail(f"database {options.tile_database} is missing")
        options.tile_netlist = os.path.join(build, "csi_tile.v")
        write_netlist(options.tile_database, options.tile_netlist, build)
    netlists = [options.netlist]
    if options.level == "top":
        netlists.append(options.tile_netlist)
    for path in netlists:
        if not path or not os.path.isfile(path):
            fail(f"netlist {path} is missing")
    say(f"{options.level} netlists {' '.join(netlists)}")

    # Predict every chain from the netlist
    started = time.time()
    cells = netlist.read_liberty(liberty_files())
    kinds = netlist.classify_cells(cells)
    try:
        modules = netlist.read_verilog(netlists)
    except netlist.NetlistError as error:
        fail(str(error))
    if design not in modules or (options.level == "top" and "csi_tile" not in modules):
        fail(f"the netlists define {' '.join(sorted(modules))}, not {design}")
    tracer = netlist.Tracer(modules, kinds)
    top = modules[design]
    lengths = [-1] * CHAINS[options.level]
    polarities = [-1] * CHAINS[options.level]
    failures = 0
    on_chains = 0
    for chain in range(CHAINS[options.level]):
        count, parity, end, flops, problem = tracer.trace(top, f"scan_in[{chain}]")
        if problem is None and end != f"scan_out[{chain}]":
            problem = f"scan_in[{chain}] leads to {end}"
        if problem is None and count == 0:
            problem = f"scan_in[{chain}] reaches scan_out[{chain}] through no flop"
        if problem:
            say(f"chain {chain} FAIL in the netlist: {problem}")
            failures += 1
            continue
        on_chains += count
        lengths[chain] = count
        polarities[chain] = parity
        say(f"chain {chain} in the netlist: {count} flops from scan_in[{chain}] to {end}, "
            f"{'inverted' if parity else 'not inverted'} ({flops[0]} first, {flops[-1]} last)")
    scan_flops = len(tracer.scan_flops(top))
    if on_chains != scan_flops:
        say(f"FAIL {on_chains} of the {scan_flops} scan flops lie on a chain")
        failures += 1
    else:
        say(f"all {scan_flops} scan flops lie on a chain")
    say(f"netlist traced in {time.time() - started:.0f} s")

    # Give every cell a model
    library = write_cell_models(liberty_files(), build)
    with open(library) as handle:
        models = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))
    models.add("ICGx1_ASAP7_75t_R")
    sources = [library, CLOCK_GATE]
    # The top's fix stage may swap a clock gate to its LVT or SLVT twin
    # (two gates of the hand-off of commit aa6592a are SLVT). The twins have
    # the one function, so each is written here as a shell around the model.
    twins = os.path.join(build, "clock_gate_twins.sv")
    with open(twins, "w") as handle:
        for flavour in ("L", "SL"):
            handle.write(f"module ICGx1_ASAP7_75t_{flavour} (output logic GCLK, input logic ENA, "
                         f"input logic SE, input logic CLK);\n"
                         f"    ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                         f"endmodule\n")
            models.add(f"ICGx1_ASAP7_75t_{flavour}")
    sources.append(twins)
    if options.level == "top":
        models |= {os.path.basename(path)[:-3] for path in MACRO_MODELS}
        sources += MACRO_MODELS
    stubs = []
    for module in modules.values():
        for master, name, pins in module.instances:
            if master in models or master in modules or master in stubs:
                continue
            if pins:
                fail(f"no model for {master} ({name})")
            stubs.append(master)
    if stubs:
        # Physical cells without pins, such as taps, get empty modules.
        stub_file = os.path.join(build, "physical_cells.v")
        with open(stub_file, "w") as handle:
            for master in stubs:
                handle.write(f"module {master}();\nendmodule\n")
        sources.append(stub_file)
        say(f"empty models for {' '.join(stubs)}")

    # Build the simulation
    objects = os.path.join(build, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "-j", str(options.threads), "--top-module", "scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
               "--x-assign", "unique", "--timescale", "1ns/1ps", f"+define+SCAN_CHAINS={CHAINS[options.level]}",
               "-DSCAN_LENGTHS='{" + ",".join(map(str, lengths)) + "}",
               "-DSCAN_INVERTED='{" + ",".join(map(str, polarities)) + "}",
               "-CFLAGS", "-O1", "--Mdir", objects, "-o", "scan_sim"]
    if options.level == "top":
        command.append("+define+SCAN_TOP")
    command += sources + netlists + ["tests/scan/scan_tb.sv"]
    say(f"building with Verilator on {options.threads} threads")
    started = time.time()
    if run(command, os.path.join(build, "verilator.log"), 3600) != 0:
        subprocess.run(["tail", "-20", os.path.join(build, "verilator.log")])
        fail(f"Verilator failed, log {build}/verilator.log")
    say(f"built in {time.time() - started:.0f} s")

    # Shift
    # Flops start from random values, so nothing but the shifted pattern can match.
    started = time.time()
    log = os.path.join(build, "sim.log")
    simulation = [os.path.join(objects, "scan_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"]
    status = run(simulation, log, 1800)
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("scan:"):
            print(line, flush=True)
    say(f"simulated in {time.time() - started:.0f} s, log {log}")
    if status != 0 or "PASS" not in lines or any(line.startswith("scan: chain") and "FAIL" in line for line in lines):
        failures += 1
    if failures:
        print("FAIL", flush=True)
        sys.exit(1)
    print("PASS", flush=True)


if __name__ == "__main__":
    main()
