#!/usr/bin/env python3
"""Compares the next-state function of every register of a netlist with a reference netlist.

Registers are paired by name, and every register output, input port and block output
is a free input of the cones; each register's D is then evaluated on random values in both
netlists. A register whose cone differs, or that one netlist lacks, is listed, and any
such register fails the comparison. Netlists are flattened by Yosys's JSON writer first.
"""
import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys

STATE_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
REGISTER_CELLS = re.compile(r"^(DFF|SDF)")
ROUNDS = 8
MASK = (1 << 64) - 1


def fail(message):
    print(f"CONES FAIL: {message}")
    sys.exit(2)


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = match.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                pins[pin.group(1)] = pin.group(2)
            functions[match.group(1)] = pins
    return functions


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile(str(MASK) if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b(\w+)\b", lambda word: f"v['{word.group(1)}']", expression)
    return compile(expression.strip(), text, "eval")


def flatten(netlist, libraries, top, work):
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_verilog {netlist}; hierarchy -top {top}; flatten -noscopeinfo; write_json {work}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(work):
        fail(f"could not flatten {netlist}: {result.stderr.strip()[-400:]}")
    with open(work) as source:
        return json.load(source)["modules"][top]


def normal(name):
    return name.replace("\\", "").replace(".", "/")


class Netlist:
    def __init__(self, module, functions, aliases):
        self.functions = functions
        self.drivers = {}
        self.registers = {}
        self.sources = {}
        for port, entry in module["ports"].items():
            if entry["direction"] == "input":
                for index, bit in enumerate(entry["bits"]):
                    self.sources[bit] = ("port", f"{port}[{index}]")
        for name, cell in module["cells"].items():
            name = aliases.get(normal(name), (normal(name), False))
            cell_type = cell["type"]
            directions = cell.get("port_directions", {})
            if not cell["connections"]:
                continue
            if not functions.get(cell_type) and not directions:
                fail(f"cell {name[0]} of type {cell_type} has neither a function nor pin directions")
            if STATE_CELLS.match(cell_type) or not functions.get(cell_type):
                for pin, bits in cell["connections"].items():
                    if directions.get(pin) == "output":
                        for index, bit in enumerate(bits):
                            self.sources[bit] = ("state", name, pin, index, cell_type)
                if REGISTER_CELLS.match(cell_type):
                    self.registers[name[0]] = (cell["connections"]["D"][0], name[1])
                continue
            pins = functions[cell_type]
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    if pin not in pins:
                        fail(f"output {pin} of {cell_type} has no function")
                    self.drivers[bits[0]] = (pins[pin], {p: b[0] for p, b in cell["connections"].items()})

    def support(self, bit, memo):
        """The free inputs that a net bit's cone reads, by name."""
        if bit in ("0", "1"):
            return frozenset()
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if top in ("0", "1"):
                memo[top] = frozenset()
                stack.pop()
                continue
            if top in self.sources:
                source = self.sources[top]
                memo[top] = frozenset([source[1] if source[0] == "port" else source[1][0]])
                stack.pop()
                continue
            if top not in self.drivers:
                fail(f"net bit {top} has no driver")
            function, inputs = self.drivers[top]
            pending = [b for pin, b in inputs.items() if pin in function and b not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[top] = frozenset().union(*(memo[b] for pin, b in inputs.items() if pin in function))
            stack.pop()
        return memo[bit]

    def evaluate(self, bit, values, memo, program):
        if bit in ("0", "1"):
            return MASK if bit == "1" else 0
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo or top in ("0", "1"):
                stack.pop()
                continue
            if top in self.sources:
                memo[top] = values(self.sources[top])
                stack.pop()
                continue
            if top not in self.drivers:
                fail(f"net bit {top} has no driver")
            function, inputs = self.drivers[top]
            pending = [b for pin, b in inputs.items() if pin in function and b not in memo and b not in ("0", "1")]
            if pending:
                stack.extend(pending)
                continue
            if function not in program:
                program[function] = compile_function(function)
            code = program[function]
            local = {pin: (memo[b] if b not in ("0", "1") else (MASK if b == "1" else 0))
                     for pin, b in inputs.items() if pin in function}
            memo[top] = eval(code, {}, {"v": local}) & MASK
            stack.pop()
        return memo[bit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="netlist whose registers give the next-state functions")
    parser.add_argument("netlist", help="netlist to compare with it")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, once each")
    parser.add_argument("--top", default="rob_top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--same", action="append", default=[],
                        help="REFERENCE_REGISTER=NETLIST_REGISTER[:inverted], a register under another name")
    parser.add_argument("--ignore", default="spare_*", help="registers of the netlist alone that are left out")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    functions = liberty_functions(arguments.lib)
    aliases = {}
    for pair in arguments.same:
        reference_name, _, target = pair.partition("=")
        target_name, _, flag = target.partition(":")
        aliases[normal(target_name)] = (normal(reference_name), flag == "inverted")
    reference = Netlist(flatten(arguments.reference, arguments.lib, arguments.top, f"{arguments.work}/reference.json"),
                        functions, {})
    netlist = Netlist(flatten(arguments.netlist, arguments.lib, arguments.top, f"{arguments.work}/netlist.json"),
                      functions, aliases)

    # FREE INPUTS
    # One random word a register, port bit and block output, the same in both netlists. A
    # register that one netlist holds inverted reads the complement there.
    generator = random.Random(1)
    words = {}

    def word(key):
        if key not in words:
            words[key] = generator.getrandbits(64)
        return words[key]

    def values_in(net):
        def value(source):
            if source[0] == "port":
                return word(("port", source[1]))
            _, (name, inverted), pin, index, cell_type = source
            if REGISTER_CELLS.match(cell_type) or cell_type.startswith("DHL") or cell_type.startswith("DLL"):
                state = word(("register", name)) ^ (MASK if inverted else 0)
                return (~state & MASK) if pin == "QN" else state
            return word(("pin", name, pin, index))
        return value

    ignored = re.compile("^" + re.escape(arguments.ignore).replace(r"\*", ".*") + "$")
    changed = []
    for round_number in range(ROUNDS):
        words.clear()
        memo_reference = {}
        memo_netlist = {}
        program = {}
        for name, (bit, _) in reference.registers.items():
            if name not in netlist.registers or name in changed:
                continue
            bit_netlist, inverted = netlist.registers[name]
            expected = reference.evaluate(bit, values_in(reference), memo_reference, program)
            actual = netlist.evaluate(bit_netlist, values_in(netlist), memo_netlist, program)
            if inverted:
                actual = ~actual & MASK
            if expected != actual:
                changed.append(name)
    # A cone that reads other registers or ports differs even where the random states miss
    # the one that shows it, such as a single address of the read data.
    support_reference = {}
    support_netlist = {}
    for name, (bit, _) in reference.registers.items():
        if name in netlist.registers and name not in changed:
            if reference.support(bit, support_reference) != netlist.support(netlist.registers[name][0], support_netlist):
                changed.append(name)
    missing = sorted(name for name in reference.registers if name not in netlist.registers)
    extra = sorted(name for name in netlist.registers if name not in reference.registers and not ignored.match(name))
    for name in sorted(changed):
        print(f"changed  {name}")
    for name in missing:
        print(f"missing  {name}")
    for name in extra:
        print(f"extra    {name}")
    compared = len(reference.registers) - len(missing)
    summary = (f"{arguments.top}: {compared} registers compared on {ROUNDS * 64} random states, "
               f"{len(changed)} with another next state, {len(missing)} missing, {len(extra)} extra")
    if changed or missing or extra:
        print(f"CONES FAIL {summary}")
        sys.exit(1)
    print(f"CONES PASS {summary}")


if __name__ == "__main__":
    main()
