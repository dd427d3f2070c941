#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLD_SUFFIXES = ["R", "L", "SL"]

# The kit's sequential models are left out. In a zero-delay netlist a flop
# whose clock passes more buffers than its neighbour's would take the
# neighbour's new value, so this scan flop takes its input on the rising edge
# and shows it from the falling edge. Any other sequential cell fails the
# compile by name.
SEQUENTIAL_MODELS = """\
`timescale 1ns / 1ps

module SDFHx1_ASAP7_75t_{vt} (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  logic master;

  always @(posedge CLK) begin
    master <= !(SE ? SI : D);
  end

  always @(negedge CLK) begin
    QN <= master;
  end

endmodule
"""

# The RTL's clock gate and the slice tree's copies of it
CLOCK_GATE_DRIVES = ["1", "4"]
CLOCK_GATE_MODEL = """\
module ICGx{drive}_ASAP7_75t_{vt} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
"""

# The top's run builds the slice once and uses it in all eight places
HIERARCHY = """\
`verilator_config
hier_block -module "cvo_slice"
"""

SCAN_FLOP = re.compile(r"^\s*SDFHx1_ASAP7_75t_(?:R|L|SL)\s", re.M)
SLICE_INSTANCE = re.compile(r"^\s*cvo_slice\s+\S+\s*\(", re.M)
BALANCE_LIMIT = 0.10

# Each run starts from its own power-up state. A chain whose output after the
# flush differs between them shows a value that the scan input does not set.
POWER_UP_STATES = [
    ("zeros", ["+verilator+rand+reset+0"]),
    ("ones", ["+verilator+rand+reset+1"]),
    ("random", ["+verilator+rand+reset+2", "+verilator+seed+7"]),
]


def write_models(args):
    kit = Path(args.kit)
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    files = []
    for vt in THRESHOLD_SUFFIXES:
        for name in KIT_MODELS:
            source = kit / name
            if not source.is_file():
                print(f"scan_shift: missing cell model {source}")
                return 1
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", source.read_text())
            target = out / f"{Path(name).stem}_{vt}.v"
            target.write_text(text)
            files.append(target)
        target = out / f"sequential_{vt}.sv"
        gates = [CLOCK_GATE_MODEL.format(drive=drive, vt=vt) for drive in CLOCK_GATE_DRIVES]
        target.write_text("\n".join([SEQUENTIAL_MODELS.format(vt=vt)] + gates))
        files.append(target)
    (out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    (out / "hierarchy.vlt").write_text(HIERARCHY)
    return 0


def count_flops(path, module):
    text = path.read_text()
    if not re.search(rf"^\s*module\s+{module}\b", text, re.M):
        raise ValueError(f"{path} does not define module {module}")
    return len(SCAN_FLOP.findall(text)), len(SLICE_INSTANCE.findall(text))


def chain_names(top_level):
    if not top_level:
        return ["", ""]
    names = [f"u_slice{index // 2} chain {index % 2}" for index in range(16)]
    return names + ["top clk_core", "top clk_fabric"]


def simulate(model, cycles, chains, log_dir, timeout):
    results = {}
    for state, plusargs in POWER_UP_STATES:
        log = log_dir / f"shift_{state}.log"
        command = [str(model), f"+cycles={cycles}", *plusargs]
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
            output = run.stdout + run.stderr
            status = run.returncode
        except subprocess.TimeoutExpired:
            output = f"timed out after {timeout} s\n"
            status = None
        log.write_text(output)

        lines = {}
        done = False
        for line in output.splitlines():
            if line.startswith("SCAN_CHAIN "):
                fields = dict(item.split("=", 1) for item in line.split()[1:])
                lines[int(fields["index"])] = fields
            elif line.startswith("SCAN_DONE "):
                done = True
        if status != 0 or not done or sorted(lines) != list(range(chains)):
            print(f"scan_shift: simulation from {state} power-up did not complete "
                  f"(status {status}), see {log}")
            return None
        results[state] = lines
    return results


def run_checks(args):
    top_level = args.level == "cvo_top"
    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)

    # NETLISTS AND FLOP COUNT
    netlists = [Path(args.slice_netlist)] + ([Path(args.top_netlist)] if top_level else [])
    for path in netlists:
        if not path.is_file():
            print(f"scan_shift {args.level}: FAIL, missing netlist {path}")
            return 1
    model = Path(args.model)
    if not model.is_file():
        print(f"scan_shift {args.level}: FAIL, missing simulation model {model}")
        return 1
    try:
        slice_flops, _ = count_flops(netlists[0], "cvo_slice")
        if top_level:
            top_flops, slices = count_flops(netlists[1], "cvo_top")
    except ValueError as error:
        print(f"scan_shift {args.level}: FAIL, {error}")
        return 1
    if top_level:
        expected = top_flops + slices * slice_flops
        bound = max(top_flops, slice_flops)
        origin = f"{netlists[1]} and {netlists[0]}, {expected} SDFHx1 (top {top_flops}, {slices} x slice {slice_flops})"
    else:
        expected = slice_flops
        bound = slice_flops
        origin = f"{netlists[0]}, {expected} SDFHx1"

    # A chain holds at most the flops of its own netlist, and the length
    # search covers delays up to half the run.
    cycles = 2 * bound + 64
    names = chain_names(top_level)
    print(f"scan_shift {args.level}: {origin}, {cycles} shift cycles from power-up states "
          f"{', '.join(state for state, _ in POWER_UP_STATES)}")

    # SIMULATION
    results = simulate(model, cycles, len(names), log_dir, args.timeout)
    if results is None:
        print(f"scan_shift {args.level}: FAIL")
        return 1

    # CHAINS
    reference = results[POWER_UP_STATES[0][0]]
    lengths = {}
    problems = {index: [] for index in range(len(names))}
    for index in range(len(names)):
        fields = reference[index]
        length = int(fields["length"])
        ones = int(fields["ones"])
        window = int(fields["window"])
        if any(results[state][index] != fields for state, _ in POWER_UP_STATES[1:]):
            problems[index].append("output after the flush depends on the power-up state (unknown)")
        if length < 0:
            if ones == 0:
                problems[index].append("no match, output stuck at 0")
            elif ones == window:
                problems[index].append("no match, output stuck at 1")
            else:
                problems[index].append(f"output matches the input at no delay up to {cycles // 2}")
            continue
        lengths[index] = length
        if length == 0:
            problems[index].append("no flop between scan_in and scan_out")
        if fields["inverted"] == "1":
            problems[index].append("output polarity opposite to the stage count")
        if cycles <= 2 * length:
            problems[index].append("sequence not longer than twice the chain")

    # BALANCE
    # Slice chains are compared with each other. The top's own chains differ
    # by clock domain and are only reported.
    balanced = list(range(16)) if top_level else [0, 1]
    for index in balanced:
        if index not in lengths:
            continue
        far = [other for other in balanced
               if other != index and other in lengths
               and abs(lengths[index] - lengths[other]) > BALANCE_LIMIT * max(lengths[index], lengths[other])]
        if far:
            problems[index].append("not within 10% of chain " + ", ".join(str(other) for other in far))

    for index, name in enumerate(names):
        length = str(lengths[index]) if index in lengths else "-"
        verdict = "FAIL" if problems[index] else "PASS"
        note = "; ".join(problems[index])
        ports = f"scan_in[{index}] -> scan_out[{index}]"
        where = f"{name:<17} " if name else ""
        print(f"chain {index:<3} {ports:<29} {where}length {length:>5}  {verdict}  {note}".rstrip())

    # TOTALS
    failures = sum(1 for index in problems if problems[index])
    total = sum(lengths.values())
    total_ok = total == expected and len(lengths) == len(names)
    print(f"scan flops in chains: {total} of {expected}  {'PASS' if total_ok else 'FAIL'}")

    balanced_lengths = [lengths[index] for index in balanced if index in lengths]
    missing = len(balanced) - len(balanced_lengths)
    if balanced_lengths:
        shortest = min(balanced_lengths)
        longest = max(balanced_lengths)
        spread = 100.0 * (longest - shortest) / longest if longest else 0.0
        balance_ok = missing == 0 and spread <= 100 * BALANCE_LIMIT
        note = f", {missing} without a length" if missing else ""
        print(f"slice chains: {shortest} to {longest} flops, spread {spread:.1f}% of 10% allowed{note}  "
              f"{'PASS' if balance_ok else 'FAIL'}")
    else:
        balance_ok = False
        print("slice chains: no chain length found  FAIL")
    if top_level:
        core = lengths.get(16, "-")
        fabric = lengths.get(17, "-")
        print(f"top chains: clk_core {core} flops, clk_fabric {fabric} flops (not compared)")

    if failures == 0 and total_ok and balance_ok:
        print(f"scan_shift {args.level}: PASS, {len(names)} chains")
        return 0
    print(f"scan_shift {args.level}: FAIL, {failures} of {len(names)} chains failed")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlists")
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="write the run-time cell models")
    models.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    models.add_argument("--out-dir", required=True)
    models.set_defaults(handler=write_models)

    check = commands.add_parser("run", help="run the shift simulation and check every chain")
    check.add_argument("--level", required=True, choices=["cvo_slice", "cvo_top"])
    check.add_argument("--model", required=True, help="compiled bench")
    check.add_argument("--slice-netlist", required=True)
    check.add_argument("--top-netlist")
    check.add_argument("--log-dir", required=True)
    check.add_argument("--timeout", type=int, default=1200, help="seconds for each simulation")
    check.set_defaults(handler=run_checks)

    args = parser.parse_args()
    if args.command == "run" and args.level == "cvo_top" and not args.top_netlist:
        parser.error("--top-netlist is needed for cvo_top")
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
