#!/usr/bin/env python3
"""Usage: layer_capacitance.py DEF SPEF [DEF SPEF ...]"""
import collections
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MIN_LENGTH = 50.0


def wire_lengths(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    lengths = {}
    for statement in section.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        per_layer = collections.Counter()
        for segment in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED", statement)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            last_x = last_y = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = last_x if x == "*" else float(x)
                y = last_y if y == "*" else float(y)
                if last_x is not None:
                    per_layer[layer] += (abs(x - last_x) + abs(y - last_y)) / units
                last_x, last_y = x, y
        lengths[name] = per_layer
    return lengths


def net_capacitances(path):
    names = {}
    capacitances = {}
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                scale = {"PF": 1.0, "FF": 1e-3}
                words = line.split()
                unit = float(words[1]) * scale[words[2].upper()]
            if line.startswith("*NAME_MAP"):
                break
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                capacitances[names.get(words[1], words[1])] = float(words[2]) * unit
                continue
            match = re.match(r"\*(\d+)\s+(\S+)$", line.strip())
            if match:
                names["*" + match.group(1)] = match.group(2)
    if unit is None:
        sys.exit(f"layer_capacitance: no *C_UNIT in {path}")
    return capacitances


def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) % 2:
        sys.exit(__doc__)
    rows = []
    totals = []
    for def_path, spef_path in zip(arguments[0::2], arguments[1::2]):
        capacitances = net_capacitances(spef_path)
        used = 0
        for name, per_layer in wire_lengths(def_path).items():
            if name not in capacitances:
                continue
            if sum(per_layer.values()) < MIN_LENGTH:
                continue
            rows.append([per_layer[layer] for layer in LAYERS])
            totals.append(capacitances[name])
            used += 1
        if used == 0:
            sys.exit(f"layer_capacitance: no net of {def_path} found in {spef_path}")
        print(f"{def_path}: {used} nets")
    lengths = numpy.array(rows)
    fitted, *_ = numpy.linalg.lstsq(lengths, numpy.array(totals), rcond=None)
    # capacitance per micron of each layer, least squares over every net
    for index, layer in enumerate(LAYERS):
        if lengths[:, index].sum() == 0:
            continue
        print(f"{layer} {fitted[index] * 1e3:.4f} fF/um over {lengths[:, index].sum() / 1e3:.0f} mm")


if __name__ == "__main__":
    main()
