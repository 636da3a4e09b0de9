#!/usr/bin/env python3
"""ECO targets: outline, pins, macros and start cells against the routed start, and no banned cell."""

import re
import sys

LIMIT_PCT = 25.0
FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    die, pins, cells = None, {}, {}
    section = None
    entry = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("DIEAREA"):
                die = text
            elif re.match(r"^(PINS|COMPONENTS) \d+", text):
                section = text.split()[0]
            elif text.startswith("END ") and text.split()[1] == section:
                section = None
            elif section:
                entry += " " + text
                if text.endswith(";"):
                    fields = entry.split()
                    if section == "PINS" and fields[0] == "-":
                        pins[fields[1]] = " ".join(fields[2:])
                    elif section == "COMPONENTS" and fields[0] == "-":
                        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
                        cells[fields[1]] = (fields[2], place.groups() if place else None)
                    entry = ""
    return die, pins, cells


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_frozen.py START.def ECO.def BANNED.txt")
    start_die, start_pins, start_cells = read_def(sys.argv[1])
    end_die, end_pins, end_cells = read_def(sys.argv[2])
    with open(sys.argv[3]) as stream:
        banned = set(stream.read().split())
    if not banned:
        sys.exit(f"FAIL no banned cells listed in {sys.argv[3]}")
    faults = []

    if start_die != end_die:
        faults.append(f"outline changed: {start_die} to {end_die}")
    moved_pins = [name for name in start_pins if end_pins.get(name) != start_pins[name]]
    if moved_pins or len(end_pins) != len(start_pins):
        faults.append(f"{len(moved_pins)} pins changed, first {moved_pins[:3]}")

    logic = [name for name, (master, _) in start_cells.items() if not FILL.match(master)]
    removed = [name for name in logic if name not in end_cells]
    moved = [name for name in logic if name in end_cells and end_cells[name][1] != start_cells[name][1]]
    resized = [name for name in logic if name in end_cells and end_cells[name][0] != start_cells[name][0]]
    added = [name for name, (master, _) in end_cells.items() if name not in start_cells and not FILL.match(master)]
    if removed or moved:
        faults.append(f"{len(removed)} start cells removed and {len(moved)} moved, first {(removed + moved)[:3]}")

    share = 100.0 * (len(resized) + len(added) + len(removed) + len(moved)) / len(logic)
    print(f"cells {len(logic)}, resized {len(resized)}, added {len(added)}, removed {len(removed)}, "
          f"moved {len(moved)}, changed {share:.2f} % (at most {LIMIT_PCT:g} %)")
    if share > LIMIT_PCT:
        faults.append(f"{share:.2f} % of the cells changed")
    remaining = sorted(name for name, (master, _) in end_cells.items() if master in banned)
    print(f"banned cells {len(remaining)} of {len(end_cells)} ({len(banned)} masters banned)")
    if remaining:
        faults.append(f"{len(remaining)} banned cells remain, first {remaining[:3]}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS outline, pins, macros and start cells unchanged, no banned cell")


if __name__ == "__main__":
    main()
