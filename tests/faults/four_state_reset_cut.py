#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys

# NETLIST
CONSTANT = r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|" + CONSTANT + r"|\d+|\S")


def net_name(tokens, position):
    """One net at tokens[position], with an optional bit select. Returns (name, next position)."""
    name = tokens[position].lstrip("\\")
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def expression_nets(tokens):
    """Nets of a connection: one net, a constant or a concatenation."""
    nets = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
        elif re.fullmatch(CONSTANT, token):
            width, value = token.split("'")
            bits = f"{int(value[1:], {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]):0{width}b}" \
                if not re.search("[xXzZ]", value) else "x" * int(width)
            nets.extend(f"1'b{bit}" for bit in bits[-int(width):])
            position += 1
        else:
            name, position = net_name(tokens, position)
            nets.append(name)
    return nets


def parse_netlist(text):
    """Ports, instances and assigns of the single module in text, with each instance's text span."""
    ports = {}
    instances = []
    assigns = []
    modules = 0
    start = 0
    for end in [m.start() for m in re.finditer(";", text)] + [len(text)]:
        statement = text[start:end]
        span = (start, end)
        start = end + 1
        tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", statement, flags=re.S))
        if tokens[:1] == ["endmodule"]:
            tokens = tokens[1:]
        if not tokens:
            continue
        if tokens[0] == "module":
            modules += 1
        elif tokens[0] in ("input", "output", "inout"):
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{tokens[6].lstrip(chr(92))}[{bit}]"] = tokens[0]
            else:
                ports[tokens[1].lstrip("\\")] = tokens[0]
        elif tokens[0] == "assign":
            equal = tokens.index("=")
            assigns.append((net_name(tokens, 1)[0], expression_nets(tokens[equal + 1:])[0]))
        elif tokens[0] not in ("wire", "reg", "supply0", "supply1"):
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position] == "." and tokens[position + 2] == "(":
                    depth = 1
                    close = position + 3
                    while depth:
                        depth += {"(": 1, ")": -1}.get(tokens[close], 0)
                        close += 1
                    pins[tokens[position + 1]] = expression_nets(tokens[position + 3:close - 1])
                    position = close
                else:
                    position += 1
            instances.append(dict(master=tokens[0], name=tokens[1].lstrip("\\"), pins=pins, span=span))
    if modules != 1:
        sys.exit(f"four_state_reset_cut: expected one module in the netlist, found {modules}")
    return ports, instances, assigns


# LIBERTY
def liberty_cells(paths):
    """Per cell: pin directions, output functions and the flop's state and next state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                if m := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
                    cell = cells.setdefault(m.group(1), dict(inputs=set(), outputs={}, state=None))
                    pin = None
                elif cell is None:
                    continue
                elif m := re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line):
                    pin = m.group(1)
                elif m := re.match(r"\s*direction\s*:\s*(\w+)", line):
                    if m.group(1) == "input":
                        cell["inputs"].add(pin)
                    elif m.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                elif m := re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line):
                    if pin in cell["outputs"]:
                        cell["outputs"][pin] = m.group(1)
                elif m := re.match(r"\s*ff\s*\(\s*(\w+)\s*,", line):
                    cell["state"] = [m.group(1), None]
                elif m := re.match(r"\s*next_state\s*:\s*\"([^\"]*)\"", line):
                    cell["state"][1] = m.group(1)
    return cells


def compile_function(text):
    """A Liberty function as a Python function of a dict of 0/1 values."""
    python = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", text)
    python = python.replace("!", "~").replace("*", "&").replace("+", "|")
    code = compile(python, text, "eval")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return names, lambda v: eval(code, {}, {"v": v}) & 1


def evaluate(function, values):
    """Three-valued result: every unknown input is tried at 0 and 1."""
    names, body = function
    unknown = [n for n in names if values.get(n) is None]
    results = set()
    for choice in itertools.product((0, 1), repeat=len(unknown)):
        trial = dict(values)
        trial.update(zip(unknown, choice))
        results.add(body(trial))
        if len(results) > 1:
            return None
    return results.pop()


# CONSTANT PROPAGATION
class Design:
    def __init__(self, instances, assigns, cells):
        self.gates = []       # combinational outputs
        self.flops = []       # flop outputs, with the next-state function
        self.driver = {}
        self.loads = {}
        for instance in instances:
            # The three threshold voltages share their functions
            cell = cells.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", instance["master"]))
            if cell is None:
                if "_ASAP7_75t_" in instance["master"] and instance["pins"]:
                    sys.exit(f"four_state_reset_cut: no Liberty for {instance['master']}")
                continue
            inputs = {p: n[0] for p, n in instance["pins"].items() if p in cell["inputs"] and n}
            for pin, function in cell["outputs"].items():
                if pin not in instance["pins"] or not instance["pins"][pin]:
                    continue
                flop = bool(cell["state"]) and function == cell["state"][0]
                if not flop and not function:
                    continue
                entry = dict(instance=instance, out=instance["pins"][pin][0], flop=flop, inputs=inputs,
                             function=compile_function(cell["state"][1] if flop else function))
                self.add(entry)
        for target, source in assigns:
            self.add(dict(instance=dict(master="assign", name=target), out=target, flop=False,
                          inputs={"A": source}, function=compile_function("A")))

    def add(self, entry):
        (self.flops if entry["flop"] else self.gates).append(entry)
        self.driver[entry["out"]] = entry
        for net in entry["inputs"].values():
            self.loads.setdefault(net, []).append(entry)

    def propagate(self, fixed):
        values = {"1'b0": 0, "1'b1": 1}
        values.update(fixed)

        def result(entry):
            return evaluate(entry["function"], {p: values.get(n) for p, n in entry["inputs"].items()})

        def settle(work):
            while work:
                entry = work.pop()
                value = result(entry)
                if value != values.get(entry["out"]):
                    values[entry["out"]] = value
                    work.extend(g for g in self.loads.get(entry["out"], []) if not g["flop"])

        # A flop that changes between known values is left unknown, so the loop ends
        settle(list(self.gates))
        sticky = set()
        for _ in range(200):
            changed = []
            for entry in self.flops:
                out = entry["out"]
                state = None if out in sticky else result(entry)
                if state != values.get(out):
                    if values.get(out) is not None:
                        state = None
                        sticky.add(out)
                    changed.append((out, state))
            if not changed:
                return values
            for out, state in changed:
                values[out] = state
            settle([g for out, _ in changed for g in self.loads.get(out, []) if not g["flop"]])
        sys.exit("four_state_reset_cut: constant propagation did not settle")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", required=True, help="control output whose register loses its reset")
    parser.add_argument("--reset", action="append", required=True, help="low-active reset pin")
    parser.add_argument("--low", action="append", default=[], help="input held low, such as test_mode")
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    ports, instances, assigns = parse_netlist(text)
    for name in [args.port] + args.reset + args.low:
        if name not in ports:
            sys.exit(f"four_state_reset_cut: no port {name} in {args.netlist}")
    design = Design(instances, assigns, liberty_cells(args.lib))

    # RESET NETS
    # A net that is known with the reset pins active and with them inactive,
    # and differs between the two, is decided by the reset pins alone. Every
    # other input is unknown in both runs.
    low = {name: 0 for name in args.low}
    inactive = design.propagate({**low, **{name: 1 for name in args.reset}})
    active = design.propagate({**low, **{name: 0 for name in args.reset}})
    reset_nets = {net for net, value in inactive.items()
                  if value is not None and active.get(net) is not None and active[net] != value}

    # REGISTER BEHIND THE PORT
    net = args.port
    while net in design.driver and not design.driver[net]["flop"]:
        entry = design.driver[net]
        if len(entry["inputs"]) != 1 or evaluate(entry["function"], {}) is not None:
            sys.exit(f"four_state_reset_cut: {args.port} is not driven by a register through buffers")
        net = next(iter(entry["inputs"].values()))
    if net not in design.driver:
        sys.exit(f"four_state_reset_cut: no register drives {args.port}")
    register = design.driver[net]["instance"]
    data_net = design.driver[net]["inputs"].get("D")
    if data_net in reset_nets:
        sys.exit(f"four_state_reset_cut: the register behind {args.port} is a reset stage")

    # RESET TERMS IN ITS D CONE
    ties = []
    seen = set()
    cone = [design.driver[data_net]] if data_net in design.driver else []
    while cone:
        entry = cone.pop()
        instance = entry["instance"]
        if instance["name"] in seen or entry["flop"]:
            continue
        seen.add(instance["name"])
        if len(seen) > 5000:
            sys.exit(f"four_state_reset_cut: D cone of {args.port} too large")
        for pin, source in entry["inputs"].items():
            if source in reset_nets:
                ties.append((instance, pin, source, inactive[source]))
            elif source in design.driver:
                cone.append(design.driver[source])
    if not ties:
        sys.exit(f"four_state_reset_cut: no reset term in the D cone of {args.port}")
    if any(instance["master"] == "assign" for instance, _, _, _ in ties):
        sys.exit("four_state_reset_cut: a reset term enters through an assign")

    # COPY WITH THE RESET INPUTS TIED INACTIVE
    edits = {}
    for instance, pin, source, value in ties:
        start, end = instance["span"]
        statement = edits.get(start, (end, text[start:end]))[1]
        statement, count = re.subn(r"(\.%s\s*\()[^()]*(\))" % pin, r"\g<1>1'b%d\g<2>" % value, statement)
        if count != 1:
            sys.exit(f"four_state_reset_cut: cannot rewrite pin {pin} of {instance['name']}")
        edits[start] = (end, statement)
    pieces = []
    position = 0
    for start in sorted(edits):
        end, statement = edits[start]
        pieces.append(text[position:start])
        pieces.append(statement)
        position = end
    pieces.append(text[position:])
    with open(args.output, "w") as out:
        out.write("".join(pieces))

    print(f"four_state_reset_cut: {args.port} register {register['name']} ({register['master']}), "
          f"D cone {len(seen)} gates, {len(reset_nets)} reset-derived nets")
    for instance, pin, source, value in ties:
        print(f"four_state_reset_cut: tied {instance['master']} {instance['name']} pin {pin} "
              f"(net {source}) to {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
