#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_scan.py   scan shift simulation through every chain
# ------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

from sim_models import ModelError, cell_models, sram_models

BENCH = Path("tb/scan_flush_tb.sv")
CHAINS = 16

# 15 chains on core_clk and one on ring_clk, by the specification
CLOCK_CHAINS = {"core_clk": 15, "ring_clk": 1}

# Ten single-port SRAMs, and the array of their behavioural model
MEMORIES = 10
MACRO = re.compile(r"^RM_IHPSG13_1P_(\d+)x(\d+)_")
MACRO_ARRAY = "i_SRAM_1P_behavioral_bm_bist.memory"

CHAIN_HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$")
CHAIN_LINE = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\S+)\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
CHAIN_RESULT = re.compile(r"^SCAN_CHAIN chain=(\d+) length=(\d+) compared=(\d+) mismatched=(\d+)$")
FLUSH_RESULT = re.compile(r"^SCAN_FLUSH pattern=(\d+) zeros=(\d+) ones=(\d+) "
                          r"order_wrong=(\d+) order_reverse=(\d+) flops=(\d+)$")
FUNCTION_RESULT = re.compile(r"^SCAN_FUNCTION symbols=(\d+) bursts=(\d+) cycles=(\d+)$")
MEMORY_RESULT = re.compile(r"^SCAN_MEMORY memory=(\d+) words=(\d+) written=(\d+) unknown=(\d+) "
                           r"shift_changed=(\d+) final_changed=(\d+)$")
CHANGED = re.compile(r"^CHANGED memory=(\d+) address=(\d+) phase=\s*(\w+) was=(\S+) now=(\S+)$")

# Two bursts of the bench, one a pair of buffers
BURSTS = 2

# test_mode reaches the logic through its port buffer and a buffer tree,
# within the fanout limit (set_max_fanout 8, the cells' own limit too)
MAX_FANOUT = 8
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


class Failure(Exception):
    pass


def unescape(name):
    """Instance name as the netlist spells it inside an escaped identifier."""
    return re.sub(r"\\(.)", r"\1", name)


def read_report(path):
    """Chains of the report, in shift order, and the chains on ring_clk.

    The report has comment lines (#), one line a chain (chain, index,
    clock, scan_in port, scan_out port, flop count) and one line a flop
    (index, position, instance), position 0 taking SCD from scan_in.
    """
    if not path.is_file():
        raise Failure(f"missing chain report {path}")
    chains = {}
    headers = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        header = CHAIN_HEADER.match(line)
        flop = CHAIN_LINE.match(line)
        if header:
            chain = int(header.group(1))
            if chain in headers:
                raise Failure(f"{path} line {number}: chain {chain} is described twice")
            headers[chain] = (header.group(2), header.group(3), header.group(4), int(header.group(5)))
        elif flop:
            chain, position, name = int(flop.group(1)), int(flop.group(2)), unescape(flop.group(3))
            chains.setdefault(chain, {})
            if position in chains[chain]:
                raise Failure(f"{path} line {number}: chain {chain} position {position} given twice")
            chains[chain][position] = name
        else:
            raise Failure(f"{path} line {number} cannot be parsed: {line.strip()}")

    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path} gives flops of chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    if sorted(headers) != list(range(CHAINS)):
        raise Failure(f"{path} describes chains {sorted(headers)}, not 0 to {CHAINS - 1}")
    ordered = []
    ring_chains = []
    for chain in range(CHAINS):
        positions = sorted(chains[chain])
        if positions != list(range(len(positions))):
            raise Failure(f"{path}: the positions of chain {chain} do not run from 0 without gaps")
        clock, scan_in, scan_out, count = headers[chain]
        if count != len(positions):
            raise Failure(f"{path}: chain {chain} is said to have {count} flops, and {len(positions)} are listed")
        if (scan_in, scan_out) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            raise Failure(f"{path}: chain {chain} runs from {scan_in} to {scan_out}")
        if clock not in CLOCK_CHAINS:
            raise Failure(f"{path}: chain {chain} is on clock {clock}")
        if clock == "ring_clk":
            ring_chains.append(chain)
        ordered.append([chains[chain][position] for position in positions])
    for clock, wanted in CLOCK_CHAINS.items():
        found = sum(headers[chain][0] == clock for chain in range(CHAINS))
        if found != wanted:
            raise Failure(f"{path}: {found} chains on {clock}, the specification has {wanted}")
    names = [name for chain in ordered for name in chain]
    if len(set(names)) != len(names):
        raise Failure(f"{path}: {len(names) - len(set(names))} flops stand in more than one place")
    return ordered, ring_chains


def check_netlist(path, chains):
    """Every listed flop must be a scan flop of the netlist.

    Returns the count of scan flops on no chain, and the SRAMs as
    (instance, depth, width) in name order.
    """
    if not path.is_file():
        raise Failure(f"missing netlist {path}")
    cells = {}
    for match in INSTANCE.finditer(path.read_text()):
        name = match.group(2)
        cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    if not cells:
        raise Failure(f"no cell instance found in {path}")
    missing = [name for chain in chains for name in chain if name not in cells]
    if missing:
        raise Failure(f"{len(missing)} flops of the report are not in {path}, first {missing[0]}")
    plain = [name for chain in chains for name in chain if not cells[name].startswith("sg13g2_sdf")]
    if plain:
        raise Failure(f"{len(plain)} flops of the report are not scan flops, first {plain[0]} "
                      f"({cells[plain[0]]})")
    unlisted = [name for name, cell in cells.items() if cell.startswith("sg13g2_sdf")]

    memories = []
    for name, cell in sorted(cells.items()):
        macro = MACRO.match(cell)
        if macro:
            memories.append((name, int(macro.group(1)), int(macro.group(2))))
    if len(memories) != MEMORIES:
        raise Failure(f"{path} holds {len(memories)} SRAMs, the specification has {MEMORIES}")
    if len({depth for _, depth, _ in memories}) != 1 or max(width for _, _, width in memories) > 64:
        raise Failure(f"the SRAMs of {path} differ in depth or are wider than 64 bits")
    return len(unlisted) - sum(len(chain) for chain in chains), memories


def check_test_mode(path):
    """test_mode reaches its loads through its port buffer and a tree of
    buffers, and no net of it drives more than MAX_FANOUT pins.

    The port net drives its buffer and antenna diodes only. From the
    buffer's output every net is followed through the buffers that it
    drives; each net's fanout counts every pin on it but its driver's
    output, antenna diodes included. Returns (nets, buffers, largest
    fanout, loads that are neither buffers of the tree nor diodes).
    """
    nets = {}
    for match in STATEMENT.finditer(path.read_text()):
        cell, name = match.group(1), unescape(match.group(2).lstrip("\\"))
        for pin in CONNECTION.finditer(match.group(3)):
            net = pin.group(2).strip()
            if net:
                nets.setdefault(net, []).append((cell, name, pin.group(1)))
    loads = nets.get("test_mode", [])
    logic = [load for load in loads if load[0] != "sg13g2_antennanp"]
    if len(logic) != 1 or not logic[0][0].startswith("sg13g2_buf_") or logic[0][2] != "A":
        named = ", ".join(f"{name}/{pin} ({cell})" for cell, name, pin in logic[:3])
        raise Failure(f"the test_mode port net drives {len(logic)} loads besides antenna diodes, not its "
                      f"port buffer alone (first {named or 'none'})")
    outputs = {}
    for net, pins in nets.items():
        for cell, name, pin in pins:
            if cell.startswith("sg13g2_buf_") and pin == "X":
                outputs[name] = net
    largest, count, buffers, ends = 0, 0, 0, 0
    queue = [("test_mode", None)]
    seen = set()
    while queue:
        net, driver = queue.pop()
        if net in seen:
            raise Failure(f"the test_mode tree reaches net {net} twice")
        seen.add(net)
        count += 1
        net_loads = [load for load in nets.get(net, []) if load[1] != driver]
        if len(net_loads) > MAX_FANOUT:
            named = ", ".join(f"{name}/{pin}" for _, name, pin in net_loads[:3])
            raise Failure(f"test_mode net {net} has a fanout of {len(net_loads)}, above {MAX_FANOUT} "
                          f"(first {named})")
        largest = max(largest, len(net_loads))
        for cell, name, pin in net_loads:
            if cell.startswith("sg13g2_buf_") and pin == "A":
                if name not in outputs:
                    raise Failure(f"buffer {name} on test_mode net {net} drives no net")
                buffers += 1
                queue.append((outputs[name], name))
            elif cell != "sg13g2_antennanp":
                ends += 1
    if ends == 0:
        raise Failure("the test_mode tree reaches no logic")
    return count, buffers, largest, ends


def write_header(path, chains, ring_chains, memories):
    lengths = [len(chain) for chain in chains]
    starts = [sum(lengths[:chain]) for chain in range(CHAINS)]
    ring_mask = sum(1 << chain for chain in ring_chains)

    def packed(values):
        return "{" + ", ".join(f"32'd{value}" for value in reversed(values)) + "}"

    lines = [
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int LONGEST = {max(lengths)};",
        f"localparam int TOTAL_FLOPS = {sum(lengths)};",
        f"localparam logic [{32 * CHAINS - 1}:0] CHAIN_LENGTHS = {packed(lengths)};",
        f"localparam logic [{32 * CHAINS - 1}:0] CHAIN_STARTS = {packed(starts)};",
        f"localparam logic [{CHAINS - 1}:0] RING_CHAINS = {CHAINS}'h{ring_mask:x};",
        f"wire [{sum(lengths) - 1}:0] flop_outputs;",
    ]
    index = 0
    for chain in chains:
        for name in chain:
            lines.append(f"assign flop_outputs[{index}] = dut.\\{name} .Q;")
            index += 1

    # Hierarchical access to the SRAM models' arrays
    widths = [width for _, _, width in memories]
    arrays = [f"dut.\\{name} .{MACRO_ARRAY}" for name, _, _ in memories]
    lines += [
        f"localparam int MEMORIES = {len(memories)};",
        f"localparam int DEPTH = {memories[0][1]};",
        f"localparam logic [{32 * len(memories) - 1}:0] MEMORY_WIDTHS = {packed(widths)};",
        "function automatic logic [63:0] memory_word(input int memory, input int address);",
        "  case (memory)",
    ]
    lines += [f"    {index}: return 64'({array}[address]);" for index, array in enumerate(arrays)]
    lines += [
        "    default: return 'x;",
        "  endcase",
        "endfunction",
        "task automatic memory_load(input int memory, input int address, input logic [63:0] word);",
        "  case (memory)",
    ]
    lines += [f"    {index}: {array}[address] = word[{width - 1}:0];"
              for index, (array, width) in enumerate(zip(arrays, widths))]
    lines += [
        "  endcase",
        "endtask",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()

    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    try:
        chains, ring_chains = read_report(arguments.report)
        unchained, memories = check_netlist(arguments.netlist, chains)
        tree = check_test_mode(arguments.netlist)
        write_header(work / "scan_chains.svh", chains, ring_chains, memories)

        image = work / "scan_flush.vvp"
        image.unlink(missing_ok=True)
        command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-I", str(work), "-o", str(image),
                   str(BENCH), str(arguments.netlist)] + sram_models() + cell_models(work, delayed=True)
        with open(work / "compile.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not image.is_file():
            errors = [line for line in (work / "compile.log").read_text().splitlines() if "error" in line]
            raise Failure(f"Icarus could not compile the flush ({errors[0] if errors else status})")

        with open(work / "flush.log", "w") as log:
            status = subprocess.run(["vvp", "-n", str(image)], stdout=log, stderr=subprocess.STDOUT).returncode
        text = (work / "flush.log").read_text(errors="replace").splitlines()
        results = [CHAIN_RESULT.match(line) for line in text]
        results = {int(match.group(1)): tuple(map(int, match.groups()[1:])) for match in results if match}
        flush = [FLUSH_RESULT.match(line) for line in text]
        flush = [match for match in flush if match]
        function = [FUNCTION_RESULT.match(line) for line in text]
        function = [match for match in function if match]
        contents = [MEMORY_RESULT.match(line) for line in text]
        contents = {int(match.group(1)): tuple(map(int, match.groups()[1:])) for match in contents if match}
        if (status != 0 or len(results) != CHAINS or len(flush) != 1 or len(function) != 1
                or sorted(contents) != list(range(MEMORIES))):
            raise Failure(f"the flush did not finish (status {status}, see {work / 'flush.log'})")
    except (Failure, ModelError) as failure:
        print(f"check-scan FAIL: {failure}")
        return 1

    pattern, zeros, ones, order_wrong, order_reverse, flops = map(int, flush[0].groups())
    problems = []
    for chain in range(CHAINS):
        length, compared, mismatched = results[chain]
        if compared != pattern or mismatched:
            problems.append(f"chain {chain} (length {length}): {mismatched} of {compared} bits "
                            f"came back wrong at scan_out[{chain}], {pattern} sent")
    if order_wrong:
        hint = ", and every flop matches with positions counted from scan_out" if order_reverse == 0 else ""
        problems.append(f"{order_wrong} flops do not hold the bit that their report position "
                        f"gives{hint}")
    if unchained:
        print(f"  {unchained} scan flops of the netlist are on no chain of the report")

    # SRAM contents through the flush
    symbols, bursts, cycles = map(int, function[0].groups())
    if bursts != BURSTS:
        problems.append(f"function mode: {bursts} of {BURSTS} bursts ({symbols} symbols taken) left "
                        f"the LLR port within {cycles} cycles")
    for memory, (name, _, _) in enumerate(memories):
        words, written, unknown, shift_changed, final_changed = contents[memory]
        if written == 0:
            problems.append(f"no word of {name} was written through its port in function mode")
        if shift_changed:
            problems.append(f"{shift_changed} of {words} words of {name} changed during shift")
        elif final_changed:
            problems.append(f"{final_changed} of {words} words of {name} changed after the return "
                            f"to function mode")
    for line in text:
        if line.startswith(("MISMATCH", "ORDER")):
            print(f"  {line}")
        changed = CHANGED.match(line)
        if changed:
            memory, address, phase, was, now = changed.groups()
            name, _, width = memories[int(memory)]
            digits = -(-width // 4)
            print(f"  CHANGED {name} word {address} in {phase} mode: {now[-digits:]}, was {was[-digits:]}")

    lengths = [results[chain][0] for chain in range(CHAINS)]
    depth = contents[0][0]
    written = sorted({contents[memory][1] for memory in range(MEMORIES)})
    written = f"{written[0]}" if len(written) == 1 else f"{written[0]} to {written[-1]}"
    unknown = sum(contents[memory][2] for memory in range(MEMORIES))
    figures = (f"{CHAINS} chains ({CHAINS - len(ring_chains)} on core_clk, {len(ring_chains)} on ring_clk), "
               f"lengths {min(lengths)} to {max(lengths)}, {flops} flops; {pattern} bits a chain with runs "
               f"of {zeros} zeros and {ones} ones; {MEMORIES} SRAMs of {depth} words preloaded, {written} "
               f"words of each written through its port by {bursts} bursts ({unknown} unknown), read back "
               f"from the models' arrays; test_mode from its port buffer over {tree[0]} nets and {tree[1]} "
               f"buffers to {tree[3]} loads, fanout at most {tree[2]}; "
               f"netlist {arguments.netlist}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"check-scan FAIL: {figures}")
        return 1
    print(f"check-scan PASS: every bit returned in order at each scan_out, every flop held "
          f"the bit of its report position, and every SRAM word came through the flush; {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
