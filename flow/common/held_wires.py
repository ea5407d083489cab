"""Turns the routed nets of a DEF into special wiring, but for the nets named in a list.

The router takes special wiring as fixed, so a route of the copy routes the listed nets
alone and moves no other wire. Usage: held_wires.py IN.def NETS.txt OUT.def
"""
import re
import sys

KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"}


def layer_widths(def_text):
    """Default widths by layer, from the rule of the DEF's non-default rules that the
    flow writes with the tree's nets, whose widths are the layers' own."""
    widths = {}
    for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", def_text):
        widths.setdefault(layer, int(width))
    return widths


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def special_wiring(routing, widths):
    """Regular wiring (the text after + ROUTED) as special statements, one a shape."""
    out = []
    items = tokens(routing)
    position = 0
    layer = None
    point = None

    def read_point():
        nonlocal position
        assert items[position] == "("
        close = items.index(")", position)
        values = items[position + 1:close]
        position = close + 1
        return values

    while position < len(items):
        word = items[position]
        if word == "NEW" or layer is None:
            if word == "NEW":
                position += 1
            layer = items[position]
            position += 1
            point = None
            continue
        if word in ("TAPER",):
            position += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif word == "VIRTUAL":
            position += 1
            values = read_point()
            point = (int(values[0]), int(values[1]))
        elif word == "RECT":
            position += 1
            values = read_point()
            left, bottom, right, top = (int(value) for value in values)
            out.append("+ RECT %s ( %d %d ) ( %d %d )"
                       % (layer, point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
        elif word == "(":
            values = read_point()
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if len(values) > 2:
                raise ValueError("wire extension in regular wiring: %s" % routing[:80])
            if point is not None and (x, y) != point:
                width = widths[layer]
                half = width // 2
                out.append("+ ROUTED %s %d ( %d %d %d ) ( %d %d %d )"
                           % (layer, width, point[0], point[1], half, x, y, half))
            point = (x, y)
        elif word not in KEYWORDS:
            out.append("+ ROUTED %s 0 ( %d %d ) %s" % (layer, point[0], point[1], word))
            position += 1
        else:
            raise ValueError("unread wiring word %s" % word)
    return out


def main():
    source, listed, target = sys.argv[1:4]
    keep = set(open(listed).read().split())
    text = open(source).read()
    widths = layer_widths(text)
    head, rest = text.split("\nNETS ", 1)
    count_line, rest = rest.split("\n", 1)
    body, tail = rest.split("\nEND NETS", 1)
    regular = []
    held = []
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M):
        name = entry.split()[1].replace("\\", "")
        if name in keep or "+ ROUTED" not in entry:
            regular.append(entry)
            continue
        start = entry.index("+ ROUTED")
        connections = entry[:start]
        end = re.search(r"\s\+ (USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b|;\s*$", entry[start:])
        routing = entry[start + len("+ ROUTED"):start + end.start()]
        use = re.search(r"\+ USE (\w+)", entry)
        connections = re.sub(r"\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT) \S+", "", connections).rstrip()
        statements = special_wiring(routing, widths)
        held.append(connections + "\n      " + "\n      ".join(statements)
                    + ("\n      + USE %s" % use.group(1) if use else "") + " ;")
    if not held:
        raise SystemExit("held_wires: no routed net to hold in %s" % source)
    missing = keep - {entry.split()[1].replace("\\", "") for entry in regular}
    if missing:
        raise SystemExit("held_wires: listed nets not in %s: %s" % (source, " ".join(sorted(missing))))
    output = head + "\nNETS %d ;\n" % len(regular) + "\n".join(regular) + "\nEND NETS" + tail
    match = re.search(r"\nSPECIALNETS (\d+) ;", output)
    if match:
        count = int(match.group(1)) + len(held)
        output = output[:match.start()] + "\nSPECIALNETS %d ;" % count + output[match.end():]
        output = output.replace("\nEND SPECIALNETS", "\n" + "\n".join(held) + "\nEND SPECIALNETS", 1)
    else:
        output = output.replace("\nNETS ", "\nSPECIALNETS %d ;\n" % len(held) + "\n".join(held)
                                + "\nEND SPECIALNETS\n\nNETS ", 1)
    open(target, "w").write(output)
    print("held_wires: %d nets held as special wiring, %d left to route" % (len(held), len(regular)))


if __name__ == "__main__":
    main()
