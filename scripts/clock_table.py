#!/usr/bin/env python3
import argparse
import re

from doc_tables import fail, list_table, read_text, run, write_generated

CORNERS = ("ss", "ff")
CLOCKS = ("core_clk", "cfg_clk")
NUMBER = r"\d+(?:\.\d+)?"


def read_report(path):
    clocks = {}
    spread = None
    taps = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if re.fullmatch(r"tap \w+\s+" + NUMBER + r" ps at \S+", line):
            taps += 1
            continue
        match = re.fullmatch(r"tap spread (" + NUMBER + r") ps \(limit " + NUMBER + r"\)", line)
        if match:
            spread = float(match.group(1))
            continue
        match = re.fullmatch(r"(\w+): (\d+) sinks, skew (" + NUMBER + r") ps \(limit " + NUMBER + r"\) from \S+ to \S+, "
                             r"insertion (" + NUMBER + r") ps \(limit " + NUMBER + r"\)", line)
        if match:
            clocks[match.group(1)] = {"sinks": int(match.group(2)), "skew": float(match.group(3)),
                                      "insertion": float(match.group(4))}
            continue
        fail(f"{path}:{number}: unparsed line: {line}")
    if spread is None or taps == 0 or set(clocks) != set(CLOCKS):
        fail(f"{path}: expected the taps, their spread and the clocks {', '.join(CLOCKS)}")
    return clocks, spread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--output", default="doc/clock_arrival.rst")
    arguments = parser.parse_args()

    paths = {corner: f"{arguments.build}/flat/clock_{corner}.rpt" for corner in CORNERS}
    reports = {corner: read_report(path) for corner, path in paths.items()}
    rows = []
    for clock in CLOCKS:
        rows.append([f"``{clock}``", f"{reports['ss'][0][clock]['sinks']}"]
                    + [f"{reports[corner][0][clock]['insertion']:.1f}" for corner in CORNERS]
                    + [f"{reports[corner][0][clock]['skew']:.1f}" for corner in CORNERS])
    lines = list_table(["Clock", "Sinks", "Insertion delay, SS (ps)", "Insertion delay, FF (ps)", "Skew, SS (ps)",
                        "Skew, FF (ps)"], rows, widths=[20, 12, 17, 17, 17, 17])
    write_generated(arguments.output, "scripts/clock_table.py", [paths["ss"], paths["ff"]], lines)


if __name__ == "__main__":
    run("clock_table", main)
