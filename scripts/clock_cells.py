"""Clock cells of one level by type, and its longest delay chain, from a netlist.

Walks the clock network from a port through every buffer, inverter and clock gate that it
reaches, counts the cells by master, and measures the longest run of buffers in which
each drives exactly one cell, itself a buffer. A run of three or more such buffers is a
delay chain, which the clock tree plan rules out at a slice clock root and on the H-tree
legs, and fails the check. Usage: clock_cells.py NETLIST PORT LEVEL. A missing netlist,
port or clock cell fails it too.
"""
import re
import sys
from collections import Counter, defaultdict

# Clock-carrying pins: input to output of each kind of clock cell.
THROUGH = {"A": "Y", "CLK": "GCLK"}
CLOCK_CELLS = ("BUF", "INV", "CKINV", "ICG", "HB")
LONGEST_ALLOWED = 2


def fail(message):
    print(f"CLOCK FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = re.sub(r"//.*", "", text)
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]$.]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins))
        cells.append((master, name, {pin: net.strip() for pin, net in connections.items()}))
    return cells


def main():
    if len(sys.argv) != 4:
        fail("usage: clock_cells.py NETLIST PORT LEVEL")
    path, port, level = sys.argv[1:]
    cells = read_netlist(path)
    if not cells:
        fail(f"{level}: no cells read from {path}")
    # Every input pin on a net, clock cell or not, so that a buffer's fanout is known.
    sinks = defaultdict(list)
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin not in ("Y", "GCLK", "Q", "QN", "CON", "SN"):
                sinks[net].append((master, name, pins, pin))
    if not any(pin in THROUGH for _, _, _, pin in sinks.get(port, [])):
        fail(f"{level}: port {port} drives no clock cell in {path}")
    counts = Counter()
    seen = set()
    longest = (0, [])
    # Each entry: net, and the chain of single-load buffers that ends on it.
    nets = [(port, [])]
    while nets:
        net, chain = nets.pop()
        loads = sinks.get(net, [])
        for master, name, pins, pin in loads:
            if name in seen or pin not in THROUGH or not master.startswith(CLOCK_CELLS):
                continue
            seen.add(name)
            counts[master] += 1
            out = pins.get(THROUGH[pin])
            if not out:
                continue
            out_loads = sinks.get(out, [])
            single = master.startswith("BUF") and len(out_loads) == 1 and out_loads[0][0].startswith("BUF")
            next_chain = chain + [name] if single else []
            if len(next_chain) > longest[0]:
                longest = (len(next_chain), next_chain)
            nets.append((out, next_chain))
    if not counts:
        fail(f"{level}: no clock cell below {port} in {path}")
    for master, count in sorted(counts.items()):
        print(f"{level}: {master} {count}")
    print(f"{level}: total {sum(counts.values())}")
    port_loads = sorted(master for master, _, _, pin in sinks[port] if pin in THROUGH)
    print(f"{level}: port {port} drives {len(port_loads)} clock cells: {', '.join(port_loads)}")
    chain_text = " > ".join(longest[1]) if longest[1] else "none"
    result = f"{level}: longest run of buffers that each drive one buffer {longest[0]} ({chain_text}), at most {LONGEST_ALLOWED}"
    if longest[0] > LONGEST_ALLOWED:
        fail(result)
    print(f"CLOCK PASS {result}")


if __name__ == "__main__":
    main()
