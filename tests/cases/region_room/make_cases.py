#!/usr/bin/env python3
"""Bad inputs for the region room report: copies of a DEF without its rows and without its routes."""

import sys
from pathlib import Path

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_cases.py DEF OUT_FOLDER")
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    rows = routes = 0
    with open(source) as handle, open(out / "no_rows.def", "w") as no_rows, \
            open(out / "no_routes.def", "w") as no_routes:
        in_nets = False
        for line in handle:
            if line.startswith("ROW "):
                rows += 1
            else:
                no_rows.write(line)

            # A dropped wire that closed its net leaves the semicolon behind.
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets and line.lstrip().startswith(WIRING):
                routes += 1
                if line.rstrip().endswith(";"):
                    no_routes.write("      ;\n")
                continue
            no_routes.write(line)
    if not rows or not routes:
        sys.exit(f"FAIL: {source} has {rows} rows and {routes} wire lines, nothing to take out")
    print(f"wrote {out / 'no_rows.def'} ({rows} rows taken out) and {out / 'no_routes.def'} ({routes} wire lines)")


if __name__ == "__main__":
    main()
