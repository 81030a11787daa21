#!/usr/bin/env python3
import argparse
import ast
import operator
import re
import sys
from pathlib import Path

PERIOD = re.compile(r"\[get_property \[get_clocks (\w+)\] period\]")
ARRIVAL_CALL = re.compile(r"\{\*\}\[at_mean_arrival (\w+)\]")
ARRIVAL_VARIABLE = re.compile(r"\{\*\}\$(\w+)")
VARIABLE = re.compile(r"\$(\w+)")
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}


class Unparsed(Exception):
    pass


def read_arrivals(path):
    arrivals, gates = {}, []
    for line in Path(path).read_text().splitlines():
        kind, *words = line.split()
        if kind == "arrival":
            clock, pin, late, early = words
            arrivals[clock] = {"pin": pin, "late": float(late), "early": float(early)}
        elif kind == "gate":
            gates.append(words[0])
    if not arrivals:
        raise Unparsed(f"no arrivals in {path}")
    return arrivals, gates


def number(value):
    return f"{round(value, 2):g}"


def arithmetic(text):
    def value(node):
        if isinstance(node, ast.Expression):
            return value(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return node.value
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        raise Unparsed(f"expression '{text}'")
    return value(ast.parse(text, mode="eval"))


def logical_lines(path):
    pending = ""
    for line in path.read_text().splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield pending + line
        pending = ""


class Writer:
    def __init__(self, root, slow, fast):
        self.root = root
        self.slow = slow
        self.fast = fast
        self.variables = {}
        self.periods = {}
        self.port_clocks = {}
        self.propagated = False
        self.lines = []

    def flatten(self, path):
        for line in logical_lines(path):
            try:
                self.line(line.strip(), line)
            except (Unparsed, KeyError, ValueError, AttributeError, IndexError) as fault:
                raise Unparsed(f"{path.relative_to(self.root)}: {fault}: {line.strip()}")

    def line(self, text, raw):
        if not text and self.periods and not self.propagated:
            self.propagate()
        if not text or text.startswith("#"):
            self.lines.append(raw.rstrip())
            return
        words = text.split()
        command = words[0]

        if command == "source":
            target = Path(words[1])
            if target.is_absolute():
                # the sign-off's arrival helper, whose calls become numbers below
                return
            self.flatten(self.root / target)
            return

        if command == "set" and len(words) >= 3:
            self.variables[words[1]] = self.value(text.split(None, 2)[2])
            return

        if command in ("create_clock", "create_generated_clock"):
            self.clock(words)

        if command in ("set_input_delay", "set_output_delay") and "{*}" in text:
            text = self.port_delay(command, text)

        text = VARIABLE.sub(lambda match: self.substitute(match.group(1)), text)
        if "{*}" in text or "$" in text or "arrival" in text:
            raise Unparsed("left unresolved")
        self.lines.append(text)

    def propagate(self):
        self.lines.append("# the port delays count from the clock trees, so the clocks are propagated")
        self.lines.append("set_propagated_clock [all_clocks]")
        self.propagated = True

    def clock(self, words):
        text = " ".join(words)
        name = words[words.index("-name") + 1]
        if "-period" in words:
            self.periods[name] = float(words[words.index("-period") + 1])
        else:
            source = re.search(r"-source \[get_ports (\w+)\]", text).group(1)
            divide = float(words[words.index("-divide_by") + 1]) if "-divide_by" in words else 1.0
            self.periods[name] = self.periods[self.port_clocks[source]] * divide
        port = re.search(r"\[get_ports (\w+)\]$", text)
        if port:
            self.port_clocks[port.group(1)] = name

    def value(self, text):
        call = re.fullmatch(r"\[at_mean_arrival (\w+)\]", text)
        if call:
            return ("clock", call.group(1))
        expression = re.fullmatch(r"\[expr \{(.*)\}\]", text)
        if expression:
            body = PERIOD.sub(lambda match: repr(self.period(match.group(1))), expression.group(1))
            return ("number", arithmetic(body))
        if re.fullmatch(r"-?[0-9.]+", text):
            return ("number", float(text))
        if re.fullmatch(r"\[get_(ports|pins|clocks|cells|nets) .*\]", text):
            return ("text", text)
        raise Unparsed("variable value")

    def period(self, clock):
        if clock not in self.periods:
            raise Unparsed(f"clock {clock} before its definition")
        return self.periods[clock]

    def substitute(self, name):
        if name not in self.variables or self.variables[name][0] == "clock":
            raise Unparsed(f"variable {name}")
        kind, value = self.variables[name]
        return number(value) if kind == "number" else value

    # OpenSTA counts a port delay with a reference pin from that pin's late clock arrival on a -max
    # path and from its early one on a -min path, for inputs and outputs alike. The -max numbers take
    # the SS arrival and the -min numbers the FF one.
    def port_delay(self, command, text):
        call = ARRIVAL_CALL.search(text)
        if call:
            clock = call.group(1)
            text = text[:call.start()] + text[call.end():]
        else:
            reference = ARRIVAL_VARIABLE.search(text)
            if not reference or self.variables.get(reference.group(1), ("",))[0] != "clock":
                raise Unparsed("port delay without a clock")
            clock = self.variables[reference.group(1)][1]
            text = text[:reference.start()] + text[reference.end():]
        found = re.search(r"-(max|min) (\S+)", text)
        if not found:
            raise Unparsed("port delay without -max or -min")
        side, budget = found.groups()
        budget = float(VARIABLE.sub(lambda match: self.substitute(match.group(1)), budget))
        arrivals = self.slow if side == "max" else self.fast
        if clock not in arrivals:
            raise Unparsed(f"no measured arrival of {clock}")
        arrival = arrivals[clock]["late" if side == "max" else "early"]
        delay = budget + arrival if command == "set_input_delay" else budget - arrival
        rest = (text[:found.start()] + text[found.end():]).split(None, 1)[1].strip()
        return f"{command} -clock {clock} -{side} {number(delay)} {rest}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow", required=True, help="arrivals measured at SS")
    parser.add_argument("--fast", required=True, help="arrivals measured at FF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = Path.cwd()
    try:
        slow, gates = read_arrivals(args.slow)
        fast, fast_gates = read_arrivals(args.fast)
        if gates != fast_gates:
            raise Unparsed("the corners found different clock gates")
        writer = Writer(root, slow, fast)
        writer.flatten(root / args.sdc)
    except Unparsed as fault:
        sys.exit(f"FAIL {args.sdc}: cannot flatten {fault}")
    if not writer.propagated:
        writer.propagate()
    if gates:
        writer.lines += [
            "",
            "# clock gates",
            "# With SE held at 1, OpenSTA lets the kit ICG's conditional fall arc displace its default arc and the gated",
            "# registers lose their clock, so the SE pin of each such gate is held at 0. The clock passes the gate either way.",
        ] + [f"set_case_analysis 0 [get_pins {{{gate}}}]" for gate in gates]

    references = ", ".join(
        f"{clock} {slow[clock]['pin']} {slow[clock]['late']:.2f} and {fast[clock]['pin']} {fast[clock]['early']:.2f}"
        for clock in sorted(slow) if clock in fast)
    header = [
        f"# {Path(args.sdc).stem} mode of nhr, written by scripts/views_sdc.py from constraints/{Path(args.sdc).name}",
        "# and the final layout, in ps. Setup is signed off at SS and hold at FF. Each -max port delay therefore holds",
        "# the late clock arrival at SS of its clock's reference register, and each -min one the early arrival at FF.",
        "# At the other corner the input delays are pessimistic and the output delays optimistic by the difference in",
        "# clock insertion between the corners, so judge setup at SS and hold at FF with this file.",
        f"# reference registers, SS late and FF early arrival: {references}",
        "",
    ]
    body = "\n".join(header + writer.lines)
    while "\n\n\n" in body:
        body = body.replace("\n\n\n", "\n\n")
    Path(args.out).write_text(body.rstrip() + "\n")


if __name__ == "__main__":
    main()
