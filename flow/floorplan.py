#!/usr/bin/env python3
"""Notched outline of the hsr block"""

import argparse
import math
import re
import sys

ASPECT = 1.6
NOTCH_WIDTH_SHARE = 0.35
NOTCH_HEIGHT_SHARE = 0.40
UTILIZATION = 0.50
TREE_AND_REPAIR = 0.175
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT
LANES = 4
CHANNEL = 110.0
SANDWICH_GAP = 10.0
TABLE_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def macro_size(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+" + name + r"\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not match:
        sys.exit(f"floorplan: no SIZE for {name} in {path}")
    return float(match.group(1)), float(match.group(2))


def synthesized_cells(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\d+)\s+(?:[0-9.eE+-]+\s+)?(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", line)
            if match:
                counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not counts:
        sys.exit(f"floorplan: no cell counts in {path}")
    return counts


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", help="synthesis statistics (synth_stat.txt)")
    parser.add_argument("--cell-area", type=float, help="placed standard-cell area with scan, in um2")
    parser.add_argument("--source", default="the first synthesis", help="where the cell area comes from")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True, help="LEF of the table SRAM")
    parser.add_argument("--shape", choices=["polygon", "rectangle"], default="polygon")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not args.stat and args.cell_area is None:
        parser.error("give --stat or --cell-area")

    areas = liberty_areas(args.liberty)
    macro_width, macro_height = macro_size(args.lef, TABLE_MACRO)
    macro_count = 2 * LANES
    macro_area = macro_count * macro_width * macro_height

    # Count the standard-cell area that placement will see
    if args.stat:
        counts = synthesized_cells(args.stat)
        if counts.get(TABLE_MACRO, 0) != macro_count:
            sys.exit(f"floorplan: {counts.get(TABLE_MACRO, 0)} table SRAMs synthesized, expected {macro_count}")
        missing = [cell for cell in counts if cell not in areas and not cell.startswith("RM_")]
        if missing:
            sys.exit(f"floorplan: no Liberty area for {', '.join(missing)}")
        logic = sum(areas[cell] * count for cell, count in counts.items() if cell.startswith("sg13g2_"))
        buffers = sum(areas[cell] * count for cell, count in counts.items() if cell.startswith("sg13g2_buf_"))
        flops = sum(count for cell, count in counts.items() if cell in SCAN_TWIN)
        scan = sum((areas[SCAN_TWIN[cell]] - areas[cell]) * count for cell, count in counts.items() if cell in SCAN_TWIN)
        cells = sum(count for cell, count in counts.items() if cell.startswith("sg13g2_"))
        print(f"synthesis: {cells} cells, {logic:.0f} um2, of which {buffers:.0f} um2 of ABC buffers")
        print(f"scan: {flops} flops grow by {scan:.0f} um2")
        placed = logic - buffers + scan
    else:
        placed = args.cell_area
    print(f"placed cells: {placed:.0f} um2")

    # Size the notched core for the cells after the tree and repair, plus the macros
    final = placed * (1 + TREE_AND_REPAIR)
    core_area = (final + macro_area) / UTILIZATION
    print(f"cells after tree and repair (+{TREE_AND_REPAIR:.1%}): {final:.0f} um2")
    print(f"macros: {macro_count} x {macro_width} x {macro_height} = {macro_area:.0f} um2")
    print(f"notched core at {UTILIZATION:.0%}: {core_area / 1e6:.3f} mm2")

    notched_share = 1 - NOTCH_WIDTH_SHARE * NOTCH_HEIGHT_SHARE
    height = math.sqrt(core_area / (ASPECT * notched_share))
    core_height = snap(height, ROW_HEIGHT)
    core_width = snap(ASPECT * height, SITE_WIDTH)
    notch_width = snap(NOTCH_WIDTH_SHARE * core_width, SITE_WIDTH)
    notch_height = snap(NOTCH_HEIGHT_SHARE * core_height, ROW_HEIGHT)
    actual_area = core_width * core_height - notch_width * notch_height
    print(f"core: {core_width:.2f} x {core_height:.2f} um, notch {notch_width:.2f} x {notch_height:.2f} um")
    print(f"notched core: {actual_area / 1e6:.3f} mm2, utilization {(final + macro_area) / actual_area:.1%} "
          f"after the tree, {(placed + macro_area) / actual_area:.1%} as placed")

    # Check that the lane sandwiches fit the west edge
    stack = LANES * (2 * macro_height + CHANNEL) + (LANES - 1) * SANDWICH_GAP
    print(f"lane sandwiches: {stack:.2f} um of {core_height:.2f} um, {macro_width:.2f} um of "
          f"{core_width - notch_width:.2f} um west of the notch")
    if stack > core_height or macro_width > core_width - notch_width:
        sys.exit("floorplan: the lane sandwiches do not fit the core")

    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    left, bottom = MARGIN_X, MARGIN_Y
    right, top = left + core_width, bottom + core_height
    core = [(left, bottom), (right, bottom), (right, top - notch_height), (right - notch_width, top - notch_height),
            (right - notch_width, top), (left, top)]
    die = [(0, 0), (die_width, 0), (die_width, die_height - notch_height),
           (die_width - notch_width, die_height - notch_height), (die_width - notch_width, die_height),
           (0, die_height)]
    notch = (die_width - notch_width, die_height - notch_height, die_width, die_height)
    if args.shape == "rectangle":
        die = [(0, 0), (die_width, die_height)]
        core = [(left, bottom), (right, top)]

    def points(corners):
        return " ".join(f"{x:.2f} {y:.2f}" for x, y in corners)

    with open(args.output, "w") as handle:
        handle.write("# Outline of the notched core\n")
        handle.write(f"# Generated by flow/floorplan.py from {args.source}; rerun 'make outline' only with a new plan.\n")
        handle.write(f"# placed cells {placed:.0f} um2, after tree and repair {final:.0f} um2, macros {macro_area:.0f} um2\n")
        handle.write(f"# notched core {actual_area:.0f} um2 for {UTILIZATION:.0%} utilization\n\n")
        handle.write(f"export HSR_OUTLINE_SHAPE = {args.shape}\n")
        handle.write(f"export HSR_PLANNED_CELL_AREA = {final:.0f}\n")
        handle.write(f"export HSR_NOTCH = {' '.join(f'{value:.2f}' for value in notch)}\n")
        handle.write(f"export DIE_AREA = {points(die)}\n")
        handle.write(f"export CORE_AREA = {points(core)}\n")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
