import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="bench probe that writes a value change dump of every net of the top's own netlist")
parser.add_argument("netlist", type=Path)
parser.add_argument("--module", default="tfs_top")
parser.add_argument("--instance", default="tfs_tb.dut")
parser.add_argument("--bench", default="tfs_tb")
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

# nets and ports of the module, one bit at a time
text = args.netlist.read_text()
body = re.search(rf"^module {args.module}\b.*?^endmodule", text, re.S | re.M)
if not body:
    sys.exit(f"FAIL no module {args.module} in {args.netlist}")
declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|[A-Za-z_][\w$]*)\s*;", re.M)
nets = []
for kind, high, low, name in declaration.findall(body.group(0)):
    name = name.strip()
    if high:
        step = 1 if int(low) <= int(high) else -1
        nets += [(f"{name}[{bit}]", f"{name}[{bit}]") for bit in range(int(low), int(high) + step, step)]
    elif name.startswith("\\"):
        nets.append((name[1:], name + " "))
    else:
        nets.append((name, name))
if not nets:
    sys.exit(f"FAIL no nets declared in {args.module}")

# Verilator 5.046 stops in V3Localize on this bench as soon as any signal is traced, so the
# probe writes the dump itself with one process per net instead of $dumpvars.
lines = [
    "module ir_probe;",
    "  timeunit 1ps;",
    "  timeprecision 1ps;",
    "",
    "  integer file;",
    "  longint written = -1;",
    "",
    "  function automatic void change(int code, logic value);",
    "    longint now = $time;",
    "    if (file == 0)",
    "      return;",
    "    if (now != written) begin",
    '      $fwrite(file, "#%0d\\n", now);',
    "      written = now;",
    "    end",
    '    $fwrite(file, "%b%0d\\n", value, code);',
    "  endfunction",
    "",
    "  initial begin",
    "    string name;",
    '    if (!$value$plusargs("dump=%s", name))',
    '      $fatal(1, "no +dump=FILE given");',
    '    file = $fopen(name, "w");',
    '    $fwrite(file, "$timescale 1ps $end\\n$scope module dut $end\\n");',
]
for code, (name, _) in enumerate(nets):
    lines.append(f'    $fwrite(file, "$var wire 1 {code} {name} $end\\n");')
lines += [
    '    $fwrite(file, "$upscope $end\\n$enddefinitions $end\\n");',
    "  end",
    "",
    "  final",
    "    $fclose(file);",
    "",
]
for code, (_, reference) in enumerate(nets):
    lines.append(f"  always @({args.instance}.{reference}) change({code}, {args.instance}.{reference});")
lines += ["endmodule", "", f"bind {args.bench} ir_probe u_ir_probe ();"]
args.out.write_text("\n".join(lines) + "\n")
print(f"PROBE {len(nets)} nets of {args.module}")
