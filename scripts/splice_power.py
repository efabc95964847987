#!/usr/bin/env python3
"""Put the generated [power] table into a sign-off configuration, or check it."""
import argparse
import sys

BEGIN = "# feed points at both ends of the TopMetal2 straps, written by make power-sources"
END = "# end of the feed points"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--toml", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.toml) as handle:
        text = handle.read()
    with open(args.table) as handle:
        table = handle.read().strip()
    block = f"{BEGIN}\n{table}\n{END}\n"

    if BEGIN in text:
        head, rest = text.split(BEGIN, 1)
        if END not in rest:
            print(f"FAIL: {args.toml} opens the feed points but never ends them")
            return 1
        tail = rest.split(END, 1)[1].lstrip("\n")
        current = BEGIN + rest.split(END, 1)[0] + END + "\n"
    else:
        head, tail, current = text.rstrip("\n") + "\n\n", "", None

    if args.check:
        if current != block:
            print(f"FAIL: the feed points in {args.toml} differ from the final database; run make power-sources")
            return 1
        print(f"PASS: the feed points in {args.toml} match the final database")
        return 0

    with open(args.toml, "w") as handle:
        handle.write(head + block + ("\n" + tail if tail else ""))
    print(f"{args.toml}: feed points written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
