#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = ["sim/fakeram_256x128.v", "sim/fakeram7_64x256.v", "sim/fakeram7_256x32.v", "tb/asap7_icg.v"]
RTL_COUNT = re.compile(r"(parameter int NUM_OBJECTS = )\d+")
MODEL_COUNT = re.compile(r"(localparam int NUM_OBJECTS = )\d+(?=;)")


def fail(message):
    print(message)
    print("OBJECTS FAIL")
    sys.exit(1)


def copy_with_count(source, target, pattern, count):
    text = open(os.path.join(ROOT, source)).read()
    changed, found = pattern.subn(rf"\g<1>{count}", text)
    if found != 1:
        fail(f"{source}: expected one object count, found {found}")
    with open(target, "w") as out:
        out.write(changed)


def run_bench(program, plusargs, period, log):
    """A run passes as in sign-off: its last line, Verilator's report aside, is BENCH PASS."""
    command = [program] + plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, timeout=1200).returncode
        except subprocess.TimeoutExpired:
            status = -1
    lines = [line for line in open(log).read().split("\n") if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else "no output"
    passed = status == 0 and last == "BENCH PASS" and "BENCH FAIL" not in lines
    return passed, last, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="the bench on a build with another object count")
    parser.add_argument("--objects", type=int, default=1024)
    parser.add_argument("--rtl", default="rtl", help="folder with the RTL files that design.json names")
    parser.add_argument("--work", default="build/nhr/bench_objects")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]

    # the top's parameter default and the model's count are the only changes
    files = []
    for path in design["files"]:
        source = os.path.join(arguments.rtl, os.path.basename(path)) if path.startswith("rtl/") else path
        if not os.path.isfile(os.path.join(ROOT, source)):
            fail(f"{source} does not exist")
        if os.path.basename(path) == design["top"] + ".sv":
            target = os.path.join(work, os.path.basename(path))
            copy_with_count(source, target, RTL_COUNT, arguments.objects)
            source = target
        files.append(source)
    for path in bench["files"]:
        if path == design["model"]:
            target = os.path.join(work, os.path.basename(path))
            copy_with_count(path, target, MODEL_COUNT, arguments.objects)
            path = target
        files.append(path)

    # The test tasks are long coroutines that take the C++ compiler minutes at -O1, so the build
    # is unoptimized and the runs go in parallel instead.
    start = time.time()
    build_log = os.path.join(work, "build.log")
    with open(build_log, "w") as out:
        status = subprocess.run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--timescale",
                                 bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "--top-module", bench["top"],
                                 "-Mdir", os.path.join(work, "obj")] + MACRO_MODELS + files,
                                stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status:
        fail(f"verilator failed, see {build_log}")
    built = time.time()

    program = os.path.join(work, "obj", "V" + bench["top"])
    runs = bench["plusargs"]
    logs = [os.path.join(work, "run." + plusargs.replace("+", "").replace(" ", ",") + ".log") for plusargs in runs]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda item: run_bench(program, item[0], period, item[1]), zip(runs, logs)))
    failed = 0
    for plusargs, (passed, last, seconds), log in zip(runs, results, logs):
        print(f"{'PASS' if passed else 'FAIL'}  {plusargs:<20} {seconds:5.1f} s  {last}")
        if not passed:
            failed += 1
            print("\n".join([line for line in open(log).read().split("\n") if line.startswith("ERROR")][:5]))
    print(f"bench at {arguments.objects} objects: {len(runs) - failed} of {len(runs)} runs passed, "
          f"build {built - start:.0f} s, runs {time.time() - built:.0f} s")
    if failed:
        print("OBJECTS FAIL")
        sys.exit(1)
    print("OBJECTS PASS")


if __name__ == "__main__":
    main()
