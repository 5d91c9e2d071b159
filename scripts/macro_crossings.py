#!/usr/bin/env python3
"""Signal nets routed over the table SRAMs

A net that joins cells in two lanes' channels must cross the SRAMs between them, and a net whose pins lie
beyond two opposite sides of each SRAM that it crosses has no shorter way round; the reason is written
for both. Every other net over an SRAM needs a reason in the reasons file, or the check fails, and so does
a net of the reasons file that crosses no SRAM.
"""

import argparse
import collections
import re
import sys

import odb

UNITS = [
    (r"^u_lane_(\d)\.", "lane {}"),
    (r"^u_crossbar\.", "crossbar"),
    (r"^u_fifo_\d+\.", "sector FIFOs"),
    (r"^u_road_\d+\.", "road buffers"),
    (r"^u_merge\.", "merge"),
    (r"^u_ring\.", "ring"),
    (r"^u_status\.", "status"),
    (r"^u_cdc\.", "CDC"),
    (r"^u_\w*reset", "reset"),
]

# Wiring this close to a macro's edge is pin access, not a crossing
PIN_EDGE_UM = 2.0


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def named_units(net):
    units = collections.Counter()
    for iterm in net.getITerms():
        unit = unit_of(iterm.getInst().getName())
        if unit:
            units[unit] += 1
    for bterm in net.getBTerms():
        units["port " + re.sub(r"\[\d+\]$", "", bterm.getName())] += 1
    return units


def net_unit(net):
    units = named_units(net)
    if not units:
        unit = unit_of(net.getName().replace("\\", ""))
        if unit:
            units[unit] += 1
    if not units:
        # Look one cell further on each side for a named register or port
        for iterm in net.getITerms():
            for other in iterm.getInst().getITerms():
                neighbour = other.getNet()
                if neighbour is not None and neighbour != net and other.getSigType() == "SIGNAL":
                    units.update(named_units(neighbour))
    if not units:
        return "unnamed"
    return "/".join(sorted(units))


def sram_lanes(net):
    lanes = set()
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getType() == "BLOCK":
            match = re.match(r"u_lane_(\d)\.", iterm.getInst().getName())
            lanes.add(match.group(1) if match else "?")
    return "".join(sorted(lanes)) or "-"


def channels_joined(net, channels):
    joined = set()
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        for lane, channel in channels.items():
            if x <= channel["right"] and channel["bottom"] <= y <= channel["top"]:
                joined.add(lane)
    return sorted(joined)


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x, y))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return points


def sides_spanned(points, macro):
    """Which pair of the macro's opposite sides the pins lie beyond, or None"""
    mx0, my0, mx1, my1 = macro
    if any(y > my1 for _, y in points) and any(y < my0 for _, y in points):
        return "north and south"
    if any(x > mx1 for x, _ in points) and any(x < mx0 for x, _ in points):
        return "west and east"
    return None


def read_reasons(path):
    reasons = {}
    if not path:
        return reasons
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].strip():
                sys.exit(f"FAIL macro crossings: {path}:{number} is not a net and a reason separated by a tab")
            reasons[fields[0]] = fields[1]
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--output", required=True)
    parser.add_argument("--reasons", help="nets allowed to cross, each with its reason")
    args = parser.parse_args()
    reasons = read_reasons(args.reasons)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    edge = int(PIN_EDGE_UM * units)

    # Collect the SRAM outlines, less their pin-access margin, and each lane's channel between its banks
    macros = []
    channels = collections.defaultdict(dict)
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            box = inst.getBBox()
            macros.append((box.xMin() + edge, box.yMin() + edge, box.xMax() - edge, box.yMax() - edge))
            match = re.match(r"u_lane_(\d)\.u_bank_(\d)", inst.getName())
            if match:
                side = "top" if match.group(2) == "0" else "bottom"
                channels[match.group(1)][side] = box.yMin() if side == "top" else box.yMax()
                channels[match.group(1)]["right"] = box.xMax()
    if not macros:
        sys.exit("FAIL macro crossings: no macros in the database")
    print(f"macro crossings: {len(macros)} macros in {args.odb}")

    # Walk every routed signal net's wires
    rows = []
    routed = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        hits = collections.defaultdict(float)
        crossed = set()
        path_itr = odb.dbWirePathItr()
        path_itr.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while path_itr.getNextPath(path):
            while path_itr.getNextShape(shape):
                box = shape.shape
                for mx0, my0, mx1, my1 in macros:
                    across = min(box.xMax(), mx1) - max(box.xMin(), mx0)
                    along = min(box.yMax(), my1) - max(box.yMin(), my0)
                    if across > 0 and along > 0:
                        hits[shape.layer.getName()] += max(across, along) / units
                        crossed.add((mx0, my0, mx1, my1))
        if hits:
            joined = channels_joined(net, channels)
            reason = reasons.get(net.getName())
            if reason is None and len(joined) > 1:
                reason = "joins cells in the channels of lanes " + " and ".join(joined)
            if reason is None:
                # A net whose pins lie beyond two opposite sides of each SRAM that it crosses has no way
                # round that is shorter; a net that crosses with all its pins on one side is a detour
                points = pin_points(net)
                spans = [sides_spanned(points, macro) for macro in crossed]
                if spans and all(spans):
                    reason = "its pins lie " + " and ".join(sorted(set(spans))) + " of each SRAM that it crosses"
            rows.append((net.getName(), net_unit(net), sram_lanes(net), hits, reason))
    if routed == 0:
        sys.exit("FAIL macro crossings: no routed signal nets in the database")

    # Write one row a net, longest first
    rows.sort(key=lambda row: -sum(row[3].values()))
    unexplained = [row for row in rows if row[4] is None]
    crossing = {row[0] for row in rows}
    stale = sorted(name for name in reasons if name not in crossing)
    with open(args.output, "w") as handle:
        handle.write("# Signal nets routed over the table SRAMs, more than 2 um inside a macro's outline\n")
        handle.write(f"# Generated by scripts/macro_crossings.py from {args.odb}\n")
        handle.write(f"# {len(rows)} of {routed} routed nets cross an SRAM\n")
        handle.write("net\tunit\tsram_lanes\tlength_um_by_layer\treason\n")
        for name, unit, lanes, hits, reason in rows:
            layers = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(hits.items()))
            handle.write(f"{name}\t{unit}\t{lanes}\t{layers}\t{reason or 'none given'}\n")
    by_unit = collections.Counter(row[1] for row in rows)
    for unit, count in by_unit.most_common():
        print(f"macro crossings:   {unit}: {count} nets")
    print(f"macro crossings: {len(rows)} of {routed} routed nets cross an SRAM, written to {args.output}")
    failed = False
    if unexplained:
        names = ", ".join(row[0] for row in unexplained[:5])
        print(f"FAIL macro crossings: {len(unexplained)} nets cross an SRAM with no reason given ({names})")
        failed = True
    if stale:
        print(f"FAIL macro crossings: {len(stale)} nets of the reasons file cross no SRAM ({', '.join(stale[:5])})")
        failed = True
    if failed:
        sys.exit(1)
    print("PASS macro crossings: every net over an SRAM has its reason")


if __name__ == "__main__":
    main()
