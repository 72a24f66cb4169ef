#!/usr/bin/env python3
"""Check that every signal pin of the block's LEF abstract gives its antenna areas."""

import sys


def read_pins(path):
    pins = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2:
                name = words[1]
                pins[name] = {"direction": None, "use": None, "gate": 0.0, "diff": 0.0}
            elif name and words[:2] == ["END", name]:
                name = None
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "ANTENNAGATEAREA":
                pins[name]["gate"] += float(words[1])
            elif name and words[0] == "ANTENNADIFFAREA":
                pins[name]["diff"] += float(words[1])
    return pins


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_lef_antenna.py ABSTRACT.lef")
    pins = read_pins(sys.argv[1])
    signals = {name: pin for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    if not signals:
        sys.exit(f"FAIL: no signal pins in {sys.argv[1]}")

    # Inputs need the gate area and the diode's diffusion, outputs their driver's diffusion
    faults = []
    for name, pin in sorted(signals.items()):
        if pin["direction"] == "INPUT" and (pin["gate"] <= 0 or pin["diff"] <= 0):
            faults.append(f"input {name}: gate area {pin['gate']:.4f}, diffusion area {pin['diff']:.4f} um2")
        elif pin["direction"] == "OUTPUT" and pin["diff"] <= 0:
            faults.append(f"output {name}: no diffusion area")
        elif pin["direction"] not in ("INPUT", "OUTPUT"):
            faults.append(f"pin {name}: direction {pin['direction']}")

    inputs = [pin for pin in signals.values() if pin["direction"] == "INPUT"]
    outputs = [pin for pin in signals.values() if pin["direction"] == "OUTPUT"]
    print(f"LEF abstract {sys.argv[1]}: {len(inputs)} inputs, {len(outputs)} outputs")
    if inputs:
        print("inputs: gate area %.4f to %.4f um2, diffusion area %.4f to %.4f um2" % (
            min(p["gate"] for p in inputs), max(p["gate"] for p in inputs),
            min(p["diff"] for p in inputs), max(p["diff"] for p in inputs)))
    for fault in faults:
        print("FAIL: " + fault)
    if faults:
        sys.exit(1)
    print("PASS: every signal pin gives its antenna areas")


if __name__ == "__main__":
    main()
