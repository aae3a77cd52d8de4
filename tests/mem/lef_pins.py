#!/usr/bin/env python3
"""Macro model pins against the kit LEF"""

import argparse
import os
import re
import sys


def lef_pins(path):
    """Return {name: (direction, width)} for the signal pins of a LEF macro."""
    buses = {}
    pin = None
    direction = None
    use = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
                direction = None
                use = "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1].rstrip(";").upper()
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    pin = None
                    continue
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
                entry = buses.setdefault(name, {"direction": direction, "indices": []})
                if index is not None:
                    entry["indices"].append(index)
                pin = None
    pins = {}
    for name, entry in buses.items():
        indices = sorted(entry["indices"])
        if indices and indices != list(range(len(indices))):
            raise ValueError(f"{name}: bus bits are not 0..{len(indices) - 1}")
        pins[name] = (entry["direction"], len(indices) if indices else 1)
    return pins


def model_ports(path):
    """Return the module name and {name: (direction, width)} of a model's ANSI port list."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"{path}: no module header")
    ports = {}
    pattern = r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)"
    for direction, high, low, name in re.findall(pattern, header.group(2)):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[name] = (direction, width)
    return header.group(1), ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="behavioral model files")
    default_lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    parser.add_argument("--lef-dir", default=default_lef)
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for model in arguments.models:
        print(f"checking {model}", flush=True)
        try:
            name, ports = model_ports(model)
            pins = lef_pins(os.path.join(arguments.lef_dir, name + ".lef"))
        except (OSError, ValueError) as error:
            print(f"FAIL pins {model}: {error}")
            failed += 1
            continue
        problems = []
        for pin in sorted(set(pins) | set(ports)):
            if pin not in ports:
                problems.append(f"LEF pin {pin} missing in the model")
            elif pin not in pins:
                problems.append(f"model port {pin} not in the LEF")
            elif pins[pin] != ports[pin]:
                problems.append(f"{pin}: LEF {pins[pin]}, model {ports[pin]}")
        if not pins:
            problems.append("no signal pins in the LEF")
        if problems:
            print(f"FAIL pins {name}: " + "; ".join(problems))
            failed += 1
        else:
            print(f"PASS pins {name}: {len(pins)} ports match")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
