#!/usr/bin/env python3
"""Placed cells and SLVT share."""

import argparse
import os
import sys

import odb

results = []


def report(ok, item, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)


def finish():
    print(f"{results.count(True)} passed, {results.count(False)} failed", flush=True)
    os._exit(1 if False in results or not results else 0)


def is_physical_only(master):
    """Fill, decap and tap cells, by LEF class and by name."""
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        return True
    return master.getName().startswith(("FILLER", "DECAP", "TAPCELL"))


def survey(path, level):
    """Counts of one level's database, or None if it can't be read."""
    if not os.path.isfile(path):
        report(False, f"{level} database", f"{path} does not exist")
        return None
    print(f"cells: reading {path}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        report(False, f"{level} database", f"{path} holds no block")
        return None

    # Sort the instances
    counts = {"cells": 0, "slvt": 0, "buffers": 0, "unplaced": 0, "left_out": 0, "blocks": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            counts["blocks"][master.getName()] = counts["blocks"].get(master.getName(), 0) + 1
            continue
        if is_physical_only(master):
            counts["left_out"] += 1
            continue
        counts["cells"] += 1
        name = master.getName()
        if name.endswith("_SL"):
            counts["slvt"] += 1
        if name.startswith(("BUF", "HB")):
            counts["buffers"] += 1
        if not inst.isPlaced():
            counts["unplaced"] += 1
    blocks = ", ".join(f"{count} {name}" for name, count in sorted(counts["blocks"].items())) or "none"
    print(f"cells: {level} has {counts['cells']} cells ({counts['buffers']} buffers), "
          f"{counts['left_out']} fill, decap and tap cells left out, blocks and memories: {blocks}", flush=True)
    return counts


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else float("nan")


def main():
    parser = argparse.ArgumentParser(description="Run under OpenROAD's Python: openroad -python -no_splash flow/checks/cells.py --bank ODB --top ODB")
    parser.add_argument("--bank", required=True, help="the bank's database")
    parser.add_argument("--top", required=True, help="the top's database")
    parser.add_argument("--bank-master", default="iowc_bank")
    parser.add_argument("--copies", type=int, default=4, help="bank instances at the top")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="percent of cells")
    args = parser.parse_args()

    levels = {"bank": survey(args.bank, "bank"), "top": survey(args.top, "top")}

    # Check each level on its own
    for level, counts in levels.items():
        if counts is None:
            continue
        report(counts["cells"] > 0 and counts["unplaced"] == 0, f"{level} placed cells",
               f"{counts['cells'] - counts['unplaced']} of {counts['cells']} placed")
        slvt = share(counts["slvt"], counts["cells"])
        report(counts["cells"] > 0 and slvt <= args.slvt_limit, f"{level} SLVT share",
               f"{counts['slvt']} of {counts['cells']}, {slvt:.2f}% (at most {args.slvt_limit:g}%)")

    bank, top = levels["bank"], levels["top"]
    if bank is None or top is None:
        finish()

    # Check the whole design
    copies = top["blocks"].get(args.bank_master, 0)
    report(copies == args.copies, "bank copies", f"{copies} instances of {args.bank_master} at the top, {args.copies} expected")
    cells = top["cells"] + copies * bank["cells"]
    slvt = top["slvt"] + copies * bank["slvt"]
    print(f"cells: design has {cells} cells, {top['cells']} at the top and {copies} x {bank['cells']} in the banks", flush=True)
    report(cells > 0 and share(slvt, cells) <= args.slvt_limit, "design SLVT share",
           f"{slvt} of {cells}, {share(slvt, cells):.2f}% (at most {args.slvt_limit:g}%)")
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL cells: {error}", flush=True)
        os._exit(1)
