#!/usr/bin/env python3
"""Router's endpoint slacks against sign-off's, per mode and side."""

import argparse
import os
import statistics
import sys

CLASSES = ["input->register", "register->register", "register->output", "others"]
SIDES = [("max", "setup", "slow", "SS"), ("min", "hold", "fast", "FF")]


class ParseError(Exception):
    pass


def number(text, path, line_number, what):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{path} line {line_number}: {what} is {text!r}, not a number")


# Sign-off's facts table: slack rows in ns, the worst per side, and an end row
def read_signoff(path):
    slacks = {}
    worst = {}
    ended = False
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise ParseError(f"{path} line {line_number}: slack row has {len(fields)} fields or a bad side")
                side, role, end, start = fields[1], fields[2], fields[5], fields[6]
                slack = number(fields[4], path, line_number, "slack") * 1000.0
                key = (side, end)
                if key not in slacks or slack < slacks[key][0]:
                    slacks[key] = (slack, start, role, fields[3] == "1")
            elif fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise ParseError(f"{path} line {line_number}: worst row does not parse")
                worst[fields[1]] = number(fields[2], path, line_number, "worst slack") * 1000.0
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise ParseError(f"{path}: no end row, the table is incomplete")
    return slacks, worst


# The router's table from scripts/timer_correlation.tcl, in ps
def read_router(path):
    slacks = {}
    worst = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "side\tcorner\tendpoint\tstartpoint\tslack_ps":
            raise ParseError(f"{path} line 1: unexpected header {header!r}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 4 and fields[2] in ("max", "min"):
                worst[fields[2]] = number(fields[3], path, line_number, "worst slack")
            elif len(fields) == 5 and fields[0] in ("max", "min"):
                slacks[(fields[0], fields[2])] = (number(fields[4], path, line_number, "slack"), fields[3])
            else:
                raise ParseError(f"{path} line {line_number}: row does not parse")
    for side in ("max", "min"):
        if side not in worst:
            raise ParseError(f"{path}: no worst {side} row, the table is incomplete")
    return slacks, worst


def is_port(name):
    return "/" not in name


def path_class(role, start, end_is_port):
    if role not in ("setup", "hold", "output setup", "output hold"):
        return "others"
    if is_port(start) and not end_is_port:
        return "input->register"
    if not is_port(start) and not end_is_port:
        return "register->register"
    if not is_port(start) and end_is_port:
        return "register->output"
    return "others"


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def compare(label, mode, router, signoff_by_corner, worst_count):
    router_slacks, router_worst = router
    print(f"== {label}, {mode}")
    for side, check, corner, signoff_corner in SIDES:
        signoff_slacks, signoff_worst = signoff_by_corner[signoff_corner]
        rows = {name: [] for name in CLASSES}
        only_router = only_signoff = 0
        for (row_side, end), (slack, start) in router_slacks.items():
            if row_side != side:
                continue
            if (side, end) not in signoff_slacks:
                only_router += 1
                continue
            reference, reference_start, role, end_is_port = signoff_slacks[(side, end)]
            rows[path_class(role, reference_start, end_is_port)].append(
                (slack - reference, end, start, reference_start, slack, reference))
        for (row_side, end) in signoff_slacks:
            if row_side == side and (side, end) not in router_slacks:
                only_signoff += 1

        print(f"{check} ({corner} against {signoff_corner}), router minus sign-off in ps")
        print(f"  {'class':20s} {'endpoints':>9s} {'min':>8s} {'5%':>8s} {'median':>8s} {'95%':>8s} {'max':>8s}"
              f" {'>1 ps':>6s} {'>3 ps':>6s}")
        everything = []
        for name in CLASSES:
            values = [row[0] for row in rows[name]]
            everything.extend(rows[name])
            if not values:
                print(f"  {name:20s} {0:9d}")
                continue
            print(f"  {name:20s} {len(values):9d} {min(values):+8.2f} {quantile(values, 0.05):+8.2f}"
                  f" {statistics.median(values):+8.2f} {quantile(values, 0.95):+8.2f} {max(values):+8.2f}"
                  f" {sum(abs(v) > 1 for v in values):6d} {sum(abs(v) > 3 for v in values):6d}")
        values = [row[0] for row in everything]
        if not values:
            raise ParseError(f"{label}, {mode}: no {check} endpoint in both tables")
        print(f"  {'all':20s} {len(values):9d} {min(values):+8.2f} {quantile(values, 0.05):+8.2f}"
              f" {statistics.median(values):+8.2f} {quantile(values, 0.95):+8.2f} {max(values):+8.2f}"
              f" {sum(abs(v) > 1 for v in values):6d} {sum(abs(v) > 3 for v in values):6d}")
        print(f"  endpoints in one table only: router {only_router}, sign-off {only_signoff}")
        print(f"  worst slack: router {router_worst[side]:.2f} ps, sign-off {signoff_worst[side]:.2f} ps")
        print(f"  endpoints that differ most (difference, router, sign-off, endpoint, startpoint)")
        for row in sorted(everything, key=lambda row: -abs(row[0]))[:worst_count]:
            start = row[2] if row[2] == row[3] else f"{row[2]} (sign-off: {row[3]})"
            print(f"    {row[0]:+8.2f} {row[4]:9.2f} {row[5]:9.2f}  {row[1]}  {start}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--router", required=True, action="append",
                        help="LABEL=FOLDER of the router's MODE.tsv tables; may be repeated")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()

    try:
        signoff = {}
        for mode in arguments.modes.split():
            signoff[mode] = {corner: read_signoff(os.path.join(arguments.signoff, mode, corner, "sta.tsv"))
                             for corner in ("SS", "FF")}
        for item in arguments.router:
            label, _, folder = item.partition("=")
            for mode in arguments.modes.split():
                compare(label, mode, read_router(os.path.join(folder, f"{mode}.tsv")), signoff[mode],
                        arguments.worst)
    except (ParseError, OSError) as error:
        print(f"timer correlation: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
