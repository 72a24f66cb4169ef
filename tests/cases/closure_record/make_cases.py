#!/usr/bin/env python3
"""Bad inputs for the closure record: a sign-off folder and a flow folder, each with one report section taken out."""

import re
import shutil
import sys
from pathlib import Path


def mirror(source, target, changed):
    """Links every file of SOURCE into TARGET, except CHANGED, whose folders are made as real ones."""
    target.mkdir(parents=True)
    for child in sorted(source.iterdir()):
        if child == changed:
            continue
        if child.is_dir() and changed.is_relative_to(child):
            mirror(child, target / child.name, changed)
        else:
            (target / child.name).symlink_to(child.resolve())


def rewrite(source, target, changed, edit):
    mirror(source, target, changed)
    text = changed.read_text()
    new = edit(text)
    if new == text:
        sys.exit(f"FAIL: {changed} has nothing to take out")
    (target / changed.relative_to(source)).write_text(new)


def without_core_clk(text):
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    return "".join(block for block in blocks if "\nPath Group: core_clk\n" not in block)


def without_whole_design(text):
    return "".join(line for line in text.splitlines(keepends=True) if not line.startswith("whole design"))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_cases.py SIGNOFF_FOLDER REPORT_FOLDER OUT_FOLDER")
    signoff, reports, out = (Path(argument).resolve() for argument in sys.argv[1:])
    if out.exists():
        shutil.rmtree(out)

    # Sign-off side: the func setup report at the slow corner loses its core_clk group
    corners = sorted((signoff / "timing" / "func").glob("slow_*"))
    if len(corners) != 1:
        sys.exit(f"FAIL: {signoff} has no single slow corner in func")
    rewrite(signoff, out / "signoff", corners[0] / "setup.rpt", without_core_clk)

    # Flow side: the route's channel overflow table loses its whole-design row
    flow = reports.parent
    rewrite(flow, out / "flow", reports / "4_route_congestion.txt", without_whole_design)
    print(f"wrote {out / 'signoff'} and {out / 'flow'}")


if __name__ == "__main__":
    main()
