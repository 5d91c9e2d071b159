#!/usr/bin/env python3
"""Netlist faults for the sign-off fault check"""

import argparse
import re
import sys

TABLE_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\S+)\s*\(", re.M)


def withdrawn(text):
    """Give the first table SRAM instance the withdrawn 512x64 macro"""
    text, count = re.subn(rf"^(\s*){TABLE_MACRO}(\s)", rf"\g<1>{WITHDRAWN}\g<2>", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"plant_netlist_fault: no {TABLE_MACRO} instance found")
    return text, f"one {TABLE_MACRO} instance changed to {WITHDRAWN}"


def scan(text, position):
    """Tie the scan input of one flop low, which cuts its chain in two"""
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) <= position:
        sys.exit(f"plant_netlist_fault: {len(flops)} scan flops, none at position {position}")
    found = flops[position]
    end = text.index(";", found.start())
    statement, count = re.subn(r"\.SCD\s*\([^)]*\)", ".SCD(1'b0)", text[found.start():end])
    if count != 1:
        sys.exit(f"plant_netlist_fault: {found.group(2)} has no SCD connection")
    return text[:found.start()] + statement + text[end:], f"SCD of {found.group(2)} tied low"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=("withdrawn", "scan"))
    parser.add_argument("netlist")
    parser.add_argument("--position", type=int, default=1000, help="scan flop, counted in netlist order")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    if options.fault == "withdrawn":
        text, done = withdrawn(text)
    else:
        text, done = scan(text, options.position)
    with open(options.netlist, "w") as handle:
        handle.write(text)
    print(f"plant_netlist_fault: {done} in {options.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
