"""Power of a sign-off run by group: the clock network, the macros and slices, the other
logic, and leakage, from the per-instance power and the clock groups that the sign-off
command writes in its power folder."""
import argparse
import csv
import json
import os
import sys


def fail(message):
    print("POWER FAIL: " + message)
    sys.exit(1)


def macro_power(cell, macro_mw):
    for name, value in macro_mw.items():
        if name == "*" or cell == name:
            return value
    fail("no power given for the macro %s" % cell)


def groups(folder, slice_mw, macro_mw):
    instances = os.path.join(folder, "instances.tsv")
    clocks = os.path.join(folder, "clocks.log")
    for path in (instances, clocks):
        if not os.path.exists(path):
            fail("no file %s" % path)
    clock_cells = set()
    for line in open(clocks):
        if line.startswith("GROUP clock "):
            clock_cells.add(line.split(None, 2)[2].strip())
    if not clock_cells:
        fail("no clock group in %s" % clocks)
    totals = {"clock": 0.0, "macros": 0.0, "logic": 0.0}
    leakage = 0.0
    slices = 0
    rows = 0
    with open(instances) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            try:
                total = float(row["total_w"]) * 1e3
                leak = float(row["leakage_w"]) * 1e3
            except (KeyError, TypeError, ValueError):
                fail("unreadable line in %s: %s" % (instances, row))
            rows += 1
            if row["cell"] == "rob_slice":
                if slice_mw is None:
                    fail("a slice in %s, but no slice report" % instances)
                slices += 1
                continue
            leakage += leak
            if row["instance"] in clock_cells:
                totals["clock"] += total - leak
            elif row["cell"].startswith("fake"):
                totals["macros"] += total - leak + macro_power(row["cell"], macro_mw)
            else:
                totals["logic"] += total - leak
    if rows == 0:
        fail("no instance in %s" % instances)
    totals["slices"] = slices * (slice_mw or 0.0)
    totals["leakage"] = leakage
    return totals, slices


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the power folder of a sign-off run")
    parser.add_argument("--slice-report", help="report.json of the slice's sign-off run, for a level that holds slices")
    parser.add_argument("--macro-mw", nargs="+", required=True,
                        help="power that the limits add to each macro: MW for every macro, or CELL=MW for each")
    parser.add_argument("--limit-mw", type=float, required=True, help="the most that the whole design may take")
    arguments = parser.parse_args()
    macro_mw = {}
    for entry in arguments.macro_mw:
        name, _, value = entry.rpartition("=")
        try:
            macro_mw[name or "*"] = float(value)
        except ValueError:
            fail("unreadable macro power %s" % entry)
    slice_mw = None
    if arguments.slice_report:
        try:
            slice_mw = float(json.load(open(arguments.slice_report))["figures"]["power_mw"])
        except (OSError, KeyError, TypeError, ValueError) as error:
            fail("no slice power in %s (%s)" % (arguments.slice_report, error))
    totals, slices = groups(arguments.folder, slice_mw, macro_mw)
    whole = sum(totals.values())
    for name in ("logic", "clock", "macros", "leakage", "slices"):
        print("%-8s %9.3f mW" % (name, totals[name]))
    summary = "total %.3f mW (limit %.3f): logic %.3f, clock %.3f, macros %.3f, leakage %.3f, %d slices %.3f" % (
        whole, arguments.limit_mw, totals["logic"], totals["clock"], totals["macros"], totals["leakage"], slices, totals["slices"])
    if whole > arguments.limit_mw:
        print("POWER FAIL " + summary)
        sys.exit(1)
    print("POWER PASS " + summary)


if __name__ == "__main__":
    main()
