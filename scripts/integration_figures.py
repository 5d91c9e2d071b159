#!/usr/bin/env python3
"""Figures of the integration notes from the hand-off views"""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import scan_shift_sim  # noqa: E402

CORNERS = ("slow", "fast")
INTERFACES = ((r"^hit[0-9]", "hit lanes"), (r"^sector[0-9]+_road", "road returns"), (r"^sector", "sector buses"),
              (r"^road_", "road output"), (r"^ring_(in|out)", "register ring"), (r"^scan_", "scan"),
              (r"rst_n$", "resets"), (r"^test_mode$", "scan"))
CLOCK_REPORT_GROUPS = {"hit": "hit lanes", "road_return": "road returns", "sector": "sector buses",
                       "road_output": "road output", "ring": "register ring", "scan": "scan", "reset": "resets"}
OUTSIDE_LOAD_PF = 0.020
ADVANCE_PLANNED = (0.35, 0.65)


def fail(message):
    print(f"FAIL integration_figures: {message}", flush=True)
    sys.exit(1)


def interface(pin):
    for pattern, name in INTERFACES:
        if re.search(pattern, pin):
            return name
    return "other"


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing; run make write-views")
    with open(path) as handle:
        return handle.read().splitlines()


def table(title, header, rows, widths=None):
    """A list-table in reStructuredText"""
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def span(values, digits=3):
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if abs(high - low) < 0.5 * 10 ** -digits else f"{low:.{digits}f} to {high:.{digits}f}"


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_abstract(path):
    figures = {"pins": {}}
    for line in read_lines(path):
        fields = line.split()
        if fields[0] in ("die", "notch", "core"):
            figures[fields[0]] = [float(value) for value in fields[1:5]]
        elif fields[0] == "pin":
            figures["pins"][fields[1]] = {"direction": fields[2], "layer": fields[3],
                                          "box": [float(value) for value in fields[4:8]],
                                          "gate": float(fields[8]), "diff": float(fields[9]),
                                          "diodes": int(fields[10])}
        elif fields[0] == "diodes":
            figures["inputs"], figures["protected"] = int(fields[1]), int(fields[2])
    for key in ("die", "notch", "core", "inputs"):
        if key not in figures:
            fail(f"{path} gives no {key}")
    return figures


def read_pin_order(path):
    groups = []
    for line in read_lines(path):
        if re.match(r"^\s*(#|$)", line):
            continue
        edge, group, *pins = line.split()
        groups.append((edge, group, pins))
    return groups


def read_clock_report(path):
    report = {"clocks": {}, "sram": [], "ports": {}}
    for line in read_lines(path):
        found = re.match(r"^report_clock: (\S+) reaches (\d+) registers, mean insertion delay (\S+) ns, "
                         r"from (\S+) to (\S+) ns", line)
        if found:
            report["clocks"][found.group(1)] = [int(found.group(2))] + [float(found.group(n)) for n in (3, 4, 5)]
        found = re.match(r"^(ok  |FAIL) SRAM clock offset: u_lane_(\d+)\.u_bank_(\d+)\S* clocked at (\S+) ns, "
                         r"(\S+) ns ahead", line)
        if found:
            report["sram"].append((int(found.group(2)), int(found.group(3)), float(found.group(4)),
                                   float(found.group(5))))
        found = re.match(r"^port registers: (\S+) on (\S+), (\d+) registers, insertion delay (\S+) ns "
                         r"\(from (\S+) to (\S+)\), skew (\S+) ns, furthest (\S+) ns", line)
        if found:
            report["ports"][(found.group(1), found.group(2))] = [int(found.group(3))] + \
                [float(found.group(n)) for n in range(4, 9)]
    if not report["clocks"] or not report["sram"] or not report["ports"]:
        fail(f"{path} lacks the clock, SRAM or port register lines")
    return report


def read_model(path):
    """Pins of a timing model with their arcs: {pin: {direction, capacitance, arcs: [(clock, type, kind, values)]}}"""
    text = "\n".join(read_lines(path))
    pins = {}
    for name, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        direction = re.search(r"direction : (\w+);", body).group(1)
        capacitance = float(re.search(r"capacitance : ([-0-9.]+);", body).group(1))
        arcs = []
        for timing in body.split("timing()")[1:]:
            related = re.search(r'related_pin : "(\w+)"', timing)
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            for group, index, values in re.findall(r'(\w+)\(\w+\) \{\s*(?:index_1\("([^"]*)"\);\s*)?'
                                                   r'values\("([^"]*)"\);', timing):
                arcs.append((related.group(1) if related else name, kind, group,
                             [float(value) for value in index.split(",")] if index else None,
                             [float(value) for value in values.split(",")]))
        pins[name] = {"direction": direction, "capacitance": capacitance, "arcs": arcs}
    if not pins:
        fail(f"{path} holds no pins")
    return pins


def at_load(index, values, load):
    for number in range(len(index) - 1):
        if load <= index[number + 1] or number == len(index) - 2:
            low, high = index[number], index[number + 1]
            return values[number] + (values[number + 1] - values[number]) * (load - low) / (high - low)
    return values[0]


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def outline_table(abstract, source):
    die, notch, core = abstract["die"], abstract["notch"], abstract["core"]
    rows = []
    for name, (x1, y1, x2, y2) in (("Die", die), ("Core, bounding box", core), ("Notch", notch)):
        rows.append([name, f"{x1:.2f}, {y1:.2f}", f"{x2:.2f}, {y2:.2f}", f"{x2 - x1:.2f} by {y2 - y1:.2f}"])
    rows.append(["Core margin", "", "", f"{core[0] - die[0]:.2f} west, {core[1] - die[1]:.2f} south, "
                 f"{die[3] - core[3]:.2f} north, {die[2] - core[2]:.2f} east"])
    return table(f"Outline, from {source}", ["Shape", "Lower left (um)", "Upper right (um)", "Size (um)"], rows)


def pin_table(abstract, groups, source):
    rows = []
    along = {"west": 1, "notch": 1, "south": 0, "north": 0}
    for edge, group, names in groups:
        pins = [abstract["pins"][name] for name in names if name in abstract["pins"]]
        if len(pins) != len(names):
            fail(f"group {group} has pins that the abstract lacks")
        centres = [(pin["box"][along[edge]] + pin["box"][along[edge] + 2]) / 2 for pin in pins]
        pitches = sorted(round(high - low, 2) for low, high in zip(centres, centres[1:]))
        pitch = f"{pitches[0]:.2f}" if pitches else ""
        layers = ", ".join(sorted({pin["layer"] for pin in pins}))
        rows.append([edge, f"``{group}``", str(len(pins)), layers, f"{min(centres):.2f}", f"{max(centres):.2f}",
                     pitch])
    return table(f"Pin groups along each edge, from {source}",
                 ["Edge", "Group", "Pins", "Layer", "First (um)", "Last (um)", "Pitch (um)"], rows)


def clock_table(reports, models, source):
    rows = []
    for clock in ("clk", "ring_clk"):
        for corner in CORNERS:
            count, mean, low, high = reports[corner]["clocks"][clock]
            arcs = models[corner][clock]["arcs"]
            tree = {kind: [value for arc in arcs if arc[1] == kind for value in arc[4]]
                    for kind in ("min_clock_tree_path", "max_clock_tree_path")}
            if not all(tree.values()):
                fail(f"the {corner} model gives {clock} no clock tree path")
            rows.append([f"``{clock}``", corner, str(count), f"{mean:.3f}", f"{low:.3f} to {high:.3f}",
                         f"{high - low:.3f}",
                         f"{min(tree['min_clock_tree_path']):.3f} to {max(tree['max_clock_tree_path']):.3f}"])
    return table(f"Clock insertion delay at the registers, func mode, from {source}",
                 ["Clock", "Corner", "Registers", "Mean (ns)", "Range (ns)", "Skew (ns)", "Model tree path (ns)"],
                 rows)


def port_register_table(reports, source):
    rows = []
    for key in sorted(reports["slow"]["ports"], key=lambda key: (key[1], key[0])):
        group, clock = key
        cells = [CLOCK_REPORT_GROUPS.get(group, group), f"``{clock}``", str(reports["slow"]["ports"][key][0])]
        for corner in CORNERS:
            _, mean, _, _, skew, furthest = reports[corner]["ports"][key]
            cells += [f"{mean:.3f}", f"{skew:.3f}", f"{furthest:.3f}"]
        rows.append(cells)
    return table(f"Port registers by interface, func mode, from {source}",
                 ["Interface", "Clock", "Registers", "Slow mean (ns)", "Slow skew (ns)", "Slow furthest (ns)",
                  "Fast mean (ns)", "Fast skew (ns)", "Fast furthest (ns)"], rows)


def sram_table(reports, source):
    rows = []
    for lane in sorted({entry[0] for entry in reports["slow"]["sram"]}):
        cells = [str(lane)]
        for corner in CORNERS:
            entries = [entry for entry in reports[corner]["sram"] if entry[0] == lane]
            cells += [span([entry[2] for entry in entries]), span([entry[3] for entry in entries])]
        advance = min(entry[3] for entry in reports["slow"]["sram"] if entry[0] == lane)
        low, high = ADVANCE_PLANNED
        cells.append("within the plan" if low <= advance <= high else f"outside {low} to {high} ns")
        rows.append(cells)
    return table(f"SRAM clock advance over each lane's registers, func mode, from {source}",
                 ["Lane", "Slow SRAM clock (ns)", "Slow advance (ns)", "Fast SRAM clock (ns)", "Fast advance (ns)",
                  "Slow corner against the plan"], rows)


def model_table(models, source):
    rows = []
    summary = {}
    for corner in CORNERS:
        for name, pin in models[corner].items():
            group = interface(name)
            for clock, kind, group_name, index, values in pin["arcs"]:
                if kind in ("setup_rising", "hold_rising"):
                    key = (group, clock, "setup" if kind == "setup_rising" else "hold")
                    summary.setdefault(key, {}).setdefault(corner, []).append(max(values))
                elif kind == "rising_edge" and group_name in ("cell_rise", "cell_fall"):
                    key = (group, clock, "clock to output")
                    delay = at_load(index, values, pin["capacitance"] + OUTSIDE_LOAD_PF)
                    summary.setdefault(key, {}).setdefault(corner, []).append(delay)
    for key in sorted(summary):
        group, clock, kind = key
        cells = [group, f"``{clock}``", kind]
        for corner in CORNERS:
            values = summary[key].get(corner, [])
            cells.append(span(values) if values else "none")
        rows.append(cells)
    return table(f"Timing model arcs by interface, from {source} (clock to output at {OUTSIDE_LOAD_PF * 1000:.0f} fF "
                 f"outside)", ["Interface", "Clock pin", "Arc", "Slow (ns)", "Fast (ns)"], rows)


def antenna_table(abstract, source):
    inputs = [pin for pin in abstract["pins"].values() if pin["direction"] == "INPUT"]
    outputs = [pin for pin in abstract["pins"].values() if pin["direction"] == "OUTPUT"]
    protected = [pin for pin in inputs if pin["diodes"] > 0]
    rows = [["Input pins", str(len(inputs)), span([pin["gate"] for pin in inputs], 4), ""],
            ["Input pins with a diode", str(len(protected)),
             span([pin["gate"] for pin in protected], 4) if protected else "",
             span([pin["diff"] for pin in protected], 4) if protected else ""],
            ["Output pins", str(len(outputs)), "", span([pin["diff"] for pin in outputs], 4)]]
    return table(f"Antenna figures of the abstract, from {source}",
                 ["Pins", "Count", "ANTENNAGATEAREA (um2)", "ANTENNADIFFAREA (um2)"], rows)


def chain_table(netlist_path, source):
    models = gate_netlist.kit_models()
    directions = gate_netlist.cell_directions([models["cells"], models["sram"]])
    netlist = gate_netlist.Netlist(netlist_path, directions)
    chains, problems = scan_shift_sim.trace(netlist)
    if problems:
        fail(f"scan chains of {netlist_path}: {problems[0]}")
    rows = [[str(number), f"``{scan_shift_sim.CLOCKS[chain['clock']]}``", str(chain["length"]),
             f"``scan_in[{number}]`` to ``scan_out[{number}]``", "yes" if chain["inverted"] else "no"]
            for number, chain in enumerate(chains)]
    return table(f"Scan chains, from {source}", ["Chain", "Clock", "Flops", "Ports", "Inverted"], rows)


def power_table(path, report, database, source):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    rows = []
    for net, points in sorted(sources.items()):
        straps = sorted({point[1] for point in points})
        heights = sorted({point[2] for point in points})
        rows.append([f"``{net}``", str(len(points)), str(len(straps)), f"{straps[0]:.2f} to {straps[-1]:.2f}",
                     f"{heights[0]:.0f} to {heights[-1]:.0f}, every {heights[1] - heights[0]:.0f}"])
    lines = table("Feed points of the chip's TopMetal2 grid assumed by the drop analysis",
                  ["Net", "Feed points", "TopMetal1 straps", "Strap x (um)", "Chip strap y (um)"], rows)

    # Take the sign-off figures only from a run on this very database
    with open(database, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    figures = None
    if os.path.isfile(report):
        with open(report) as handle:
            run = json.load(handle)
        matching = [name for name, value in run.get("inputs", {}).items()
                    if name.endswith("6_final.odb") and value == digest]
        figures = run.get("figures", {}) if matching else None
    if figures and "power_mw" in figures and "ir_drop_pct" in figures:
        rows = [["Total", f"{figures['power_mw']:.1f} mW"],
                ["Clock tree", f"{figures['clock_power_mw']:.1f} mW"],
                ["SRAMs", f"{figures['macro_power_mw']:.1f} mW"],
                ["Leakage", f"{figures['leakage_power_mw'] * 1000:.1f} uW"],
                ["Workload window", f"{figures['workload_ns'] / 1000:.1f} us"],
                ["Worst static drop, either rail", f"{figures['ir_drop_mv']:.2f} mV, "
                                                   f"{figures['ir_drop_pct']:.2f}% of the supply"]]
        title = f"Power on the workload and static drop, from the sign-off run on {source}"
    else:
        rows = [["Power and drop", "not available: no sign-off report of this database"]]
        title = f"Power on the workload and static drop, {source}"
    return lines + table(title, ["Figure", "Value"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--power", required=True, help="the sign-off configuration's feed points")
    parser.add_argument("--signoff-report", required=True, help="report.json of a full sign-off run")
    parser.add_argument("--database", required=True, help="the database that the views were written from")
    parser.add_argument("--source", required=True, help="the run that made the database, as the tables name it")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    print("integration_figures: reading the views", flush=True)
    abstract = read_abstract(os.path.join(options.views, "reports/abstract.txt"))
    groups = read_pin_order(options.pin_order)
    reports = {corner: read_clock_report(os.path.join(options.views, f"reports/clock_{corner}.log"))
               for corner in CORNERS}
    models = {corner: read_model(os.path.join(options.views, f"hsr_{corner}.lib")) for corner in CORNERS}

    sections = [
        ("outline", outline_table(abstract, options.source)),
        ("pins", pin_table(abstract, groups, options.source)),
        ("clocks", clock_table(reports, models, options.source) + port_register_table(reports, options.source)),
        ("sram", sram_table(reports, options.source)),
        ("model", model_table(models, options.source)),
        ("antenna", antenna_table(abstract, options.source)),
        ("chains", chain_table(os.path.join(options.views, "hsr.v"), options.source)),
        ("power", power_table(options.power, options.signoff_report, options.database, options.source)),
    ]
    lines = [f".. Generated by scripts/integration_figures.py (make views) from {options.source}.",
             ".. Run make views to write it again.", ""]
    for name, section in sections:
        lines += [f".. figures {name}", ""] + section
    lines += [".. figures end", ""]
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"integration_figures: written to {options.output}", flush=True)


if __name__ == "__main__":
    main()
