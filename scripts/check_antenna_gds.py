#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_antenna_gds.py   antenna ratios in the GDS, macros included
# ------------------------------------------------------------------
#
# check_antennas reads of an SRAM only the figures in its LEF, and the
# kit's antenna deck takes a gate as protected when a diode or driver
# joins its net on any layer. This check runs the kit's deck with one
# change: on each layer, a diffusion counts only when the metal up to
# that layer joins it. The deck is copied at run time into the work
# folder and edited there.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

CHECK = "check-antenna-gds"
DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Each edit of the deck, and the times it must match
DECK_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]

# Cumulative ratio that each rule's marker carries
RATIO_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


LAYERS = list(RATIO_KEYS)


class Failure(Exception):
    pass


def strict_deck(work):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / DECK_DIR
    source = kit / "antenna.drc"
    if not source.is_file():
        raise Failure(f"missing the kit's antenna deck {source}")
    text = source.read_text()
    for old, new, times in DECK_EDITS:
        found = text.count(old)
        if found != times:
            raise Failure(f"the kit's antenna deck holds '{old}' {found} times, not {times}")
        text = text.replace(old, new)
    text, found = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{kit}'", text)
    if found != 1:
        raise Failure(f"the kit's antenna deck sets script_dir {found} times, not once")
    deck = work / "strict_antenna.drc"
    deck.write_text(text)
    return deck


def run_deck(deck, gds, top, work, threads):
    report = work / "antenna.lyrdb"
    log = work / "antenna.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    (work / "command.txt").write_text(" ".join(command) + "\n")
    with open(work / "klayout.out", "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"klayout stopped with status {status}, see {work / 'klayout.out'}")
    if not report.is_file():
        raise Failure(f"klayout wrote no report {report}")
    return report


def read_markers(report):
    """(rule, gate box, values) for each marker, and the rules that ran."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"cannot read {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise Failure(f"{report} has no categories or items section")
    rules = {}
    for category in categories:
        name = category.findtext("name", "").strip("'")
        rules[name] = category.findtext("description", "")
    markers = []
    for item in items:
        rule = item.findtext("category", "").strip("'")
        values = {}
        box = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon:", "box:")):
                numbers = [float(n) for n in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]
                xs, ys = numbers[0::2], numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
            else:
                raise Failure(f"{report}: unread value '{text}' in a marker of {rule}")
        if box is None:
            raise Failure(f"{report}: a marker of {rule} has no shape")
        markers.append((rule, box, values))
    return rules, markers


def read_cells(def_path, lef_paths):
    """Each component's name, master and box in um, from the DEF and LEFs."""
    sizes = {}
    for lef in lef_paths:
        macro = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    text = Path(def_path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        cells.append((name, master, (x0, y0, x0 + width, y0 + height)))
    return cells


def cell_at(cells, box):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    for name, master, (x0, y0, x1, y1) in cells:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"{name} ({master})"
    return "no cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", default="snowfinch_det")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--def", dest="def_path", type=Path, help="names the cell of each failing gate")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--stand", type=float, default=220.0,
                        help="a metal ratio up to this, over the limit, is listed and stands")
    args = parser.parse_args()

    try:
        if not args.gds.is_file():
            raise Failure(f"missing GDS {args.gds}")
        # klayout reads a relative report path from another folder
        args.work = args.work.resolve()
        args.work.mkdir(parents=True, exist_ok=True)
        deck = strict_deck(args.work)
        report = run_deck(deck, args.gds.resolve(), args.top, args.work, args.threads)
        rules, markers = read_markers(report)
        if not any(rule.startswith("Ant.b_") for rule in rules):
            raise Failure(f"{report} holds no Ant.b rule, so the deck did not run its metal ratios")

        # Each gate's markers; the worst names the gate's line
        gates = {}
        for rule, box, values in markers:
            layer = rule.split("_", 1)[1] if "_" in rule else ""
            gates.setdefault(box, []).append((rule, values.get(RATIO_KEYS.get(layer, ""))))
        cells = read_cells(args.def_path, args.lef) if args.def_path else []
        failing = []
        standing = []
        for box, broken in gates.items():
            others = [rule for rule, ratio in broken if not rule.startswith("Ant.b_") or ratio is None]
            metal = [(ratio, rule) for rule, ratio in broken if rule.startswith("Ant.b_") and ratio is not None]
            ratio = max(metal)[0] if metal else None
            where = f"gate at ({box[0]:.2f}, {box[1]:.2f})"
            if cells:
                where += f" in {cell_at(cells, box)}"
            if metal:
                first_ratio, first_rule = min(metal, key=lambda entry: LAYERS.index(entry[1].split("_", 1)[1]))
                line = f"{where}: {first_rule} ratio {first_ratio:.1f}"
                if ratio > first_ratio + 0.05:
                    line += f", up to {ratio:.1f} on higher layers"
            else:
                line = f"{where}: {others[0]}"
            if others:
                line += f", also {', '.join(sorted(set(others)))}"
            if others or ratio > args.stand:
                failing.append((ratio or 0.0, line))
            else:
                standing.append((ratio, line))
        failing = [line for _, line in sorted(failing, reverse=True)]
        standing = [line for _, line in sorted(standing, reverse=True)]
        for line in standing:
            print(f"{CHECK}: stands (up to {args.stand:g}): {line}")
        for line in failing:
            print(f"{CHECK}: {line}")
        if failing:
            raise Failure(f"{len(failing)} gates break the antenna rules ({failing[0]})")
        print(f"{CHECK} PASS: {len(rules)} rules over {args.gds}, no gate over the limits, "
              f"{len(standing)} metal ratios between the limit and {args.stand:g}")
    except Failure as failure:
        print(f"{CHECK} FAIL: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
