#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_mode_fanout_broken_netlist.py   netlist copy without the test_mode tree
# ------------------------------------------------------------------
#
# Every load of a net that a buffer of the test_mode tree (eco_test_mode_*)
# drives moves to the port buffer's output net, so that one net drives
# every load of test_mode, as before the tree was built.

import re
import sys
from pathlib import Path

netlist, output = (Path(argument) for argument in sys.argv[1:3])
text = netlist.read_text()

port_buffer = re.search(r"\s(\w+)\s+\\?(\S+)\s*\((?:(?!;).)*?\.A\s*\(\s*test_mode\s*\)(?:(?!;).)*?;", text, re.DOTALL)
if not port_buffer:
    sys.exit(f"no buffer takes test_mode in {netlist}")
out = re.search(r"\.X\s*\(\s*(\S+?)\s*\)", port_buffer.group(0))
if not out:
    sys.exit(f"the test_mode port buffer of {netlist} has no X connection")
root = out.group(1)

tree_net = re.compile(r"(\.(\w+)\s*\(\s*)(eco_test_mode_\d+_net)(\s*\))")
moved = 0


def move(match):
    global moved
    if match.group(2) == "X":
        return match.group(0)
    moved += 1
    return match.group(1) + root + match.group(4)


broken = tree_net.sub(move, text)
if moved == 0:
    sys.exit(f"{netlist} has no test_mode tree net with loads")
output.write_text(broken)
print(f"{moved} loads of the test_mode tree moved to {root}")
