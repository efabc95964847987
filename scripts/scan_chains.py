#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Q", "X", "Y"}


def read_netlist(path, module):
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"scan chains: no module {module} in {path}")
    drivers = {}
    instances = {}
    for statement in match.group(1).split(");\n"):
        found = re.match(r"\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)", statement, re.S)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master, name = found.group(1), found.group(2)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", found.group(3)):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master == "vtx_lane" and pin.startswith("scan_out")):
                drivers[net] = (name, pin)
    return drivers, instances


# walk back from scan_out through buffers and scan data pins to scan_in; a
# chain through a lane adds the lane's own chain
def chain_length(drivers, instances, net, lane_lengths):
    flops = 0
    for _ in range(100000):
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return flops
        if net not in drivers:
            sys.exit(f"scan chains: no driver for {net}")
        name, pin = drivers[net]
        master, pins = instances[name]
        if master == "vtx_lane":
            bit = int(re.search(r"\[(\d+)\]", pin).group(1))
            flops += lane_lengths[bit]
            net = pins[f"scan_in[{bit}]"]
        elif "SCD" in pins:
            flops += 1
            net = pins["SCD"]
        else:
            net = pins["A"]
    sys.exit("scan chains: a chain does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--lane-netlist")
    args = parser.parse_args()

    lane_lengths = {}
    if args.lane_netlist:
        drivers, instances = read_netlist(args.lane_netlist, "vtx_lane")
        for bit in range(4):
            lane_lengths[bit] = chain_length(drivers, instances, f"scan_out[{bit}]", {})

    drivers, instances = read_netlist(args.netlist, args.design)
    outputs = sorted((net for net in drivers if re.fullmatch(r"scan_out\[\d+\]", net)),
                     key=lambda net: int(re.search(r"\d+", net).group(0)))
    for net in outputs:
        print(f"{args.design} {net} {chain_length(drivers, instances, net, lane_lengths)}")


if __name__ == "__main__":
    main()
