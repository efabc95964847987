#!/usr/bin/env python3
import re
import sys

WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

if len(sys.argv) < 2:
    sys.exit(f"usage: {sys.argv[0]} NETLIST...")

failed = False
for path in sys.argv[1:]:
    with open(path) as netlist:
        text = netlist.read()

    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = re.findall(r"\bmodule\s+\\?([\w$]+)", text)
    instances = re.findall(
        r"(?<![\w$])" + WITHDRAWN + r"\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.S
    )
    if not modules:
        print(f"{path}: no module found, so the netlist cannot be judged")
        failed = True
    elif instances:
        for name in instances:
            print(f"{path}: instance {name} of the withdrawn {WITHDRAWN}")
        failed = True
    else:
        print(f"{path}: {len(modules)} modules, no instance of {WITHDRAWN}")

sys.exit(1 if failed else 0)
