#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
PEAK_SCALE = 1.25

parser = argparse.ArgumentParser(description="Static IR drop of the slice and the top, added per supply net.")
parser.add_argument("slice_report", help="report.json of the slice's sign-off run")
parser.add_argument("top_report", help="report.json of the top's sign-off run")
parser.add_argument("--nets", default="VDD,VSS", help="supply nets that must be measured at both levels")
args = parser.parse_args()
nets = [net for net in args.nets.split(",") if net]

# The ir check gives one item a net, named drop/NET, whose text starts with
# the drop as a share of the supply ("1.2345 % (at most 0.65), ...").
item_text = re.compile(r"^\s*([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV")


class Missing(Exception):
    pass


def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: cannot be read ({error})")

    name = report.get("name", "?")
    if "ir" in report.get("not_run", []):
        raise Missing(f"{path}: the ir check of {name} was not run")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Missing(f"{path}: {name} has no ir check")
    if check.get("status") not in ("pass", "fail", "open"):
        raise Missing(f"{path}: the ir check of {name} did not run (status {check.get('status')})")

    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = item_text.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise Missing(f"{path}: no drop was measured for {net} in {name} ({item.get('text', '')})")
        found[net] = (float(match.group(1)), float(match.group(2)))

    absent = [net for net in nets if net not in found]
    if absent:
        raise Missing(f"{path}: {name} gives no drop for {', '.join(absent)}")
    return name, found


try:
    slice_name, slice_drops = drops(args.slice_report)
    top_name, top_drops = drops(args.top_report)
except Missing as error:
    print(f"IR_TOTAL FAIL {error}")
    sys.exit(1)

# STACKED DROP PER NET
# Static drop is linear in the load current, so the drop at 1.25 times the
# peak workload's power is 1.25 times the drop measured at that power.
print(f"{'net':<6} {slice_name + ' %':>14} {top_name + ' %':>14} {'sum %':>8} {'x' + str(PEAK_SCALE) + ' %':>9}  limit {LIMIT_PCT} %")
worst_net = None
worst = 0.0
for net in nets:
    total = slice_drops[net][0] + top_drops[net][0]
    scaled = PEAK_SCALE * total
    print(f"{net:<6} {slice_drops[net][0]:>14.3f} {top_drops[net][0]:>14.3f} {total:>8.3f} {scaled:>9.3f}")
    if worst_net is None or scaled > worst:
        worst_net, worst = net, scaled

if worst >= LIMIT_PCT:
    print(f"IR_TOTAL FAIL {worst_net} {worst:.3f}% at {PEAK_SCALE}x peak, limit under {LIMIT_PCT}%")
    sys.exit(1)
print(f"IR_TOTAL PASS worst {worst_net} {worst:.3f}% at {PEAK_SCALE}x peak, limit under {LIMIT_PCT}%")
