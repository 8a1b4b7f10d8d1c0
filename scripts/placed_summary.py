import argparse
import re
import sys
from pathlib import Path

STANDARD = [
    ("flops", "flip-flops from synthesis (scan flip-flops)"),
    ("clock_gates", "clock gates from synthesis"),
    ("logic", "logic from synthesis"),
    ("clock_tree", "clock tree buffers, inverters and loads"),
    ("hold", "hold buffers"),
    ("repair", "slew, wire and timing repair cells"),
    ("ports", "port buffers"),
    ("scan", "scan enable and scan-out buffers"),
    ("ties", "tie cells"),
    ("other", "other inserted cells"),
]
APART = [
    ("fill", "fill"),
    ("decap", "decaps"),
    ("taps", "tap and end cells"),
    ("macros", "macros"),
    ("lanes", "lane instances"),
]

parser = argparse.ArgumentParser(description="placed cells of the lane, the top and the block")
parser.add_argument("--lane-log", type=Path, required=True)
parser.add_argument("--top-log", type=Path, required=True)
parser.add_argument("--lanes", type=int, default=8)
args = parser.parse_args()


def read(path, level):
    if not path.is_file():
        sys.exit(f"FAIL no log {path}")
    text = path.read_text(errors="replace")
    if "PLACED DONE" not in text:
        sys.exit(f"FAIL the {level} session did not finish, see {path}")
    found = {name: int(value) for name, value in re.findall(rf"^CELLS {level} (\w+) (\d+)$", text, flags=re.M)}
    missing = [name for name, _ in STANDARD + APART if name not in found]
    if missing:
        sys.exit(f"FAIL {level}: no count of {', '.join(missing)} in {path}")
    return found


lane = read(args.lane_log, "lane")
top = read(args.top_log, "top")
block = {name: args.lanes * lane[name] + top[name] for name in lane}
block["lanes"] = top["lanes"]

width = max(len(label) for _, label in STANDARD + APART + [("", "standard cells")])
print(f"{'cells':<{width}}  {'lane':>9}  {'top':>9}  {'block':>9}")
for name, label in STANDARD:
    print(f"{label:<{width}}  {lane[name]:>9,}  {top[name]:>9,}  {block[name]:>9,}")
totals = [sum(level[name] for name, _ in STANDARD) for level in (lane, top, block)]
print(f"{'standard cells':<{width}}  {totals[0]:>9,}  {totals[1]:>9,}  {totals[2]:>9,}")
for name, label in APART:
    print(f"{label:<{width}}  {lane[name]:>9,}  {top[name]:>9,}  {block[name]:>9,}")
print(f"PLACED lane={totals[0]} top={totals[1]} block={totals[2]}")
