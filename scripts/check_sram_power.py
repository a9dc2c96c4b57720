#!/usr/bin/env python3
"""Power floor of each SRAM as the IR analysis charges it: its own power in signoff's
power/instances.tsv plus the macro_mw that the power configuration adds to its cell."""
import json
import math
import sys
import tomllib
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


def read_added_power(path):
    """macro_mw of the [power] table, in mW per instance of each cell"""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    added = config.get("power", {}).get("macro_mw", {})
    for cell, value in added.items():
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            raise ValueError(f"macro_mw.{cell} is {value!r}")
    return {cell: float(value) for cell, value in added.items()}


def main(argv):
    if len(argv) not in (2, 4):
        print("FAIL usage: check_sram_power.py INSTANCES_TSV [POWER_TOML REPORT_JSON]")
        return 1
    path = Path(argv[1])
    added = {}
    charged_total = None
    if len(argv) == 4:
        try:
            added = read_added_power(argv[2])
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL cannot read macro_mw from {argv[2]}: {error}")
            return 1
        try:
            figures = json.loads(Path(argv[3]).read_text())["figures"]
            charged_total = float(figures["macro_power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL cannot read macro_power_mw from {argv[3]}: {error}")
            return 1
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

    # One line per SRAM, with what the configuration adds to its cell
    for name, cell in SRAMS.items():
        floor = FLOOR_MW[cell]
        if name not in found:
            failures.append(f"{name} ({cell}) is missing")
            continue
        listed, milliwatts = found[name]
        charged = milliwatts + added.get(listed, 0.0)
        verdict = "PASS" if listed == cell and charged >= floor else "FAIL"
        print(f"{verdict} {name:<20} {listed:<16} {milliwatts:7.3f} mW + {added.get(listed, 0.0):.1f} mW added"
              f" = {charged:7.3f} mW, floor {floor:.1f} mW")
        if listed != cell:
            failures.append(f"{name} is a {listed}, not a {cell}")
        elif charged < floor:
            failures.append(f"{name} is charged {charged:.3f} mW, below its {floor:.1f} mW floor")

    # The report's macro power must hold the additions, or the IR analysis did not charge them
    if charged_total is not None:
        expected = sum(power + added.get(cell, 0.0) for cell, power in found.values())
        if abs(charged_total - expected) > 0.01:
            failures.append(f"the sign-off report charges the macros {charged_total:.3f} mW, while their own power"
                            f" and macro_mw give {expected:.3f} mW")
        else:
            print(f"macro power in the sign-off report {charged_total:.3f} mW, as the instances and macro_mw give")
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
