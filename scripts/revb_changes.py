#!/usr/bin/env python3
# ------------------------------------------------------------------
# revb_changes.py   revision B change count and frozen structures
# ------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

FROZEN_ITEMS = ("clock_tree", "logic", "outline", "placement", "pins")
CHANGES = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")


class Failure(Exception):
    pass


def report(path):
    if not path.is_file():
        raise Failure(f"missing sign-off report {path}")
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")


def figure(data, name, path):
    entry = data.get("figures", {}).get(name)
    if entry is None:
        raise Failure(f"{path} has no figure {name}")
    return entry["value"] if isinstance(entry, dict) else entry


def dump(database, output, work, threads):
    """Supply shapes, SRAM places and cell kinds of one database."""
    if not database.is_file():
        raise Failure(f"missing database {database}")
    log = work / (output.stem + ".log")
    environment = dict(os.environ, FROZEN_DB=str(database), FROZEN_OUT=str(output))
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                                 "scripts/revb_frozen.tcl"], env=environment, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or "FROZEN_DONE" not in log.read_text(errors="replace"):
        raise Failure(f"the session on {database} did not finish (status {status}, see {log})")
    lines = output.read_text().splitlines()
    supply = sorted(line for line in lines if line.startswith("SUPPLY "))
    srams = sorted(line for line in lines if line.startswith("SRAM "))
    clocks = sorted(line for line in lines if line.startswith("CLOCKWIRE "))
    kinds = {line.split()[1]: int(line.split()[2]) for line in lines if line.startswith("KIND ")}
    if not supply or not clocks or len(srams) != 10 or "cell" not in kinds:
        raise Failure(f"{database}: {len(supply)} supply shapes, {len(clocks)} clock nets, {len(srams)} SRAMs, "
                      f"kinds {kinds}")
    return supply, clocks, srams, kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revb-report", type=Path, required=True, help="report.json of revision B's sign-off")
    parser.add_argument("--base-report", type=Path, required=True, help="report.json of the base's sign-off")
    parser.add_argument("--base-db", type=Path, required=True)
    parser.add_argument("--revb-db", type=Path, required=True)
    parser.add_argument("--bound", type=float, default=0.02, help="share of the base's cells added or moved")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    problems = []
    lines = []
    try:
        revb = report(arguments.revb_report)
        base = report(arguments.base_report)

        # Frozen items as sign-off judged them
        frozen = revb.get("checks", {}).get("frozen")
        if not frozen or not frozen.get("items"):
            raise Failure(f"{arguments.revb_report} has no frozen check")
        items = {item["name"]: item for item in frozen["items"]}
        for name in FROZEN_ITEMS:
            if name not in items:
                problems.append(f"frozen item {name} was not judged")
        for name, item in items.items():
            lines.append(f"frozen {name}: {item['status']}, {item['text']}")
            if item["status"] != "pass":
                problems.append(f"frozen {name}: {item['text']}")

        # Change count against the base's placed cells
        changes = {name: figure(revb, name, arguments.revb_report) for name in CHANGES}
        placed = figure(base, "placed_cells", arguments.base_report)
        share = (changes["cells_added"] + changes["cells_moved"]) / placed
        lines.append("changes: " + ", ".join(f"{name} {value}" for name, value in changes.items()))
        lines.append(f"added or moved: {changes['cells_added'] + changes['cells_moved']} of {placed} "
                     f"placed cells of the base, {100 * share:.3f}% (bound {100 * arguments.bound:.1f}%)")
        if share > arguments.bound:
            problems.append(f"{changes['cells_added'] + changes['cells_moved']} of {placed} cells added or "
                            f"moved ({100 * share:.4f}%), over {100 * arguments.bound:.1f}% "
                            f"({int(arguments.bound * placed)} cells)")

        # Supply shapes and SRAM places, which no frozen key covers alone
        base_supply, base_clocks, base_srams, base_kinds = dump(arguments.base_db, arguments.work / "base.txt",
                                                   arguments.work, arguments.threads)
        revb_supply, revb_clocks, revb_srams, revb_kinds = dump(arguments.revb_db, arguments.work / "revb.txt",
                                                   arguments.work, arguments.threads)
        lines.append(f"cells other than fill and taps: base {base_kinds.get('cell')}, revision B "
                     f"{revb_kinds.get('cell')}; fill base {base_kinds.get('fill', 0)}, revision B "
                     f"{revb_kinds.get('fill', 0)}; taps base {base_kinds.get('tap', 0)}, revision B "
                     f"{revb_kinds.get('tap', 0)}")
        supply_changed = len(set(base_supply) ^ set(revb_supply))
        lines.append(f"supply shapes: {len(base_supply)} in the base, {len(revb_supply)} in revision B, "
                     f"{supply_changed} differ")
        if supply_changed:
            example = sorted(set(base_supply) ^ set(revb_supply))[0]
            problems.append(f"{supply_changed} supply shapes differ, such as {example}")
        clock_changed = sorted({line.split()[1] for line in set(base_clocks) ^ set(revb_clocks)})
        lines.append(f"clock nets: {len(base_clocks)} in the base, {len(revb_clocks)} in revision B, "
                     f"{len(clock_changed)} with other wires")
        if clock_changed:
            problems.append(f"{len(clock_changed)} clock nets have other wires, such as {clock_changed[0]}")
        sram_changed = sorted(set(base_srams) ^ set(revb_srams))
        lines.append(f"SRAM places: {len(base_srams)} in each, {len(sram_changed)} lines differ")
        if sram_changed:
            problems.append(f"SRAM places differ: {sram_changed[0]}")
    except Failure as failure:
        print(f"check-revb-changes FAIL: {failure}")
        return 1

    (arguments.work / "changes.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"  {line}")
    if problems:
        print(f"check-revb-changes FAIL: {len(problems)} problems: " + "; ".join(problems))
        return 1
    share_line = next(line for line in lines if line.startswith("added or moved: "))
    print(f"check-revb-changes PASS: {len(items)} frozen items pass; {share_line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
