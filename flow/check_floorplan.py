#!/usr/bin/env python3
"""Floorplan targets of the placed bank."""

import argparse
import os
import re
import sys
import tomllib

import odb

results = []


def report(ok, item, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)


def read_setup(paths):
    """Scalar settings and the pin order of the flow's settings and a level's setup."""
    text = "\n".join(open(path).read() for path in paths)
    values = {}
    for name, value in re.findall(r"^set (\w+) ([-\d.]+)\s*$", text, re.M):
        values[name] = float(value)
    for name, value in re.findall(r"^set (\w+) ([A-Za-z]\w*)\s*$", text, re.M):
        values[name] = value
    order = re.search(r"^set pin_order \{(.*?)^\}", text, re.M | re.S)
    values["pin_order"] = [group.split() for group in re.findall(r"\{([^{}]*)\}", order.group(1))] if order else []
    return values


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def expand_order(groups, ports):
    """Port names in the order of the setup's groups."""
    bits = {}
    for name in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            bits[name] = []
    names = []
    for group in groups:
        base = group[0]
        low, high = (int(group[1]), int(group[2])) if len(group) == 3 else (None, None)
        if not bits.get(base):
            names.append(base)
            continue
        names += [f"{base}[{bit}]" for bit in sorted(bits[base]) if low is None or low <= bit <= high]
    return names


def main():
    parser = argparse.ArgumentParser(description="Run under OpenROAD's Python: openroad -python -no_splash flow/check_floorplan.py --odb ODB")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--setup", default="flow/iowc_bank/setup.tcl")
    parser.add_argument("--settings", default="flow/common/settings.tcl")
    parser.add_argument("--limits", default="signoff/iowc_bank.limits.toml")
    parser.add_argument("--utilization", type=float, default=52.0, help="target of the routed bank, percent")
    parser.add_argument("--routed", action="store_true", help="hold utilization within one point, not only below it")
    args = parser.parse_args()

    setup = read_setup([args.settings, args.setup])
    limits = tomllib.load(open(args.limits, "rb"))
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = die.dx() / unit, die.dy() / unit
    print(f"check_floorplan: {args.odb}, {width:.3f} x {height:.3f} um", flush=True)

    # Check the outline
    report(abs(width - setup["bank_width"]) < 1e-3 and abs(height - setup["bank_height"]) < 1e-3,
           "outline", f"{width:.3f} x {height:.3f} um against {setup['bank_width']} x {setup['bank_height']}")
    report(on_grid(width, 1.728) and on_grid(height, 8.64), "outline grid", "width on 1.728 um, height on 8.64 um")

    # Check utilization
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / unit**2
    utilization = 100.0 * area / (core.dx() * core.dy() / unit**2)
    if args.routed:
        report(abs(utilization - args.utilization) <= 1.0, "utilization", f"{utilization:.1f}% against {args.utilization}% within one point")
    else:
        report(utilization <= args.utilization + 1.0, "utilization", f"{utilization:.1f}%, at most {args.utilization + 1.0}% before the tree and hold repair")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report(not unplaced, "placement", f"{len(cells)} cells and {len(macros)} memories, {len(unplaced)} unplaced")

    # Check the memories
    by_name = {inst.getName(): inst for inst in macros}
    data = sorted(name for name, inst in by_name.items() if inst.getMaster().getName() == "fakeram_256x128")
    tags = [name for name, inst in by_name.items() if inst.getMaster().getName() == "fakeram7_64x256"]
    report(len(data) == 4 and len(tags) == 1, "memories", f"data {data}, tag {tags}")
    boxes = {}
    for name in data:
        column = int(re.search(r"u_data(\d)", name).group(1))
        inst = by_name[name]
        box = inst.getBBox()
        boxes[column] = box
        want = "MY" if column < 2 else "R0"
        report(inst.getOrient() == want, f"orientation {name}", f"{inst.getOrient()}, pins face the channel with {want}")
    if len(boxes) == 4:
        report(boxes[0].xMin() == core.xMin() and boxes[1].xMin() == core.xMin(), "west column", "flush with the core's west edge")
        channel = (boxes[2].xMin() - boxes[0].xMax()) / unit
        report(channel >= 14.0 and boxes[2].xMin() == boxes[3].xMin(), "merge channel", f"{channel:.3f} um between the pin edges, rows of 14 um or more")
        report(boxes[0].yMin() < boxes[1].yMin() and boxes[2].yMin() < boxes[3].yMin(), "column pairs", "columns 0 and 2 south, 1 and 3 north")
    for name in tags:
        inst = by_name[name]
        box = inst.getBBox()
        between = boxes and box.xMin() >= max(b.xMax() for b in boxes.values()) and box.xMax() < die.xMax()
        report(inst.getOrient() == "MY" and bool(between), f"tag memory {name}", f"{inst.getOrient()} between the channel and the pins")
    overlap = [(a, b) for i, a in enumerate(macros) for b in macros[i + 1:] if overlaps(a.getBBox(), b.getBBox())]
    report(not overlap, "memory overlap", f"{len(overlap)} overlapping pairs")
    off_grid = [inst.getName() for inst in macros if not (on_grid(inst.getBBox().xMin() / unit, 0.054) and on_grid(inst.getBBox().yMin() / unit, 0.27))]
    report(not off_grid, "memory grid", f"{len(off_grid)} memories off the site and row grid")

    # Check the keep-outs
    tech = db.getTech()
    m6 = tech.findLayer("M6")
    period, low, high = setup["band_period"], setup["band_low"], setup["band_high"]
    bands = [(k * period + low, k * period + high) for k in range(int(round(height / period)))]
    blockages = sorted((o.getBBox().yMin() / unit, o.getBBox().yMax() / unit) for o in block.getObstructions()
                       if o.getBBox().getTechLayer() and o.getBBox().getTechLayer().getName() == "M6"
                       and o.getBBox().xMin() <= die.xMin() and o.getBBox().xMax() >= die.xMax())
    covered = all(any(b[0] <= band[0] + 1e-3 and b[1] >= band[1] - 1e-3 for b in blockages) for band in bands)
    band_tracks = sum(b[1] - b[0] for b in bands) / height
    report(covered and abs(band_tracks - 1 / 3) < 0.01, "M6 bands",
           f"{len(bands)} bands blocked across the full width, {100 * band_tracks:.1f}% of the M6 tracks")

    def in_band(y_low, y_high):
        return any(y_low < band[1] and y_high > band[0] for band in bands)

    supply_in_band = 0
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        for wire in net.getSWires() if net else []:
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer() == m6 and in_band(box.yMin() / unit, box.yMax() / unit):
                    supply_in_band += 1
    report(supply_in_band == 0, "supply straps", f"{supply_in_band} M6 supply shapes inside the bands")
    halo = setup["macro_row_halo"] * unit
    crowding = 0
    for inst in cells:
        box = inst.getBBox()
        for macro in macros:
            near = macro.getBBox()
            if box.xMax() > near.xMin() - halo and box.xMin() < near.xMax() + halo and box.yMax() > near.yMin() - halo and box.yMin() < near.yMax() + halo:
                crowding += 1
    report(crowding == 0, "memory halos", f"{crowding} cells within {setup['macro_row_halo']} um of a memory")

    # Check the pins
    signals = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    places = {}
    wrong_side, wrong_layer, banded = [], [], []
    for term in signals:
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                places[term.getName()] = (box.yMin() + box.yMax()) / 2
                if box.xMax() != die.xMax():
                    wrong_side.append(term.getName())
                if layer not in ("M4", "M6"):
                    wrong_layer.append(term.getName())
                if layer == "M6" and in_band(box.yMin() / unit, box.yMax() / unit):
                    banded.append(term.getName())
    report(not wrong_side and len(places) == len(signals), "pin side", f"{len(places) - len(set(wrong_side))} of {len(signals)} signal pins on the east edge, {len(set(wrong_side))} elsewhere")
    report(not wrong_layer, "pin layers", f"{len(wrong_layer)} pins off M4 and M6")
    report(not banded, "pins and bands", f"{len(banded)} M6 pins inside the bands")
    order = expand_order(setup["pin_order"], [term.getName() for term in signals])
    heights = [places.get(name, -1) for name in order]
    out_of_order = sum(1 for a, b in zip(heights, heights[1:]) if b <= a)
    report(len(order) == len(signals) and out_of_order == 0, "pin order", f"{len(order)} pins in the setup's order, {out_of_order} out of order from south to north")
    supply_layers = set()
    for net_name in ("VDD", "VSS"):
        term = block.findBTerm(net_name)
        for pin in term.getBPins() if term else []:
            for box in pin.getBoxes():
                supply_layers.add(box.getTechLayer().getName())
    report("M6" in supply_layers, "supply pins", f"supply pins on {sorted(supply_layers)}, straps on M6")

    # Check the routing layers
    top_layer = limits.get("routing", {}).get("top_layer")
    max_layer = setup.get("max_routing_layer")
    report(max_layer == top_layer, "routing layers", f"flow routes to {max_layer}, limits allow {top_layer}")
    above = tech.findLayer(top_layer).getRoutingLevel() if top_layer else 0
    high_shapes = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getRoutingLevel() > above:
                    high_shapes += 1
    high_pins = [t.getName() for t in block.getBTerms() for p in t.getBPins() for b in p.getBoxes() if b.getTechLayer().getRoutingLevel() > above]
    report(high_shapes == 0 and not high_pins, "layers above the limit", f"{high_shapes} supply shapes and {len(high_pins)} pins above {top_layer}")

    # Check the scan chains, following the buffers that repair put on them
    scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDF")]
    report(len(scan_flops) > 0, "scan flops", f"{len(scan_flops)} scan flops placed")
    lengths = []
    for index in range(8):
        term = block.findBTerm(f"scan_in[{index}]")
        length, net, seen = 0, term.getNet() if term else None, set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            successor = None
            frontier = [net]
            while frontier and successor is None:
                buffered = []
                for current in frontier:
                    for iterm in current.getITerms():
                        inst = iterm.getInst()
                        master = inst.getMaster().getName()
                        pin = iterm.getMTerm().getName()
                        if pin == "SI" and master.startswith("SDF"):
                            length += 1
                            successor = inst.findITerm("QN").getNet()
                            break
                        if pin == "A" and master.startswith(("BUF", "HB")):
                            buffered.append(inst.findITerm("Y").getNet())
                    if successor is not None:
                        break
                frontier = [candidate for candidate in buffered if candidate is not None]
            net = successor
        lengths.append(length)
    stitched = sum(lengths)
    report(stitched == len(scan_flops), "scan chains", f"{len(scan_flops)} scan flops, {stitched} on chains from scan_in")
    average = stitched / len(lengths)
    report(average > 0 and max(lengths) <= 1.05 * average, "chain balance", f"lengths {lengths}, longest within 5% of the mean {average:.1f}")

    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed")
    sys.stdout.flush()
    os._exit(1 if failed else 0)


if __name__ == "__main__":
    main()
