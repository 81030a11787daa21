#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = ["sim/fakeram_256x128.v", "sim/fakeram7_64x256.v", "sim/fakeram7_256x32.v"]
PHYSICAL_CELLS = re.compile(r"^ *(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ +\S+ +\(\);\n", re.M)


def run(command, log, **options):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, **options).returncode


def fail(message, word):
    print(message)
    print(word)
    sys.exit(1)


def require(tool, word):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed", word)


def cell_models(work, word):
    """Kit cells from Liberty, and the clock gate by hand."""
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    setup = os.environ.get("FLOW_SETUP", "flow/nhr/setup.tcl")
    libs = subprocess.run(["tclsh"], input=f"source {setup}\nputs [kit_libs SS]\n", capture_output=True, text=True,
                          cwd=ROOT, env=environment)
    if libs.returncode or not libs.stdout.split():
        fail(f"cannot list the kit libraries from {setup}: {libs.stderr.strip()}", word)
    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs.stdout.split())
    if run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], os.path.join(work, "cells.log"),
           env=dict(environment, TMPDIR="/tmp")):
        fail(f"yosys could not write cell models, see {work}/cells.log", word)
    return [models, "tb/asap7_icg.v"] + MACRO_MODELS


def logic_netlist(netlist, work):
    """The netlist without taps and fill, which have no pins and would only slow elaboration."""
    text = open(os.path.join(ROOT, netlist)).read()
    kept = PHYSICAL_CELLS.sub("", text)
    if kept == text:
        return netlist
    path = os.path.join(work, "netlist.v")
    with open(path, "w") as out:
        out.write(kept)
    return path


def read_chains(path):
    chains = {}
    cells = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "chain":
            record = dict(zip(fields[2::2], fields[3::2]))
            chains[fields[1]] = (int(record["length"]), int(record["inversion"]))
        elif fields and fields[0] == "cell":
            cells[fields[1]] = cells.get(fields[1], 0) + 1
    for name, (length, inversion) in chains.items():
        if cells.get(name, 0) != length:
            raise ValueError(f"{name} has length {length} but lists {cells.get(name, 0)} cells")
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--netlist", default="build/nhr/final.v")
    parser.add_argument("--chains", default="build/nhr/nhr_chains.txt")
    parser.add_argument("--work", default="build/nhr/scan_sim")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    word = "SCAN FAIL"
    work = os.path.abspath(arguments.work)

    require("verilator", word)
    require("yosys", word)
    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"{path} does not exist", word)
    try:
        chains = read_chains(os.path.join(ROOT, arguments.chains))
    except (ValueError, KeyError) as error:
        fail(f"{arguments.chains}: {error}", word)
    if set(chains) != {f"chain{index}" for index in range(16)}:
        fail(f"{arguments.chains} defines {len(chains)} chains, not chain0 to chain15", word)

    start = time.time()
    models = cell_models(work, word)
    netlist = logic_netlist(arguments.netlist, work)
    if run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "--top-module", "nhr_scan_tb", "-Mdir", os.path.join(work, "obj"), "tb/nhr_scan_tb.sv", netlist]
           + models, os.path.join(work, "build.log")):
        fail(f"verilator failed, see {work}/build.log", word)
    built = time.time()

    plusargs = []
    for index in range(16):
        length, inversion = chains[f"chain{index}"]
        plusargs += [f"+length{index}={length}", f"+invert{index}={inversion}"]
    log = os.path.join(work, "sim.log")
    status = run([os.path.join(work, "obj", "Vnhr_scan_tb")] + plusargs, log)
    output = open(log).read()
    print("\n".join(line for line in output.split("\n") if line and not line.startswith("- ")))
    print(f"scan sim: build {built - start:.0f} s, run {time.time() - built:.0f} s")
    if status or "SCAN FAIL" in output or "SCAN PASS" not in output.split("\n"):
        if "SCAN FAIL" not in output:
            print(word)
        sys.exit(1)


if __name__ == "__main__":
    main()
