"""Resistance, ground and coupling capacitance of the nets of a SPEF file."""


def read_nets(path, keep=None):
    """Nets by name; keep, if given, is a function that selects net names."""
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                section = None
                name = names.get(words[1], words[1])
                current = None
                if keep is None or keep(name):
                    current = {"id": words[1], "ground": 0.0, "coupling": 0.0, "res": 0.0, "partners": {}}
                    nets[name] = current
            elif words[0] in ("*CAP", "*RES", "*CONN"):
                section = words[0]
            elif words[0] == "*END":
                section = None
                current = None
            elif current is not None and section == "*CAP":
                if len(words) == 3:
                    current["ground"] += float(words[2])
                else:
                    value = float(words[3])
                    current["coupling"] += value
                    first, second = (node.split(":")[0] for node in words[1:3])
                    other = second if first == current["id"] else first
                    other = names.get(other, other)
                    current["partners"][other] = current["partners"].get(other, 0.0) + value
            elif current is not None and section == "*RES":
                current["res"] += float(words[3])
    return nets
