import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="power of each lane at the top: the larger of the lane's own analysis and its sign-off run")
parser.add_argument("lane_log", type=Path)
parser.add_argument("report", type=Path)
args = parser.parse_args()

if not args.lane_log.exists():
    sys.exit(f"FAIL no lane log {args.lane_log}")
found = re.search(r"^POWER cells (\S+) macros (\S+)", args.lane_log.read_text(errors="replace"), re.M)
if not found:
    sys.exit(f"FAIL no power line in {args.lane_log}")
own = float(found.group(1)) + float(found.group(2))

try:
    signoff = json.loads(args.report.read_text())["figures"]["power_mw"] * 1e-3
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"FAIL no power_mw in {args.report}: {error}")

# the top's grid sees only a lane's total current, so the larger figure is taken
chosen = max(own, signoff)
source = "the lane's sign-off run" if signoff > own else "the lane's own analysis"
print(f"LANE POWER own {own * 1e3:.2f} mW, sign-off {signoff * 1e3:.2f} mW, taken {chosen * 1e3:.2f} mW from {source}",
      file=sys.stderr)
print(f"{chosen:.6e}")
