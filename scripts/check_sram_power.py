#!/usr/bin/env python3
"""Power floor of each SRAM in signoff's power/instances.tsv."""
import math
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOOR_MW = {"fakeram_256x128": 3.0, "fakeram_256x64": 2.0}
SRAMS = {
    "u_luma_win[0].u_ram": "fakeram_256x128",
    "u_luma_win[1].u_ram": "fakeram_256x128",
    "u_luma_win[2].u_ram": "fakeram_256x128",
    "u_luma_win[3].u_ram": "fakeram_256x128",
    "u_cb_win.u_ram": "fakeram_256x128",
    "u_cr_win.u_ram": "fakeram_256x128",
    "u_stage.u_ram": "fakeram_256x64",
    "u_outbuf.u_ram": "fakeram_256x64",
}


def main(argv):
    if len(argv) != 2:
        print("FAIL usage: check_sram_power.py INSTANCES_TSV")
        return 1
    path = Path(argv[1])
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL cannot read {path}: {error}")
        return 1
    if not lines or lines[0].split("\t") != HEADER:
        print(f"FAIL {path} does not start with the header {' '.join(HEADER)}")
        return 1

    # Every row must parse, not only the SRAM rows
    failures = []
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            watts = [float(value) for value in fields[2:]] if len(fields) == len(HEADER) else []
        except ValueError:
            watts = []
        if len(watts) != 4 or not all(math.isfinite(value) and value >= 0 for value in watts):
            failures.append(f"line {number} cannot be read: {line[:80]!r}")
            continue
        name, cell = fields[0].replace("\\", ""), fields[1]
        if cell not in FLOOR_MW:
            continue
        if name in found:
            failures.append(f"{name} is listed twice")
        found[name] = (cell, watts[3] * 1e3)

    # One line per SRAM
    for name, cell in SRAMS.items():
        floor = FLOOR_MW[cell]
        if name not in found:
            failures.append(f"{name} ({cell}) is missing")
            continue
        listed, milliwatts = found[name]
        verdict = "PASS" if listed == cell and milliwatts >= floor else "FAIL"
        print(f"{verdict} {name:<20} {listed:<16} {milliwatts:7.3f} mW, floor {floor:.1f} mW")
        if listed != cell:
            failures.append(f"{name} is a {listed}, not a {cell}")
        elif milliwatts < floor:
            failures.append(f"{name} draws {milliwatts:.3f} mW, below its {floor:.1f} mW floor")
    for name in sorted(found.keys() - SRAMS.keys()):
        failures.append(f"{name} is an SRAM ({found[name][0]}) that the design does not have")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"{len(SRAMS)} SRAMs at or above their floor")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
