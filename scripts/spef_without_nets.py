#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the named nets

The repair stage reads the extracted parasitics of the routed layout, but the nets whose cells it moved
before reading them have wires that no longer exist. Left out of the file, those nets keep the estimate
from their new global routes. Exits with an error when a named net is not in the file, so that a stale
name cannot pass unnoticed.
"""

import argparse
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("nets", help="file with one net name a line, as the database names it")
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {unescape(line.strip()) for line in handle if line.strip()}

    names = {}
    dropped = set()
    skipping = False
    in_map = False
    with open(args.spef) as source, open(args.output, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, _, name = line.strip().partition(" ")
                names[index] = unescape(name.strip())
            if line.startswith("*D_NET"):
                key = line.split()[1]
                net = names.get(key, unescape(key))
                if net in wanted:
                    skipping = True
                    dropped.add(net)
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = wanted - dropped
    print(f"spef_without_nets: {len(dropped)} nets left out of {args.output}")
    if missing:
        sys.exit(f"spef_without_nets: {len(missing)} nets not in {args.spef}, such as {sorted(missing)[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
