import argparse
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="static IR of both levels, summed for each lane instance")
parser.add_argument("ir", type=Path)
parser.add_argument("--voltage", type=float, required=True)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--total-limit", type=float, default=3.0)
parser.add_argument("--top-limit", type=float, default=2.375)
parser.add_argument("--lane-limit", type=float, default=0.625)
parser.add_argument("--lanes", type=int, default=8)
parser.add_argument("--top-annotated", type=float, default=0.99)
args = parser.parse_args()

failures = []
nets = ("VDD", "VSS")


def session(name):
    log = args.ir / f"{name}.log"
    if not log.exists():
        failures.append(f"{name}: no log {log}")
        return "", {}
    text = log.read_text(errors="replace")
    if "IR DONE" not in text:
        failures.append(f"{name}: the session did not finish, see {log}")
    for line in text.splitlines():
        if re.match(r"^\[ERROR|^Error", line):
            failures.append(f"{name}: {line}")
    worst = {}
    for net, drop in re.findall(r"Net\s+:\s+(\S+).*?Worstcase IR drop:\s+(\S+) V", text, re.S):
        worst[net] = float(drop)
    for net in nets:
        if net not in worst:
            failures.append(f"{name}: no drop reported for {net}")
    return text, worst


def pct(volts):
    return 100.0 * args.scale * volts / args.voltage


lane_text, lane_worst = session("lane")
top_text, top_worst = session("top")

# power behind the currents
for name, text in (("lane", lane_text), ("top", top_text)):
    for line in text.splitlines():
        if line.startswith(("POWER ", "ACTIVITY ")):
            print(f"{name}: {line}")
activity = re.search(r"^ACTIVITY (\d+) pins, (\d+) without", lane_text, re.M)
if not activity:
    failures.append("lane: no activity count")
elif int(activity.group(2)):
    failures.append(f"lane: {activity.group(2)} of {activity.group(1)} pins lack the workload's activity")
choice = args.ir / "lane_power.txt"
if not choice.exists() or not choice.read_text().strip():
    failures.append(f"top: no lane power in {choice}")

# the top's own pins without an activity from the dump are left to sta's propagation, and a
# dump that misses more than a few fails
activity = re.search(r"^ACTIVITY top (\d+) of (\d+) pins, (\d+) of (\d+) cells", top_text, re.M)
if not activity:
    failures.append("top: no activity count")
else:
    pins, total, cells, cell_total = (int(group) for group in activity.groups())
    print(f"top: {100.0 * pins / total:.2f}% of pins and {100.0 * cells / cell_total:.2f}% of cells from the dump")
    if pins < args.top_annotated * total:
        failures.append(f"top: {total - pins} of {total} pins lack the workload's activity")

# a few nets whose escaped names the database spells apart from the SPEF lose their switching
# power, so they are listed, and more than a few fail the run
for name, text in (("lane", lane_text), ("top", top_text)):
    unmatched = sorted(set(re.findall(r"STA-16(?:48|50)\] .*?(?:net|instance) (\S+?)(?::\S+)? not found", text)))
    if unmatched:
        print(f"{name}: {len(unmatched)} SPEF names match nothing in the database: {', '.join(unmatched[:6])}")
    if len(unmatched) > 10:
        failures.append(f"{name}: {len(unmatched)} SPEF names match nothing in the database")

# the top's drop at each lane's supply pins
lane_pins = {net: {} for net in nets}
for net in nets:
    table = args.ir / f"top_{net}.csv"
    if not table.exists():
        failures.append(f"top: no voltage file {table}")
        continue
    with table.open() as handle:
        for row in csv.DictReader(handle):
            if row["Terminal"] != net or not row["Instance"].startswith("u_lane"):
                continue
            voltage = float(row["Voltage"])
            drop = args.voltage - voltage if net == "VDD" else voltage
            lane_pins[net][row["Instance"]] = max(drop, lane_pins[net].get(row["Instance"], 0.0))
    if len(lane_pins[net]) != args.lanes:
        failures.append(f"top: {net} pins of {len(lane_pins[net])} lanes in {table}, not {args.lanes}")

print()
print(f"drop at {args.scale} times the workload power, in % of {args.voltage} V")
print(f"{'rail':<5} {'instance':<9} {'top to pins':>12} {'lane':>8} {'total':>8}")
for net in nets:
    if net not in lane_worst:
        continue
    lane_share = pct(lane_worst[net])
    for instance, drop in sorted(lane_pins[net].items()):
        total = pct(drop) + lane_share
        print(f"{net:<5} {instance:<9} {pct(drop):>12.3f} {lane_share:>8.3f} {total:>8.3f}")
        if total > args.total_limit:
            failures.append(f"{net} {instance}: {total:.3f}% over {args.total_limit}%")
    if lane_pins[net]:
        worst = max(pct(drop) for drop in lane_pins[net].values()) + lane_share
        print(f"FIGURE ir_total_{net}_pct {worst:.3f}")
    print(f"FIGURE ir_lane_{net}_pct {lane_share:.3f}")
    if lane_share > args.lane_limit:
        failures.append(f"{net} lane: {lane_share:.3f}% over {args.lane_limit}%")
    if net in top_worst:
        top_share = pct(top_worst[net])
        print(f"FIGURE ir_top_{net}_pct {top_share:.3f}")
        if top_share > args.top_limit:
            failures.append(f"{net} top: {top_share:.3f}% over {args.top_limit}%")

for failure in failures:
    print(f"FAIL {failure}")
print(f"IR {'FAIL' if failures else 'PASS'}: {len(failures)} failures")
sys.exit(1 if failures else 0)
