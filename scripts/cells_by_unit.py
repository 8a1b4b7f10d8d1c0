import argparse
import csv
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = [
    ("ingress", "ingress"),
    ("decimator", "decimator"),
    ("coarse", "correlator, coarse engine"),
    ("fine", "correlator, fine engine"),
    ("correlator", "correlator, jobs, fit and report"),
    ("resampler", "resampler"),
    ("stackbuf", "stack buffer"),
    ("control", "control"),
    ("mbist", "MBIST"),
    ("sram", "staging arbiter and SRAM wrappers"),
    ("ports", "lane ports and resets"),
    ("gates", "clock gates"),
]
PREFIXES = [
    ("u_correlator.u_coarse.", "coarse"),
    ("u_correlator.u_fine.", "fine"),
    ("u_correlator.", "correlator"),
    ("u_ingress.", "ingress"),
    ("u_decimator.", "decimator"),
    ("u_resampler.", "resampler"),
    ("u_stackbuf.", "stackbuf"),
    ("u_control.", "control"),
    ("u_mbist.", "mbist"),
]

parser = argparse.ArgumentParser(description="cells of a flattened lane netlist by unit, as flip-flops and logic")
parser.add_argument("--liberty", type=Path, nargs="+", required=True)
parser.add_argument("--netlist", nargs="+", required=True, metavar="LABEL=PATH")
parser.add_argument("--stat", nargs="*", default=[], metavar="LABEL=PATH",
                    help="the flow's synth_stat.txt, whose cell count must match the netlist's")
parser.add_argument("--csv", type=Path)
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def labelled(items, what):
    pairs = {}
    for item in items:
        label, _, path = item.partition("=")
        if not label or not path:
            fail(f"{what} '{item}' is not LABEL=PATH")
        pairs[label] = Path(path)
    return pairs


# pin directions, flip-flops and clock gates from the Liberty views
def read_liberty(paths):
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(direction|clock_gating_integrated_cell)\s*:\s*"?(\w+)"?')
    for path in paths:
        if not path.is_file():
            fail(f"no Liberty file {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        cell = None
        for match in token.finditer(text):
            group, name, attribute, value = match.groups()
            if group:
                name = name.strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cell = cells.setdefault(name, {"outputs": set(), "kind": "logic"})
                elif group in ("ff", "latch") and cell is not None and cell["kind"] == "logic":
                    cell["kind"] = "flop"
            elif attribute:
                if cell is None:
                    continue
                if attribute == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
                elif value == "output" and stack and stack[-1][0] in ("pin", "bus"):
                    cell["outputs"].add(stack[-1][1])
            else:
                if not stack:
                    fail(f"unbalanced braces in {path}")
                group, _ = stack.pop()
                if group == "cell":
                    cell = None
        if stack:
            fail(f"unbalanced braces in {path}")
    if not cells:
        fail("no cells in the Liberty files")
    return cells


# the arbiter has no registers, and its address multiplexers merge with the wrappers' own
def unit_of(name):
    if ".u_bank." in name or name.startswith(("u_decimator.u_store.", "u_staging.")):
        return "sram"
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit
    return "ports"


BIT = re.compile(r"\\(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?|([A-Za-z_][\w$]*)(?:\s*\[(\d+)(?::(\d+))?\])?|(\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+)|([{},\s])")


def bits(expression, widths, where):
    found = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = BIT.match(expression, position)
        if not match or match.end() == position:
            fail(f"unparsed connection '{expression[position:position + 40]}' at {where}")
        position = match.end()
        escaped, high, low, plain, plain_high, plain_low, constant, _ = match.groups()
        if constant:
            continue
        name = escaped if escaped else plain
        if name is None:
            continue
        high = high if escaped else plain_high
        low = low if escaped else plain_low
        if high is None and name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            found.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
        elif high is None:
            found.append(name)
        else:
            low = high if low is None else low
            msb, lsb = int(high), int(low)
            step = -1 if msb >= lsb else 1
            found.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
    return found


def read_netlist(path, library):
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text(errors="replace")
    if not text.strip():
        fail(f"empty netlist {path}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, a flattened netlist has one")
    body = text[text.index(";", text.index("module")) + 1:]
    if "endmodule" not in body:
        fail(f"{path}: no endmodule")
    body = body[:body.index("endmodule")]

    widths = {}
    outputs = set()
    cells = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)$", statement)
        if declaration:
            kind, msb, lsb, name = declaration.groups()
            name = name.lstrip("\\")
            if msb is not None:
                widths[name] = (int(msb), int(lsb))
            if kind == "output":
                outputs.add(name)
            continue
        if statement.startswith("assign "):
            fail(f"{path}: assign statements are not handled: '{statement[:60]}'")
        instance = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, connections = instance.groups()
        name = name.lstrip("\\")
        if master not in library:
            fail(f"{path}: cell {master} of {name} is in no Liberty file")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = bits(expression, widths, name)
        cells.append((name, master, pins))
    if not cells:
        fail(f"{path}: no cells")
    output_bits = set()
    for name in outputs:
        if name in widths:
            msb, lsb = widths[name]
            output_bits.update(f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1))
        else:
            output_bits.add(name)
    return cells, output_bits


# logic belongs to the nearest flip-flop, clock gate, macro or port that it feeds
def count(path, library):
    cells, output_bits = read_netlist(path, library)
    driver = {}
    inputs = {}
    named = {}
    for index, (name, master, pins) in enumerate(cells):
        outs = library[master]["outputs"]
        inputs[index] = []
        for pin, nets in pins.items():
            if pin in outs:
                for net in nets:
                    if net in driver:
                        fail(f"{path}: net {net} has two drivers")
                    driver[net] = index
            else:
                inputs[index].extend(nets)
        if not re.fullmatch(r"_\d+_", name):
            named[index] = unit_of(name.split("$")[0])

    owner = dict(named)
    frontier = defaultdict(Counter)
    for index, unit in named.items():
        for net in inputs[index]:
            source = driver.get(net)
            if source is not None and source not in owner:
                frontier[source][unit] += 1
    for net in output_bits:
        source = driver.get(net)
        if source is not None and source not in owner:
            frontier[source]["ports"] += 1
    while frontier:
        reached = {}
        for index, votes in frontier.items():
            reached[index] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        owner.update(reached)
        frontier = defaultdict(Counter)
        for index, unit in reached.items():
            for net in inputs[index]:
                source = driver.get(net)
                if source is not None and source not in owner:
                    frontier[source][unit] += 1

    table = {unit: Counter() for unit, _ in UNITS}
    table["unattributed"] = Counter()
    macros = Counter()
    for index, (name, master, pins) in enumerate(cells):
        kind = library[master]["kind"]
        if master.startswith("fake"):
            macros[master] += 1
            continue
        if kind == "gate":
            table["gates"]["cells"] += 1
            continue
        unit = owner.get(index, "unattributed")
        table[unit]["cells"] += 1
        if kind == "flop":
            table[unit]["flops"] += 1
    return table, macros, len(cells)


library = read_liberty(args.liberty)
netlists = labelled(args.netlist, "netlist")
stats = labelled(args.stat, "stat")
results = {}
for label, path in netlists.items():
    table, macros, total = count(path, library)
    standard = sum(row["cells"] for row in table.values())
    if standard + sum(macros.values()) != total:
        fail(f"{label}: {standard} standard cells and {sum(macros.values())} macros do not add up to {total}")
    if label in stats:
        if not stats[label].is_file():
            fail(f"{label}: no report {stats[label]}")
        match = re.search(r"^\s+(\d+)\s+[0-9.E+]+\s+cells$", stats[label].read_text(errors="replace"), flags=re.M)
        if not match:
            fail(f"{label}: no cell count in {stats[label]}")
        if int(match.group(1)) != total:
            fail(f"{label}: the netlist has {total} cells, {stats[label]} reports {match.group(1)}")
    results[label] = (table, macros, total, standard)

labels = list(results)
names = dict(UNITS)
names["unattributed"] = "unattributed"
rows = [unit for unit, _ in UNITS]
if any(results[label][0]["unattributed"]["cells"] for label in labels):
    rows.append("unattributed")

width = max(len(name) for name in names.values())
print(f"{'unit':<{width}}" + "".join(f"  {label + ' cells (flip-flops)':>28}" for label in labels))
for unit in rows:
    line = f"{names[unit]:<{width}}"
    for label in labels:
        row = results[label][0][unit]
        line += f"  {row['cells']:>17,} ({row['flops']:>7,})"
    print(line)
line = f"{'standard cells':<{width}}"
for label in labels:
    table, macros, total, standard = results[label]
    flops = sum(row["flops"] for row in table.values())
    line += f"  {standard:>17,} ({flops:>7,})"
print(line)
print(f"{'macros':<{width}}" + "".join(f"  {sum(results[label][1].values()):>27,}" for label in labels))

if args.csv:
    with args.csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit"] + [f"{label}_{column}" for label in labels for column in ("cells", "flops", "logic")])
        for unit in rows:
            record = [names[unit]]
            for label in labels:
                row = results[label][0][unit]
                record += [row["cells"], row["flops"], row["cells"] - row["flops"]]
            writer.writerow(record)

for label in labels:
    unattributed = results[label][0]["unattributed"]["cells"]
    if unattributed:
        print(f"NOTE {label}: {unattributed} cells feed no flip-flop, clock gate, macro or port")
print(f"COUNTED {' '.join(f'{label}={results[label][2]}' for label in labels)}")
