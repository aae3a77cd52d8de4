#!/usr/bin/env python3
"""Static IR drop of both levels added."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
results = []


def report(ok, item, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)


def finish():
    print(f"{results.count(True)} passed, {results.count(False)} failed", flush=True)
    sys.exit(1 if False in results or not results else 0)


def load_config(path):
    """A sign-off configuration with its included files."""
    config = tomllib.load(open(path, "rb"))
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        for key, value in load_config(other).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = value | config[key]
            else:
                config.setdefault(key, value)
    return config


def worst_drop(path, nominal, only=None, skip=()):
    """The largest drop in a solver's voltage file, in volts, and where it is."""
    worst = (0.0, "")
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            if (only is not None and name not in only) or name in skip:
                continue
            drop = abs(float(row["Voltage"]) - nominal)
            if drop > worst[0]:
                worst = (drop, f"{name} ({row['X location']}, {row['Y location']})")
    return worst


def workload_drop(level, folder, rail):
    """Sign-off's own figure of the workload: drop in volts and the supply that it was solved at."""
    path = folder / "report.json"
    if not path.is_file():
        report(False, f"A/{level}/{rail}", f"{path} does not exist")
        return None, None
    checks = json.load(open(path)).get("checks", {})
    items = {item["name"]: item for item in checks.get("ir", {}).get("items", [])}
    item = items.get(f"drop/{rail}")
    match = item and re.match(r"([-\d.eE+]+) ?% \(at most [^)]*\), ([-\d.eE+]+) mV at (.*)$", item["text"])
    if not match:
        report(False, f"A/{level}/{rail}", f"no drop/{rail} figure in the ir check of {path}"
               + (f" ({item['status']}: {item['text']})" if item else ""))
        return None, None
    share, millivolts = float(match.group(1)), float(match.group(2))
    supply = 1e-3 * millivolts / (share / 100) if share > 0 else None
    script = folder / "ir" / f"{rail}.tcl"
    if script.is_file():
        given = re.search(r'^set ::so::volts "([\d.]+)"', script.read_text(), re.M)
        supply = float(given.group(1)) if given else supply
    if supply is None:
        report(False, f"A/{level}/{rail}", f"the supply of the ir check is not known, no {script}")
        return None, None
    drop, where = 1e-3 * millivolts, match.group(3)
    table = folder / "ir" / f"{rail}.voltage.csv"
    if table.is_file():
        # The report rounds to three digits, and the solver's own file is exact.
        exact, place = worst_drop(table, supply if rail == "VDD" else 0.0)
        if exact >= drop * 0.99:
            drop, where = exact, place
    print(f"ir_sum: A {level} {rail} {1e3 * drop:.3f} mV at {where}, solved by sign-off at {supply:g} V", flush=True)
    return drop, (table, supply if rail == "VDD" else 0.0) if table.is_file() else None


def memory_drop(level, odb, rail, volts, powers, sources, work):
    """Drop in volts with the memories' power alone, and the loads that were counted."""
    if not os.path.isfile(odb):
        report(False, f"B/{level}/{rail}", f"{odb} does not exist")
        return None, {}, None
    work.mkdir(parents=True, exist_ok=True)
    table = work / f"{level}_{rail}.voltage.csv"
    table.unlink(missing_ok=True)
    words = " ".join(f"{pattern} {watts:.6g}" for pattern, watts in powers.items())
    points = " ".join(f"{layer} {x} {y}" for layer, x, y in sources)
    environment = os.environ | {"ODB": str(odb), "NET": rail, "VOLTS": str(volts), "POWERS": words,
                                "SOURCES": points, "VOLTAGE_FILE": str(table)}
    script = Path(__file__).with_name("ir_mbist.tcl")
    log = work / f"{level}_{rail}.log"
    print(f"ir_sum: B {level} {rail} solving, log {log}", flush=True)
    with open(log, "w") as stream:
        run = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-threads", os.environ.get("THREADS", "2"), "-exit", str(script)],
                             stdout=stream, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text()
    loads = {master: int(count) for master, count in re.findall(r"^ir_mbist: load (\S+) (\d+)$", text, re.M)}
    if run.returncode or not table.is_file():
        failure = re.findall(r"^(?:FAIL .*|\[ERROR .*|Error.*)$", text, re.M)
        report(False, f"B/{level}/{rail}", f"the solver stopped ({failure[-1] if failure else f'exit {run.returncode}'}), see {log}")
        return None, loads, None
    if re.search(r"PSM-007[123]\]", text):
        report(False, f"B/{level}/{rail}", f"the solver found no node under the feed points and made up its own, see {log}")
        return None, loads, None
    drop, where = worst_drop(table, volts if rail == "VDD" else 0.0)
    total = re.search(r"^ir_mbist: total ([\d.]+) mW", text, re.M)
    fed = re.search(r"^ir_mbist: \S+ fed at (.*)$", text, re.M)
    print(f"ir_sum: B {level} {rail} {1e3 * drop:.3f} mV at {where}, {total.group(1) if total else '?'} mW, "
          f"fed at {fed.group(1) if fed else '?'}", flush=True)
    return drop, loads, (table, volts if rail == "VDD" else 0.0)


def main():
    parser = argparse.ArgumentParser(description="python3 flow/checks/ir_sum.py --bank-odb ODB --top-odb ODB")
    parser.add_argument("--bank-odb", required=True, help="the routed bank's database")
    parser.add_argument("--top-odb", required=True, help="the routed top's database")
    parser.add_argument("--bank-signoff", default="build/signoff/iowc_bank", help="the bank's sign-off folder")
    parser.add_argument("--top-signoff", default="build/signoff/iowc", help="the top's sign-off folder")
    parser.add_argument("--bank-config", default="signoff/iowc_bank.toml")
    parser.add_argument("--top-config", default="signoff/iowc.toml")
    parser.add_argument("--bank-master", default="iowc_bank")
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--liberty", default="$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
                        help="a Liberty file of the corner whose supply is judged")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on both scenarios")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply on each rail")
    parser.add_argument("--memories", type=int, default=26, help="memories in the design")
    parser.add_argument("--large-mw", type=float, default=3.0, help="MBIST power of each single-port memory")
    parser.add_argument("--two-port-mw", type=float, default=1.5, help="MBIST power of each two-port memory")
    args = parser.parse_args()

    # Find the supply of the judged corner
    liberty = Path(os.path.expandvars(args.liberty))
    if not liberty.is_file():
        report(False, "supply", f"{liberty} does not exist")
        finish()
    nominal = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", liberty.read_text())
    if not nominal:
        report(False, "supply", f"{liberty} states no nom_voltage")
        finish()
    supply = float(nominal.group(1))
    limit = args.limit / 100 * supply
    print(f"ir_sum: supply {supply:g} V from {liberty.name}, limit {args.limit:g}% = {1e3 * limit:.2f} mV per rail "
          f"for both levels added, at {args.scale:g} times each scenario", flush=True)

    # Read the feed points of each level
    sources = {}
    for level, path in (("bank", args.bank_config), ("top", args.top_config)):
        given = load_config(path).get("power", {}).get("sources", {})
        sources[level] = {rail: given.get(rail, []) for rail in RAILS}
        for rail in RAILS:
            print(f"ir_sum: {level} {rail} fed at " + (f"{len(sources[level][rail])} points of [power] sources" if sources[level][rail]
                  else "its block pins on their highest layer, as sign-off does without [power] sources"), flush=True)

    # Take scenario A, line writes on every bank, from sign-off's own ir check
    print("ir_sum: scenario A is sign-off's ir check at the workload power", flush=True)
    workload, tables = {}, {}
    for level, folder in (("bank", args.bank_signoff), ("top", args.top_signoff)):
        for rail in RAILS:
            workload[level, rail], tables["A", level, rail] = workload_drop(level, Path(folder), rail)

    # Solve scenario B, MBIST on every memory at 800 MHz
    print(f"ir_sum: scenario B is MBIST at 800 MHz: {args.large_mw:g} mW on each fakeram_256x128 and fakeram7_64x256, "
          f"{args.two_port_mw:g} mW on each fakeregfile; logic power is not counted", flush=True)
    work = Path(args.work)
    bank_powers = {"fakeram_256x128": 1e-3 * args.large_mw, "fakeram7_64x256": 1e-3 * args.large_mw, "fakeregfile_*": 1e-3 * args.two_port_mw}
    mbist = {}
    bank_loads = {}
    for rail in RAILS:
        mbist["bank", rail], bank_loads, tables["B", "bank", rail] = memory_drop("bank", args.bank_odb, rail, supply, bank_powers,
                                                                                sources["bank"][rail], work)
    bank_watts = sum(bank_powers["fakeregfile_*" if master.startswith("fakeregfile_") else master] * count for master, count in bank_loads.items()
                     if master.startswith("fake"))
    top_powers = bank_powers | {args.bank_master: bank_watts}
    print(f"ir_sum: each {args.bank_master} draws {1e3 * bank_watts:.2f} mW at the top", flush=True)
    top_loads = {}
    for rail in RAILS:
        mbist["top", rail], top_loads, tables["B", "top", rail] = memory_drop("top", args.top_odb, rail, supply, top_powers,
                                                                             sources["top"][rail], work)
    copies = top_loads.get(args.bank_master, 0)
    memories = copies * sum(bank_loads.values()) + sum(count for master, count in top_loads.items() if master != args.bank_master)
    report(memories == args.memories, "memories", f"{memories} under MBIST power ({copies} banks of {sum(bank_loads.values())} "
           f"and {memories - copies * sum(bank_loads.values())} at the top), {args.memories} expected")

    # Add the levels
    # The judged figure adds each level's worst drop wherever it lies. Where the top's voltage file exists, the drop
    # at the banks' own supply pins plus the bank's worst is shown beside it, as the nearer estimate.
    banks = {f"u_bank{index}" for index in range(4)}
    for scenario, drops in (("A", workload), ("B", mbist)):
        for rail in RAILS:
            bank, top = drops["bank", rail], drops["top", rail]
            if bank is None or top is None:
                report(False, f"{scenario}/{rail}", "a level's drop is missing")
                continue
            if tables.get((scenario, "top", rail)):
                path, nominal = tables[scenario, "top", rail]
                entry, where = worst_drop(path, nominal, only=banks)
                own, place = worst_drop(path, nominal, skip=banks)
                print(f"ir_sum: {scenario} {rail} at a bank {1e3 * entry:.3f} mV from the top ({where}) + {1e3 * bank:.3f} mV in the bank, "
                      f"top's own worst {1e3 * own:.3f} mV ({place}); {args.scale:g} x the larger = "
                      f"{1e3 * args.scale * max(entry + bank, own):.3f} mV", flush=True)
            total = args.scale * (bank + top)
            report(total <= limit, f"{scenario}/{rail}", f"{args.scale:g} x ({1e3 * bank:.3f} + {1e3 * top:.3f}) = {1e3 * total:.3f} mV, "
                   f"{100 * total / supply:.3f}% of {supply:g} V (at most {args.limit:g}%)")
    finish()


if __name__ == "__main__":
    main()
