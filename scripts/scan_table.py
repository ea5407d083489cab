#!/usr/bin/env python3
import argparse
import re

from doc_tables import fail, list_table, read_text, run, write_generated

CLOCK_PORTS = ("core_clk", "cfg_clk")
OUTPUT_PINS = ("Y", "QN", "GCLK")
STATEMENT = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def read_shift_log(path, stage):
    chains = {}
    result = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.fullmatch(r"chain (\d+): (\d+) flip-flops, (inverting|non-inverting), (\d+) of (\d+) bits right", line)
        if match:
            chains[int(match.group(1))] = int(match.group(2))
            if match.group(4) != match.group(5):
                fail(f"{path}:{number}: chain {match.group(1)} shifted {match.group(4)} of {match.group(5)} bits right")
            continue
        match = re.fullmatch(r"SCAN (PASS|FAIL) rob_top: (.*)", line)
        if match:
            result = match
            continue
        fail(f"{path}:{number}: unparsed line: {line}")
    if result is None or result.group(1) != "PASS":
        fail(f"{path}: the scan shift check did not pass")
    summary = re.fullmatch(r"(\d+) chains, (\d+) flip-flops shifted, (\w+) netlist", result.group(2))
    if not summary or summary.group(3) != stage:
        fail(f"{path}: the check ran on another stage than {stage}: {result.group(2)}")
    if sorted(chains) != list(range(int(summary.group(1)))) or sum(chains.values()) != int(summary.group(2)):
        fail(f"{path}: chain lines do not add up to '{result.group(2)}'")
    return chains


def read_netlist(path):
    """Readers and drivers of every net of the netlist's first module."""
    text = read_text(path)
    end = text.find("endmodule")
    if not text.startswith("module ") or end < 0:
        fail(f"{path}: no module")
    readers = {}
    drivers = {}
    pins = {}
    for statement in text[:end].split(";"):
        match = STATEMENT.fullmatch(statement.strip())
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, inst, body = match.groups()
        for pin, expression in CONNECTION.findall(body):
            bus = expression.strip().startswith("{")
            nets = [net.strip() for net in expression.strip(" {}\n\t").split(",")]
            for index, net in enumerate(nets):
                name = f"{pin}[{len(nets) - 1 - index}]" if bus else pin
                if not net:
                    continue
                pins[(inst, name)] = net
                if name in OUTPUT_PINS or name.startswith("scan_out"):
                    drivers[net] = (inst, cell, name)
                else:
                    readers.setdefault(net, []).append((inst, cell, name))
    return readers, drivers, pins


def passes_through(cell):
    return re.match(r"(BUF|HB|INV|CKINV)", cell) is not None


def first_cell(netlist, bit):
    """The slice scan input or scan flip-flop that scan_in[bit] reaches through buffers."""
    readers, drivers, pins = netlist
    queue = [f"scan_in[{bit}]"]
    found = []
    while queue:
        net = queue.pop()
        for inst, cell, pin in readers.get(net, []):
            if cell.startswith("SDFH") and pin == "SI":
                found.append((inst, cell, pin))
            elif cell == "rob_slice" and pin.startswith("scan_in["):
                found.append((inst, cell, pin))
            elif passes_through(cell) and pin == "A":
                queue.append(pins[(inst, "Y")])
    if len(found) != 1:
        fail(f"scan_in[{bit}] reaches {len(found)} scan cells: {found}")
    return found[0]


def clock_of(netlist, inst, pin):
    readers, drivers, pins = netlist
    net = pins.get((inst, pin))
    for _ in range(1000):
        if net in CLOCK_PORTS:
            return net
        if net not in drivers:
            fail(f"clock net {net} of {inst} has no driver")
        source, cell, _ = drivers[net]
        if passes_through(cell):
            net = pins[(source, "A")]
        elif cell.startswith("ICG"):
            net = pins[(source, "CLK")]
        else:
            fail(f"clock of {inst} passes {cell} {source}")
    fail(f"clock of {inst} does not reach a clock port")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--output", default="doc/scan_chains.rst")
    arguments = parser.parse_args()

    log = f"{arguments.build}/checks/logs/scan_shift_rob_top.log"
    netlist_path = f"{arguments.build}/rob_top/{arguments.stage}.v"
    chains = read_shift_log(log, arguments.stage)
    netlist = read_netlist(netlist_path)

    rows = []
    for bit in sorted(chains):
        inst, cell, pin = first_cell(netlist, bit)
        if cell == "rob_slice":
            slice_chain = re.search(r"\[(\d+)\]", pin).group(1)
            owner = f"``{inst.lstrip(chr(92))}`` chain {slice_chain}"
            clock = clock_of(netlist, inst, "core_clk")
        else:
            owner = "top"
            clock = clock_of(netlist, inst, "CLK")
        rows.append([f"{bit}", owner, f"``{clock}``", f"{chains[bit]}"])
    lines = [f"Lengths are the scan flip-flops that the scan shift check counted on the {arguments.stage} "
             f"netlists of both levels, {sum(chains.values())} in all.", ""]
    lines += list_table(["Bit of scan_in and scan_out", "Chain", "Clock", "Flip-flops"], rows, widths=[25, 35, 20, 20])
    write_generated(arguments.output, "scripts/scan_table.py", [log, netlist_path], lines)


if __name__ == "__main__":
    run("scan_table", main)
