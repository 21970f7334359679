#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_latency.py   the block's clock latency by corner and mode,
#                    for doc/integration.rst
# ------------------------------------------------------------------
#
# Runs scripts/clock_latency.tcl once for each corner and mode (one
# corner a session, since with several loaded a generated figure can mix
# them) and writes a table of the mean register latency, which the port
# budgets count from, with the earliest and latest register. A session
# that fails, or a line that is missing or unparsed, fails the run.

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = {"slow": "SLOW_LIB_FILES", "typ": "TYP_LIB_FILES", "fast": "FAST_LIB_FILES"}
MODES = ("func", "shift")
CLOCKS = ("core_clk", "ring_clk")


class Failure(Exception):
    pass


def session(arguments, corner, mode):
    libraries = os.environ.get(CORNERS[corner], "").split()
    if not libraries:
        raise Failure(f"{CORNERS[corner]} is empty, so the {corner} corner has no Liberty")
    spef = Path(arguments.spef.format(corner=corner))
    sdc = arguments.constraints / f"{mode}.sdc"
    for kind, path in (("SPEF", spef), ("constraints", sdc), ("database", arguments.db)):
        if not path.is_file():
            raise Failure(f"missing {kind} {path} for the {corner} corner in {mode} mode")
    environment = dict(os.environ, LATENCY_DB=str(arguments.db), LATENCY_LIBS=" ".join(libraries),
                       LATENCY_SPEF=str(spef), LATENCY_SDC=str(sdc), LATENCY_CORNER=corner,
                       LATENCY_MODE=mode)
    log = arguments.work / f"clock_latency.{corner}.{mode}.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/clock_latency.tcl"]
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("LATENCY_")]
    if status != 0 or not lines or lines[-1] != "LATENCY_DONE":
        raise Failure(f"{corner} {mode}: the session did not finish (status {status}, see {log})")
    found = {}
    for line in lines:
        if not line.startswith("LATENCY_CLOCK "):
            continue
        fields = dict(re.findall(r"(\w+)=(\S+)", line))
        try:
            found[fields["clock"]] = {key: float(fields[key]) for key in ("mean", "min", "max")}
            found[fields["clock"]]["registers"] = int(fields["registers"])
        except (KeyError, ValueError) as error:
            raise Failure(f"{corner} {mode}: unparsed line {line!r} ({error})")
    missing = [clock for clock in CLOCKS if clock not in found]
    if missing:
        raise Failure(f"{corner} {mode}: no figure for {', '.join(missing)} (see {log})")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--spef", required=True, help="SPEF path with a {corner} field")
    parser.add_argument("--constraints", type=Path, required=True, help="folder of func.sdc and shift.sdc")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    try:
        if "{corner}" not in arguments.spef:
            raise Failure(f"SPEF pattern {arguments.spef!r} has no {{corner}} field")
        cases = [(corner, mode) for corner in CORNERS for mode in MODES]
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = dict(zip(cases, pool.map(lambda case: session(arguments, *case), cases)))
    except Failure as failure:
        print(f"clock-latency FAIL: {failure}")
        return 1

    rows = [f"Clock latency of {arguments.title}: mean, earliest and latest register, in ns",
            f"database {arguments.db}, SPEF {arguments.spef}, constraints {arguments.constraints}",
            "",
            f"{'corner':<7} {'mode':<6} {'clock':<9} {'registers':>9} {'mean':>8} {'earliest':>9} {'latest':>8}"]
    for (corner, mode), found in results.items():
        for clock in CLOCKS:
            figure = found[clock]
            rows.append(f"{corner:<7} {mode:<6} {clock:<9} {figure['registers']:>9} {figure['mean']:>8.3f} "
                        f"{figure['min']:>9.3f} {figure['max']:>8.3f}")
    report = arguments.work / "clock_latency.rpt"
    report.write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    print(f"clock-latency PASS: {len(results)} sessions, report {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
