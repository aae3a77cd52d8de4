#!/usr/bin/env python3
"""Worst setup paths by register group."""

import argparse
import json
import re

BUFFERS = re.compile(r"^(BUF|HB\d)")


def stem(instance):
    """Register array of a flop or port name, without bits and mapping suffixes."""
    name = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description="Group the paths of OpenSTA's report_checks -format json by start and end register arrays")
    parser.add_argument("report")
    parser.add_argument("--groups", type=int, default=12)
    args = parser.parse_args()
    checks = json.load(open(args.report))["checks"]
    groups = {}
    for check in checks:
        path = check["source_path"]
        start = stem(path[0]["instance"] or path[0]["pin"])
        end = stem(check["endpoint"].rsplit("/", 1)[0])
        cells = [point for point in path[1:] if point["pin"].endswith(("/Y", "/QN", "/Q", "/CON", "/SN"))]
        logic = [point for point in cells if not BUFFERS.match(point["cell"] or "")]
        slack = check["slack"] * 1e12
        key = (start, end)
        if key not in groups:
            groups[key] = {"count": 0, "slack": slack, "cells": len(cells), "logic": len(logic)}
        group = groups[key]
        group["count"] += 1
        if slack < group["slack"]:
            group.update(slack=slack, cells=len(cells), logic=len(logic))
    ranked = sorted(groups.items(), key=lambda item: item[1]["slack"])
    total = sum(min(0.0, check["slack"] * 1e12) for check in checks)
    print(f"{len(checks)} endpoints read, worst {ranked[0][1]['slack']:.1f} ps, {sum(1 for c in checks if c['slack'] < 0)} failing, sum of their slack {total:.1f} ps")
    print(f"{'slack ps':>9} {'ends':>5} {'levels':>6} {'cells':>5}  start -> end")
    for (start, end), group in ranked[: args.groups]:
        print(f"{group['slack']:9.1f} {group['count']:5d} {group['logic']:6d} {group['cells']:5d}  {start} -> {end}")


if __name__ == "__main__":
    main()
