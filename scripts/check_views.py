#!/usr/bin/env python3
"""Read-back check of the hand-off views"""

import argparse
import os
import re
import subprocess
import sys

# Port slacks on the timing model are compared with the flat timing within these margins. A setup or hold
# margin is one value in the model and must come back exactly. A clock-to-output is read from a table of
# seven loads, which treats the port's wire as a lumped load and is interpolated between its points.
INPUT_TOLERANCE_NS = 0.002
OUTPUT_TOLERANCE_NS = 0.020

# The stand-alone constraints reproduce the worst slack within this margin. They name one register for each
# clock's mean arrival at both corners, where the block's own constraints pick one at each corner alone.
SDC_TOLERANCE_NS = 0.005

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
SESSION_LIMIT_S = 1800
failures = []


def passed(check, detail):
    print(f"ok   {check}: {detail}", flush=True)


def failed(check, detail):
    print(f"FAIL {check}: {detail}", flush=True)
    failures.append(check)


def run_session(tool, name, script, out):
    """Run one Tcl session and return its output lines, or None if it did not finish"""
    path = os.path.join(out, name + ".tcl")
    log = os.path.join(out, name + ".log")
    with open(path, "w") as handle:
        handle.write(script + '\nputs "session: done"\n')
    command = [tool, "-no_splash", "-exit", path]
    if tool == "openroad":
        command[1:1] = ["-no_init", "-threads", "4"]
    print(f"check_views: {name} ({tool})", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_LIMIT_S)
    except subprocess.TimeoutExpired:
        failed(name, f"{tool} ran past {SESSION_LIMIT_S} s")
        return None
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "session: done" not in lines:
        failed(name, f"{tool} stopped with status {result.returncode}, see {log}")
        return None
    return lines


def tcl_list(paths):
    return " ".join("{" + path + "}" for path in paths)


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


# ---------------------------------------------------------------------------
# Abstract view
# ---------------------------------------------------------------------------

LEF_SESSION = """
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster hsr]
if {{$master eq "NULL"}} {{
  error "no macro hsr in {lef}"
}}
puts "size [$master getWidth] [$master getHeight] [$master getType]"
foreach polygon [$master getPolygonObstructions] {{
  set points [[$polygon getPolygon] getPoints]
  set corners {{}}
  for {{set index 0}} {{$index < [$points size]}} {{incr index}} {{
    set point [$points get $index]
    lappend corners [$point getX] [$point getY]
  }}
  puts "polygon [[$polygon getTechLayer] getName] $corners"
}}
foreach box [$master getObstructions] {{
  puts "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
"""


def read_pin_order(path):
    groups = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*(#|$)", line):
                continue
            edge, group, *pins = line.split()
            groups.append((edge, group, pins))
    return groups


def check_lef(options, lef):
    check = "lef"
    lines = run_session("openroad", "lef", LEF_SESSION.format(tech=options.tech_lef, lef=lef), options.out)
    if lines is None:
        return
    size = None
    overlap = None
    obstructions = {}
    pins = {}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "size":
            size = (int(fields[1]), int(fields[2]), fields[3])
        elif fields[0] == "polygon" and fields[1] == "OVERLAP":
            values = [int(value) for value in fields[2:]]
            overlap = list(zip(values[0::2], values[1::2]))
        elif fields[0] == "obstruction":
            obstructions.setdefault(fields[1], []).append(tuple(int(value) for value in fields[2:6]))
        elif fields[0] == "pin":
            name, kind, direction, layer = fields[1:5]
            box = tuple(int(value) for value in fields[5:9])
            pins.setdefault(name, {"kind": kind, "direction": direction, "shapes": []})["shapes"].append((layer, box))
    if size is None or size[2] != "BLOCK":
        failed(check, f"{lef} gives no block hsr")
        return
    width, height, _ = size
    passed(check, f"{lef} loads in OpenROAD, block of {width / 1000:.2f} um by {height / 1000:.2f} um "
                  f"with {len(pins)} pins")

    # Outline and notch from the overlap polygon
    if overlap is None:
        failed(check, "no OVERLAP polygon gives the outline")
        return
    corners = set(overlap)
    inner = [(x, y) for x, y in corners if 0 < x < width and 0 < y < height]
    if len(corners) != 6 or len(inner) != 1:
        failed(check, f"the outline {sorted(corners)} is not a rectangle with one corner notched")
        return
    notch_left, notch_bottom = inner[0]
    if (width, height) in corners or (notch_left, height) not in corners or (width, notch_bottom) not in corners:
        failed(check, f"the notch at ({notch_left}, {notch_bottom}) is not at the northeast corner")
        return
    passed(check, f"outline notched at the northeast corner from x = {notch_left / 1000:.2f} um "
                  f"and y = {notch_bottom / 1000:.2f} um")

    # Every pin on its stated edge, in the order of the file
    def edge_of(box):
        x1, y1, x2, y2 = box
        found = []
        if x1 == 0:
            found.append("west")
        if y1 == 0:
            found.append("south")
        if y2 == height and x2 <= notch_left:
            found.append("north")
        if x2 == notch_left and y1 >= notch_bottom:
            found.append("notch")
        if x2 == width and y2 <= notch_bottom:
            found.append("east")
        if y2 == notch_bottom and x1 >= notch_left:
            found.append("notch floor")
        return found

    along = {"west": 1, "notch": 1, "south": 0, "north": 0}
    listed = set()
    for edge, group, names in read_pin_order(options.pin_order):
        wrong = []
        missing = []
        positions = []
        for name in names:
            listed.add(name)
            if name not in pins:
                missing.append(name)
                continue
            for layer, box in pins[name]["shapes"]:
                edges = edge_of(box)
                if edges != [edge]:
                    wrong.append(f"{name} on {', '.join(edges) or 'no edge'}")
            box = pins[name]["shapes"][0][1]
            positions.append((name, (box[along[edge]] + box[along[edge] + 2]) / 2))
        out_of_order = [f"{first} and {second}" for (first, low), (second, high) in zip(positions, positions[1:])
                        if high <= low]
        if missing:
            failed(check, f"{edge} {group}: {len(missing)} pins missing from the LEF, first {missing[0]}")
        if wrong:
            failed(check, f"{edge} {group}: {len(wrong)} pins off the {edge} edge: {'; '.join(wrong[:4])}")
        if out_of_order:
            failed(check, f"{edge} {group}: pins out of order, first {out_of_order[0]}")
        if not (missing or wrong or out_of_order):
            passed(check, f"{edge} {group}: {len(names)} pins on the {edge} edge in order")

    # No other signal pins, and the supplies as TopMetal1 straps
    extra = sorted(name for name, pin in pins.items() if pin["kind"] not in ("POWER", "GROUND") and name not in listed)
    if extra:
        failed(check, f"{len(extra)} pins are in no group of {options.pin_order}, first {extra[0]}")
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        if not pin or pin["kind"] != kind or layers != ["TopMetal1"]:
            failed(check, f"{name} is not a {kind} pin on TopMetal1 alone (layers {layers})")
        else:
            passed(check, f"{name} has {len(pin['shapes'])} straps on TopMetal1")

    # Metal1 to TopMetal1 obstructed, the chip's layers and the notch left free
    for layer in ROUTING_LAYERS:
        if layer not in obstructions:
            failed(check, f"{layer} has no obstruction")
    for layer in CHIP_LAYERS:
        if layer in obstructions:
            failed(check, f"{layer} is obstructed, but it belongs to the chip grid")
    in_notch = [layer for layer, boxes in obstructions.items() for x1, y1, x2, y2 in boxes
                if x2 > notch_left and y2 > notch_bottom]
    if in_notch:
        failed(check, f"obstructions reach into the notch on {', '.join(sorted(set(in_notch)))}")
    if all(layer in obstructions for layer in ROUTING_LAYERS) and not in_notch \
            and not any(layer in obstructions for layer in CHIP_LAYERS):
        passed(check, f"{ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]} obstructed, with {', '.join(CHIP_LAYERS)} "
                      f"and the notch left free")

    # Antenna figures on every input
    with open(lef) as handle:
        text = handle.read()
    bare = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", text, re.M | re.S):
        if "DIRECTION INPUT" in body and "ANTENNAGATEAREA" not in body:
            bare.append(name)
    if bare:
        failed(check, f"{len(bare)} inputs have no ANTENNAGATEAREA, first {bare[0]}")
    else:
        passed(check, "every input has its gate area")


# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------

# Every port is timed from and to an ideal clock edge at its clock pin, with no driver, no derate and no
# uncertainty, as write_timing_model times it.
PORT_CONSTRAINTS = """
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_transition 0 [all_inputs]
set_load 0.020 [all_outputs]
foreach port [concat [all_inputs] [all_outputs]] {{
  set name [get_full_name $port]
  if {{$name in {{clk ring_clk}}}} {{
    continue
  }}
  set clock [expr {{[regexp {{^ring_|^scan_(in|out)\\[8\\]$}} $name] ? "ring_clk" : "clk"}}]
  if {{[get_property $port direction] eq "input"}} {{
    set_input_delay 0 -clock $clock $port
  }} else {{
    set_output_delay 0 -clock $clock $port
  }}
}}
foreach port [concat [all_inputs] [all_outputs]] {{
  puts "port [get_full_name $port] [get_property $port direction]\
    [get_property $port slack_max] [get_property $port slack_min]"
}}
"""

# The clocks have no arcs of their own to compare, and the resets are bounded by set_max_delay alone,
# which a setup arc at a port does not carry.
LEFT_OUT = ("clk", "ring_clk", "rst_n", "ring_rst_n")


def netlist_ports(path):
    ports = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if found:
                ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
            elif ports and re.match(r"^\s*(wire|sg13g2_|RM_|assign)", line):
                break
    return ports


def write_wrapper(ports, path):
    lines = [f"module hsr_model_check ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  hsr u_hsr ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def port_slacks(lines):
    slacks = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 5 and fields[0] == "port":
            slacks[fields[1]] = (fields[2], number(fields[3]), number(fields[4]))
    return slacks


def check_liberty(options, corner, model):
    check = f"liberty {corner}"
    netlist = os.path.join(options.views, "hsr.v")
    spef = os.path.join(options.views, f"hsr_{corner}.spef")
    libraries = tcl_list(options.libraries[corner])
    flat = run_session("sta", f"liberty_{corner}_flat", f"""
foreach lib [list {libraries}] {{
  read_liberty $lib
}}
read_verilog {{{netlist}}}
link_design hsr
read_spef {{{spef}}}
""" + PORT_CONSTRAINTS.format(), options.out)

    wrapper = os.path.join(options.out, "hsr_model_check.v")
    write_wrapper(netlist_ports(netlist), wrapper)
    modelled = run_session("sta", f"liberty_{corner}_model", f"""
read_liberty {{{model}}}
read_verilog {{{wrapper}}}
link_design hsr_model_check
""" + PORT_CONSTRAINTS.format(), options.out)
    if flat is None or modelled is None:
        return

    flat_slacks = port_slacks(flat)
    model_slacks = port_slacks(modelled)
    if not flat_slacks or set(flat_slacks) != set(model_slacks):
        failed(check, f"{len(flat_slacks)} ports timed flat against {len(model_slacks)} on the model")
        return
    compared = 0
    worst = {"input": (0.0, "none"), "output": (0.0, "none")}
    for name, (direction, flat_setup, flat_hold) in sorted(flat_slacks.items()):
        if name in LEFT_OUT:
            continue
        _, model_setup, model_hold = model_slacks[name]
        for kind, flat_value, model_value in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
            if flat_value is None and model_value is None:
                continue
            if flat_value is None or model_value is None:
                failed(check, f"{name} has a {kind} path only in the {'model' if flat_value is None else 'netlist'}")
                continue
            compared += 1
            difference = model_value - flat_value
            tolerance = INPUT_TOLERANCE_NS if direction == "input" else OUTPUT_TOLERANCE_NS
            if abs(difference) > abs(worst[direction][0]):
                worst[direction] = (difference, f"{kind} at {name}")
            if abs(difference) > tolerance:
                failed(check, f"{name} {kind} slack {model_value:.4f} ns on the model against "
                              f"{flat_value:.4f} ns flat, tolerance {tolerance * 1000:.0f} ps")
    print(f"check_views: {check}, {compared} port slacks compared, clocks and resets aside", flush=True)
    for direction, tolerance in (("input", INPUT_TOLERANCE_NS), ("output", OUTPUT_TOLERANCE_NS)):
        difference, where = worst[direction]
        if abs(difference) <= tolerance:
            passed(check, f"{direction}s agree within {abs(difference) * 1000:.1f} ps ({where}), "
                          f"tolerance {tolerance * 1000:.0f} ps")


# ---------------------------------------------------------------------------
# Stand-alone constraints
# ---------------------------------------------------------------------------

SLACK_REPORT = """
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
"""


def slack_figures(lines):
    figures = {}
    for line in lines:
        found = re.match(r"^worst slack (max|min) (\S+)", line)
        if found:
            figures["setup" if found.group(1) == "max" else "hold"] = number(found.group(2))
        found = re.match(r"^tns (?:max )?(\S+)", line)
        if found:
            figures["tns"] = number(found.group(1))
    return figures


def check_sdc(options, mode, corner, sdc):
    check = f"sdc {mode} {corner}"
    libraries = tcl_list(options.libraries[corner])
    spef = os.path.join(options.views, f"hsr_{corner}.spef")
    netlist = os.path.join(options.views, "hsr.v")
    reference = run_session("openroad", f"sdc_{mode}_{corner}_block", f"""
foreach lib [list {libraries}] {{
  read_liberty $lib
}}
read_db {{{options.database}}}
read_spef {{{spef}}}
set ::env(SIGNOFF_MODE) {mode}
set ::clock_tree_built 1
read_sdc {{{options.constraints}}}
""" + SLACK_REPORT, options.out)
    subject = run_session("sta", f"sdc_{mode}_{corner}_views", f"""
foreach lib [list {libraries}] {{
  read_liberty $lib
}}
read_verilog {{{netlist}}}
link_design hsr
read_spef {{{spef}}}
read_sdc {{{sdc}}}
""" + SLACK_REPORT, options.out)
    if reference is None or subject is None:
        return
    block = slack_figures(reference)
    views = slack_figures(subject)
    for kind in ("setup", "hold"):
        if block.get(kind) is None or views.get(kind) is None:
            failed(check, f"no worst {kind} slack in the block's session or the views' session")
            continue
        difference = views[kind] - block[kind]
        detail = f"worst {kind} slack {views[kind]:.4f} ns from the views against {block[kind]:.4f} ns on the block"
        if kind == "setup":
            detail += f", TNS {views.get('tns')} against {block.get('tns')} ns"
        if abs(difference) > SDC_TOLERANCE_NS:
            failed(check, f"{detail}, tolerance {SDC_TOLERANCE_NS * 1000:.0f} ps")
        else:
            passed(check, detail)


# ---------------------------------------------------------------------------
# Damaged views for the selftest
# ---------------------------------------------------------------------------

def break_view(kind, views, out):
    """Write a damaged copy of one view and return the view's name and the copy"""
    name = {"lef": "hsr.lef", "liberty": "hsr_slow.lib", "sdc": "hsr_func.sdc"}[kind]
    with open(os.path.join(views, name)) as handle:
        text = handle.read()
    copy = os.path.join(out, "broken_" + name)

    # Move a west pin to the north edge
    if kind == "lef":
        height = float(re.search(r"^\s*SIZE \S+ BY (\S+) ;", text, re.M).group(1))
        pin = re.search(r"^  PIN hit0_data\[0\]\n.*?^  END hit0_data\[0\]\n", text, re.M | re.S)
        moved = re.sub(r"RECT [^;]*;", f"RECT 100.000 {height - 0.72:.3f} 100.200 {height:.3f} ;", pin.group(0))
        text = text[:pin.start()] + moved + text[pin.end():]
        print(f"check_views: hit0_data[0] moved to the north edge in {copy}", flush=True)

    # Scale the rising clock-to-output of one output by half again
    elif kind == "liberty":
        pin = text.index('pin("sector0_valid")')
        start = text.index("values(", text.index("cell_rise", pin))
        end = text.index(")", start)
        values = re.findall(r"[-0-9.]+", text[start + len("values("):end])
        scaled = ",".join(f"{float(value) * 1.5:.5f}" for value in values)
        text = text[:start] + f'values("{scaled}"' + text[end:]
        print(f"check_views: rising clock-to-output of sector0_valid scaled by 1.5 in {copy}", flush=True)

    # Slow the core clock
    else:
        text, count = re.subn(r"(create_clock -name clk -period )7\.5000", r"\g<1>8.0000", text)
        if count != 1:
            sys.exit(f"check_views: no 7.5 ns core clock in {name}")
        print(f"check_views: core clock period set to 8.0 ns in {copy}", flush=True)

    with open(copy, "w") as handle:
        handle.write(text)
    return name, copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--database", required=True, help="final database, the reference of the slack")
    parser.add_argument("--constraints", required=True, help="the block's own SDC")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--libraries", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True,
                        help="a corner and its Liberty files, separated by spaces")
    parser.add_argument("--out", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--only", nargs="*", default=["lef", "liberty", "sdc"], choices=["lef", "liberty", "sdc"])
    parser.add_argument("--corners", nargs="*", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="*", default=["func", "shift"])
    parser.add_argument("--break", dest="damage", choices=["lef", "liberty", "sdc"],
                        help="check a damaged copy of the LEF, the slow model or the func constraints alone")
    options = parser.parse_args()
    options.libraries = {corner: files.split() for corner, files in options.libraries}
    os.makedirs(options.out, exist_ok=True)
    replaced = {}
    if options.damage:
        name, copy = break_view(options.damage, options.views, options.out)
        replaced[name] = copy
        options.only = [options.damage]
        options.corners = ["slow"]
        options.modes = ["func"]

    def view(name):
        path = replaced.get(name, os.path.join(options.views, name))
        if not os.path.isfile(path):
            failed("views", f"{path} is missing")
            return None
        return path

    for corner in options.corners:
        if not options.libraries.get(corner):
            failed("inputs", f"no Liberty files are given for the {corner} corner")
    for path in [options.database, options.constraints, options.pin_order, options.tech_lef] + \
            [path for files in options.libraries.values() for path in files]:
        if not os.path.isfile(path):
            failed("inputs", f"{path} is missing")
    if failures:
        return 1

    if "lef" in options.only:
        lef = view("hsr.lef")
        if lef:
            check_lef(options, lef)
        handed = view("hsr_pin_order.cfg")
        if handed and read_pin_order(handed) != read_pin_order(options.pin_order):
            failed("lef", f"{handed} differs from {options.pin_order}")
    if "liberty" in options.only:
        for corner in options.corners:
            model = view(f"hsr_{corner}.lib")
            if model and view("hsr.v") and view(f"hsr_{corner}.spef"):
                check_liberty(options, corner, model)
    if "sdc" in options.only:
        for mode in options.modes:
            for corner in options.corners:
                sdc = view(f"hsr_{mode}.sdc")
                if sdc and view("hsr.v") and view(f"hsr_{corner}.spef"):
                    check_sdc(options, mode, corner, sdc)

    print(f"check_views: {len(failures)} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
