#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_clock_tree.py   insertion delay, skew and clock slew by corner
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES", "typ": "TYP_LIB_FILES"}
SHOWN = 5


class Failure(Exception):
    pass


def fields(line):
    return dict(re.findall(r'(\w+)=("[^"]*"|\S+)', line))


def session(arguments, corner, mode):
    """Runs one openroad session and returns its parsed lines."""
    libraries = os.environ.get(CORNERS[corner], "").split()
    if not libraries:
        raise Failure(f"{CORNERS[corner]} is empty, so the {corner} corner has no Liberty")
    for library in libraries:
        if not Path(library).is_file():
            raise Failure(f"missing Liberty {library}")
    sdc = arguments.constraints / f"{mode}.sdc"
    if not sdc.is_file():
        raise Failure(f"missing constraints {sdc} for mode {mode}")

    # Wires come from the corner's SPEF, or from placement only when asked
    spef = ""
    if not arguments.estimate:
        if "{corner}" not in arguments.spef:
            raise Failure(f"SPEF pattern {arguments.spef!r} has no {{corner}} field")
        spef = Path(arguments.spef.format(corner=corner))
        if not spef.is_file():
            raise Failure(f"missing SPEF {spef} for the {corner} corner")
        if not os.access(spef, os.R_OK):
            raise Failure(f"unreadable SPEF {spef} for the {corner} corner")
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_MODE=mode, CLOCK_SDC=str(sdc),
                       CLOCK_DB=str(arguments.db), CLOCK_LIBS=" ".join(libraries),
                       CLOCK_SPEF=str(spef))
    log = arguments.work / f"clock_tree.{corner}.{mode}.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
               "scripts/check_clock_tree.tcl"]
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("CLOCK_")]
    if status != 0 or not lines or lines[-1] != "CLOCK_DONE":
        raise Failure(f"{corner} {mode}: the timing session did not finish (status {status}, see {log})")
    parsed = {}
    for line in lines:
        key, _, rest = line.partition(" ")
        parsed.setdefault(key, []).append(fields(rest) if "=" in rest else rest)
    for key in ("CLOCK_SESSION", "CLOCK_NETWORK", "CLOCK_SINKS", "CLOCK_SLEW_LIMIT"):
        if key not in parsed:
            raise Failure(f"{corner} {mode}: no {key} line in {log}")
    return parsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--spef", default="build/flow/views/snowfinch_det_{corner}.spef")
    parser.add_argument("--estimate", action="store_true",
                        help="placement estimates in place of SPEF, for a database without views")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"), help="folder of MODE.sdc")
    parser.add_argument("--latency-max", type=float, required=True)
    parser.add_argument("--skew-max", type=float, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    modes = arguments.modes.split(",")
    problems = []
    figures = []
    try:
        if not arguments.db.is_file():
            raise Failure(f"missing database {arguments.db}")
        for mode in modes:
            if not (arguments.constraints / f"{mode}.sdc").is_file():
                raise Failure(f"missing constraints {arguments.constraints / f'{mode}.sdc'} for mode {mode}")

        # Insertion delay and skew at the slow corner, each mode
        slew_limited = False
        sessions = {}
        for mode in modes:
            parsed = session(arguments, "slow", mode)
            sessions[("slow", mode)] = parsed
            source = parsed["CLOCK_SESSION"][0]["parasitics"].strip('"')
            network = parsed["CLOCK_NETWORK"][0]
            sinks = parsed["CLOCK_SINKS"][0]
            for line in parsed.get("CLOCK_ERROR", []):
                problems.append(f"slow {mode}: {line}")
            if int(sinks["total"]) == 0 or "CLOCK_LATENCY" not in parsed:
                problems.append(f"slow {mode}: no register or SRAM clock pin was found")
            if int(sinks["unclocked"]):
                pins = ", ".join(entry["pin"] for entry in parsed.get("CLOCK_UNCLOCKED", []))
                problems.append(f"slow {mode}: {sinks['unclocked']} clock pins get no clock ({pins})")
            if int(sinks["unbuffered"]) or int(network["buffers"]) == 0:
                pins = ", ".join(entry["pin"] for entry in parsed.get("CLOCK_UNBUFFERED", []))
                problems.append(f"slow {mode}: no clock tree: {sinks['unbuffered']} of {sinks['total']} clock "
                                f"pins have no clock buffer between them and the port, "
                                f"{network['buffers']} buffers in the clock network ({pins})")
            for clock in parsed.get("CLOCK_LATENCY", []):
                name = clock["clock"]
                latest, skew = float(clock["max"]), float(clock["skew"])
                figures.append(f"{name} {mode} insertion {latest:.3f} ns, skew {skew:.3f} ns "
                               f"over {clock['sinks']} pins")
                if latest > arguments.latency_max:
                    pins = [entry for entry in parsed.get("CLOCK_LATEST", []) if entry["clock"] == name]
                    problems.append(f"slow {mode}: {name} insertion delay {latest:.3f} ns over "
                                    f"{arguments.latency_max} ns, latest "
                                    + ", ".join(f"{entry['pin']} {entry['latency']}" for entry in pins))
                if skew > arguments.skew_max:
                    pins = [entry for entry in parsed.get("CLOCK_EARLIEST", []) if entry["clock"] == name]
                    problems.append(f"slow {mode}: {name} skew {skew:.3f} ns over {arguments.skew_max} ns, "
                                    f"earliest "
                                    + ", ".join(f"{entry['pin']} {entry['latency']}" for entry in pins))
            if parsed["CLOCK_SLEW_LIMIT"][0] != "none":
                slew_limited = True
            print(f"  slow {mode}: {sinks['total']} clock pins ({sinks['srams']} SRAM), "
                  f"{network['buffers']} buffers and inverters, parasitics from {source}")
            for clock in parsed.get("CLOCK_LATENCY", []):
                ends = [[entry for entry in parsed.get(key, []) if entry["clock"] == clock["clock"]][:1]
                        for key in ("CLOCK_LATEST", "CLOCK_EARLIEST")]
                if all(ends):
                    print(f"  slow {mode}: {clock['clock']} latest {ends[0][0]['pin']} {ends[0][0]['latency']} ns, "
                          f"earliest {ends[1][0]['pin']} {ends[1][0]['latency']} ns")

        # Clock-path slew at every corner, only where an SDC limits it
        if slew_limited:
            for corner in CORNERS:
                for mode in modes:
                    parsed = sessions.get((corner, mode)) or session(arguments, corner, mode)
                    if parsed["CLOCK_SLEW_LIMIT"][0] == "none":
                        continue
                    checked = parsed.get("CLOCK_SLEW", [{}])[0]
                    if "over" not in checked:
                        raise Failure(f"{corner} {mode}: no slew result")
                    worst = parsed.get("CLOCK_SLEW_WORST", [])
                    if worst:
                        entry = worst[0]
                        figures.append(f"{corner} {mode} clock slew {float(entry['slew']):.3f} ns "
                                       f"against {entry['limit']} at {entry['pin']}")
                    if int(checked["over"]):
                        problems.append(f"{corner} {mode}: {checked['over']} of {checked['checked']} clock "
                                        f"pin edges over the slew limit, worst "
                                        + ", ".join(f"{entry['pin']} {entry['edge']} {entry['slew']}"
                                                    f"/{entry['limit']}" for entry in worst))
        else:
            figures.append("no SDC limits clock-path slew")
    except Failure as failure:
        print(f"check-clock-tree FAIL: {failure}")
        return 1

    for problem in problems:
        print(f"  {problem}")
    if problems:
        # The first problem leads, so that a missing tree is named first.
        order = sorted(problems, key=lambda problem: "no clock tree" not in problem)
        print(f"check-clock-tree FAIL: {len(problems)} problems, first {order[0]}; {arguments.db}: "
              + "; ".join(figures))
        return 1
    print(f"check-clock-tree PASS: {arguments.db}: " + "; ".join(figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
