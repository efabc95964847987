#!/usr/bin/env python3
import argparse
import re
import sys


def liberty_pin_caps(paths, cells):
    caps = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                if cell not in cells:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*capacitance\s*:\s*([0-9.eE+-]+)', line)
                if match and pin and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(match.group(1))
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--masters", required=True, help="file of physical-only master names")
    parser.add_argument("--liberty", nargs="*", default=[])
    args = parser.parse_args()

    with open(args.masters) as file:
        removed_cells = set(file.read().split())
    with open(args.spef) as file:
        lines = file.read().split("\n")

    # removed pins, their nets and a free node number
    # Each pin of a removed cell (the antenna diodes) becomes an internal node
    # of its net and keeps the pin's Liberty capacitance as ground
    # capacitance, so the load is unchanged and OpenSTA finds every instance.
    names = {}
    removed = {}
    removed_instances = set()
    highest = 0
    net = None
    section = None
    for line in lines:
        if line.startswith("*D_NET"):
            net = line.split()[1]
            continue
        if line.startswith("*I ") and net:
            fields = line.split()
            if fields[-2] == "*D" and fields[-1] in removed_cells:
                instance, pin = fields[1].rsplit(":", 1)
                removed[fields[1]] = (net, fields[-1], pin)
                removed_instances.add(instance)
            continue
        for node in re.findall(r"\*\d+:(\d+)\b", line):
            highest = max(highest, int(node))
        if line.startswith("*NAME_MAP"):
            section = "names"
        elif section == "names" and line.startswith("*") and len(line.split()) == 2:
            key, value = line.split()
            names[key] = value
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            section = None

    caps = liberty_pin_caps(args.liberty, removed_cells)
    renamed = {}
    added = {}
    for index, (pin_node, (net, cell, pin)) in enumerate(sorted(removed.items())):
        renamed[pin_node] = f"{net}:{highest + 1 + index}"
        added[pin_node] = caps.get((cell, pin), 0.0)
    net_added = {}
    for pin_node, (net, cell, pin) in removed.items():
        net_added[net] = net_added.get(net, 0.0) + added[pin_node]

    # rewrite
    written = 0
    seen_ground = set()
    out = open(args.out, "w")
    net = None
    section = None
    for line in lines:
        fields = line.split()
        if not fields:
            out.write(line + "\n")
            continue
        if fields[0] == "*NAME_MAP":
            section = "names"
        elif fields[0] in ("*PORTS", "*D_NET"):
            section = None
        if section == "names" and len(fields) == 2 and fields[0] in removed_instances:
            continue
        if fields[0] == "*D_NET":
            net = fields[1]
            if net in net_added:
                fields[2] = f"{float(fields[2]) + net_added[net]:g}"
                line = " ".join(fields)
        elif fields[0] == "*I" and fields[1] in removed:
            continue
        elif fields[0] in ("*CAP", "*RES"):
            section = fields[0]
        elif fields[0] == "*END":
            section = None
        elif section in ("*CAP", "*RES") and any(field in renamed for field in fields[1:3]):
            if section == "*CAP" and len(fields) == 3:
                fields[2] = f"{float(fields[2]) + added[fields[1]]:g}"
                seen_ground.add(fields[1])
            fields = [renamed.get(field, field) for field in fields]
            line = " ".join(fields)
            written += 1
        out.write(line + "\n")
    out.close()

    missing = set(removed) - seen_ground
    if missing:
        print(f"spef: {len(missing)} removed pins had no ground capacitance entry, "
              f"for example {sorted(missing)[0]}", file=sys.stderr)
        sys.exit(1)
    print(f"spef: {len(removed)} pins of {len(removed_instances)} physical-only cells turned into "
          f"internal nodes ({written} lines), {sum(added.values()):.4f} pF of pin capacitance kept, "
          f"in {args.out}")


if __name__ == "__main__":
    main()
