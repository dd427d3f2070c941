#!/usr/bin/env python3
import argparse
import re
import sys


def instances(path, master):
    """Names of the instances of master, in netlist order, without the escape."""
    pattern = re.compile(r"^\s*%s\s+(\\\S+|[A-Za-z_]\w*)\s*\(" % re.escape(master), re.M)
    return [name for name in pattern.findall(open(path).read())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_netlist")
    parser.add_argument("slice_netlist")
    parser.add_argument("output")
    parser.add_argument("--slice-master", default="cvo_slice")
    parser.add_argument("--sram-master", default="fakeram7_64x256")
    args = parser.parse_args()

    slices = {}
    for name in instances(args.top_netlist, args.slice_master):
        number = re.search(r"(\d+)$", name.lstrip("\\"))
        if number is None or int(number.group(1)) in slices:
            sys.exit(f"latency_probes: cannot tell the slice number of {name}")
        slices[int(number.group(1))] = name
    if sorted(slices) != list(range(8)):
        sys.exit(f"latency_probes: expected slices 0 to 7 in {args.top_netlist}, found {sorted(slices)}")

    macros = instances(args.slice_netlist, args.sram_master)
    if len(macros) != 8:
        sys.exit(f"latency_probes: expected 8 {args.sram_master} in {args.slice_netlist}, found {len(macros)}")

    # An escaped name ends at white space, so a space goes before the dot after it
    def part(name):
        return name + " " if name.startswith("\\") else name

    def probe(k, macro, port):
        return f"dut.{part(slices[k])}.{part(macro)}.{port}"

    # Slot pulses and summaries at the slice pins
    slice_text = open(args.slice_netlist).read()
    for port in ("slot_go", "sum_valid"):
        if not re.search(r"^\s*(input|output)\s+%s\s*;" % port, slice_text, re.M):
            sys.exit(f"latency_probes: no scalar port {port} on {args.slice_master} in {args.slice_netlist}")

    lines = ["wire [7:0]  sram_enable [0:7];", "wire [7:0]  sram_write [0:7];", "wire [47:0] sram_address [0:7];",
             "wire [7:0]  slot_go;", "wire [7:0]  sum_valid;", ""]
    for k in range(8):
        for name, port in (("sram_enable", "ce_in"), ("sram_write", "we_in"), ("sram_address", "addr_in")):
            terms = ",\n    ".join(probe(k, macro, port) for macro in reversed(macros))
            lines.append(f"assign {name}[{k}] = {{\n    {terms}\n}};")
        for port in ("slot_go", "sum_valid"):
            lines.append(f"assign {port}[{k}] = dut.{part(slices[k])}.{port};")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"latency_probes: {len(macros)} SRAMs in each of {len(slices)} slices: " + ", ".join(
        m.lstrip("\\") for m in macros))
    return 0


if __name__ == "__main__":
    sys.exit(main())
