#!/usr/bin/env python3
import argparse
import re
import sys


def read_models(paths):
    models = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                    models.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif pin and fields[0] == "ANTENNAGATEAREA":
                    models[(macro, pin)]["gate"] = max(models[(macro, pin)]["gate"], float(fields[1]))
                elif pin and fields[0] == "ANTENNADIFFAREA":
                    models[(macro, pin)]["diff"] = max(models[(macro, pin)]["diff"], float(fields[1]))
    return models


def port_loads(netlist, ports):
    text = open(netlist).read()
    body = text[text.index(";") + 1:]
    loads = {port: [] for port in ports}
    for statement in body.split(");\n"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master, instance = match.group(1), match.group(2)
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)):
            if net in loads:
                loads[net].append((master, instance, pin))
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True, help="netlist with the physical cells")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--supply-layer", default="TopMetal2")
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    size = None
    pins = {}
    supply = []
    obs_layers = []
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin = fields[1]
            pins[pin] = {"use": None, "direction": None, "layer": None}
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
        elif fields[0] == "OBS":
            in_obs = True
        elif in_obs and fields[0] == "END":
            in_obs = False
        elif fields[0] == "LAYER":
            layer = fields[1]
            if in_obs:
                obs_layers.append(layer)
            elif pin:
                pins[pin]["layer"] = layer
        elif pin and fields[0] == "USE":
            pins[pin]["use"] = fields[1]
        elif pin and fields[0] == "DIRECTION":
            pins[pin]["direction"] = fields[1]
        elif pin and fields[0] == "RECT" and pins[pin]["use"] in ("POWER", "GROUND") and layer == args.supply_layer:
            supply.append(tuple(float(value) for value in fields[1:5]))
    if size is None or not obs_layers:
        sys.exit(f"abstract: {args.lef} has no SIZE or no OBS")
    width, height = size

    # supply straps, which must cross the whole outline
    # The flow's abstract puts one obstruction over the straps and stops it
    # short of the north edge, so the supply layer is obstructed only between
    # the straps and every other layer over the whole outline.
    straps = sorted({(y0, y1) for x0, y0, x1, y1 in supply if x0 == 0 and x1 == width})
    for x0, y0, x1, y1 in supply:
        if not any(low <= y0 and y1 <= high for low, high in straps):
            sys.exit(f"abstract: supply shape {x0} {y0} {x1} {y1} on {args.supply_layer} lies off every strap")
    bands = []
    bottom = 0.0
    for low, high in straps:
        if low > bottom:
            bands.append((bottom, low))
        bottom = max(bottom, high)
    if bottom < height:
        bands.append((bottom, height))

    # antenna areas behind each signal pin
    signals = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    models = read_models(args.cell_lef)
    loads = port_loads(args.netlist, signals)
    areas = {}
    unmodelled = set()
    for name in signals:
        gate = 0.0
        diff = 0.0
        for master, instance, cell_pin in loads[name]:
            model = models.get((master, cell_pin))
            if model is None:
                unmodelled.add(master)
                continue
            gate += model["gate"]
            diff += model["diff"]
        areas[name] = (gate, diff)
    if unmodelled:
        print(f"abstract: no antenna model for pins of {' '.join(sorted(unmodelled))}")
    unconnected = [name for name in signals if not loads[name]]
    if unconnected:
        print(f"abstract: no cell behind {len(unconnected)} pins: {' '.join(unconnected)}")

    # rewrite
    out = []
    pin = None
    in_obs = False
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "PIN":
            pin = fields[1]
        if fields and fields[0] == "OBS":
            in_obs = True
            out.append(line)
            for layer in obs_layers:
                out.append(f"    LAYER {layer} ;")
                if layer == args.supply_layer:
                    for low, high in bands:
                        out.append(f"     RECT  0 {low:g} {width:g} {high:g} ;")
                else:
                    out.append(f"     RECT  0 0 {width:g} {height:g} ;")
            continue
        if in_obs:
            if fields and fields[0] == "END":
                in_obs = False
                out.append(line)
            continue
        out.append(line)
        if pin in areas and fields and fields[0] == "USE":
            gate, diff = areas[pin]
            pin_layer = pins[pin]["layer"]
            if diff > 0:
                out.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {pin_layer} ;")
            if gate > 0:
                out.append("    ANTENNAMODEL OXIDE1 ;")
                out.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER {pin_layer} ;")
    with open(args.out, "w") as file:
        file.write("\n".join(out))

    inputs = [areas[name][0] for name in signals if pins[name]["direction"] == "INPUT" and loads[name]]
    outputs = [areas[name][1] for name in signals if pins[name]["direction"] == "OUTPUT"]
    print(f"abstract: {len(obs_layers)} obstruction layers over {width:g} x {height:g} um, "
          f"{len(straps)} supply straps open on {args.supply_layer}")
    if inputs:
        print(f"abstract: {len(inputs)} inputs, gate area {min(inputs):.4f} to {max(inputs):.4f} um^2")
    if outputs:
        print(f"abstract: {len(outputs)} outputs, diffusion area {min(outputs):.4f} to {max(outputs):.4f} um^2")


if __name__ == "__main__":
    main()
