#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "four_state_tb.sv"
log_file = None


def emit(line):
    print(line, flush=True)
    if log_file:
        log_file.write(line + "\n")
        log_file.flush()


def say(message):
    emit(f"four-state: {message}")


def fail(message):
    emit(f"FAIL four-state: {message}")
    sys.exit(1)


def kit_paths():
    pdk = os.environ.get("PDK_ROOT", "")
    flow = os.environ.get("FLOW_HOME", "")
    if not pdk or not flow:
        fail("PDK_ROOT and FLOW_HOME must be set")
    reference = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    return {
        "sram": reference / "sg13g2_sram" / "verilog",
        "cells": reference / "sg13g2_stdcell" / "verilog",
        "liberty": Path(flow) / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    }


def drop_reset(source, signal, work):
    """Copy one RTL file with the constant reset assignment of one register removed."""
    text = (ROOT / source).read_text()
    pattern = re.compile(rf"^[ \t]*{re.escape(signal)}[ \t]*<=[ \t]*(\d*'[bdh]?[0-9a-fA-F_]+|'[01]);[ \t]*\n", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{source} has {len(found)} constant assignments to {signal}, so the reset to drop is not clear")
    copy = work / "rtl" / Path(source).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(pattern.sub("", text, count=1))
    say(f"planted fault: {signal} loses its reset in a copy of {source} ({copy})")
    return copy


def run_logged(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish within {timeout} s (log {log})")


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL through reset and light traffic")
    parser.add_argument("--work", default="build/checks/four-state", help="scratch folder")
    parser.add_argument("--design", default="design.json", help="design file naming the RTL, such as a patched copy's")
    parser.add_argument("--bench", default=str(BENCH.relative_to(ROOT)), help="four-state testbench")
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL",
                        help="simulate a copy of FILE in which SIGNAL has no reset")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for the simulation")
    args = parser.parse_args()

    start = time.time()
    work = (ROOT / args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    global log_file
    log_file = open(work / "run.log", "w")

    for tool in ("yosys", "iverilog", "vvp", "stdbuf"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    kit = kit_paths()

    # Collect the RTL, with the planted fault if asked
    design_file = ROOT / args.design
    if not design_file.exists():
        fail(f"{args.design} is missing")
    design = json.loads(design_file.read_text())
    bench = ROOT / args.bench
    if not bench.exists():
        fail(f"{args.bench} is missing")
    files = [ROOT / name for name in design["files"]]
    if args.drop_reset:
        source, _, signal = args.drop_reset.partition(":")
        if not signal or ROOT / source not in files:
            fail(f"--drop-reset needs FILE:SIGNAL with FILE from design.json, not {args.drop_reset}")
        copy = drop_reset(source, signal, work)
        files = [copy if name == ROOT / source else name for name in files]
    for name in files:
        if not name.exists():
            fail(f"{name} is missing")
    macros = [kit["sram"] / f"{macro}.v" for macro in design["macros"]]
    behaviour = [kit["sram"] / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                 kit["sram"] / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    cell_models = [kit["cells"] / "sg13g2_stdcell.v", kit["cells"] / "sg13g2_udp.v"]
    for name in macros + behaviour + cell_models + [kit["liberty"]]:
        if not name.exists():
            fail(f"kit file {name} is missing")

    # Elaborate the RTL as synthesis reads it
    # Icarus 13 cannot evaluate the RTL's constant functions that return structures, so Yosys elaborates it.
    # Case selects become ?: trees, so an unknown select gives an unknown result, as in the gates.
    elaborated = work / "rxfec_elaborated.v"
    script = "; ".join([
        f"read_verilog -lib -DFUNCTIONAL {' '.join(str(name) for name in macros)}",
        f"read_liberty -lib {kit['liberty']}",
        f"read_slang {' '.join(str(name) for name in files)} --top {design['top']}",
        f"hierarchy -top {design['top']}",
        "chformal -remove",
        "pmuxtree",
        "bwmuxmap",
        f"write_verilog -noattr {elaborated}",
    ])
    say(f"elaborating {len(files)} RTL files with yosys read_slang")
    if run_logged(["yosys", "-q", "-p", script], work / "yosys.log", 600) != 0 or not elaborated.exists():
        fail(f"yosys could not elaborate the RTL (log {work / 'yosys.log'})")

    # Compile with the kit's SRAM and clock gate models
    say("compiling with Icarus and the kit's SRAM and clock gate models")
    simulation = work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(simulation), "-s", "four_state_tb", str(bench),
               str(elaborated), *[str(name) for name in macros + behaviour],
               "-l", str(cell_models[0]), "-l", str(cell_models[1])]
    if run_logged(command, work / "iverilog.log", 600) != 0 or not simulation.exists():
        fail(f"Icarus could not compile the bench (log {work / 'iverilog.log'})")

    # Simulate and follow the bench's progress
    # A stalled bench prints nothing, so a timer kills a simulation that runs too long. vvp buffers its output
    # in a pipe, so stdbuf makes it write each line at once.
    say("simulating reset, idle cycles, ring packets and one block")
    verdict = None
    process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", str(simulation)], cwd=ROOT, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(args.timeout, process.kill)
    watchdog.start()
    for line in process.stdout:
        line = line.rstrip()
        emit(f"  {line}")
        if line in ("FOUR STATE PASS", "FOUR STATE FAIL"):
            verdict = line
    process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    if timed_out:
        fail(f"the simulation ran longer than {args.timeout} s")
    if verdict == "FOUR STATE PASS" and process.returncode == 0:
        say(f"finished in {time.time() - start:.0f} s")
        emit("PASS four-state: no unknown control output after reset")
        return
    if verdict is None:
        fail(f"the simulation ended without a verdict (exit code {process.returncode})")
    fail("unknown control outputs or a stalled run, see above")


if __name__ == "__main__":
    main()
