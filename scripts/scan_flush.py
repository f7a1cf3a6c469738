#!/usr/bin/env python3
# ==============================================================================
# scan_flush.py     Scan shift simulation of a routed netlist
# ==============================================================================
import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import scan_chains  # noqa: E402

BENCH        = "tb/dmm_scan_flush_tb.sv"
BENCH_TOP    = "dmm_scan_flush_tb"
MACRO_MODELS = ["rtl/models/fakeram_256x64.sv", "rtl/models/fakeram7_256x34.sv", "rtl/models/fakeram7_64x256.sv"]
TIME_LIMIT   = 600

# Physical-only cells, left out of the simulated copy
PHYSICAL = re.compile(r"^\s*(FILLER\w*|FILLERxp5\w*|TAPCELL\w*|DECAP\w*)\s")


def strip_netlist(source, target):
    """Netlist copy without fill and tap cells"""
    removed = 0
    with open(source) as netlist, open(target, "w") as copy:
        skipping = False
        for line in netlist:
            if not skipping and PHYSICAL.match(line):
                skipping = True
                removed += 1
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            copy.write(line)
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--table", help="chain table to use in place of one traced from the netlist")
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.work, exist_ok=True)

    # Chains
    if arguments.table:
        table = arguments.table
        print(f"scan flush: chain table {table}, not traced")
    else:
        table = os.path.join(arguments.work, "chains.txt")
        traced = subprocess.run([sys.executable, scan_chains.__file__, arguments.netlist, "--table", table],
                                capture_output=True, text=True)
        open(os.path.join(arguments.work, "chains.log"), "w").write(traced.stdout + traced.stderr)
        sys.stdout.write(traced.stdout)
        if traced.returncode != 0:
            print("scan flush: FAIL, the chains do not trace")
            return 1

    # Models and netlist copy
    try:
        models = cell_models.write_models(arguments.work)
        netlist = os.path.join(arguments.work, "netlist.v")
        removed = strip_netlist(arguments.netlist, netlist)
    except OSError as error:
        print(f"scan flush: FAIL, {error}")
        return 1
    print(f"scan flush: {removed} fill and tap cells left out of the simulated copy")

    # Compile and run
    binary      = os.path.join(arguments.work, "scan_flush.vvp")
    compile_log = os.path.join(arguments.work, "compile.log")
    command     = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", binary, *models, *MACRO_MODELS, netlist, BENCH]
    run_command = ["vvp", "-n", binary, f"+chains={table}"]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        print(f"scan flush: FAIL, compile took over {TIME_LIMIT} s")
        return 1
    open(compile_log, "w").write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(f"scan flush: FAIL, compile error, see {compile_log}")
        return 1
    compile_seconds = time.time() - start

    run_log = os.path.join(arguments.work, "run.log")
    try:
        run = subprocess.run(run_command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        print(f"scan flush: FAIL, simulation took over {TIME_LIMIT} s")
        return 1
    open(run_log, "w").write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("  chain") or line.startswith("scan flush: FAIL"):
            print(line)

    verdicts = [line for line in run.stdout.splitlines() if line.startswith("scan flush: ")]
    rows     = [line for line in run.stdout.splitlines() if re.match(r"  chain +\d+: length", line)]
    seconds  = time.time() - start
    if run.returncode != 0 or len(verdicts) != 1 or "PASS" not in verdicts[0] or len(rows) != scan_chains.CHAINS:
        print(f"scan flush: FAIL, simulation exit {run.returncode}, see {run_log} ({seconds:.0f} s)")
        return 1
    print(f"{verdicts[0]}, compile {compile_seconds:.0f} s, total {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
