#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
CLOCK_GATE = ROOT / "tests" / "sg13g2_slgcp_1.v"
CHAINS = 9
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
log_file = None


def emit(line):
    print(line, flush=True)
    if log_file:
        log_file.write(line + "\n")
        log_file.flush()


def say(message):
    emit(f"scan-sim: {message}")


def fail(message):
    emit(f"FAIL scan-sim: {message}")
    sys.exit(1)


def run_logged(command, log, timeout, environment=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=environment).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish within {timeout} s (log {log})")


def read_chains(path):
    """Chain order as written by the stitcher: {chain: [flop, ...]}."""
    if not path.exists():
        fail(f"chain list {path} is missing")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            fail(f"{path}:{number}: chain {chain} position {position} is out of order")
        flops.append(fields[2].replace("\\", ""))
    missing = [chain for chain in range(CHAINS) if chain not in chains]
    extra = [chain for chain in chains if chain >= CHAINS]
    if missing or extra:
        fail(f"{path} lacks chains {missing} or has unknown chains {extra}")
    return chains


def read_cell_models(path):
    """Outputs of each cell model that no assignment drives."""
    models = {}
    text = path.read_text()
    for match in re.finditer(r"^module (\w+)\(.*?^endmodule", text, re.M | re.S):
        block = match.group(0)
        outputs = re.findall(r"^\s*output (?:\[[^\]]+\] )?(\w+);", block, re.M)
        driven = set(re.findall(r"^\s*assign (\w+) =", block, re.M))
        models[match.group(1)] = [name for name in outputs if name not in driven]
    return models


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the layout's netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="stitched OpenROAD database")
    source.add_argument("--netlist", help="netlist written from such a database")
    parser.add_argument("--chains", required=True, help="chain list written by the stitcher")
    parser.add_argument("--work", default="build/checks/scan", help="scratch folder")
    parser.add_argument("--jobs", type=int, default=2, help="cores for the Verilator build")
    args = parser.parse_args()

    start = time.time()
    work = (ROOT / args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    global log_file
    log_file = open(work / "run.log", "w")

    tools = ["yosys", "verilator"] + (["openroad"] if args.db else [])
    for tool in tools:
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    pdk = os.environ.get("PDK_ROOT", "")
    flow = os.environ.get("FLOW_HOME", "")
    if not pdk or not flow:
        fail("PDK_ROOT and FLOW_HOME must be set")
    sram = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    liberty = Path(flow) / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"

    # Write the netlist from the database
    if args.db:
        database = (ROOT / args.db).resolve()
        if not database.exists():
            fail(f"database {args.db} is missing")
        netlist = work / "netlist.v"
        say(f"writing the netlist of {args.db}")
        environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
        command = ["openroad", "-no_init", "-exit", "-threads", "1", str(ROOT / "scripts" / "scan_shift_sim.tcl")]
        if run_logged(command, work / "openroad.log", 600, environment) != 0 or not netlist.exists():
            fail(f"openroad could not write the netlist (log {work / 'openroad.log'})")
    else:
        netlist = (ROOT / args.netlist).resolve()
        if not netlist.exists():
            fail(f"netlist {args.netlist} is missing")
        say(f"using the netlist {args.netlist}")

    # Match the chain list against the netlist's scan flops
    chains = read_chains(ROOT / args.chains)
    instances = {name.lstrip("\\"): master for master, name in INSTANCE.findall(netlist.read_text())
                 if master not in ("module", "input", "output", "wire", "assign")}
    scan_flops = {name for name, master in instances.items() if master.startswith("sg13g2_sdf")}
    spare_flops = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spare_flops
    say(f"{len(spare_flops)} spare flops (spare_*) skipped by name")
    listed = [flop for chain in range(CHAINS) for flop in chains[chain]]
    listed_spares = [flop for flop in listed if flop in spare_flops]
    if listed_spares:
        fail(f"{len(listed_spares)} spare flops are on the chain list, such as {listed_spares[0]}")
    unknown = [flop for flop in listed if flop not in scan_flops]
    unlisted = scan_flops - set(listed)
    if unknown:
        fail(f"{len(unknown)} listed flops are no scan flops of the netlist, such as {unknown[0]}")
    if len(set(listed)) != len(listed):
        fail("the chain list names some flop twice")
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are on no chain, such as {sorted(unlisted)[0]}")
    say(f"{len(instances)} instances, {len(scan_flops)} scan flops, all on the {CHAINS} listed chains")
    for chain in range(CHAINS):
        say(f"chain {chain}: {len(chains[chain])} flops from scan_in[{chain}] to scan_out[{chain}]")

    # Build cell models from the kit's Liberty
    say(f"building cell models from {liberty.name}")
    models = work / "cells.v"
    script = f"read_liberty -ignore_miss_func {liberty}; delete sg13g2_slgcp_1; write_verilog -noattr {models}"
    if run_logged(["yosys", "-q", "-p", script], work / "yosys.log", 600) != 0 or not models.exists():
        fail(f"yosys could not read the Liberty (log {work / 'yosys.log'})")
    undriven = read_cell_models(models)
    for master in sorted(set(instances.values())):
        if master == "sg13g2_slgcp_1" or master.startswith("RM_IHPSG13_"):
            continue
        if master not in undriven:
            fail(f"no model for {master}")
        if undriven[master]:
            fail(f"the Liberty gives {master} no function for {', '.join(undriven[master])}")
    macros = sorted({master for master in instances.values() if master.startswith("RM_IHPSG13_")})
    memory_models = [sram / f"{macro}.v" for macro in macros] + \
        [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for name in memory_models:
        if not name.exists():
            fail(f"kit file {name} is missing")

    # Build the simulation
    say(f"building the simulation with Verilator on {args.jobs} cores")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--Mdir", str(work / "obj"),
               "-j", str(args.jobs), "--build-jobs", str(args.jobs), str(BENCH), str(CLOCK_GATE), str(models),
               str(netlist), *[str(name) for name in memory_models]]
    binary = work / "obj" / "Vscan_shift_tb"
    if run_logged(command, work / "verilator.log", 1800) != 0 or not binary.exists():
        fail(f"Verilator could not build the simulation (log {work / 'verilator.log'})")
    say(f"built in {time.time() - start:.0f} s")

    # Shift every chain and read the bench's verdict
    lengths = ",".join(str(len(chains[chain])) for chain in range(CHAINS))
    say(f"shifting all chains at 40 ns on both clocks, lengths {lengths}")
    results = {}
    verdict = None
    try:
        run = subprocess.run([str(binary), f"+lengths={lengths}"], cwd=work, capture_output=True, text=True,
                             timeout=600)
    except subprocess.TimeoutExpired:
        fail("the simulation ran longer than 600 s")
    for line in (run.stdout + run.stderr).splitlines():
        emit(f"  {line}")
        match = re.match(r"chain (\d+): (\d+) flops, .*: (pass|FAIL)$", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), match.group(3))
        if line.startswith("SCAN SHIFT "):
            verdict = line
    passed = [chain for chain, (length, result) in results.items()
              if result == "pass" and length == len(chains[chain])]
    if verdict == "SCAN SHIFT PASS" and run.returncode == 0 and len(passed) == CHAINS:
        emit(f"PASS scan-sim: {CHAINS} chains and {len(listed)} flops shifted in {time.time() - start:.0f} s")
        return
    if verdict is None:
        fail(f"the simulation ended without a verdict (exit code {run.returncode})")
    failed = sorted(set(range(CHAINS)) - set(passed))
    fail(f"chains {' '.join(str(chain) for chain in failed)} did not shift their pattern")


if __name__ == "__main__":
    main()
