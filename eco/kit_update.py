#!/usr/bin/env python3
"""Run-time copies of the kit files that the late kit update changes."""

import gzip
import os
import re
import sys
from pathlib import Path

SCALE = 1.1
SCALED_LAYERS = {"M2", "M3", "M4", "M5"}
BANNED = re.compile(r"^(SDFHx1|SDFLx1|XOR2\w*|XNOR2\w*)_ASAP7_75t_SL$")


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def banned_cells(lib_dir):
    names = set()
    for lib in sorted(lib_dir.glob("asap7sc7p5t_*_SLVT_SS_nldm_*.lib*")):
        for name in re.findall(r'(?m)^\s*cell\s*\(\s*"?(\w+)', read_text(lib)):
            if BANNED.match(name):
                names.add(name)
    return sorted(names)


def scale_layer_rc(text):
    count = 0

    def scaled(match):
        nonlocal count
        count += 1
        return f"{match[1]}{float(match[2]) * SCALE:.6E}"

    lines = []
    for line in text.splitlines():
        layer = re.search(r"set_layer_rc\s+-layer\s+(\S+)", line)
        if layer and layer[1] in SCALED_LAYERS:
            line = re.sub(r"(-capacitance\s+)(\S+)", scaled, line)
        lines.append(line)
    return "\n".join(lines) + "\n", count


# Rows under "Metal N OVER/UNDER/DIAGUNDER/OVERUNDER" hold distance, coupling,
# fringe and resistance. RESOVER tables hold resistance only and stay as they are.
def scale_rules(text):
    count = 0
    scaling = False
    lines = []
    for line in text.splitlines():
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
        if header:
            scaling = f"M{header[1]}" in SCALED_LAYERS and header[2] != "RESOVER"
        elif scaling:
            fields = line.split()
            if len(fields) == 4 and all(re.fullmatch(r"[-+.\deE]+", field) for field in fields):
                distance, coupling, fringe, resistance = fields
                line = f"{distance} {float(coupling) * SCALE:g} {float(fringe) * SCALE:g} {resistance}"
                count += 1
        lines.append(line)
    return "\n".join(lines) + "\n", count


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: kit_update.py OUT_DIR")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

    banned = banned_cells(platform / "lib" / "NLDM")
    if not banned:
        sys.exit("kit update: no banned cell found in the SLVT Liberty")
    (out / "dont_use.txt").write_text("\n".join(banned) + "\n")
    print(f"kit update: {len(banned)} banned cells: {' '.join(banned)}")

    layer_rc, count = scale_layer_rc((platform / "setRC.tcl").read_text())
    if count != len(SCALED_LAYERS):
        sys.exit(f"kit update: {count} layer capacitances scaled in setRC.tcl, expected {len(SCALED_LAYERS)}")
    (out / "setRC.tcl").write_text(layer_rc)
    print(f"kit update: setRC.tcl, capacitance of {count} layers times {SCALE}")

    rules, count = scale_rules((platform / "rcx_patterns.rules").read_text())
    if count == 0:
        sys.exit("kit update: no capacitance row scaled in rcx_patterns.rules")
    (out / "rcx_patterns.rules").write_text(rules)
    print(f"kit update: rcx_patterns.rules, {count} rows of M2 to M5 times {SCALE}")


if __name__ == "__main__":
    main()
