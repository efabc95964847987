#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")

# expected edge of every pin, first match wins
EDGES = {
    "vtx_fitter": [
        (r"cand_|pass_in", "west"),
        (r"fit_|pass_out", "east"),
        (r"reg_|clk_|rst_|scan_|test_mode", "south"),
    ],
    "vtx_lane": [(r"", "east, southern half")],
}
SUPPLY_LAYER = {"vtx_fitter": "TopMetal2", "vtx_lane": "TopMetal1"}


def netlist_ports(path, design):
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(design) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        return None
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", match.group(2), re.M):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def connected_nets(path):
    nets = set()
    for connection in re.findall(r"\.\w+\(\s*(\{[^}]*\}|[^()]*?)\s*\)", open(path).read()):
        nets.update(net.strip() for net in connection.strip("{}").split(","))
    return nets


def read_lef(path, design):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = fields[1]
        elif macro != design:
            continue
        elif fields[0] == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin = fields[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif fields[0] == "OBS":
            in_obs = True
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
        elif fields[0] == "END" and in_obs:
            in_obs = False
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = fields[1].lower()
        elif fields[0] == "USE" and pin:
            pins[pin]["use"] = fields[1]
        elif fields[0] == "RECT":
            rect = tuple(float(value) for value in fields[1:5])
            if pin:
                pins[pin]["shapes"].append((layer, rect))
            elif in_obs:
                obstructions.setdefault(layer, []).append(rect)
    return size, pins, obstructions


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if x0 <= 0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0:
        return "south"
    if y1 >= height:
        return "north"
    return "inside"


def read_liberty(path):
    pins = {}
    stack = []
    pin = None
    for line in open(path):
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            kind, name = opened.groups()
            stack.append(kind)
            if kind == "pin" and "cell" in stack:
                pin = name
                pins[pin] = {"direction": None, "related": set(), "clock": False}
            continue
        if re.match(r"\s*\}", line):
            kind = stack.pop() if stack else None
            if kind == "pin":
                pin = None
            continue
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if not attribute or pin is None:
            continue
        key, value = attribute.groups()
        if key == "direction" and stack[-1] == "pin":
            pins[pin]["direction"] = value.strip()
        elif key == "related_pin":
            pins[pin]["related"].update(value.split())
        elif key == "timing_type" and "clock_tree_path" in value:
            pins[pin]["clock"] = True
        elif key == "clock" and value.strip() == "true":
            pins[pin]["clock"] = True
    return pins


def check_layout(path, design, size, failures):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        failures.append(f"{os.path.basename(path)} has top cells {' '.join(tops) or 'none'}, not {design} alone")
        return
    box = layout.top_cell().dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    print(f"handoff: {os.path.basename(path)} top cell {design}, "
          f"{box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um")
    if size and any(abs(a - b) > layout.dbu for a, b in zip(outline, (0.0, 0.0) + size)):
        failures.append(f"{os.path.basename(path)} spans {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um, "
                        f"not the abstract's SIZE {size[0]:g} x {size[1]:g} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default=os.environ.get("HANDOFF_LEVEL"))
    parser.add_argument("--design", default=os.environ.get("HANDOFF_DESIGN"))
    args = parser.parse_args()
    level, design = args.level, args.design
    failures = []

    def view(name):
        path = os.path.join(level, name)
        return path if os.path.isfile(path) and os.path.getsize(path) > 0 else None

    ports = None
    unloaded = set()
    if view(f"{design}.v"):
        ports = netlist_ports(view(f"{design}.v"), design)
        if ports:
            nets = connected_nets(view(f"{design}.v"))
            unloaded = {port for port, direction in ports.items() if direction == "input" and port not in nets}
    if not ports:
        failures.append(f"{design}.v gives no ports of {design}")
        ports = {}

    # abstract against the netlist
    size = None
    supply_names = set()
    if view(f"{design}.lef"):
        size, pins, obstructions = read_lef(view(f"{design}.lef"), design)
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for name in sorted(set(ports) - set(signals)):
            failures.append(f"{design}.lef has no pin for port {name}")
        for name in sorted(set(signals) - set(ports)):
            failures.append(f"{design}.lef has pin {name}, which is no port of {design}.v")
        for name in sorted(set(signals) & set(ports)):
            if signals[name]["direction"] != ports[name]:
                failures.append(f"{design}.lef pin {name} is {signals[name]['direction']}, "
                                f"the netlist's port is {ports[name]}")

        # pin edges
        edges = {}
        for name, pin in signals.items():
            if not pin["shapes"] or size is None:
                failures.append(f"{design}.lef pin {name} has no shape")
                continue
            layer, rect = pin["shapes"][0]
            edge = edge_of(rect, size)
            expected = next((side for pattern, side in EDGES[design] if re.match(pattern, name)), None)
            if expected is None:
                failures.append(f"{design}.lef pin {name} has no expected edge")
            elif expected == "east, southern half":
                if edge != "east" or (rect[1] + rect[3]) / 2 > size[1] / 2:
                    failures.append(f"{design}.lef pin {name} lies on the {edge} edge at y "
                                    f"{(rect[1] + rect[3]) / 2:g} um, not in the southern half of the east edge")
            elif edge != expected:
                failures.append(f"{design}.lef pin {name} lies on the {edge} edge, not the {expected} edge")
            edges[edge] = edges.get(edge, 0) + 1
        print(f"handoff: {design}.lef {len(signals)} signal pins, "
              + ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items())))

        # supply pins and obstructions
        supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        supply_names = set(supplies)
        if sorted(pin["use"] for pin in supplies.values()) != ["GROUND", "POWER"]:
            failures.append(f"{design}.lef has supply pins {' '.join(sorted(supplies)) or 'none'}, "
                            f"not one power and one ground pin")
        for name, pin in supplies.items():
            layers = {layer for layer, rect in pin["shapes"]}
            if layers != {SUPPLY_LAYER[design]}:
                failures.append(f"{design}.lef supply pin {name} is on {' '.join(sorted(layers)) or 'no layer'}, "
                                f"not {SUPPLY_LAYER[design]}")
        if design == "vtx_fitter" and size:
            for layer, rects in obstructions.items():
                if layer == SUPPLY_LAYER[design]:
                    continue
                if not any(x0 <= 0 and y0 <= 0 and x1 >= size[0] and y1 >= size[1] for x0, y0, x1, y1 in rects):
                    failures.append(f"{design}.lef obstruction on {layer} does not cover the whole "
                                    f"{size[0]:g} x {size[1]:g} um outline")
            missing = [layer for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
                                           "TopMetal2") if layer not in obstructions]
            if missing:
                failures.append(f"{design}.lef has no obstruction on {' '.join(missing)}")
            print(f"handoff: {design}.lef obstructions on {' '.join(obstructions)}")

    # timing views against the netlist
    for corner in CORNERS:
        name = f"{design}_{corner}.lib"
        if not view(name):
            continue
        pins = read_liberty(view(name))
        clocks = {pin for pin, data in pins.items() if data["clock"]}
        for port in sorted(set(ports) - set(pins)):
            failures.append(f"{name} has no pin {port}")
        # write_timing_model lists the supply pins as inputs without arcs
        listed_supplies = sorted(set(pins) & supply_names)
        for port in listed_supplies:
            del pins[port]
        for port in sorted(set(pins) - set(ports)):
            failures.append(f"{name} has pin {port}, which is no port of {design}.v")
        unconstrained = []
        for port in sorted(set(pins) & set(ports)):
            if pins[port]["direction"] != ports[port]:
                failures.append(f"{name} pin {port} is {pins[port]['direction']}, the netlist's port is {ports[port]}")
            if port not in clocks and port not in unloaded and not pins[port]["related"] & clocks:
                unconstrained.append(port)
        if unconstrained:
            failures.append(f"{name} has no arc or check against a clock at {len(unconstrained)} pins: "
                            f"{' '.join(unconstrained[:8])}{' and more' if len(unconstrained) > 8 else ''}")
        print(f"handoff: {name} {len(pins)} pins, clocks {' '.join(sorted(clocks))}, "
              f"{len(pins) - len(clocks) - len(unconstrained) - len(unloaded)} timed against a clock"
              + (f", {len(unloaded)} inputs without a load left aside" if unloaded else "")
              + (f", supply pins {' '.join(listed_supplies)} left aside" if listed_supplies else ""))

    # layout
    if view(f"{design}.gds"):
        check_layout(view(f"{design}.gds"), design, size, failures)

    # port register latency of the lane
    if design == "vtx_lane":
        name = f"{design}_port_latency.txt"
        rows = {}
        if view(name):
            for line in open(view(name)):
                fields = line.split()
                if len(fields) != 6:
                    failures.append(f"{name} has an unreadable line: {line.strip()}")
                    continue
                try:
                    transition = float(fields[1])
                    float(fields[2])
                except ValueError:
                    failures.append(f"{name} has an unreadable line: {line.strip()}")
                    continue
                rows.setdefault(fields[0], {})[transition] = fields[2:]
        for corner in CORNERS:
            if 0.0 not in rows.get(corner, {}):
                failures.append(f"{name} gives no port register latency at the {corner} corner for an ideal edge")
            else:
                ideal = rows[corner][0.0]
                print(f"handoff: {name} {corner} mean {ideal[0]} ns over {ideal[3]} registers with an ideal edge, "
                      f"{len(rows[corner])} transitions")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"handoff: {len(failures)} read-back checks failed on {level}")
        sys.exit(1)
    print(f"handoff: every view of {level} reads back")


if __name__ == "__main__":
    main()
