#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry given functions of its registers and ports.

Every register output and input port gets random words, the netlist's logic is evaluated
on them bit-parallel, and each wanted function, written over register and port names, is
compared with every net. A net that matches on all patterns is reported as equal (or as
the complement). The sign-off's equivalence check, not this search, proves the ECO.
"""

import argparse
import fnmatch
import random
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "L_HI", "L_LO", "GCLK", "Q_N"}


def read_liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", text))
    text = re.sub(r"([A-Za-z_]\w*)'", r"~\1", text)
    return text.strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = []
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+|vpu_lane)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances.append((cell, name, connections))
    ports = re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M)
    inputs = []
    for high, low, name in ports:
        if high:
            inputs += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            inputs.append(name)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return instances, inputs, assigns


def clean(net):
    return net[1:] if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--want", action="append", default=[],
                        help="NAME=EXPRESSION over register outputs R(name), ports P(name) and earlier names W(name), in Python")
    parser.add_argument("--want-file", help="one NAME=EXPRESSION a line; # starts a comment")
    parser.add_argument("--compare", action="append", default=[], help="net to hold against every wanted function")
    parser.add_argument("--table", help="write the chosen nets for every wanted function, one a line: NAME + NET "
                        "for a net that carries it, NAME - NET for its complement, NAME.0 and NAME.1 for a pair")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # A line "part NAME=EXPRESSION" is a step of later lines and is not searched for.
    # A line "fix R:GLOB=0 P:GLOB=1 ..." gives a slice of the patterns in which the matching
    # registers and ports hold those values, or are 1 with a given chance (R:GLOB=0.97), so
    # that wide conjunctions, rare under plain random words, are seen both true and false.
    fixes = []
    parts = set()
    if args.want_file:
        for line in open(args.want_file):
            line = line.split("#", 1)[0].strip()
            if line.startswith("fix "):
                fixes.append([item.split("=") for item in line.split()[1:]])
            elif line.startswith("part "):
                parts.add(line[5:].split("=", 1)[0].strip())
                args.want.append(line[5:])
            elif line:
                args.want.append(line)

    functions = read_liberty_functions(args.liberty)
    instances, inputs, assigns = read_netlist(args.netlist)
    mask = (1 << args.width) - 1
    generator = random.Random(args.seed)
    value = {}
    for name in inputs:
        value[name] = generator.getrandbits(args.width)
    registers = {}
    drivers = {}
    for cell, name, connections in instances:
        if cell.startswith("sg13g2_") and cell in functions and ("CLK" in connections or cell.startswith("sg13g2_dl")):
            for pin in ("Q", "Q_N"):
                if pin in connections:
                    registers[clean(name)] = connections[pin]
                    value[clean(connections[pin])] = generator.getrandbits(args.width)
            continue
        if not cell.startswith("sg13g2_"):
            for pin, net in connections.items():
                value.setdefault(clean(net), generator.getrandbits(args.width))
            continue
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[clean(net)] = (cell, connections)
    for target, source in assigns:
        drivers.setdefault(clean(target), ("assign", {"A": source}))

    slice_width = args.width // (len(fixes) + 1)
    for index, fix in enumerate(fixes):
        bits = ((1 << slice_width) - 1) << ((index + 1) * slice_width)
        for item, level in fix:
            kind, pattern = item.split(":", 1)
            if kind == "R":
                nets = [clean(registers[name]) for name in registers if name.split("$")[0] == pattern or fnmatch.fnmatchcase(name.split("$")[0], pattern)]
            else:
                nets = [name for name in inputs if name == pattern or fnmatch.fnmatchcase(name, pattern)]
            if not nets:
                sys.exit(f"signatures: fix {item} matches nothing")
            for net in nets:
                if level in ("0", "1"):
                    value[net] = (value[net] | bits) if level == "1" else (value[net] & ~bits)
                else:
                    chance = float(level)
                    biased = sum(1 << bit for bit in range(args.width) if bits >> bit & 1 and generator.random() < chance)
                    value[net] = (value[net] & ~bits) | biased

    # evaluate in dependency order
    compiled = {}
    sys.setrecursionlimit(100000)

    def evaluate(net):
        if net in value:
            return value[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        driver = drivers.get(net)
        if driver is None:
            value[net] = generator.getrandbits(args.width)
            return value[net]
        cell, connections = driver
        if cell == "assign":
            value[net] = evaluate(clean(connections["A"]))
            return value[net]
        out_pin = next(pin for pin, other in connections.items() if clean(other) == net and pin in OUTPUT_PINS)
        function = functions[cell].get(out_pin)
        if function is None:
            value[net] = generator.getrandbits(args.width)
            return value[net]
        key = (cell, out_pin)
        if key not in compiled:
            compiled[key] = compile(python_expression(function), key[0], "eval")
        scope = {"MASK": mask, "ZERO": 0}
        for pin, other in connections.items():
            if pin not in OUTPUT_PINS and re.match(r"^[A-Z]\w*$", pin):
                scope[pin] = evaluate(clean(other))
        value[net] = eval(compiled[key], scope) & mask
        return value[net]

    for net in list(drivers):
        evaluate(net)

    def register(name):
        found = [instance for instance in registers if instance == name or instance.startswith(name + "$")]
        if len(found) != 1:
            sys.exit(f"signatures: {len(found)} registers named {name}")
        return value[clean(registers[found[0]])]

    def port(name):
        if name not in value:
            sys.exit(f"signatures: no port {name}")
        return value[name]

    words = {}

    def wanted(name):
        if name not in words:
            sys.exit(f"signatures: {name} is used before it is given")
        return words[name]

    by_value = {}
    for net, word in value.items():
        by_value.setdefault(word, []).append(net)
    # A register's own output or a named net reads best in the plan, then the lowest number.
    def preferred(nets):
        return sorted(nets, key=lambda net: (bool(re.match(r"^(_\d+_|net\d+)$", net)), len(net), net))[0]

    chosen = {}
    status = 0
    for want in args.want:
        label, expression = want.split("=", 1)
        label = label.strip()
        word = eval(expression, {"R": register, "P": port, "W": wanted, "N": lambda net: value[net], "MASK": mask}) & mask
        words[label] = word
        if label in parts:
            continue
        equal = sorted(by_value.get(word, []))
        inverted = sorted(by_value.get(word ^ mask, []))
        print(f"{label}: equal {' '.join(equal) or '-'}; inverted {' '.join(inverted) or '-'}")
        for net in args.compare:
            print(f"  {net}: differs in {bin(word ^ value[net]).count('1')} of {args.width} patterns")
        if equal or inverted:
            chosen[label] = {}
            if equal:
                chosen[label]["+"] = preferred(equal)
            if inverted:
                chosen[label]["-"] = preferred(inverted)
            continue

        # Where no net carries the function, two nets may, as an AND of their values or
        # complements.
        literals = []
        for net, other in value.items():
            if other in (0, mask):
                continue
            if word & ~other & mask == 0:
                literals.append((net, False, other))
            if word & other == 0:
                literals.append((net, True, other ^ mask))
        literals.sort(key=lambda item: bin(item[2]).count("1"))
        pair = None
        for first in range(min(len(literals), 3000)):
            for second in range(first + 1, min(len(literals), 3000)):
                if literals[first][2] & literals[second][2] == word:
                    pair = (literals[first], literals[second])
                    break
            if pair:
                break
        if pair:
            print(f"  as the AND of {'~' if pair[0][1] else ''}{pair[0][0]} and {'~' if pair[1][1] else ''}{pair[1][0]}")
            for index, (net, inverted, other) in enumerate(pair):
                chosen[f"{label}.{index}"] = {"-" if inverted else "+": net}
        else:
            print("  no net and no pair of nets")
            status = 1
    if args.table:
        with open(args.table, "w") as output:
            for label, found in chosen.items():
                for polarity, net in sorted(found.items()):
                    output.write(f"{label} {polarity} {net}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
