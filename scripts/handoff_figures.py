#!/usr/bin/env python3
import argparse
import json
import re

from clock_table import read_report
from doc_tables import fail, list_table, read_text, run, write_generated

LEVELS = ("rob_slice", "rob_top")
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
SUPPLY_V = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
NUMBER = r"-?\d+(?:\.\d+)?"


# Share, hold-buffer area and cell area without the spare cells, from the repair record.
def hold_share(path):
    match = re.search(r"^HOLD PASS \w+ \w+: hold buffers (" + NUMBER + r")% of cell area \(\d+ cells, (" + NUMBER
                      + r") of (" + NUMBER + r") um2 without", read_text(path), re.M)
    if not match:
        fail(f"{path}: no passing hold share line")
    return tuple(float(group) for group in match.groups())


# Worst boundary slacks of one flat report.
def flat_report(path):
    setup = None
    hold = None
    summary = False
    rows = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if re.fullmatch(r"\w+ \w+ u_slice\d: mean clock arrival " + NUMBER + " ps", line):
            continue
        if re.match(r"flat \w+ \w+: \d+ boundary rows, \d+ missed; ", line):
            summary = True
            continue
        match = re.search(r"  setup +(\S+)  hold +(" + NUMBER + r")  (ok|MISS.*)$", line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        rows += 1
        if match.group(1) != "-":
            setup = min(setup, float(match.group(1))) if setup is not None else float(match.group(1))
        hold = min(hold, float(match.group(2))) if hold is not None else float(match.group(2))
    if rows == 0 or not summary:
        fail(f"{path}: no boundary rows or no summary line")
    return setup, hold


def signoff_report(path):
    try:
        report = json.loads(read_text(path))
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        power = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
        verdict = report["verdict"]
    except (KeyError, StopIteration, ValueError) as error:
        fail(f"{path}: no IR drop, power or verdict ({error})")
    drops = {}
    for rail in ("VDD", "VSS"):
        match = re.match(r"(" + NUMBER + r") % \(at most (" + NUMBER + r")\), (" + NUMBER + r") mV", items.get(f"drop/{rail}", ""))
        if not match:
            fail(f"{path}: no drop for {rail}")
        drops[rail] = (float(match.group(1)), float(match.group(2)), float(match.group(3)))
    match = re.match(r"(" + NUMBER + r") mW on the run (\S+), mode (\w+), corner (\w+)", power)
    if not match or match.group(4) not in SUPPLY_V:
        fail(f"{path}: unparsed power item: {power}")
    return verdict, drops, (float(match.group(1)), match.group(2), match.group(4))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--output", default="doc/handoff_figures.rst")
    arguments = parser.parse_args()
    build = arguments.build
    sources = []

    # CLOCK
    clocks = {}
    for corner in CORNERS:
        path = f"{build}/flat/clock_{corner}.rpt"
        sources.append(path)
        clocks[corner] = read_report(path)
    lines = ["Clock", "~~~~~", ""]
    rows = [["Arrival spread among the five H-tree taps", "10"] + [f"{clocks[corner][1]:.1f}" for corner in CORNERS]]
    for clock in ("core_clk", "cfg_clk"):
        rows.append([f"Skew of ``{clock}``", "100"] + [f"{clocks[corner][0][clock]['skew']:.1f}" for corner in CORNERS])
        rows.append([f"Insertion delay of ``{clock}``", "600"]
                    + [f"{clocks[corner][0][clock]['insertion']:.1f}" for corner in CORNERS])
    lines += list_table(["Figure", "Limit (ps)", "SS (ps)", "FF (ps)"], rows)

    # SLICE BOUNDARY
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            path = f"{build}/flat/flat_{mode}_{corner}.rpt"
            sources.append(path)
            worst[mode, corner] = flat_report(path)
    rows = []
    for mode in MODES:
        setup = worst[mode, "ss"][0]
        if setup is None:
            fail(f"flat_{mode}_ss.rpt: no setup slack on any boundary row")
        rows.append([f"``{mode}``", f"{setup:.1f}", f"{worst[mode, 'ss'][1]:.1f}", f"{worst[mode, 'ff'][1]:.1f}"])
    lines += ["", "Slice boundary", "~~~~~~~~~~~~~~", "",
              "Worst flat slack through any slice port of the four placed slices."
              " Setup is checked at SS, hold at SS and FF.", ""]
    lines += list_table(["Mode", "Setup, SS (ps)", "Hold, SS (ps)", "Hold, FF (ps)"], rows)

    # HOLD BUFFERS
    shares = {}
    for level in LEVELS:
        path = f"{build}/checks/logs/hold_share_{level}.log"
        sources.append(path)
        shares[level] = hold_share(path)
    slice_share, slice_hold, slice_cells = shares["rob_slice"]
    top_share, top_hold, top_cells = shares["rob_top"]
    share = 100.0 * (4 * slice_hold + top_hold) / (4 * slice_cells + top_cells)
    lines += ["", "Hold buffers", "~~~~~~~~~~~~", ""]
    lines += list_table(["Level", "Share of cell area without spare cells (limit under 10%)"],
                        [["``rob_slice``, each", f"{slice_share:.2f}%"],
                         ["``rob_top``, its own cells", f"{top_share:.2f}%"],
                         ["Whole design, four slices and the top", f"{share:.2f}%"]])

    # POWER AND IR DROP
    rows = []
    power = {}
    for level in LEVELS:
        path = f"{build}/signoff/{level}/report.json"
        sources.append(path)
        verdict, drops, power[level] = signoff_report(path)
        if verdict != "PASS":
            fail(f"{path}: sign-off verdict {verdict}")
        rows.append([f"``{level}``" + (", slices included" if level == "rob_top" else "")]
                    + [f"{drops[rail][0]:.2f}% ({drops[rail][2]:.1f} mV) of {drops[rail][1]:.1f}%" for rail in ("VDD", "VSS")])
    lines += ["", "Static IR drop, estimate", "~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    lines += list_table(["Level", "VDD", "VSS"], rows)
    total_mw, workload, corner = power["rob_top"]
    lines += ["", f"The block draws {total_mw:.1f} mW, or {total_mw / SUPPLY_V[corner]:.0f} mA at"
              f" {SUPPLY_V[corner]:.2f} V, on the sustained workload ({workload}) at {corner}, slices and macros"
              " included. Each slice draws "
              f"{power['rob_slice'][0]:.1f} mW of it."]
    write_generated(arguments.output, "scripts/handoff_figures.py", sources, lines)


if __name__ == "__main__":
    run("handoff_figures", main)
