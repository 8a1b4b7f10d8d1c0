import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser(description="worst paths at the lane's macros and the macros' share of its power")
parser.add_argument("paths", type=Path)
parser.add_argument("--runs", required=True)
parser.add_argument("--power", type=Path, required=True)
parser.add_argument("--report", type=Path, required=True)
parser.add_argument("--config", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

MACROS = {"fakeram_256x128", "fakeregfile_128x64"}
failures = []
rows = []

# sessions
for run in args.runs.split():
    mode, corner = run.split(":")
    log = args.paths / f"{mode}_{corner}.log"
    if not log.is_file():
        failures.append(f"{mode} {corner}: no log {log}")
        continue
    text = log.read_text(errors="replace")
    failures += [line[len("FAIL "):] for line in text.splitlines() if line.startswith("FAIL ")]
    if not re.search(r"^SESSION DONE$", text, re.M) or "EXIT 0" not in text:
        failures.append(f"{mode} {corner}: the session did not finish, see {log}")
        continue
    checks = ["setup", "hold"] if corner == "SS" else ["hold"]
    for check in checks:
        for scope in ("into", "from", "lane"):
            found = re.search(rf"^RESULT {mode} {corner} {check} {scope} (\S+) (\S+) (\S+)$", text, re.M)
            if not found:
                failures.append(f"{mode} {corner}: no {check} result for scope {scope}")
                continue
            slack, start, end = found.groups()
            rows.append({"mode": mode, "corner": corner, "check": check, "scope": scope,
                         "slack_ps": float(slack), "startpoint": start, "endpoint": end})

# power
# Sign-off adds the power that its configuration states for each macro to what the macro's
# view gives it, so the macros' share is both parts over the run's total.
view_w = 0.0
macro_count = {}
if not args.power.is_file() or args.power.stat().st_size == 0:
    failures.append(f"unread power table {args.power}")
else:
    with args.power.open() as table:
        for entry in csv.DictReader(table, delimiter="\t"):
            if entry.get("cell") not in MACROS:
                continue
            try:
                view_w += float(entry["total_w"])
            except (KeyError, TypeError, ValueError):
                failures.append(f"unparsed power row {entry}")
                break
            macro_count[entry["cell"]] = macro_count.get(entry["cell"], 0) + 1
    if sum(macro_count.values()) != 11:
        failures.append(f"{sum(macro_count.values())} macros in the power table, not 11")

stated_mw = 0.0
try:
    stated = tomllib.loads(args.config.read_text())["power"]["macro_mw"]
    stated_mw = sum(stated[cell] * count for cell, count in macro_count.items())
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    failures.append(f"no stated macro power in {args.config}: {error}")

power = {}
try:
    figures = json.loads(args.report.read_text())["checks"]["power"]["figures"]
    power = {name: figures[name]["value"] for name in ("power_mw", "macro_power_mw")}
except (OSError, KeyError, TypeError, json.JSONDecodeError) as error:
    failures.append(f"no power figures in {args.report}: {error}")

# table
args.out.mkdir(parents=True, exist_ok=True)
with (args.out / "macro_paths.csv").open("w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=["mode", "corner", "check", "scope", "slack_ps", "startpoint", "endpoint"])
    writer.writeheader()
    writer.writerows(rows)

lines = [f"{'mode':<6} {'corner':<6} {'check':<6} {'scope':<5} {'slack ps':>9}  startpoint -> endpoint"]
for row in rows:
    lines.append(f"{row['mode']:<6} {row['corner']:<6} {row['check']:<6} {row['scope']:<5} {row['slack_ps']:>9.3f}  "
                 f"{row['startpoint']} -> {row['endpoint']}")
lines.append("scope: into ends at a macro input pin, from starts at a macro's clock and leaves by its output, lane is every path")
if power and power["power_mw"] > 0:
    total_mw, macro_mw = power["power_mw"], power["macro_power_mw"]
    lines.append(f"power at sign-off: total {total_mw:.3f} mW, macros {macro_mw:.3f} mW "
                 f"({100 * macro_mw / total_mw:.1f}%), the rest {total_mw - macro_mw:.3f} mW")
    lines.append(f"macros: {view_w * 1e3:.3f} mW from their views and {stated_mw:.3f} mW stated in the configuration, "
                 + ", ".join(f"{count} {cell}" for cell, count in sorted(macro_count.items())))
lines.append("estimates: the macro views are typical only, with the constraints' 10% derate on their own delays")
(args.out / "macro_paths.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

for failure in failures:
    print(f"FAIL {failure}")
print("MACRO PATHS " + ("FAIL" if failures else "DONE"))
sys.exit(1 if failures else 0)
