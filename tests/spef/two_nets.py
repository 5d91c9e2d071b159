#!/usr/bin/env python3
"""Write the spef-filter selftest's input: a two-net SPEF file, kept_net and u_a.word[0]"""

import sys

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "two_nets"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 kept_net
*2 u_a.word\\[0\\]
"""


def net(index, cap):
    return f"\n*D_NET *{index} {cap:.4f}\n*CONN\n*I *{index}:1 O\n*CAP\n1 *{index}:1 {cap:.4f}\n*END\n"


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: two_nets.py OUTPUT")
    with open(sys.argv[1], "w") as handle:
        handle.write(SPEF + net(1, 0.01) + net(2, 0.02))
