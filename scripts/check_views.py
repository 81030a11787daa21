#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DESIGN = "nhr"
MODES = ("func", "shift", "capture", "mbist")
SUPPLIES = ("VDD", "VSS")
CORNERS = {"slow": ("SS", "ss"), "fast": ("FF", "ff")}
TOLERANCE_NS = 0.001
faults = []


def fail(view, text):
    faults.append(view)
    print(f"FAIL {view}: {text}", flush=True)


def session(command, environment, log):
    result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True)
    Path(log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def results(output, tag):
    skip = len(tag.split())
    return [line.replace("{", "").replace("}", "").split()[skip:] for line in output.splitlines()
            if line.startswith(tag + " ")]


def bits(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width.split(":"))
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def netlist_ports(path):
    ports = {}
    connected = set()
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\S+);", line)
            if found:
                for name in bits(found.group(3), found.group(2)):
                    ports[name] = found.group(1)
            connected.update(re.findall(r"\.\w+\(([^()\s]+)\)", line))
    if not ports:
        raise ValueError(f"no ports in {path}")
    unused = sorted(name for name, direction in ports.items() if direction == "input" and name not in connected)
    return ports, unused


# pin sides

def floorplan_sides(floorplan):
    text = Path(floorplan).read_text()
    layers = dict(re.findall(r"proc pin_(north|south|west) \{.*?-layer (\w+)", text, re.S))
    west = []
    for line in re.findall(r"^(?:set|lappend) west (.*)$", text, re.M):
        words = re.findall(r"\{\*\}\[bus \w+ \d+\]|\S+", line[6:-1] if line.startswith("[list ") else line)
        for word in words:
            bus = re.fullmatch(r"\{\*\}\[bus (\w+) (\d+)\]", word)
            if bus:
                west += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)))]
            elif re.fullmatch(r"\w+", word):
                west.append(word)
            else:
                raise ValueError(f"west pin list word {word}")
    centre = re.search(r"foreach name \{([^}]*)\} \{\s*pin_south", text)
    chains = re.findall(r'pin_south "(\w+)\\\[\$chain\\\]"', text)
    if len(layers) != 3 or not west or not centre or not chains:
        raise ValueError("pin sides not found")
    return layers, west, centre.group(1).split(), chains


def check_lef(lef, netlist, report_only=False):
    view = Path(lef).name
    with tempfile.TemporaryDirectory() as work:
        code, output = session(["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_views_lef.tcl"],
                               {"VIEW_LEF": str(lef)}, Path(work) / "lef.log")
        if code:
            fail(view, f"openroad could not read it: {(Path(work) / 'lef.log').read_text().strip().splitlines()[-1]}")
            return
    design = {row[0]: row[1:] for row in results(output, "design")}
    die_width, die_height = (float(value) for value in design["die"])
    core_width, core_height = (float(value) for value in design["core"])
    strap_width, strap_pitch = (float(value) for value in design["top_strap"])
    high = int(design["signal_layers"][0].split("-")[-1][1:])
    width, height = (float(value) for value in results(output, "size")[0])
    ports = {name: (use, direction) for name, use, direction in results(output, "port")}
    shapes = {}
    for name, layer, *box in results(output, "shape"):
        shapes.setdefault(name, []).append((layer, *(float(value) for value in box)))
    obstructions = {}
    for layer, *box in results(output, "obstruction"):
        obstructions.setdefault(layer, []).append(tuple(float(value) for value in box))

    # outline
    if abs(width - die_width) > 0.0005 or abs(height - die_height) > 0.0005:
        fail(view, f"macro is {width} by {height} um, the die {die_width} by {die_height} um")

    # signal pins
    try:
        layers, west, south_centre, chains = floorplan_sides("flow/nhr/floorplan.tcl")
    except (OSError, ValueError) as fault:
        fail(view, f"cannot read the pin sides of flow/nhr/floorplan.tcl ({fault})")
        return
    with open("doc/pin_order.csv") as stream:
        north = [row["pin"] for row in sorted(csv.DictReader(stream), key=lambda row: int(row["position"]))]
    side = {name: "north" for name in north}
    side.update({name: "west" for name in west})
    signals = {name: direction for name, direction in netlist.items()}
    for name in signals:
        if name in south_centre or any(re.fullmatch(rf"{chain}\[\d+\]", name) for chain in chains):
            side[name] = "south"
    placed = {}
    for name, direction in signals.items():
        if name not in ports:
            fail(view, f"no pin for port {name}")
            continue
        use, lef_direction = ports[name]
        if use != "SIGNAL" or lef_direction.lower() != direction:
            fail(view, f"pin {name} is {use} {lef_direction}, the netlist port {direction}")
        if name not in side:
            fail(view, f"port {name} has no side in doc/pin_order.csv or flow/nhr/floorplan.tcl")
            continue
        if len(shapes.get(name, [])) != 1:
            fail(view, f"pin {name} has {len(shapes.get(name, []))} shapes, not one")
            continue
        layer, x1, y1, x2, y2 = shapes[name][0]
        on_edge = {"north": abs(y2 - height) < 0.0005, "south": abs(y1) < 0.0005, "west": abs(x1) < 0.0005}
        if layer != layers[side[name]] or not on_edge[side[name]]:
            fail(view, f"pin {name} is on {layer} at ({x1}, {y1}) ({x2}, {y2}), not on the {side[name]} edge on {layers[side[name]]}")
        placed[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
    for name in ports:
        if ports[name][0] == "SIGNAL" and name not in signals:
            fail(view, f"pin {name} is no port of the netlist")
    for label, order, axis in (("north", north, 0), ("west", west, 1), ("south centre", south_centre, 0)):
        positions = [placed[name][axis] for name in order if name in placed]
        if positions != sorted(positions):
            fail(view, f"{label} pins are out of order")

    # supply straps
    top = re.search(r"define_pdn_grid -name core .*-pins (\w+)", Path("flow/nhr/pdn.tcl").read_text()).group(1)
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        straps = [shape for shape in shapes.get(name, []) if shape[0] == top
                  and abs(shape[3] - shape[1] - strap_width) < 0.0005 and shape[4] - shape[2] >= core_height]
        if ports.get(name, ("",))[0] != use:
            fail(view, f"no {use} pin {name}")
        elif len(straps) < int(core_width / strap_pitch):
            fail(view, f"{name} has {len(straps)} {top} straps, the grid at least {int(core_width / strap_pitch)}")

    # routing layers covered over the core
    margin_x, margin_y = (die_width - core_width) / 2, (die_height - core_height) / 2
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    for number in range(1, high + 1):
        layer = f"M{number}"
        if not any(box[0] <= core[0] + 0.0005 and box[1] <= core[1] + 0.0005 and box[2] >= core[2] - 0.0005
                   and box[3] >= core[3] - 0.0005 for box in obstructions.get(layer, [])):
            fail(view, f"no obstruction over the core on {layer}")

    if report_only:
        return
    supplies = {name: len([shape for shape in shapes.get(name, []) if shape[0] == top]) for name in ("VDD", "VSS")}
    print(f"lef {view}: {width} by {height} um, {len(signals)} signal pins on their edges "
          f"({len(north)} north, {len(west)} west, {len(signals) - len(north) - len(west)} south), "
          f"VDD {supplies['VDD']} and VSS {supplies['VSS']} {top} straps, obstructions on M1 to M{high} over the core",
          flush=True)


# liberty

def clock_ports(sdc):
    text = Path(sdc).read_text()
    clocks = set(re.findall(r"create(?:_generated)?_clock .*\[get_ports (\w+)\]\s*$", text, re.M))
    held = set(re.findall(r"set_case_analysis \S+ \[get_ports (\w+)\]", text))
    return clocks, held


def check_liberty(lib, netlist, unused, clocks, held):
    view = Path(lib).name
    with tempfile.TemporaryDirectory() as work:
        code, output = session(["sta", "-no_init", "-no_splash", "-exit", "scripts/check_views_lib.tcl"],
                               {"VIEW_LIB": str(lib), "VIEW_CELL": DESIGN}, Path(work) / "lib.log")
        log = (Path(work) / "lib.log").read_text()
        if code or not results(output, "port"):
            fail(view, f"OpenSTA could not read it: {log.strip().splitlines()[-1] if log.strip() else 'no output'}")
            return
        yosys_json = Path(work) / "lib.json"
        yosys = subprocess.run(["yosys", "-q", "-p", f"read_liberty -lib {lib}; write_json {yosys_json}"],
                               capture_output=True, text=True)
        if yosys.returncode or not yosys_json.exists():
            fail(view, f"Yosys read_liberty -lib failed: {(yosys.stderr or yosys.stdout).strip()[-200:]}")
            yosys_ports = {}
        else:
            module = json.loads(yosys_json.read_text())["modules"].get(DESIGN, {})
            yosys_ports = {}
            for name, port in module.get("ports", {}).items():
                for index, _ in enumerate(port["bits"]):
                    yosys_ports[f"{name}[{index}]" if len(port["bits"]) > 1 else name] = port["direction"]

    ports = {name: direction for name, direction in results(output, "port")}
    for name, direction in netlist.items():
        if name not in ports:
            fail(view, f"cell {DESIGN} has no pin {name}")
        elif ports[name] != direction:
            fail(view, f"pin {name} is {ports[name]}, the netlist port {direction}")
    # write_timing_model lists the supply pins as plain inputs without arcs
    supplies = sorted(name for name in ports if name in SUPPLIES and ports[name] == "input")
    for name in ports:
        if name not in netlist and name not in supplies:
            fail(view, f"pin {name} is no port of the netlist")
    if yosys_ports:
        missing = [name for name in netlist if yosys_ports.get(name) != netlist[name]]
        if missing:
            fail(view, f"Yosys reads {len(missing)} ports differently, first {missing[0]}")

    arcs = results(output, "arc")
    timed = {}
    for source, target, role in arcs:
        if source in clocks:
            timed.setdefault(target, set()).add(role)
    exempt = clocks | held | set(unused)
    untimed = [name for name in netlist if name not in exempt and name not in timed]
    for name in untimed:
        fail(view, f"data pin {name} has no timing arc to or from a clock")
    recovery = sorted(name for name, roles in timed.items() if roles <= {"recovery", "removal"})
    print(f"liberty {view}: {len(netlist)} netlist ports with their direction (and supply pins {' '.join(supplies)}), "
          f"{len(arcs)} arcs, every data pin timed against a clock; exempt: clocks {' '.join(sorted(clocks))}, "
          f"held by case analysis {' '.join(sorted(held))}, unconnected inside {' '.join(unused)}"
          + (f"; recovery and removal only: {' '.join(recovery)}" if recovery else "")
          + ("; Yosys read_liberty -lib reads the same pins" if yosys_ports else ""), flush=True)


# timing

def timing_session(views, mode, corner, sdc, stop_on_warning=False):
    label, suffix = CORNERS[corner]
    environment = {"VIEW_CORNER": corner, "VIEW_SDC": str(sdc), "VIEW_NETLIST": str(views / f"{DESIGN}.v"),
                   "VIEW_SPEF": str(views / f"{DESIGN}_{suffix}.spef")}
    if stop_on_warning:
        environment["VIEW_STOP_ON_WARNING"] = "1"
    log = views.parent / "check_views" / f"{mode}_{corner}.log"
    log.parent.mkdir(exist_ok=True)
    code, output = session(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/check_views_sdc.tcl"],
                           environment, log)
    return code, output, log


def check_sdc_run(view, code, output, log):
    problems = False
    for warning in results(output, "result warning"):
        fail(view, f"unmatched object, {' '.join(warning)}")
        problems = True
    for error in results(output, "result error"):
        fail(view, f"not read, {' '.join(error)}")
        problems = True
    for unconstrained in results(output, "result unconstrained"):
        fail(view, f"{unconstrained[0]} unconstrained endpoints, first {' '.join(unconstrained[1:])}")
        problems = True
    if not problems and (code or len(results(output, "result setup")) != 1 or len(results(output, "result hold")) != 1):
        tail = log.read_text().strip().splitlines()[-1:] or ["no output"]
        fail(view, f"the timing session did not finish ({tail[0]})")
        problems = True
    return not problems


def check_timing(views, figures, jobs):
    runs = {}
    with ThreadPoolExecutor(jobs) as pool:
        for mode in MODES:
            sdc = views / f"{DESIGN}_{mode}.sdc"
            if not sdc.exists():
                fail(sdc.name, "missing")
                continue
            for corner in CORNERS:
                runs[mode, corner] = pool.submit(timing_session, views, mode, corner, sdc)
    for mode in MODES:
        view = f"{DESIGN}_{mode}.sdc"
        slacks = {}
        for corner, (label, _) in CORNERS.items():
            if (mode, corner) not in runs:
                continue
            code, output, log = runs[mode, corner].result()
            if check_sdc_run(f"{view} at {label}", code, output, log):
                for check in ("setup", "hold"):
                    slacks[check, label] = results(output, f"result {check}")[0]
        if len(slacks) != 4:
            continue
        lines = []
        for check, label, judged in (("setup", "SS", True), ("hold", "FF", True), ("setup", "FF", False), ("hold", "SS", False)):
            key = f"{check}_slack_{mode}_{label}_ns"
            if key not in figures:
                fail(view, f"sign-off report has no {key}")
                continue
            slack, start, end = slacks[check, label]
            apart = (float(slack) - figures[key]) * 1000
            text = f"{check} at {label} {float(slack) * 1000:+.1f} ps (sign-off {figures[key] * 1000:+.1f}, {apart:+.1f})"
            if abs(apart) > TOLERANCE_NS * 1000:
                cause = port_cause(check, label, start, end)
                if judged:
                    fail(view, f"{text}, worst path {start} to {end}" + (f"; {cause}" if cause else ""))
                else:
                    text += f", cause: {cause}" if cause else f", worst path {start} to {end}, cause not known"
            lines.append(text)
        print(f"sdc {view}: " + "; ".join(lines), flush=True)


def port_cause(check, label, start, end):
    port = start if "/" not in start else end if "/" not in end else ""
    if not port:
        return ""
    side = "-max" if check == "setup" else "-min"
    source = "SS" if check == "setup" else "FF"
    if label == source:
        return f"the worst path runs through port {port}"
    return f"the worst path runs through port {port}, whose {side} delay holds the {source} clock arrival, not the {label} one"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--case", help="a bad view from tests/cases, checked alone")
    args = parser.parse_args()

    views = Path(args.views)
    netlist_file = views / f"{DESIGN}.v"
    if not netlist_file.exists():
        sys.exit(f"FAIL {netlist_file.name}: missing")
    netlist, unused = netlist_ports(netlist_file)

    if args.case:
        case = Path(args.case).resolve()
        if case.suffix == ".lef":
            check_lef(case, netlist, report_only=True)
        elif case.suffix == ".sdc":
            code, output, log = timing_session(views, case.stem, "slow", case, stop_on_warning=True)
            check_sdc_run(case.name, code, output, log)
        sys.exit(1 if faults else 0)

    for name in [f"{DESIGN}.lef", f"{DESIGN}_ss.lib", f"{DESIGN}_ff.lib", "MANIFEST"]:
        if not (views / name).exists():
            fail(name, "missing")
    try:
        figures = json.loads(Path(args.report).read_text())["figures"]
    except (OSError, ValueError, KeyError) as fault:
        fail("report.json", f"cannot read the sign-off figures ({fault})")
        figures = {}

    if (views / f"{DESIGN}.lef").exists():
        check_lef(views / f"{DESIGN}.lef", netlist)
    clocks, held = clock_ports("constraints/func.sdc")
    for suffix in ("ss", "ff"):
        if (views / f"{DESIGN}_{suffix}.lib").exists():
            check_liberty(views / f"{DESIGN}_{suffix}.lib", netlist, unused, clocks, held)
    if figures:
        check_timing(views, figures, args.jobs)

    if faults:
        print(f"check-views: FAIL in {len(set(faults))} views")
        sys.exit(1)
    print("check-views: every view passes")


if __name__ == "__main__":
    main()
