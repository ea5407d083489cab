#!/usr/bin/env python3
import argparse
import fnmatch
import re

from doc_tables import fail, list_table, read_text, run, write_generated

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
NUMBER = r"-?\d+(?:\.\d+)?"

# SDC READING
# The slice's constraints use a handful of commands with plain values, variables and
# one-term sums. Anything else in the port budgets stops the script rather than being
# skipped, so that a new construct cannot drop a budget from the table.


def port_patterns(text, line):
    start = text.find("[get_ports ")
    if start < 0:
        fail(f"no get_ports in: {line}")
    depth = 0
    for end in range(start, len(text)):
        depth += {"[": 1, "]": -1}.get(text[end], 0)
        if depth == 0:
            return text[start + len("[get_ports "):end].strip().strip("{}").split()
    fail(f"unbalanced brackets in: {line}")


def value_of(token, variables, line):
    if re.fullmatch(NUMBER, token):
        return float(token)
    match = re.fullmatch(r"\$(\w+)", token)
    if match:
        if match.group(1) not in variables:
            fail(f"unknown variable ${match.group(1)} in: {line}")
        return variables[match.group(1)]
    match = re.fullmatch(r"\[expr \{\$(\w+) ([+-]) (" + NUMBER + r")\}\]", token)
    if match:
        base = value_of("$" + match.group(1), variables, line)
        step = float(match.group(3))
        return base + step if match.group(2) == "+" else base - step
    fail(f"unparsed value {token!r} in: {line}")


def read_sdc(path):
    sdc = {"period": None, "uncertainty": {}, "delays": [], "constant": {}, "setup_free": [], "groups": []}
    variables = {}
    in_budgets = False
    group = None
    after_blank = True
    for line in read_text(path).splitlines():
        text = line.strip()
        if not text:
            after_blank = True
            continue
        if text.startswith("#"):
            if text == "# PORT BUDGETS":
                in_budgets = True
            elif in_budgets and after_blank:
                group = text.lstrip("# ").strip()
                sdc["groups"].append(group)
            after_blank = False
            continue
        after_blank = False
        words = text.split()
        command = words[0]
        if command == "create_clock":
            match = re.search(r"-period (" + NUMBER + ")", text)
            if not match:
                fail(f"no period in: {line}")
            sdc["period"] = float(match.group(1))
        elif command == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) (" + NUMBER + r") \[get_clocks \w+\]", text)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            sdc["uncertainty"][match.group(1)] = float(match.group(2))
        elif command == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis ([01]) (\[get_ports .*\])", text)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            for pattern in port_patterns(match.group(2), line):
                sdc["constant"][pattern] = match.group(1)
        elif not in_budgets:
            continue
        elif command == "source" or re.fullmatch(r"set outside \[at_mean_arrival \w+\]", text):
            continue
        elif command == "set" and len(words) == 3 and re.fullmatch(NUMBER, words[2]):
            variables[words[1]] = float(words[2])
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+|\[expr \{[^}]*\}\]) (\[get_ports .*\])", text)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            direction = "in" if match.group(1) == "input" else "out"
            value = value_of(match.group(3), variables, line)
            for pattern in port_patterns(match.group(4), line):
                sdc["delays"].append((group, direction, match.group(2), pattern, value))
        elif command == "set_false_path":
            match = re.fullmatch(r"set_false_path -setup -(from|to) (\[get_ports .*\])", text)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            sdc["setup_free"].extend(port_patterns(match.group(2), line))
        else:
            fail(f"unparsed line in the port budgets of {path}: {line}")
    if sdc["period"] is None or set(sdc["uncertainty"]) != {"setup", "hold"}:
        fail(f"no clock period or uncertainty in {path}")
    if not sdc["delays"]:
        fail(f"no port delays in {path}")
    return sdc


def matches(pattern, port):
    return fnmatch.fnmatchcase(port, re.sub(r"\[\*\]$", "", pattern))


def budget(sdc, port, direction, side):
    """The last matching delay wins, as in the timer."""
    found = None
    for group, row_direction, row_side, pattern, value in sdc["delays"]:
        if row_direction == direction and row_side == side and matches(pattern, port):
            found = (group, value)
    return found


def constant(sdc, port):
    for pattern, value in sdc["constant"].items():
        if matches(pattern, port):
            return value
    return None


def setup_free(sdc, port):
    return any(matches(pattern, port) for pattern in sdc["setup_free"])


# FLAT REPORTS
# Rows as scripts/flat_timing.tcl writes them. Ports without a setup check read "-" for
# the outside max and "none" for its budget. Older reports carry numbers there.
ROW = re.compile(
    r"(func|shift)\s+(ss|ff)\s+(u_slice\d)\s+(in|out)\s+(\w+)\s+(\d+) bits\s+"
    r"outside max\s+(-|" + NUMBER + r")\s*/\s*(none|" + NUMBER + r")\s+"
    r"min\s+(" + NUMBER + r")\s*/\s*(" + NUMBER + r")\s+"
    r"setup\s+(-|" + NUMBER + r")\s+hold\s+(" + NUMBER + r")\s+(ok|MISS .*)")
HEADER = re.compile(r"(func|shift) (ss|ff) (u_slice\d): mean clock arrival " + NUMBER + " ps")
SUMMARY = re.compile(r"flat (func|shift) (ss|ff): \d+ boundary rows, \d+ missed; .*")


def read_flat(path, mode, corner):
    rows = []
    slices = set()
    summary = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = ROW.fullmatch(line.strip())
        header = HEADER.fullmatch(line.strip())
        if header:
            if header.group(1, 2) != (mode, corner):
                fail(f"{path}:{number}: session {header.group(1)} {header.group(2)} in the {mode} {corner} report")
            slices.add(header.group(3))
        elif SUMMARY.fullmatch(line.strip()):
            summary = True
        elif match:
            if match.group(1, 2) != (mode, corner):
                fail(f"{path}:{number}: row of {match.group(1)} {match.group(2)} in the {mode} {corner} report")
            outside_max = match.group(7)
            rows.append({
                "mode": mode, "corner": corner, "slice": match.group(3), "direction": match.group(4),
                "port": match.group(5), "bits": int(match.group(6)),
                "outside_max": None if outside_max == "-" else float(outside_max),
                "outside_min": float(match.group(9)), "status": match.group(13)})
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if slices != set(SLICES):
        fail(f"{path}: slices {sorted(slices)}, expected {list(SLICES)}")
    if not summary:
        fail(f"{path}: no summary line, the session did not finish")
    return rows


# TABLE


def ps(value):
    return f"{value:g}"


def spread(values):
    values = sorted(set(values))
    return ps(values[0]) if len(values) == 1 else f"{ps(values[0])} to {ps(values[-1])}"


def context(row, ports, with_session):
    where = [row["slice"]]
    if with_session:
        where.append(f"{row['mode']} {row['corner'].upper()}")
    if len(ports) > 1:
        where.append(f"``{row['port']}``")
    return ", ".join(where)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--output", default="doc/slice_budgets.rst")
    arguments = parser.parse_args()

    sdc = {mode: read_sdc(f"{arguments.constraints}/rob_slice.{mode}.sdc") for mode in MODES}
    reports = {(mode, corner): f"{arguments.build}/flat/flat_{mode}_{corner}.rpt" for mode in MODES for corner in CORNERS}
    flat = [row for (mode, corner), path in reports.items() for row in read_flat(path, mode, corner)]

    # Rows of the table: the groups of the functional constraints, each direction in turn.
    order = []
    for group, direction, _, _, _ in sdc["func"]["delays"]:
        if (group, direction) not in order:
            order.append((group, direction))
    ports = {key: [] for key in order}
    for row in flat:
        found = budget(sdc["func"], row["port"], row["direction"], "max")
        if found is None:
            fail(f"flat port {row['direction']} {row['port']} is in no group of the functional constraints")
        if row["port"] not in ports[(found[0], row["direction"])]:
            ports[(found[0], row["direction"])].append(row["port"])

    def listed(name):
        patterns = [pattern for _, _, _, pattern, _ in sdc["func"]["delays"]]
        return (min(index for index, pattern in enumerate(patterns) if matches(pattern, name)), name)

    table = []
    misses = []
    for group, direction in order:
        names = sorted(ports[(group, direction)], key=listed)
        if not names:
            fail(f"no flat rows for the {direction} ports of group '{group}'")
        budgets = {}
        for mode in MODES:
            if all(constant(sdc[mode], name) is not None for name in names):
                budgets[mode] = None
                continue
            maximum, minimum, checked = [], [], []
            for name in names:
                found_max = budget(sdc[mode], name, direction, "max")
                found_min = budget(sdc[mode], name, direction, "min")
                if found_max is None or found_min is None:
                    fail(f"no {mode} budget for {direction} port {name}")
                maximum.append(found_max[1])
                minimum.append(found_min[1])
                checked.append(not setup_free(sdc[mode], name))
            if any(checked) and not all(checked):
                fail(f"group '{group}' mixes ports with and without a setup check in {mode}")
            budgets[mode] = {"max": maximum, "min": minimum, "checked": all(checked)}

        # Worst figures, against each row's own budget
        worst_max = {}
        worst_min = None
        for mode in MODES:
            if budgets[mode] is None:
                continue
            for corner in CORNERS:
                session = [row for row in flat if row["mode"] == mode and row["corner"] == corner
                           and row["direction"] == direction and row["port"] in names]
                if {row["slice"] for row in session} != set(SLICES):
                    fail(f"{reports[(mode, corner)]}: group '{group}' {direction} lacks a slice")
                for row in session:
                    limit_max = budget(sdc[mode], row["port"], direction, "max")[1]
                    limit_min = budget(sdc[mode], row["port"], direction, "min")[1]
                    margin_min = row["outside_min"] - limit_min
                    if margin_min < 0:
                        misses.append(f"{row['port']} {context(row, [], True)} outside min {ps(row['outside_min'])}")
                    if worst_min is None or margin_min < worst_min[0]:
                        worst_min = (margin_min, row)
                    if corner != "ss" or not budgets[mode]["checked"]:
                        continue
                    if row["outside_max"] is None:
                        fail(f"{reports[(mode, corner)]}: {row['slice']} {row['port']} has no outside max")
                    margin_max = limit_max - row["outside_max"]
                    if margin_max < 0:
                        misses.append(f"{row['port']} {context(row, [], True)} outside max {ps(row['outside_max'])}")
                    if mode not in worst_max or margin_max < worst_max[mode][0]:
                        worst_max[mode] = (margin_max, row)

        def budget_cell(mode, side):
            if budgets[mode] is None:
                return f"held at {constant(sdc[mode], names[0])}"
            if side == "max" and not budgets[mode]["checked"]:
                return "none (no setup check)"
            return spread(budgets[mode][side])

        def worst_max_cell(mode):
            if budgets[mode] is None:
                return "held"
            if not budgets[mode]["checked"]:
                return "not checked"
            margin, row = worst_max[mode]
            return f"{row['outside_max']:.1f} ({context(row, names, False)})"

        func = budgets["func"]
        share = ("none" if not func["checked"] else
                 spread([sdc["func"]["period"] - value - sdc["func"]["uncertainty"]["setup"] for value in func["max"]]))
        table.append([
            group, direction, ", ".join(f"``{name}``" for name in names),
            budget_cell("func", "max"), share, budget_cell("func", "min"),
            budget_cell("shift", "max"), budget_cell("shift", "min"),
            worst_max_cell("func"), worst_max_cell("shift"),
            f"{worst_min[1]['outside_min']:.1f} ({context(worst_min[1], names, True)})"])

    # Shift shares are the same for every port or stated as a range
    shift_shares = spread([sdc["shift"]["period"] - value - sdc["shift"]["uncertainty"]["setup"]
                           for _, _, side, _, value in sdc["shift"]["delays"] if side == "max"])
    func_period = ps(sdc["func"]["period"])
    lines = [
        f"Figures are in ps. The outside share is the port delay of the slice's constraints, counted from the mean "
        f"clock arrival at the slice's registers. The slice share is what is left of the {func_period} ps "
        f"functional cycle after the outside share and {ps(sdc['func']['uncertainty']['setup'])} ps of setup "
        f"uncertainty, for an input from pin to register setup and for an output from clock to pin. In shift "
        f"the cycle is {ps(sdc['shift']['period'])} ps, and the slice share is {shift_shares} ps. The minimum "
        f"delay is the least delay that the top must add outside the slice, so that the slice needs no hold "
        f"repair at its pins.",
        "",
        f"The worst figures are flat, with the parasitics of both levels, over every bit of the group and "
        f"all {len(SLICES)} placed slices. The outside max is the largest at SS, where setup is checked, and "
        f"the outside min the closest to its minimum delay at SS and FF in both modes.",
        "",
    ]
    lines += list_table(
        ["Group", "Dir", "Ports", "Outside max, func", "Slice share, func", "Min delay, func",
         "Outside max, shift", "Min delay, shift", "Worst outside max, func SS", "Worst outside max, shift SS",
         "Worst outside min"],
        table, widths=[12, 4, 16, 9, 7, 6, 7, 6, 11, 11, 11])
    lines.append("")
    sessions = len(SLICES) * len(MODES) * len(CORNERS)
    if misses:
        lines.append(f"These figures miss their budgets in the {sessions} placed contexts:")
        lines.append("")
        lines += [f"- {miss}" for miss in misses]
    else:
        lines.append(f"Every group meets its budgets in all {sessions} placed contexts "
                     f"({len(SLICES)} slices, {len(MODES)} modes, {len(CORNERS)} corners).")

    sources = [f"{arguments.constraints}/rob_slice.{{func,shift}}.sdc", f"{arguments.build}/flat/flat_{{func,shift}}_{{ss,ff}}.rpt"]
    write_generated(arguments.output, "scripts/slice_budget_table.py", sources, lines)


if __name__ == "__main__":
    run("slice_budget_table", main)
