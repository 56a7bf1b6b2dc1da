#!/usr/bin/env python3
"""Write the ECO's [frozen] table for sign-off, with the 1.0 cells that the ECO stage removed."""

import argparse
import sys
from pathlib import Path

HEADER = """\
# Frozen table of the release 1.1 ECO, included by signoff/prs_eco.toml.
# Written by scripts/eco_frozen.py from the list of 1.0 cells that the ECO
# stage removed (build/flow/12_eco_counter_removed.txt); make eco_frozen
# writes it again.
[frozen]
start = "$layout_dir/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "The new counter's flops, its clock gate and the gate's leaf buffers join the clock tree. The cells named one by one fed only the read data and the address decode that the change replaced, and were removed as dead once their loads had moved to the new logic."
"""

NEW_CELLS = ["u_csr.counter[5].*", "u_csr.events[5]*", "u_out_fifo.count_no_match*", "eco_counter_clkbuf_*"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", help="names of the removed cells, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in Path(args.removed).read_text().splitlines() if line.strip()]
    if not names:
        sys.exit(f"eco_frozen: {args.removed} names no removed cell")
    bad = [name for name in names if '"' in name or "\\" in name]
    if bad:
        sys.exit(f"eco_frozen: names that a TOML string can't hold as they are: {bad[:4]}")

    entries = NEW_CELLS + sorted(names)
    lines = [HEADER.rstrip("\n"), "except = ["]
    for start in range(0, len(entries), 6):
        row = ", ".join(f'"{name}"' for name in entries[start:start + 6])
        lines.append(f"    {row},")
    lines.append("]")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"eco_frozen: {len(names)} removed cells and {len(NEW_CELLS)} patterns of new cells in {args.output}")


if __name__ == "__main__":
    main()
