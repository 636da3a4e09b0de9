"""Hold-buffer census: the timing sessions of scripts/hold_census.tcl and sign-off's power table."""


import fnmatch
import math
import os
import statistics
import sys

MODES = ("func", "shift")
# The lines of the census, in order. A buffer whose endpoints all fall in one class counts in
# that class; one that serves several classes counts under SEVERAL, and one whose endpoints are
# all unclassified, or that serves no endpoint, under UNCLASSIFIED.
CLASSES = ("scan", "sram", "header", "functional", "test", "reg_clk", "port")
SEVERAL = "several classes"
UNCLASSIFIED = "unclassified"
LINES = CLASSES + (SEVERAL, UNCLASSIFIED)
ENDPOINT_CLASSES = CLASSES + (UNCLASSIFIED,)

# Cells that serve hold, by instance name, as scripts/hold_census.tcl finds them. Among the
# hold* instances the kit's HB* cells count as delay cells.
HOLD_CELLS = (("hold*", "hold buffers"), ("fork_buffer_*", "fork buffers"))
HOLD_PATTERNS = tuple(pattern for pattern, _ in HOLD_CELLS)
DELAY_CELL = "HB*"
KINDS = ("hold buffers", "delay cells", "fork buffers")

# Power groups, as the timing session assigns them from the database
POWER_GROUPS = (
    ("clock", "clock tree (clock buffers and inverters, clock gates)"),
    ("register", "registers (flops, synchronizers)"),
    ("hold", f"hold buffers, delay cells and fork buffers ({', '.join(HOLD_PATTERNS)})"),
    ("other", "other combinational"),
    ("sram", "SRAM macros (estimates from the specification)"),
    ("physical", "fill, decap and tap cells (no logic)"),
)
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_TOLERANCE = 0.001  # the groups must add up to the table's total within 0.1 %

ENDPOINT_COLUMNS = (
    "endpoint", "class", "capture_clock", "timed", "paths", "slack_ps", "slack_without_buffers_ps", "skew_ps",
    "slack_without_buffers_zero_skew_ps", "buffer_delay_removed_ps", "hold_buffers_on_paths", "startpoint",
    "launch_clock_ps", "capture_clock_ps", "crpr_ps")
BUFFER_COLUMNS = ("buffer", "cell", "area_um2", "endpoints")
INSTANCE_COLUMNS = ("instance", "cell", "group", "area_um2")
SESSION_COLUMNS = ("key", "value")

METHOD = """\
Each cell that serves hold (an instance named PATTERNS: hold buffers, delay cells of the
kit's HB* family, and fork buffers) serves the timing endpoints that its output reaches
through wires, further buffers and logic. The census calls all of them buffers. Endpoints are
classed, first match wins: sram (any pin of a fakeram* macro), reg_clk (capture clock reg_clk),
scan (SI of an SDFH* flop), test (SE of an SDFH* flop or ICG* clock gate), header (D of a
register that the header input ports hdr_valid, hdr_window*, hdr_desc* reach), functional (D of
any other core_clk register), port (an output port with an output delay).

Each mode is timed in its own session at FF (the kit's LVT, RVT and SLVT Liberty files and the
two SRAM views) on wires extracted from the database with the level's rules, with propagated
clocks and on-chip variation. Slacks are hold slacks in ps after the SDC's 10 ps uncertainty.

Slack without buffers: over the endpoint's worst hold paths (PATHS of them, each through other
pins), each path's slack less the delay of the stages of those cells on it (arrival at the
cell's output minus arrival at its input), the worst of these. Wires and loads are kept as they are.
Skew: capture clock arrival at the endpoint's register (late) minus launch clock arrival at the
start register (early), less the reconvergence pessimism that the check gives back; a path from
an input port launches at the pin its input delay refers to. Slack at zero skew: slack without
buffers plus skew, the worst over the paths.

An endpoint needs delay if its slack without buffers at zero skew stays under the floor of
+FLOOR ps; otherwise it is recoverable ("as is" where it reaches the floor without its buffers
and without any change of skew). A buffer is free in a mode when every endpoint it serves is
recoverable or has no hold check in that mode, "as is" when none of them needs skew removed.
Endpoint counts of the lines overlap where buffers of different lines serve the same endpoint;
the total line counts each endpoint once."""


class CensusError(Exception):
    pass


def fail(message):
    raise CensusError(message)


def read_table(path, columns, exact=True):
    """Rows of a tab-separated table as dicts; fails on a missing file, header or field."""
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        fail(f"{path}: empty, no header line")
    header = lines[0].split("\t")
    if exact and tuple(header) != tuple(columns):
        fail(f"{path}: header {header} is not {list(columns)}")
    missing = [column for column in columns if column not in header]
    if missing or len(set(header)) != len(header):
        fail(f"{path}: header {header} lacks {missing} or repeats a column")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}: {line[:120]!r}")
        rows.append((number, dict(zip(header, fields))))
    return rows


def number(path, line, row, column, empty_ok=False):
    text = row[column]
    if text == "" and empty_ok:
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{path} line {line}: {column} is {text!r}, not a number")
    if not math.isfinite(value):
        fail(f"{path} line {line}: {column} is {text!r}, not a finite number")
    return value


def read_session(out_dir, mode):
    folder = os.path.join(out_dir, mode)
    facts = {}
    path = os.path.join(folder, "session.tsv")
    for _, row in read_table(path, SESSION_COLUMNS):
        facts[row["key"]] = row["value"]
    for key in ("mode", "hold_buffers", "endpoints", "timed_endpoints", "hold_floor_ps", "paths_per_endpoint",
                "worst_hold_ps", "worst_hold_endpoint"):
        if key not in facts:
            fail(f"{path}: no {key}")
    if facts["mode"] != mode:
        fail(f"{path}: mode {facts['mode']}, expected {mode}")
    if tuple(facts.get("hold_cell_patterns", "").split()) != HOLD_PATTERNS:
        fail(f"{path}: the session took hold cells as {facts.get('hold_cell_patterns', 'nothing')!r}, "
             f"not {' '.join(HOLD_PATTERNS)}")

    path = os.path.join(folder, "endpoints.tsv")
    endpoints = {}
    for line, row in read_table(path, ENDPOINT_COLUMNS):
        name = row["endpoint"]
        if name in endpoints:
            fail(f"{path} line {line}: endpoint {name} listed twice")
        if row["class"] not in ENDPOINT_CLASSES:
            fail(f"{path} line {line}: class {row['class']!r} is none of {ENDPOINT_CLASSES}")
        if row["timed"] not in ("0", "1"):
            fail(f"{path} line {line}: timed is {row['timed']!r}")
        record = {"class": row["class"], "timed": row["timed"] == "1"}
        for column in ("slack_ps", "slack_without_buffers_ps", "skew_ps", "slack_without_buffers_zero_skew_ps"):
            record[column] = number(path, line, row, column, empty_ok=not record["timed"])
        endpoints[name] = record

    path = os.path.join(folder, "buffers.tsv")
    buffers = {}
    for line, row in read_table(path, BUFFER_COLUMNS):
        name = row["buffer"]
        if name in buffers or kind(name, row["cell"]) is None:
            fail(f"{path} line {line}: {name!r} is listed twice or serves no hold")
        served = row["endpoints"].split()
        for end in served:
            if end not in endpoints:
                fail(f"{path} line {line}: endpoint {end} of {name} is not in endpoints.tsv")
        buffers[name] = {"cell": row["cell"], "kind": kind(name, row["cell"]),
                         "area": number(path, line, row, "area_um2"), "endpoints": served}
    served = {end for buffer in buffers.values() for end in buffer["endpoints"]}
    if served != set(endpoints):
        fail(f"{folder}: {len(set(endpoints) - served)} endpoints in endpoints.tsv are served by no buffer")
    if len(buffers) != int(facts["hold_buffers"]) or len(endpoints) != int(facts["endpoints"]):
        fail(f"{folder}: {len(buffers)} buffers and {len(endpoints)} endpoints in the tables, "
             f"{facts['hold_buffers']} and {facts['endpoints']} in session.tsv")
    if sum(record["timed"] for record in endpoints.values()) != int(facts["timed_endpoints"]):
        fail(f"{folder}: timed endpoints do not match session.tsv")

    path = os.path.join(folder, "instances.tsv")
    instances = {}
    groups = {group for group, _ in POWER_GROUPS}
    for line, row in read_table(path, INSTANCE_COLUMNS):
        if row["group"] not in groups:
            fail(f"{path} line {line}: group {row['group']!r} is none of {sorted(groups)}")
        if row["instance"] in instances:
            fail(f"{path} line {line}: instance {row['instance']} listed twice")
        instances[row["instance"]] = (row["group"], number(path, line, row, "area_um2"))
    return {"facts": facts, "endpoints": endpoints, "buffers": buffers, "instances": instances}


def kind(name, cell):
    """Hold buffer, delay cell or fork buffer, by instance name and cell; None for any other instance."""
    for pattern, label in HOLD_CELLS:
        if fnmatch.fnmatchcase(name, pattern):
            if label == "hold buffers" and fnmatch.fnmatchcase(cell, DELAY_CELL):
                return "delay cells"
            return label
    return None


def buffer_line(classes):
    """The census line of a buffer from the classes of the endpoints it serves."""
    known = classes - {UNCLASSIFIED}
    if not known:
        return UNCLASSIFIED
    if len(classes) == 1:
        return next(iter(classes))
    return SEVERAL


def endpoint_verdict(record, floor):
    if not record["timed"]:
        return "not timed"
    if record["slack_without_buffers_ps"] >= floor:
        return "recoverable as is"
    if record["slack_without_buffers_zero_skew_ps"] >= floor:
        return "recoverable with skew removed"
    return "needs delay"


def census(session):
    """Per buffer its line and verdict, and per line the sums; checks that the lines add up."""
    floor = float(session["facts"]["hold_floor_ps"])
    endpoints = session["endpoints"]
    for record in endpoints.values():
        record["verdict"] = endpoint_verdict(record, floor)
    buffers = session["buffers"]
    for buffer in buffers.values():
        classes = {endpoints[end]["class"] for end in buffer["endpoints"]}
        buffer["classes"] = classes
        buffer["line"] = buffer_line(classes)
        mix = {}
        for end in buffer["endpoints"]:
            mix[endpoints[end]["class"]] = mix.get(endpoints[end]["class"], 0) + 1
        buffer["mix"] = ",".join(f"{name}:{mix[name]}" for name in ENDPOINT_CLASSES if name in mix)
        verdicts = {endpoints[end]["verdict"] for end in buffer["endpoints"]}
        buffer["free"] = bool(buffer["endpoints"]) and "needs delay" not in verdicts
        buffer["free_as_is"] = bool(buffer["endpoints"]) and verdicts <= {"recoverable as is", "not timed"}
    lines = {}
    for name in LINES + ("total",):
        members = [buffer for buffer in buffers.values() if name in ("total", buffer["line"])]
        served = sorted({end for buffer in members for end in buffer["endpoints"]})
        lines[name] = summarize(members, [endpoints[end] for end in served])
    if sum(lines[name]["buffers"] for name in LINES) != len(buffers) or lines["total"]["buffers"] != len(buffers):
        fail(f"{session['facts']['mode']}: the census lines hold "
             f"{sum(lines[name]['buffers'] for name in LINES)} buffers, {len(buffers)} were found")
    mixes = {}
    for buffer in buffers.values():
        if buffer["line"] == SEVERAL:
            key = "+".join(name for name in ENDPOINT_CLASSES if name in buffer["classes"])
            mixes[key] = mixes.get(key, 0) + 1
    return lines, mixes


def summarize(members, records):
    timed = [record for record in records if record["timed"]]
    slacks = [record["slack_ps"] for record in timed]
    skews = [record["skew_ps"] for record in timed]
    verdicts = [record["verdict"] for record in records]
    cells = {}
    for buffer in members:
        cells[buffer["cell"]] = cells.get(buffer["cell"], 0) + 1
    return {
        "buffers": len(members),
        "kinds": {name: sum(buffer["kind"] == name for buffer in members) for name in KINDS},
        "cells": cells,
        "area": sum(buffer["area"] for buffer in members),
        "free": sum(buffer["free"] for buffer in members),
        "free_as_is": sum(buffer["free_as_is"] for buffer in members),
        "endpoints": len(records),
        "not_timed": verdicts.count("not timed"),
        "worst": min(slacks) if slacks else None,
        "median": statistics.median(slacks) if slacks else None,
        "worst_without": min((record["slack_without_buffers_ps"] for record in timed), default=None),
        "worst_zero_skew": min((record["slack_without_buffers_zero_skew_ps"] for record in timed), default=None),
        "skew": (min(skews), max(skews)) if skews else None,
        "needs_delay": verdicts.count("needs delay"),
        "as_is": verdicts.count("recoverable as is"),
        "recoverable": verdicts.count("recoverable as is") + verdicts.count("recoverable with skew removed"),
    }


def read_power(path, instances):
    """Power by group from sign-off's per-instance table, joined with the database's groups."""
    rows = read_table(path, POWER_COLUMNS, exact=False)
    if not rows:
        fail(f"{path}: no instance lines")
    groups = {group: {"count": 0, "area": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
              for group, _ in POWER_GROUPS}
    seen = set()
    table_total = 0.0
    for line, row in rows:
        name = row["instance"]
        if not name or not row["cell"]:
            fail(f"{path} line {line}: empty instance or cell")
        if name in seen:
            fail(f"{path} line {line}: instance {name} listed twice")
        seen.add(name)
        values = {column: number(path, line, row, column) for column in POWER_COLUMNS[2:]}
        if min(values.values()) < 0:
            fail(f"{path} line {line}: negative power")
        parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
        if abs(parts - values["total_w"]) > 1e-6 * max(abs(values["total_w"]), 1e-12):
            fail(f"{path} line {line}: internal, switching and leakage add up to {parts}, "
                 f"not to total {values['total_w']}")
        if name not in instances:
            fail(f"{path} line {line}: instance {name} is not in the database")
        group, area = instances[name]
        record = groups[group]
        record["count"] += 1
        record["area"] += area
        record["internal"] += values["internal_w"]
        record["switching"] += values["switching_w"]
        record["leakage"] += values["leakage_w"]
        record["total"] += values["total_w"]
        table_total += values["total_w"]
    missing = set(instances) - seen
    if missing:
        fail(f"{path}: {len(missing)} instances of the database have no power line, such as {sorted(missing)[:3]}")
    group_total = sum(record["total"] for record in groups.values())
    parts_total = sum(record["internal"] + record["switching"] + record["leakage"] for record in groups.values())
    for label, value in (("groups", group_total), ("dynamic and leakage", parts_total)):
        if table_total <= 0 or abs(value - table_total) > POWER_TOLERANCE * table_total:
            fail(f"{path}: the {label} add up to {value} W, the table to {table_total} W")
    return groups, table_total


def fmt(value, digits=1):
    return "n/a" if value is None else f"{value:.{digits}f}"


def rst_table(header, rows):
    """An RST simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def mode_table(lines):
    header = ("class", "buffers", *KINDS, "area um2", "endpoints", "not timed", "worst", "median",
              "worst w/o buf", "worst w/o buf, 0 skew", "skew range", "need delay @0 skew", "recoverable (as is)",
              "buffers free (as is)")
    rows = []
    for name in LINES + ("total",):
        line = lines[name]
        skew = "n/a" if line["skew"] is None else f"{line['skew'][0]:.1f} .. {line['skew'][1]:.1f}"
        kinds = [line["kinds"][kind_name] for kind_name in KINDS]
        rows.append((name, line["buffers"], *kinds, fmt(line["area"], 2), line["endpoints"], line["not_timed"],
                     fmt(line["worst"]), fmt(line["median"]), fmt(line["worst_without"]),
                     fmt(line["worst_zero_skew"]), skew, line["needs_delay"],
                     f"{line['recoverable']} ({line['as_is']})", f"{line['free']} ({line['free_as_is']})"))
    return rst_table(header, rows)


def write_buffers(path, session):
    endpoints = session["endpoints"]
    with open(path + ".partial", "w", encoding="utf-8") as handle:
        handle.write("\t".join(("buffer", "cell", "area_um2", "line", "class_mix", "endpoints", "timed_endpoints",
                                "worst_slack_ps", "worst_slack_without_buffers_ps",
                                "worst_slack_without_buffers_zero_skew_ps", "needs_delay_endpoints", "free",
                                "free_as_is")) + "\n")
        for name in sorted(session["buffers"], key=lambda text: (len(text), text)):
            buffer = session["buffers"][name]
            timed = [endpoints[end] for end in buffer["endpoints"] if endpoints[end]["timed"]]

            def worst(column):
                return fmt(min((record[column] for record in timed), default=None), 3)
            handle.write("\t".join((
                name, buffer["cell"], f"{buffer['area']:.6f}", buffer["line"], buffer["mix"],
                str(len(buffer["endpoints"])), str(len(timed)), worst("slack_ps"), worst("slack_without_buffers_ps"),
                worst("slack_without_buffers_zero_skew_ps"),
                str(sum(endpoints[end]["verdict"] == "needs delay" for end in buffer["endpoints"])),
                "1" if buffer["free"] else "0", "1" if buffer["free_as_is"] else "0")) + "\n")
    os.replace(path + ".partial", path)


def mode_section(mode, session):
    """The census of one mode as RST lines; checks on the way that its lines add up."""
    lines, mixes = census(session)
    total = lines["total"]
    facts = session["facts"]
    cells = ", ".join(f"{count} {cell}" for cell, count in sorted(total["cells"].items()))
    kinds = ", ".join(f"{total['kinds'][name]} {name}" for name in KINDS)
    title = f"Mode {mode}"
    text = [title, "-" * len(title), ""]
    text += [f"{total['buffers']} buffers ({kinds}; {total['area']:.2f} um2) serve {total['endpoints']} "
             f"endpoints, {total['endpoints'] - total['not_timed']} of them with a hold check in {mode}. "
             f"Cells: {cells}. "
             f"Worst hold of the whole design in {mode}: {float(facts['worst_hold_ps']):.2f} ps "
             f"at ``{facts['worst_hold_endpoint']}``. Slacks and skews in ps.", ""]
    text += [mode_table(lines), ""]
    if mixes:
        listed = ", ".join(f"{key} {count}" for key, count in sorted(mixes.items()))
        text += [f"Several classes: {listed}.", ""]
    if "endpoints_changed_with_more_paths" in facts:
        text += [f"With {facts.get('check_paths_per_endpoint')} paths per endpoint instead of "
                 f"{facts['paths_per_endpoint']}, {facts['endpoints_changed_with_more_paths']} "
                 f"endpoints move by more than 0.05 ps and "
                 f"{facts.get('verdicts_changed_with_more_paths', '?')} change their verdict.", ""]
    print(f"{mode}: {total['buffers']} buffers = " + " + ".join(f"{lines[name]['buffers']} {name}" for name in LINES))
    return text


def power_section(groups, table_total):
    title = "Power on the workload at TT, and area"
    text = [title, "-" * len(title), ""]
    rows = []
    for group, label in POWER_GROUPS:
        record = groups[group]
        rows.append((label, record["count"], fmt(record["area"], 2),
                     fmt(1e6 * (record["internal"] + record["switching"])), fmt(1e6 * record["leakage"], 2),
                     fmt(1e6 * record["total"]), fmt(100 * record["total"] / table_total)))
    leakage = sum(record["leakage"] for record in groups.values())
    rows.append(("leakage, all groups", "", "", "", fmt(1e6 * leakage, 2), fmt(1e6 * leakage),
                 fmt(100 * leakage / table_total)))
    group_total = sum(record["total"] for record in groups.values())
    rows.append(("total of the groups", sum(record["count"] for record in groups.values()),
                 fmt(sum(record["area"] for record in groups.values()), 2),
                 fmt(1e6 * sum(record["internal"] + record["switching"] for record in groups.values())),
                 fmt(1e6 * leakage, 2), fmt(1e6 * group_total), fmt(100 * group_total / table_total)))
    text += [rst_table(("group", "instances", "area um2", "dynamic uW", "leakage uW", "total uW", "share %"), rows), ""]
    cell_area = sum(groups[group]["area"] for group in ("clock", "register", "hold", "other"))
    text += [f"Standard-cell logic area {cell_area:.2f} um2, of which hold buffers, delay cells and fork "
             f"buffers {groups['hold']['area']:.2f} um2 ({100 * groups['hold']['area'] / cell_area:.1f} %). "
             f"The groups add up to {1e6 * group_total:.1f} uW, the table to {1e6 * table_total:.1f} uW. "
             "The leakage line is the sum of the groups' leakage, which their totals already hold; "
             "dynamic is internal plus switching power.", ""]
    return text


def main():
    out_dir = os.environ.get("LRE_OUT", "")
    if not out_dir:
        fail("LRE_OUT, the census folder, is not set")
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    power_path = os.environ.get("LRE_POWER") or os.path.join(project, "build/signoff/lre/power/instances.tsv")
    outputs = [os.path.join(out_dir, name) for name in [f"buffers_{mode}.tsv" for mode in MODES] + ["census.rst"]]
    # The census of an earlier run goes first, so that it cannot pass for this run's
    for path in outputs:
        for old in (path, path + ".partial"):
            if os.path.exists(old):
                os.remove(old)

    sessions = {mode: read_session(out_dir, mode) for mode in MODES}
    first, second = (sessions[mode] for mode in MODES)
    if set(first["buffers"]) != set(second["buffers"]):
        fail("the sessions found different hold buffers")
    if first["instances"] != second["instances"]:
        fail("the sessions put the instances in different power groups")
    groups, table_total = read_power(power_path, first["instances"])

    facts = first["facts"]
    text = ["Hold-buffer census", "==================", ""]
    text += [f"Database ``{facts.get('database', '?')}``, extraction rules ``{facts.get('rules', '?')}``, "
             f"constraints ``{facts.get('sdc', '?')}``, power ``{os.path.abspath(power_path)}``.", ""]
    method = METHOD.replace("PATHS", facts["paths_per_endpoint"]).replace("FLOOR", facts["hold_floor_ps"])
    text += [method.replace("PATTERNS", " or ".join(HOLD_PATTERNS)), ""]
    for mode in MODES:
        text += mode_section(mode, sessions[mode])
    for key, label in (("free", "Buffers free in both modes"),
                       ("free_as_is", "Of them free as is, with no skew moved")):
        both = [name for name in first["buffers"] if first["buffers"][name][key] and second["buffers"][name][key]]
        area = sum(first["buffers"][name]["area"] for name in both)
        text += [f"{label}: {len(both)} of {len(first['buffers'])} ({area:.2f} um2).", ""]
    text += power_section(groups, table_total)

    # Every check passed: the tables and the census are written
    for mode in MODES:
        write_buffers(os.path.join(out_dir, f"buffers_{mode}.tsv"), sessions[mode])
    path = os.path.join(out_dir, "census.rst")
    with open(path + ".partial", "w", encoding="utf-8") as handle:
        handle.write("\n".join(text).rstrip("\n") + "\n")
    os.replace(path + ".partial", path)
    print(f"wrote {path}")


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"hold_census: error: {error}", file=sys.stderr)
        sys.exit(1)
