#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_sram_broken_netlist.py   netlist copy with one SRAM enabled in shift
# ------------------------------------------------------------------

import re
import sys
from pathlib import Path

netlist, output, instance = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
text = netlist.read_text()

statement = re.search(r"\s\\" + re.escape(instance) + r"\s+\(.*?;", text, re.DOTALL)
if not statement:
    sys.exit(f"{instance} is not in {netlist}")

# A_MEN takes the net of A_WEN, whose driver ignores test_mode, so the
# macro still writes in function mode and also writes in shift whenever
# the scanned write-enable logic happens to drive a 1.
pins = {}
for pin in ("A_MEN", "A_WEN"):
    found = re.compile(r"\." + pin + r"\s*\((.*?)\)\s*[,)]", re.DOTALL).search(text, statement.start(),
                                                                              statement.end())
    if not found:
        sys.exit(f"{instance} has no {pin} connection in {netlist}")
    pins[pin] = found
men, wen = pins["A_MEN"], pins["A_WEN"]
if men.group(1).strip() == wen.group(1).strip():
    sys.exit(f"A_MEN and A_WEN of {instance} are on one net already")

output.write_text(text[:men.start(1)] + wen.group(1) + text[men.end(1):])
print(f"A_MEN of {instance} moved from {men.group(1).strip()} to the A_WEN net {wen.group(1).strip()}")
