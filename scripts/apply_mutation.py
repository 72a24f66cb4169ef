#!/usr/bin/env python3
"""Write a copy of the RTL with one mutation applied, for the equivalence proof of a mutant.

usage: apply_mutation.py CASE OUT_DIR RTL_FILE...

CASE holds 'key value' lines: file (the RTL file's name), top (the module to compare),
clocks (its clock ports), from and to (the exact text to replace, which must occur exactly
once in the file). Lines starting with '#' are comments. The copy of every RTL file goes
into OUT_DIR, and the top and clocks are printed as 'top T' and 'clocks C ...'.
"""

import sys
from pathlib import Path

KEYS = ("file", "top", "clocks", "from", "to")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: apply_mutation.py CASE OUT_DIR RTL_FILE...")
    case, out_dir, sources = Path(sys.argv[1]), Path(sys.argv[2]), [Path(name) for name in sys.argv[3:]]
    fields = {}
    for number, line in enumerate(case.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key not in KEYS or not value.strip() or key in fields:
            sys.exit(f"FAIL: {case}:{number}: unparsed or repeated line '{line}'")
        fields[key] = value.strip()
    missing = [key for key in KEYS if key not in fields]
    if missing:
        sys.exit(f"FAIL: {case}: no {', '.join(missing)}")

    out_dir.mkdir(parents=True, exist_ok=True)
    targets = [source for source in sources if source.name == fields["file"]]
    if len(targets) != 1:
        sys.exit(f"FAIL: {case}: {fields['file']} is {len(targets)} times among the RTL files")
    for source in sources:
        text = source.read_text()
        if source in targets:
            count = text.count(fields["from"])
            if count != 1:
                sys.exit(f"FAIL: {case}: '{fields['from']}' occurs {count} times in {source}, not once")
            text = text.replace(fields["from"], fields["to"])
        (out_dir / source.name).write_text(text)
    print(f"top {fields['top']}")
    print(f"clocks {fields['clocks']}")


if __name__ == "__main__":
    main()
