#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_mode_broken_netlist.py   netlist copy with a load on test_mode
# ------------------------------------------------------------------

import re
import sys
from pathlib import Path

netlist, output = (Path(argument) for argument in sys.argv[1:3])
text = netlist.read_text()

# The B input of the first scan_out gate moves to the port net
statement = re.search(r"\soutput_scan_out_0_gate\s*\(.*?;", text, re.DOTALL)
if not statement:
    sys.exit(f"output_scan_out_0_gate is not in {netlist}")
pin = re.compile(r"\.B\s*\((.*?)\)\s*[,)]", re.DOTALL).search(text, statement.start(), statement.end())
if not pin:
    sys.exit(f"output_scan_out_0_gate has no B connection in {netlist}")
output.write_text(text[:pin.start(1)] + "test_mode" + text[pin.end(1):])
print(f"B of output_scan_out_0_gate moved from {pin.group(1).strip()} to test_mode")
