#!/usr/bin/env python3
import argparse
import re
import sys


# Each net of a DEF's NETS section, as its pins and its routing statements.
def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name, _, rest = block.partition(" ")
        head, plus, routing = rest.partition("+")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        nets[name] = (pins, " ".join((plus + routing).split()))
    if not nets:
        raise ValueError(f"{path} lists no net")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed DEF before the ECO")
    parser.add_argument("eco", help="routed DEF after the ECO")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        base = read_nets(arguments.base)
        eco = read_nets(arguments.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot compare: {error}")
        return 2

    kinds = {"added": [], "removed": [], "pins and wires changed": [], "wires changed alone": []}
    for name in sorted(set(base) | set(eco)):
        if name not in base:
            kinds["added"].append(name)
        elif name not in eco:
            kinds["removed"].append(name)
        elif base[name][0] != eco[name][0]:
            kinds["pins and wires changed"].append(name)
        elif base[name][1] != eco[name][1]:
            kinds["wires changed alone"].append(name)

    with open(arguments.output, "w") as handle:
        total = sum(len(names) for names in kinds.values())
        handle.write(f"nets that differ from the base: {total} of {len(base)}\n")
        for kind, names in kinds.items():
            handle.write(f"{kind}: {len(names)}\n")
            for name in names:
                handle.write(f"  {name}\n")
    print(open(arguments.output).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
