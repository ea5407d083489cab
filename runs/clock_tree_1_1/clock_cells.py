"""Clock cells of one level by type, from its final netlist.

Walks the clock network from a port through every buffer, inverter and clock gate that it
reaches, and counts the cells by master. Usage: clock_cells.py NETLIST PORT [LABEL].
A missing netlist, port or clock cell stops it with an error.
"""
import re
import sys
from collections import Counter, defaultdict

# Clock-carrying pins: input to output of each kind of clock cell.
THROUGH = {"A": "Y", "CLK": "GCLK"}


def read_netlist(path):
    text = open(path).read()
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
    if len(sys.argv) < 3:
        sys.exit("usage: clock_cells.py NETLIST PORT [LABEL]")
    path, port = sys.argv[1], sys.argv[2]
    label = sys.argv[3] if len(sys.argv) > 3 else path
    cells = read_netlist(path)
    if not cells:
        sys.exit(f"clock cells: no cells read from {path}")
    loads = defaultdict(list)
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in THROUGH:
                loads[net].append((master, name, pins, pin))
    if port not in loads:
        sys.exit(f"clock cells: port {port} drives no clock cell in {path}")
    counts = Counter()
    seen = set()
    nets = [port]
    while nets:
        net = nets.pop()
        for master, name, pins, pin in loads.get(net, []):
            if name in seen:
                continue
            # Registers and macros end the walk: only cells that pass the clock on count.
            if not (master.startswith(("BUF", "INV", "CKINV", "ICG", "HB"))):
                continue
            seen.add(name)
            counts[master] += 1
            out = pins.get(THROUGH[pin])
            if out:
                nets.append(out)
    if not counts:
        sys.exit(f"clock cells: no clock cell below {port} in {path}")
    for master, count in sorted(counts.items()):
        print(f"{label}: {master} {count}")
    print(f"{label}: total {sum(counts.values())}")


if __name__ == "__main__":
    main()
