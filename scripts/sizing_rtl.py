import argparse
import math
import shutil
import sys
from pathlib import Path

COARSE_PRODUCTS = 1600
FINE_PRODUCTS = 2304

parser = argparse.ArgumentParser(description="copy of rtl/ with the correlator's dot products at another MACS")
parser.add_argument("macs", type=int)
parser.add_argument("out", type=Path)
parser.add_argument("--rtl", type=Path, default=Path("rtl"))
args = parser.parse_args()

if not 2 <= args.macs <= 20:
    sys.exit(f"FAIL MACS {args.macs} outside 2 to 20, the engines' rows hold 8 and 12 terms")

# the two engines share the MACs in proportion to their products, which gives 8 and 12 at 20
coarse = round(args.macs * COARSE_PRODUCTS / (COARSE_PRODUCTS + FINE_PRODUCTS))
fine = args.macs - coarse
if not (1 <= coarse <= 8 and 1 <= fine <= 12):
    sys.exit(f"FAIL split {coarse} and {fine} does not fit rows of 8 and 12")


def edit(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"FAIL {name}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


sources = sorted(args.rtl.glob("*.sv"))
if not sources:
    sys.exit(f"FAIL no sources in {args.rtl}")
if args.out.exists():
    shutil.rmtree(args.out)
args.out.mkdir(parents=True)
for source in sources:
    shutil.copy(source, args.out / source.name)

# the sequencers and row registers stay as they are, and the dot product takes the first terms of a row
path = args.out / "lane_corr_coarse.sv"
text = path.read_text()
text = edit(text, "lane_corr_dot #(.TERMS(8), .WIDTH(19)) u_dot (",
            f"lane_corr_dot #(.TERMS({coarse}), .WIDTH(19)) u_dot (", path.name)
text = edit(text, "    .fixed,\n    .moved,\n",
            f"    .fixed    (fixed[{coarse - 1}:0]),\n    .moved    (moved[{coarse - 1}:0]),\n", path.name)
path.write_text(text)

path = args.out / "lane_corr_fine.sv"
text = path.read_text()
text = edit(text, "lane_corr_dot #(.TERMS(12), .WIDTH(19)) u_dot (",
            f"lane_corr_dot #(.TERMS({fine}), .WIDTH(19)) u_dot (", path.name)
text = edit(text, "    .fixed,\n    .moved,\n",
            f"    .fixed    (fixed[{fine - 1}:0]),\n    .moved    (moved[{fine - 1}:0]),\n", path.name)
path.write_text(text)

# an odd count leaves the last group of the dot product with one term
path = args.out / "lane_corr_dot.sv"
text = path.read_text()
text = edit(text, "  localparam int PAIRS = TERMS / 2;", "  localparam int PAIRS = (TERMS + 1) / 2;", path.name)
text = edit(text, "    logic [15:0][16:0] rows;",
            "    localparam int GROUP = 2 * p + 1 < TERMS ? 2 : 1;\n\n    logic [8*GROUP-1:0][16:0] rows;", path.name)
text = edit(text, "    for (genvar t = 0; t < 2; t++) begin : g_term",
            "    for (genvar t = 0; t < GROUP; t++) begin : g_term", path.name)
text = edit(text, "lane_corr_compress #(.ROWS(16), .WIDTH(17)) u_compress",
            "lane_corr_compress #(.ROWS(8 * GROUP), .WIDTH(17)) u_compress", path.name)
path.write_text(text)

slot = max(256, math.ceil(4096 / args.macs))
coarse_cycles = math.ceil(COARSE_PRODUCTS / coarse)
fine_cycles = math.ceil(FINE_PRODUCTS / fine)
(args.out.parent / "split.txt").write_text(
    f"macs {args.macs}\ncoarse {coarse}\nfine {fine}\nslot_cycles {slot}\n"
    f"coarse_product_cycles {coarse_cycles}\nfine_product_cycles {fine_cycles}\n"
)
print(f"MACS {args.macs}: coarse {coarse}, fine {fine}, plane slot {slot} cycles, "
      f"products alone {coarse_cycles} and {fine_cycles} cycles, sources in {args.out}")
