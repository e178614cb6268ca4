#!/usr/bin/env python3
"""Read-back of the hand-off folder"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

COMPONENT = re.compile(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def run_step(name, command, environment, section, log):
    """Run one read-back step in a fresh session; its section must exist whatever its exit code."""
    print(f"read-back: {name}: {' '.join(command)}", flush=True)
    with log.open("w") as stream:
        code = subprocess.run(command, env={**os.environ, **environment}, stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = section.read_text().splitlines() if section.exists() else []
    if code and not any(line.startswith("FAIL ") for line in lines):
        lines.append(f"FAIL {name} did not finish (exit {code}), see {log}")
    for line in lines:
        print(f"read-back: {line}")
    return lines


def check_gds(folder):
    """Match each SRAM placed in the DEF with a reference of its master in the GDS."""
    problems = []
    placed = [(master, int(x), int(y)) for master, x, y in COMPONENT.findall((folder / "9_final.def").read_text())]
    if not placed:
        problems.append("no kit SRAM is placed in the DEF")
    layout = db.Layout()
    layout.read(str(folder / "9_final.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    referenced = set()
    if tops != ["rxfec"]:
        problems.append(f"top cells {tops}, not rxfec alone")
    else:
        scale = 1000 * layout.dbu
        for instance in layout.top_cell().each_inst():
            name = instance.cell.name
            if not name.startswith("RM_IHPSG13_"):
                continue
            if instance.cell.bbox().empty():
                problems.append(f"{name} is referenced but empty")
            box = instance.bbox()
            referenced.add((name, round(box.left * scale), round(box.bottom * scale)))

    # Match corners within 1 um
    # The kit's GDS cells reach 0.225 um past their LEF outline on one side, and 1 um is far less
    # than the space between two SRAMs.
    unmatched = set(referenced)
    for master, x, y in sorted(placed):
        match = next((ref for ref in sorted(unmatched)
                      if ref[0] == master and abs(ref[1] - x) <= 1000 and abs(ref[2] - y) <= 1000), None)
        if match:
            unmatched.discard(match)
        else:
            problems.append(f"{master} at ({x / 1000:.3f} {y / 1000:.3f}) is placed in the DEF but not referenced in the GDS")
    for master, x, y in sorted(unmatched):
        problems.append(f"{master} at ({x / 1000:.3f} {y / 1000:.3f}) is referenced in the GDS but not placed in the DEF")

    verdict = "FAIL" if problems else "PASS"
    lines = [f"{verdict} gds {len(problems)} SRAMs differing between the GDS's references and the DEF "
             f"({len(referenced)} referenced, {len(placed)} placed)"]
    lines += [f"  {problem}" for problem in problems[:10]]
    for line in lines:
        print(f"read-back: {line}")
    return lines


def kit_pin_areas(masters):
    """Gate and diffusion areas of each cell and SRAM pin, from the kit's views."""
    files = [Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    for master in sorted(m for m in masters if m.startswith("RM_IHPSG13_")):
        file = Path(os.environ["PDK_ROOT"]) / f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{master}.lef"
        files.append(file if file.exists() else Path(os.environ["FLOW_HOME"]) / f"platforms/ihp-sg13g2/lef/{master}.lef")
    areas = {}
    for file in files:
        macro = pin = None
        for line in file.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                key = (macro, pin, words[0][7:11])
                areas[key] = areas.get(key, 0.0) + float(words[1])
    return areas


def check_antennas(folder):
    """Recompute each pin's gate and diffusion areas from the DEF and match them with the abstract."""
    problems = []
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", (folder / "rxfec.lef").read_text(), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", body)[1]
        use = re.search(r"USE (\w+) ;", body)[1]
        gate = sum(float(v) for v in re.findall(r"ANTENNAGATEAREA (\S+)", body))
        diff = sum(float(v) for v in re.findall(r"ANTENNADIFFAREA (\S+)", body))
        metal = len(re.findall(r"ANTENNAPARTIALMETALAREA ", body))
        pins[name] = (direction, use, gate, diff, metal)
    definition = (folder / "9_final.def").read_text()
    components = definition[definition.index("\nCOMPONENTS "):definition.index("\nEND COMPONENTS")]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    nets = definition[definition.index("\nNETS "):definition.index("\nEND NETS")]
    areas = kit_pin_areas(set(masters.values()))
    found = {}
    for entry in nets.split("\n    - ")[1:]:
        head = entry.split(" + ", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if not ports:
            continue
        gate = diff = 0.0
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = masters.get(inst)
            if master is None:
                problems.append(f"net of {ports[0]}: instance {inst} is not in the DEF's components")
                continue
            gate += areas.get((master, pin, "GATE"), 0.0)
            diff += areas.get((master, pin, "DIFF"), 0.0)
        for port in ports:
            found[port] = (gate, diff)
    checked = 0
    for name, (direction, use, gate, diff, metal) in sorted(pins.items()):
        if use != "SIGNAL":
            continue
        checked += 1
        if name not in found:
            problems.append(f"{name} has no net in the DEF")
            continue
        want_gate, want_diff = found[name]
        if abs(gate - want_gate) > 0.001 or abs(diff - want_diff) > 0.001:
            problems.append(f"{name}: abstract gate {gate:.4f} diffusion {diff:.4f} um2, DEF gives {want_gate:.4f} and {want_diff:.4f}")
        if direction == "INPUT" and want_gate <= 0:
            problems.append(f"{name}: input that reaches no gate in the DEF")
        if direction == "OUTPUT" and diff <= 0:
            problems.append(f"{name}: output without a diffusion area in the abstract")
        if not metal:
            problems.append(f"{name}: no partial metal area in the abstract")
    verdict = "FAIL" if problems or not checked else "PASS"
    lines = [f"{verdict} antenna {len(problems)} signal pins whose antenna areas differ between the abstract and the "
             f"DEF's nets ({checked} signal pins)"]
    lines += [f"  {problem}" for problem in problems[:10]]
    for line in lines:
        print(f"read-back: {line}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()
    folder = args.folder.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    for section in work.glob("*.txt"):
        section.unlink()

    # Compare the abstract, DEF, blockages and model ports in openroad
    sections = [("Abstract, DEF, blockages and model ports", run_step(
        "abstract",
        ["openroad", "-no_init", "-exit", "-threads", args.threads, "scripts/handoff_check.tcl"],
        {"FLOW_DIR": str(folder), "HANDOFF_DIR": str(folder), "HANDOFF_REPORT": str(work / "abstract.txt"),
         "HANDOFF_THREADS": args.threads},
        work / "abstract.txt", work / "abstract.log"))]

    # Time each model against the port budgets in sta
    for corner in ("slow", "fast"):
        section = work / f"timing_{corner}.txt"
        sections.append((f"Timing model against the port budgets, {corner} corner", run_step(
            f"timing_{corner}",
            ["sta", "-no_init", "-no_splash", "-exit", "-threads", args.threads, "scripts/handoff_timing.tcl"],
            {"HANDOFF_DIR": str(folder), "HANDOFF_CORNER": corner, "HANDOFF_REPORT": str(section)},
            section, work / f"timing_{corner}.log")))

    # Match the abstract's antenna areas with the DEF's nets
    try:
        sections.append(("Antenna areas of the abstract's pins", check_antennas(folder)))
    except (OSError, KeyError, TypeError, ValueError) as error:
        sections.append(("Antenna areas of the abstract's pins", [f"FAIL antenna could not be read: {error}"]))

    # Match the GDS's SRAM references with the DEF
    try:
        sections.append(("GDS", check_gds(folder)))
    except (OSError, RuntimeError) as error:
        sections.append(("GDS", [f"FAIL gds could not be read: {error}"]))

    # Write the report
    failures = sum(1 for title, lines in sections for line in lines if line.startswith("FAIL "))
    verdict = f"FAIL {failures} of the read-back checks" if failures else "PASS every read-back check"
    text = [f"rxfec hand-off read-back of {folder}", ""]
    for title, lines in sections:
        text += [title, *lines, ""]
    text.append(verdict)
    (folder / "rxfec_readback.rpt").write_text("\n".join(text) + "\n")
    print(f"read-back: {verdict}, report in {folder / 'rxfec_readback.rpt'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
