#!/usr/bin/env python3
"""Copy a LEF abstract with the diffusion area of input pin apb_psel removed."""

import sys

source, target = sys.argv[1], sys.argv[2]
inside = False
removed = 0
with open(source) as handle, open(target, "w") as output:
    for line in handle:
        words = line.split()
        if words[:2] == ["PIN", "apb_psel"]:
            inside = True
        elif inside and words[:2] == ["END", "apb_psel"]:
            inside = False
        elif inside and words[:1] == ["ANTENNADIFFAREA"]:
            removed += 1
            continue
        output.write(line)
if removed == 0:
    sys.exit(f"strip_pin_diode: apb_psel has no diffusion area in {source}")
