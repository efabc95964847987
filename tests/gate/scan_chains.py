#!/usr/bin/env python3
import argparse
import sys

LANE_CHAINS = range(4)
TOP_CHAINS = range(16, 22)
LANES = 4


def read_chains(path, expected):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"scan chains: cannot read {path}: {error}")

    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f"scan chains: {path}:{number}: cannot parse '{line}'")
        chain, position, flop = int(fields[0]), int(fields[1]), fields[2]
        members = chains.setdefault(chain, [])
        if position != len(members):
            sys.exit(f"scan chains: {path}:{number}: chain {chain} position {position} out of order")
        members.append(flop.replace("\\", ""))

    found = sorted(chains)
    if found != list(expected):
        sys.exit(f"scan chains: {path} has chains {found}, expected {list(expected)}")
    flops = [flop for members in chains.values() for flop in members]
    if len(set(flops)) != len(flops):
        sys.exit(f"scan chains: {path} names a flip-flop in more than one place")
    return chains


def reference(prefix, flop):
    return f"{prefix}\\{flop} .Q"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--lane", required=True, help="the lane's scan_chains.txt")
    parser.add_argument("--top", help="the top's scan_chains.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lane = read_chains(args.lane, LANE_CHAINS)
    if args.level == "lane":
        chains = {bit: [reference("dut.", flop) for flop in lane[bit]] for bit in LANE_CHAINS}
    else:
        if not args.top:
            sys.exit("scan chains: the top needs --top")
        top = read_chains(args.top, TOP_CHAINS)
        chains = {}
        for index in range(LANES):
            for chain in LANE_CHAINS:
                chains[4 * index + chain] = [reference(f"dut.u_lane{index}.", flop) for flop in lane[chain]]
        for bit in TOP_CHAINS:
            chains[bit] = [reference("dut.", flop) for flop in top[bit]]

    with open(args.out, "w") as out:
        out.write(f"// written by tests/gate/scan_chains.py from {args.lane}"
                  + (f" and {args.top}" if args.level == "top" else "") + "\n")
        out.write(f"localparam integer CHAINS = {len(chains)};\n")
        out.write(f"localparam integer LONGEST = {max(len(m) for m in chains.values())};\n\n")

        out.write("function integer chain_length(input integer chain);\n")
        out.write("    case (chain)\n")
        for bit, members in sorted(chains.items()):
            out.write(f"        {bit}: chain_length = {len(members)};\n")
        out.write("        default: chain_length = 0;\n")
        out.write("    endcase\n")
        out.write("endfunction\n\n")

        out.write("task check_order(input integer shifts);\n")
        out.write("    begin\n")
        for bit, members in sorted(chains.items()):
            for position, flop in enumerate(members):
                out.write(f"        check_flop({bit}, {position}, shifts, {flop});\n")
        out.write("    end\n")
        out.write("endtask\n")

    print(f"scan chains: {args.level}, " + ", ".join(
        f"{bit}:{len(members)}" for bit, members in sorted(chains.items())))


if __name__ == "__main__":
    main()
