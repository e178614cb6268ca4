#!/usr/bin/env python3
"""Broken copy of the hand-off folder for the read-back's fault run"""

import argparse
import re
import shutil
import sys
from pathlib import Path


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    if not count:
        sys.exit(f"handoff_faults: can't plant the fault: {what}")
    print(f"handoff_faults: {what}")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    # Link every file of the unbroken folder
    if args.target.exists():
        shutil.rmtree(args.target)
    args.target.mkdir(parents=True)
    for path in sorted(args.source.iterdir()):
        if path.name not in ("MANIFEST", "rxfec_readback.rpt"):
            (args.target / path.name).symlink_to(path.resolve())

    # Move one pin of the abstract 10 um north along the west edge
    lef = (args.source / "rxfec.lef").read_text()
    lef = replace_once(
        lef, r"(PIN car_valid\n.*?RECT (\S+) )(\S+)( \S+ )(\S+)( ;)",
        lambda m: f"{m[1]}{float(m[3]) + 10:.3f}{m[4]}{float(m[5]) + 10:.3f}{m[6]}",
        "rxfec.lef: pin car_valid moved 10 um north")

    # Halve the gate area of one pin of the abstract
    lef = replace_once(
        lef, r"(PIN car_valid\n.*?ANTENNAGATEAREA )(\S+)",
        lambda m: f"{m[1]}{float(m[2]) / 2:.4f}",
        "rxfec.lef: gate area of pin car_valid halved")

    # Obstruct one reserved Metal5 track in the abstract
    lef = replace_once(lef, r"^  OBS\n", "  OBS\n    LAYER Metal5 ;\n      RECT 100.000 209.900 200.000 210.100 ;\n",
                       "rxfec.lef: Metal5 obstruction on the reserved track at y = 210 um")
    (args.target / "rxfec.lef").unlink()
    (args.target / "rxfec.lef").write_text(lef)

    # Drop one reserved track from the blockage script
    script = (args.source / "rxfec_blockages.tcl").read_text()
    script = replace_once(script, r"^create_obstruction -layer Metal5 -region \{\S+ 2\.000 .*?\}\n", "",
                          "rxfec_blockages.tcl: the blockage of the reserved track at y = 2.1 um left out")
    (args.target / "rxfec_blockages.tcl").unlink()
    (args.target / "rxfec_blockages.tcl").write_text(script)

    # Rename one port of the slow model
    library = (args.source / "rxfec_slow.lib").read_text()
    library = replace_once(library, r'pin\("car_first"\)', 'pin("car_start")', "rxfec_slow.lib: port car_first renamed car_start")
    (args.target / "rxfec_slow.lib").unlink()
    (args.target / "rxfec_slow.lib").write_text(library)


if __name__ == "__main__":
    main()
