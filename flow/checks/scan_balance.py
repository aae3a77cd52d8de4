#!/usr/bin/env python3
"""Scan chain count, balance and lockup latches."""

import argparse
import os
import re
import sys

LOCKUP = re.compile(r"^DLLx1_ASAP7_75t_\w+$")
results = []


class Unreadable(Exception):
    pass


def report(ok, item, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)


def finish():
    print(f"{results.count(True)} passed, {results.count(False)} failed", flush=True)
    sys.exit(1 if False in results or not results else 0)


def plain(name):
    return name.replace("\\", "")


def read_scandef(path):
    """Chains of a DEF SCANCHAINS section: name to start, stop and ordered groups of (component, in, out, bits)."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    section = re.search(r"\bSCANCHAINS\s+(\d+)\s*;(.*?)\bEND\s+SCANCHAINS\b", text, re.S)
    if not section:
        raise Unreadable(f"{path} has no SCANCHAINS section")
    declared = int(section.group(1))
    chains = {}
    for statement in re.split(r";", section.group(2)):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{path}: can't read the chain statement {' '.join(tokens[:6])!r}")
        name = plain(tokens[1])
        chain = {"start": None, "stop": None, "groups": []}
        parts = " ".join(tokens[2:]).split("+")
        for part in parts[1:]:
            words = part.split()
            if not words:
                raise Unreadable(f"{path}: chain {name} has an empty + statement")
            keyword, rest = words[0], words[1:]
            if keyword in ("START", "STOP"):
                if not rest:
                    raise Unreadable(f"{path}: chain {name} has {keyword} without a component or PIN")
                chain[keyword.lower()] = (plain(rest[0]), plain(rest[1]) if len(rest) > 1 else None)
            elif keyword in ("ORDERED", "FLOATING"):
                chain["groups"].append((keyword, read_elements(path, name, rest)))
            elif keyword in ("PARTITION", "COMMONSCANPINS"):
                continue
            else:
                raise Unreadable(f"{path}: chain {name} has the unknown statement + {keyword}")
        if chain["start"] is None or chain["stop"] is None:
            raise Unreadable(f"{path}: chain {name} lacks START or STOP")
        chains[name] = chain
    if len(chains) != declared:
        raise Unreadable(f"{path} declares {declared} chains and describes {len(chains)}")
    return chains


def read_elements(path, chain, words):
    """(component, in pin, out pin, bits) of an ORDERED or FLOATING list."""
    elements, index = [], 0
    while index < len(words):
        component = {"name": plain(words[index]), "in": None, "out": None, "bits": None}
        index += 1
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise Unreadable(f"{path}: chain {chain} has a broken pin group after {component['name']}")
            kind, value = words[index + 1], words[index + 2]
            if kind in ("IN", "OUT"):
                component[kind.lower()] = plain(value)
            elif kind == "BITS" and value.isdigit():
                component["bits"] = int(value)
            else:
                raise Unreadable(f"{path}: chain {chain} has ( {kind} {value} ) after {component['name']}")
            index += 4
        elements.append(component)
    return elements


def read_masters(path):
    """Instance to master, from a Verilog netlist or a DEF COMPONENTS section."""
    text = open(path).read()
    masters = {}
    components = re.search(r"\bCOMPONENTS\s+\d+\s*;(.*?)\bEND\s+COMPONENTS\b", text, re.S)
    if components:
        for name, master in re.findall(r"-\s+(\S+)\s+(\S+)", components.group(1)):
            masters[plain(name)] = master
    else:
        for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M):
            if master not in ("module", "input", "output", "inout", "wire", "assign"):
                masters[plain(name)] = master
    if not masters:
        raise Unreadable(f"{path} names no instances")
    return masters


def elements_of(chain):
    return [element for _, group in chain["groups"] for element in group]


def bits_of(elements, masters):
    """Scan bits of a list, lockup latches left out."""
    return sum(0 if LOCKUP.match(masters.get(element["name"], "")) else element["bits"] or 1 for element in elements)


def main():
    parser = argparse.ArgumentParser(description="python3 flow/checks/scan_balance.py --top TOP.scandef --bank BANK.scandef "
                                                 "--top-cells NETLIST --bank-cells NETLIST")
    parser.add_argument("--top", required=True, help="the top's chains")
    parser.add_argument("--bank", required=True, help="the bank's chains")
    parser.add_argument("--top-cells", required=True, help="the top's Verilog netlist or DEF, for the masters")
    parser.add_argument("--bank-cells", required=True, help="the bank's Verilog netlist or DEF, for the masters")
    parser.add_argument("--bank-master", default="iowc_bank")
    parser.add_argument("--chains", type=int, default=32, help="chains at the top's boundary")
    parser.add_argument("--spread", type=float, default=5.0, help="percent of the average length")
    args = parser.parse_args()

    # Read the chains and the masters
    try:
        for path in (args.top, args.bank, args.top_cells, args.bank_cells):
            if not os.path.isfile(path):
                raise Unreadable(f"{path} does not exist")
        top, bank = read_scandef(args.top), read_scandef(args.bank)
        top_masters, bank_masters = read_masters(args.top_cells), read_masters(args.bank_cells)
    except (Unreadable, ValueError, UnicodeDecodeError) as error:
        report(False, "inputs", str(error))
        finish()
    print(f"scan_balance: {len(top)} chains at the top, {len(bank)} in the bank", flush=True)
    bank_by_input = {chain["start"][1]: name for name, chain in bank.items() if chain["start"][0] == "PIN"}
    for name, chain in bank.items():
        members = elements_of(chain)
        unknown = [element["name"] for element in members if element["name"] not in bank_masters]
        print(f"scan_balance: bank chain {name} from {chain['start'][1]} to {chain['stop'][1]}, {bits_of(members, bank_masters)} bits", flush=True)
        if unknown:
            report(False, f"bank chain {name}", f"{len(unknown)} components not in the bank's netlist, first {unknown[0]}")

    # Check the chains at the top boundary
    boundary = [name for name, chain in top.items() if chain["start"][0] == "PIN" and chain["stop"][0] == "PIN"]
    inner = sorted(set(top) - set(boundary))
    report(len(boundary) == args.chains and not inner, "chains",
           f"{len(boundary)} chains from a top input to a top output, {args.chains} expected" + (f", {len(inner)} not at the boundary" if inner else ""))

    # Follow each chain through the banks
    lengths = {}
    used = {}
    for name in boundary:
        chain = top[name]
        groups = chain["groups"]
        sequence = elements_of(chain)
        length = 0
        missing = [element["name"] for element in sequence if element["name"] not in top_masters]
        if missing:
            report(False, f"chain {name}", f"{len(missing)} components not in the top's netlist, first {missing[0]}")
            continue
        for position, element in enumerate(sequence):
            master = top_masters[element["name"]]
            if master != args.bank_master:
                length += 0 if LOCKUP.match(master) else element["bits"] or 1
                continue
            inside = bank_by_input.get(element["in"])
            where = f"{name} through {element['name']}"
            if inside is None:
                report(False, f"bank entry {where}", f"the bank has no chain from ( IN {element['in']} )")
                continue
            used.setdefault((element["name"], inside), []).append(name)
            members = elements_of(bank[inside])
            bits = bits_of(members, bank_masters)
            length += bits
            if element["bits"] is not None and element["bits"] != bits:
                report(False, f"bank bits {where}", f"( BITS {element['bits']} ) at the top, {bits} in bank chain {inside}")
            if bank[inside]["stop"][1] != element["out"]:
                report(False, f"bank exit {where}", f"( OUT {element['out']} ) at the top, bank chain {inside} stops at {bank[inside]['stop'][1]}")
            floating = any(kind == "FLOATING" and any(element is other for other in group) for kind, group in groups)
            before = sequence[position - 1] if position > 0 else None
            after = sequence[position + 1] if position + 1 < len(sequence) else None
            entry = (before is not None and not floating and LOCKUP.match(top_masters[before["name"]])) or \
                    (members and bank[inside]["groups"][0][0] == "ORDERED" and LOCKUP.match(bank_masters.get(members[0]["name"], "")))
            leaving = (after is not None and not floating and LOCKUP.match(top_masters[after["name"]])) or \
                      (members and bank[inside]["groups"][-1][0] == "ORDERED" and LOCKUP.match(bank_masters.get(members[-1]["name"], "")))
            report(bool(entry), f"lockup into {where}", (before["name"] if before else chain["start"][1]) + f" then bank chain {inside}"
                   + (", the bank lies in a FLOATING list" if floating else ""))
            report(bool(leaving), f"lockup out of {where}", f"bank chain {inside} then " + (after["name"] if after else chain["stop"][1]))
        lengths[name] = length

    # Check that every bank chain is reached exactly once from each copy
    copies = sorted({name for name, master in top_masters.items() if master == args.bank_master})
    unreached = [f"{copy}/{inside}" for copy in copies for inside in bank if (copy, inside) not in used]
    shared = [f"{copy}/{inside}" for (copy, inside), names in used.items() if len(names) > 1]
    report(not unreached and not shared, "bank chains", f"{len(copies)} banks of {len(bank)} chains, {len(unreached)} unreached"
           + (f" (first {unreached[0]})" if unreached else "") + f", {len(shared)} on several top chains")

    # Check the balance
    if not lengths:
        report(False, "balance", "no chain could be measured")
        finish()
    average = sum(lengths.values()) / len(lengths)
    print(f"scan_balance: {sum(lengths.values())} bits on {len(lengths)} chains, average {average:.1f}, "
          f"shortest {min(lengths.values())}, longest {max(lengths.values())}", flush=True)
    for name, length in lengths.items():
        off = 100.0 * (length - average) / average if average else float("inf")
        report(abs(off) <= args.spread, f"length {name}", f"{length} bits, {off:+.2f}% of the average (within {args.spread:g}%)")
    finish()


if __name__ == "__main__":
    main()
