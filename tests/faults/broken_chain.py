#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$", re.S)
REPEATER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx1_ASAP7_75t_(R|L|SL)$")


# An escaped name runs to the next white space, so a bracket inside it does
# not close the pin
def pin_connections(text):
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_paren = text.find("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 1
        cursor = open_paren + 1
        escaped = False
        while depth:
            char = text[cursor]
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            cursor += 1
        pins[pin] = text[open_paren + 1:cursor - 1].strip()
        position = cursor


def main():
    parser = argparse.ArgumentParser(description="Tie one scan input of a chain low in a copy of the netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        statements = source.read().split(";")

    # INSTANCES
    flop_by_si = {}
    repeater_by_input = {}
    assign_by_source = {}
    for index, statement in enumerate(statements):
        found = ASSIGN.match(statement)
        if found:
            assign_by_source.setdefault(found.group(2), found.group(1))
            continue
        found = INSTANCE.match(statement)
        if not found:
            continue
        master, name, body = found.groups()
        pins = pin_connections(body)
        if SCAN_FLOP.match(master) and "SI" in pins:
            flop_by_si[pins["SI"]] = (index, name, pins)
        elif REPEATER.match(master) and "A" in pins and "Y" in pins:
            repeater_by_input.setdefault(pins["A"], pins["Y"])

    # TRACE
    # From the scan input, through repeaters and assignments, flop by flop
    chain = []
    net = f"scan_in[{args.chain}]"
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in flop_by_si:
            chain.append(flop_by_si[net])
            net = flop_by_si[net][2].get("QN", "")
        elif net in repeater_by_input:
            net = repeater_by_input[net]
        elif net in assign_by_source:
            net = assign_by_source[net]
        else:
            break
    if len(chain) < 3:
        print(f"broken_chain: chain {args.chain} traced to only {len(chain)} flops in {args.netlist}")
        return 1

    # FAULT
    position = len(chain) // 2
    index, name, pins = chain[position]
    connection = re.compile(r"\.SI\s*\(\s*" + re.escape(pins["SI"]) + r"\s*\)")
    statements[index], count = connection.subn(".SI(1'b0)", statements[index])
    if count != 1:
        print(f"broken_chain: SI of {name} not found")
        return 1
    with open(args.out, "w") as target:
        target.write(";".join(statements))
    print(f"broken_chain: chain {args.chain}, flop {position + 1} of {len(chain)} traced ({name.strip()}), "
          f"SI moved from {pins['SI']} to 1'b0, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
