#!/usr/bin/env python3
"""Channels around the banks at the top."""

import argparse
import os

import odb

results = []


def report(ok, item, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)


def finish():
    print(f"{results.count(True)} passed, {results.count(False)} failed", flush=True)
    os._exit(1 if False in results or not results else 0)


def main():
    parser = argparse.ArgumentParser(description="Run under OpenROAD's Python: openroad -python -no_splash flow/checks/channels.py --odb ODB")
    parser.add_argument("--odb", required=True, help="the top's database")
    parser.add_argument("--bank-master", default="iowc_bank")
    parser.add_argument("--limit", type=float, default=12.0, help="widest channel, um")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        report(False, "database", f"{args.odb} does not exist")
        finish()
    print(f"channels: reading {args.odb}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Find the banks
    banks = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == args.bank_master}
    expected = [f"u_bank{index}" for index in range(4)]
    print(f"channels: die {die.dx() / unit:.3f} x {die.dy() / unit:.3f} um, banks {sorted(banks)}", flush=True)
    report(sorted(banks) == expected, "banks", f"{len(banks)} instances of {args.bank_master}, {' '.join(expected)} expected")
    if sorted(banks) != expected:
        finish()
    boxes = {name: banks[name].getBBox() for name in expected}
    for name in expected:
        box = boxes[name]
        print(f"channels: {name} {banks[name].getOrient()} at ({box.xMin() / unit:.3f}, {box.yMin() / unit:.3f}) "
              f"to ({box.xMax() / unit:.3f}, {box.yMax() / unit:.3f})", flush=True)
        report(banks[name].isPlaced(), f"{name} placed", banks[name].getPlacementStatus())

    # Check the arrangement
    south_west, north_west, south_east, north_east = (boxes[name] for name in expected)
    columns = south_west.xMax() <= south_east.xMin() and north_west.xMax() <= north_east.xMin()
    rows = south_west.yMax() <= north_west.yMin() and south_east.yMax() <= north_east.yMin()
    report(columns and rows, "arrangement", "u_bank0 and u_bank1 in the west column, u_bank2 and u_bank3 in the east, bank 0 and 2 south")
    orientations = [banks[name].getOrient() for name in expected]
    report(orientations == ["R0", "R0", "MY", "MY"], "orientation", f"{' '.join(orientations)}, east column mirrored MY")
    if not (columns and rows):
        finish()

    # Measure every channel
    channels = {
        "u_bank0 to the west edge": south_west.xMin() - die.xMin(),
        "u_bank1 to the west edge": north_west.xMin() - die.xMin(),
        "u_bank2 to the east edge": die.xMax() - south_east.xMax(),
        "u_bank3 to the east edge": die.xMax() - north_east.xMax(),
        "u_bank0 to the south edge": south_west.yMin() - die.yMin(),
        "u_bank2 to the south edge": south_east.yMin() - die.yMin(),
        "u_bank1 to the north edge": die.yMax() - north_west.yMax(),
        "u_bank3 to the north edge": die.yMax() - north_east.yMax(),
        "u_bank0 to u_bank1": north_west.yMin() - south_west.yMax(),
        "u_bank2 to u_bank3": north_east.yMin() - south_east.yMax(),
    }
    for name, width in channels.items():
        microns = width / unit
        report(0 <= microns <= args.limit, f"channel {name}", f"{microns:.3f} um (at most {args.limit:g} um)")

    # Show the spine, which holds top logic and is no channel
    spine = min(south_east.xMin(), north_east.xMin()) - max(south_west.xMax(), north_west.xMax())
    print(f"channels: spine between the columns {spine / unit:.3f} um wide, not a channel", flush=True)
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL channels: {error}", flush=True)
        os._exit(1)
