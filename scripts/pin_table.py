#!/usr/bin/env python3
import argparse
import re

from doc_tables import fail, list_table, read_text, run, write_generated

# Each edge is read from south to north or from west to east.
EDGES = (("west", "y"), ("east", "y"), ("north", "x"), ("south", "x"))
NUMBER = r"-?\d+(?:\.\d+)?"


def read_lef(path, macro):
    text = read_text(path)
    body = re.search(r"^MACRO " + macro + r"\n(.*?)^END " + macro + r"\b", text, re.S | re.M)
    if not body:
        fail(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE (" + NUMBER + ") BY (" + NUMBER + ") ;", body.group(1), re.M)
    if not size:
        fail(f"{path}: no SIZE of {macro}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body.group(1), re.S | re.M)
    declared = re.findall(r"^\s*PIN (\S+)", body.group(1), re.M)
    if len(declared) != len(blocks):
        fail(f"{path}: {len(declared)} pins declared, {len(blocks)} read")
    for name, pin in blocks:
        use = re.search(r"USE (\w+) ;", pin)
        if not use:
            fail(f"{path}: pin {name} has no USE")
        if use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        layers = re.findall(r"LAYER (\w+) ;", pin)
        rects = re.findall(r"RECT\s+(" + NUMBER + r")\s+(" + NUMBER + r")\s+(" + NUMBER + r")\s+(" + NUMBER + r") ;", pin)
        if not direction or len(layers) != 1 or len(rects) != 1:
            fail(f"{path}: pin {name} is not one shape on one layer")
        x1, y1, x2, y2 = (float(value) for value in rects[0])
        touches = [edge for edge, hit in (("west", x1 == 0), ("east", x2 == width),
                                          ("south", y1 == 0), ("north", y2 == height)) if hit]
        if len(touches) != 1:
            fail(f"{path}: pin {name} touches edges {touches or 'none'}")
        pins.append({"name": name, "direction": direction.group(1).lower(), "layer": layers[0],
                     "edge": touches[0], "x": (x1 + x2) / 2, "y": (y1 + y2) / 2})
    if not pins:
        fail(f"{path}: no signal pins in {macro}")
    return width, height, pins


def ranges(bits):
    spans = []
    for bit in sorted(bits, reverse=True):
        if spans and spans[-1][1] == bit + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ", ".join(str(high) if high == low else f"{high}:{low}" for high, low in spans)


def bit_order(names, bits):
    if len(bits) < 2:
        return ""
    if bits == sorted(bits):
        return "lowest first"
    if bits == sorted(bits, reverse=True):
        return "highest first"
    if names == sorted(names, reverse=True):
        return "by name as text, descending"
    if names == sorted(names):
        return "by name as text"
    return "mixed"


# A bus whose pins leave a gap wider than this along the edge is shown as separate groups.
GROUP_GAP = 10.0


def buses(pins, axis):
    """Groups of the pins of one bus along the edge, in the order of their first pin."""
    groups = {}
    order = []
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        current = groups.get(base)
        if current is None or pin[axis] - current["pins"][-1][axis] > GROUP_GAP:
            current = {"base": base, "pins": [], "bits": []}
            groups[base] = current
            order.append(current)
        if current["pins"] and (bit is None) != (not current["bits"]):
            fail(f"pin {pin['name']} mixes a scalar and a bus of one name")
        current["pins"].append(pin)
        if bit is not None:
            if bit in current["bits"]:
                fail(f"pin {pin['name']} appears twice")
            current["bits"].append(bit)
    for group in order:
        directions = {pin["direction"] for pin in group["pins"]}
        if len(directions) != 1:
            fail(f"bus {group['base']} has pins of both directions")
        group["direction"] = directions.pop()
        group["layers"] = sorted({pin["layer"] for pin in group["pins"]})
        group["start"] = group["pins"][0][axis]
        group["end"] = group["pins"][-1][axis]
    for group in order:
        group["among"] = sorted({pin["name"].split("[")[0] for pin in pins
                                 if group["start"] < pin[axis] < group["end"]} - {group["base"]})
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="build/handoff/lef/rob_top.lef")
    parser.add_argument("--macro", default="rob_top")
    parser.add_argument("--output", default="doc/pins.rst")
    arguments = parser.parse_args()

    width, height, pins = read_lef(arguments.lef, arguments.macro)
    lines = [f"The outline is {width:g} x {height:g} um. West and east pins are listed from south to north "
             f"and north and south pins from west to east, with the range of their centres along the edge "
             f"in um. Each row is one bus, or a part of it that lies more than {GROUP_GAP:g} um from the rest, with "
             f"the other pins that stand between its first and last bit.", ""]
    for edge, axis in EDGES:
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin[axis])
        if not on_edge:
            lines += [f"The {edge} edge has no signal pins.", ""]
            continue
        rows = []
        for bus in buses(on_edge, axis):
            name = f"{bus['base']}[{ranges(bus['bits'])}]" if bus["bits"] else bus["base"]
            start, end = bus["start"], bus["end"]
            rows.append([f"``{name}``", bus["direction"], ", ".join(bus["layers"]),
                         f"{start:.3f}" if start == end else f"{start:.3f} to {end:.3f}",
                         bit_order([pin["name"] for pin in bus["pins"]], bus["bits"]),
                         ", ".join(f"``{other}``" for other in bus["among"])])
        title = f"{edge.capitalize()} edge, {len(on_edge)} pins ({axis} from {'south' if axis == 'y' else 'west'})"
        lines += list_table(["Pins", "Dir", "Layer", f"{axis} (um)", "Bit order along the edge", "Interleaved with"],
                            rows, title=title, widths=[22, 8, 8, 18, 22, 22])
        lines.append("")
    write_generated(arguments.output, "scripts/pin_table.py", [arguments.lef], lines)


if __name__ == "__main__":
    run("pin_table", main)
