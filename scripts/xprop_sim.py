#!/usr/bin/env python3
import argparse
import os
import sys
import time

from scan_shift_sim import ROOT, cell_models, fail, logic_netlist, require, run


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of a netlist")
    parser.add_argument("--netlist", default="build/nhr/final.v")
    parser.add_argument("--work", default="build/nhr/xprop_sim")
    arguments = parser.parse_args()
    word = "XPROP FAIL"
    work = os.path.abspath(arguments.work)

    # CI installs the apt package iverilog; a missing simulator fails the check
    require("iverilog", word)
    require("vvp", word)
    require("yosys", word)
    if not os.path.isfile(os.path.join(ROOT, arguments.netlist)):
        fail(f"{arguments.netlist} does not exist", word)

    start = time.time()
    models = cell_models(work, word)
    netlist = logic_netlist(arguments.netlist, work)
    program = os.path.join(work, "nhr_xprop_tb.vvp")
    if run(["iverilog", "-g2012", "-o", program, "-s", "nhr_xprop_tb", "tb/nhr_xprop_tb.sv", netlist] + models,
           os.path.join(work, "build.log")):
        fail(f"iverilog failed, see {work}/build.log", word)
    built = time.time()

    log = os.path.join(work, "sim.log")
    status = run(["vvp", "-n", program], log)
    output = open(log).read()
    print(output.rstrip())
    print(f"xprop sim: build {built - start:.0f} s, run {time.time() - built:.0f} s")
    if status or "XPROP FAIL" in output or "XPROP PASS" not in output.split("\n"):
        if "XPROP FAIL" not in output:
            print(word)
        sys.exit(1)


if __name__ == "__main__":
    main()
