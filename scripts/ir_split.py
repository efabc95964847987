#!/usr/bin/env python3
import argparse
import json
import re
import sys

LEVEL_LIMIT_PCT = 1.5
TOTAL_LIMIT_PCT = 3.0

DROP = re.compile(r"^\s*(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


class Unjudged(Exception):
    pass


def worst_drops(path, design):
    """Worst static drop of each rail, in percent of the supply, from a sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unjudged(f"{path}: {error}")
    if report.get("name") != design:
        raise Unjudged(f"{path}: the report is of {report.get('name')!r}, not {design}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Unjudged(f"{path}: the ir check did not run")
    if check.get("status") not in ("pass", "fail"):
        raise Unjudged(f"{path}: the ir check is {check.get('status')!r}: {'; '.join(check.get('notes', []))}")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        if item.get("status") not in ("pass", "fail"):
            raise Unjudged(f"{path}: {name} is {item.get('status')!r}: {item.get('text')}")
        match = DROP.match(item.get("text", ""))
        if not match:
            raise Unjudged(f"{path}: cannot read the drop in {name}: {item.get('text')!r}")
        drops[rail] = float(match.group(1))
    if not drops:
        raise Unjudged(f"{path}: the ir check gives no drop of any rail")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        raise Unjudged(f"{path}: the ir check has no figure ir_drop_pct")
    if abs(figure - max(drops.values())) > 1e-3 * max(1.0, abs(figure)):
        raise Unjudged(f"{path}: ir_drop_pct {figure} is not the worst rail's {max(drops.values())}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    arguments = parser.parse_args()

    try:
        lane = worst_drops(arguments.lane, "vtx_lane")
        top = worst_drops(arguments.top, "vtx_fitter")
        if set(lane) != set(top):
            raise Unjudged(f"the lane reports rails {sorted(lane)} and the top {sorted(top)}")
    except Unjudged as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    print(f"{'rail':<8} {'lane_pct':>9} {'top_pct':>9} {'sum_pct':>9}")
    for rail in sorted(lane):
        total = lane[rail] + top[rail]
        print(f"{rail:<8} {lane[rail]:>9.3f} {top[rail]:>9.3f} {total:>9.3f}")
        for level, value in (("lane", lane[rail]), ("top", top[rail])):
            if value > LEVEL_LIMIT_PCT:
                failures.append(f"{rail} drops {value:.3f}% in the {level}, above {LEVEL_LIMIT_PCT}%")
        if total > TOTAL_LIMIT_PCT:
            failures.append(f"{rail} drops {total:.3f}% in lane and top together, above {TOTAL_LIMIT_PCT}%")
    for text in failures:
        print(f"FAIL: {text}")
    if failures:
        return 1
    print(f"PASS: every rail within {LEVEL_LIMIT_PCT}% a level and {TOTAL_LIMIT_PCT}% together")
    return 0


if __name__ == "__main__":
    sys.exit(main())
