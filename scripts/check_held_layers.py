#!/usr/bin/env python3
"""Fails where a layer that a configuration's [frozen] section holds shows changed wiring."""

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with [frozen] layers")
    parser.add_argument("--layers", required=True, help="report of scripts/layer_diff.py")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        held = tomllib.load(handle).get("frozen", {}).get("layers")
    if not held:
        sys.exit(f"FAIL: {args.config} holds no layers under [frozen]")
    with open(args.layers) as handle:
        text = handle.read()
    changed = re.search(r"^changed(.*)$", text, re.M)
    unchanged = re.search(r"^unchanged(.*)$", text, re.M)
    if not changed or not unchanged:
        sys.exit(f"FAIL: {args.layers} has no changed and unchanged lines")
    changed = changed.group(1).split()
    known = set(changed) | set(unchanged.group(1).split())
    failed = False
    for layer in held:
        if layer not in known:
            print(f"FAIL: held layer {layer} is not in {args.layers}")
            failed = True
        elif layer in changed:
            counts = re.search(rf"^{re.escape(layer)}\s+\S+\s+(\d+)\s+(\d+)\s+(\d+)", text, re.M)
            print(f"FAIL: held layer {layer} changed: {counts.group(1)} shapes added, {counts.group(2)} removed, "
                  f"on {counts.group(3)} nets")
            failed = True
    if failed:
        sys.exit(1)
    print(f"PASS: held layers {' '.join(held)} unchanged; changed {' '.join(changed)}")


if __name__ == "__main__":
    main()
