#!/usr/bin/env python3
"""Bank utilization and outline grid."""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import on_grid, read_setup  # noqa: E402

results = []


def report(ok, item, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)


def finish():
    print(f"{results.count(True)} passed, {results.count(False)} failed", flush=True)
    os._exit(1 if False in results or not results else 0)


def union_area(boxes):
    """Area covered by rectangles (x0, y0, x1, y1), overlaps counted once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description="Run under OpenROAD's Python: openroad -python -no_splash flow/checks/utilization.py --odb ODB")
    parser.add_argument("--odb", required=True, help="the routed bank's database")
    parser.add_argument("--setup", default="flow/iowc_bank/setup.tcl")
    parser.add_argument("--settings", default="flow/common/settings.tcl")
    parser.add_argument("--target", type=float, default=52.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the target")
    parser.add_argument("--width-grid", type=float, default=1.728, help="um")
    parser.add_argument("--height-grid", type=float, default=8.64, help="um")
    args = parser.parse_args()

    # Check the outline that the setup gives
    for path in (args.setup, args.settings):
        if not os.path.isfile(path):
            report(False, "setup", f"{path} does not exist")
            finish()
    setup = read_setup([args.settings, args.setup])
    missing = [name for name in ("bank_width", "bank_height", "macro_row_halo") if not isinstance(setup.get(name), float)]
    if missing:
        report(False, "setup", f"no value for {' '.join(missing)} in {args.settings} or {args.setup}")
        finish()
    width, height = setup["bank_width"], setup["bank_height"]
    report(on_grid(width, args.width_grid), "outline width", f"{width:g} um = {width / args.width_grid:.4f} x {args.width_grid:g} um")
    report(on_grid(height, args.height_grid), "outline height", f"{height:g} um = {height / args.height_grid:.4f} x {args.height_grid:g} um")

    if not os.path.isfile(args.odb):
        report(False, "database", f"{args.odb} does not exist")
        finish()
    print(f"utilization: reading {args.odb}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    report(abs(die.dx() / unit - width) < 1e-3 and abs(die.dy() / unit - height) < 1e-3, "outline in the database",
           f"{die.dx() / unit:.3f} x {die.dy() / unit:.3f} um against {width:g} x {height:g} um in the setup")

    # Add up the cells
    # Fill and decap cells only take the space that is left, so they are not counted. Taps are.
    cell_area, cells, left_out = 0, 0, 0
    halo = round(setup["macro_row_halo"] * unit)
    keep_outs = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            keep_outs.append((max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                              min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
        elif master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            left_out += 1
        else:
            cells += 1
            cell_area += master.getWidth() * master.getHeight()
    rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())

    # Compare with the core less the memories and their halos
    core_area = core.dx() * core.dy()
    blocked = union_area(keep_outs)
    free = core_area - blocked
    print(f"utilization: {cells} cells of {cell_area / unit**2:.1f} um2, taps and buffers included, {left_out} fill and decap cells left out", flush=True)
    print(f"utilization: core {core_area / unit**2:.1f} um2 less {len(keep_outs)} memories with {setup['macro_row_halo']:g} um halos "
          f"({blocked / unit**2:.1f} um2) leaves {free / unit**2:.1f} um2; the rows cover {rows / unit**2:.1f} um2", flush=True)
    # Judge cells and memories over the whole core, as the floorplan's 52% is sized: memories of 7,174 um2
    # and about 3,700 um2 of cells in about 21,000 um2
    memory_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts() if inst.getMaster().isBlock())
    print(f"utilization: for comparison, cells over the core less the memories and halos give {100.0 * cell_area / free:.2f}%", flush=True)
    utilization = 100.0 * (cell_area + memory_area) / core_area
    report(cells > 0 and abs(utilization - args.target) <= args.tolerance, "utilization",
           f"{utilization:.2f}% of the core in cells and memories ({args.target:g}% within {args.tolerance:g} point)")
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL utilization: {error}", flush=True)
        os._exit(1)
