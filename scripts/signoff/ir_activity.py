import argparse
import math
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="activity of the top's own nets from the bench's value change dump")
parser.add_argument("dump", type=Path)
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--from-ns", type=float, default=0.0)
parser.add_argument("--to-ns", type=float, default=math.inf)
args = parser.parse_args()

# header
names = {}
handle = args.dump.open()
for line in handle:
    if line.startswith("$var"):
        fields = line.split()
        names[fields[3]] = fields[4]
    elif line.startswith("$timescale") and "1ps" not in line:
        sys.exit(f"FAIL {args.dump} is not in ps: {line.strip()}")
    elif line.startswith("$enddefinitions"):
        break
if not names:
    sys.exit(f"FAIL {args.dump} declares no nets")

# value changes, each counted once the time has moved on, since the probe can see a net
# change more than once within one step of the zero-delay netlist
start = args.from_ns * 1000.0
stop = args.to_ns * 1000.0
settled = {code: None for code in names}
since = {code: start for code in names}
toggles = dict.fromkeys(names, 0)
high = dict.fromkeys(names, 0.0)
pending = {}
now = 0.0
bad = 0


def settle(time):
    within = min(max(time, start), stop)
    for code, value in pending.items():
        before = settled[code]
        if value == before:
            continue
        if before is not None and start < time <= stop:
            toggles[code] += 1
        if before == "1":
            high[code] += within - since[code]
        since[code] = within
        settled[code] = value
    pending.clear()


for line in handle:
    head = line[0]
    if head == "#":
        time = float(line[1:])
        if time != now:
            settle(now)
            now = time
    elif head in "01xzXZ":
        code = line[1:].strip()
        if code not in names:
            bad += 1
            continue
        pending[code] = "1" if head == "1" else "0"
    elif line.strip():
        bad += 1
settle(now)
handle.close()

end = min(now, stop)
if end <= start:
    sys.exit(f"FAIL the dump ends at {now / 1000.0:.3f} ns, before the window opens at {args.from_ns} ns")
for code, value in settled.items():
    if value == "1":
        high[code] += end - since[code]
if bad:
    sys.exit(f"FAIL {bad} lines of {args.dump} not understood")
silent = [names[code] for code, value in settled.items() if value is None]
if silent:
    sys.exit(f"FAIL {len(silent)} nets never given a value, the first {silent[0]}")

# transitions per second and the share of the window high, by the netlist's net names
window = (end - start) * 1e-12
lines = [f"set ::ir_window_ns {(end - start) / 1000.0:.4f}"]
for code, name in names.items():
    lines.append(f"set {{::ir_activity({name})}} {{{toggles[code] / window:.6g} {high[code] / (end - start):.6g}}}")
args.out.write_text("\n".join(lines) + "\n")
total = sum(toggles.values())
print(f"ACTIVITY {len(names)} nets over {(end - start) / 1000.0:.1f} ns, {total} transitions, "
      f"{total / len(names) / ((end - start) / 943.0):.4f} a net a cycle")
