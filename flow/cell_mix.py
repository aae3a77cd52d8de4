#!/usr/bin/env python3
"""Cell count and threshold mix."""

import re
import sys
from collections import Counter

SLVT_LIMIT = 28.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_mix.py SYNTH_STAT_REPORT")
    counts = Counter()
    for line in open(sys.argv[1]):
        match = re.match(r"\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(L|R|SL)|fake\S+)\s*$", line)
        if match:
            counts[match.group(2)] += int(match.group(1))
    cells = {name: count for name, count in counts.items() if "ASAP7" in name}
    memories = {name: count for name, count in counts.items() if "ASAP7" not in name}
    total = sum(cells.values())
    if not total:
        sys.exit("no ASAP7 cells found in " + sys.argv[1])
    flavours = Counter()
    for name, count in cells.items():
        flavours[name.rsplit("_", 1)[1]] += count
    flops = sum(count for name, count in cells.items() if name.startswith(("DFF", "SDF")))
    print(f"cells {total}, flops {flops}, memories {sum(memories.values())}")
    for flavour in ("L", "R", "SL"):
        print(f"  {flavour}VT {flavours[flavour]} ({100.0 * flavours[flavour] / total:.1f}%)")
    flop_kinds = ", ".join(f"{name} {count}" for name, count in sorted(cells.items()) if name.startswith(("DFF", "SDF")))
    print(f"  flops by kind: {flop_kinds}")
    share = 100.0 * flavours["SL"] / total
    if share > SLVT_LIMIT:
        print(f"SLVT share {share:.1f}% is over {SLVT_LIMIT}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
