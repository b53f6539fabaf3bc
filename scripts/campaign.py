#!/usr/bin/env python3
# ===========================================================================
# campaign.py: seeded stop and restart campaign of the testbench
# ===========================================================================
import argparse
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCENARIOS = ["traffic", "ring_write", "sys_write", "report", "idle_entry", "idle_exit", "restart",
             "reset_rx", "reset_sys", "reset_ring", "ring_pause"]
FLAG_LIMIT_NS = 200.0
RESTART_LIMIT = 32

STOP_LINE = re.compile(r"^STOP scenario=(\S+) length_ns=([0-9.]+) flag_ns=(\S+) restart_cycles=(\S+) "
                       r"verdict=(timed|unflagged|cut|write|idle|reset) return_ns=([0-9.]+)$")
RING_LINE = re.compile(r"^RING scenario=(\S+) pauses=(\d+) transactions=(\d+)$")
LOST_LINE = re.compile(r"^LOST scenario=(\S+) clears=(\d+) cleared=(\d+) kept=(\d+)$")


def fail(message):
    print(f"CAMPAIGN FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as file:
        return subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode


# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
def read_design(path):
    with open(path) as file:
        return json.load(file)


# The bench runs at the rx_clk period of the design description, its first clock
def rx_period(design):
    clock = design["clocks"][0]
    if clock["port"] != "rx_clk" or not clock.get("period_ns"):
        fail(f"the first clock of the design description is {clock['port']}, not rx_clk with a period")
    return float(clock["period_ns"])


def build(args, out):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    for tool in ["verilator", "yosys"] if args.netlist else ["verilator"]:
        if not shutil.which(tool):
            fail(f"{tool} not found")
    design = read_design(args.design)
    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [f"{sram}/RM_IHPSG13_2P_256x32_c2_bm_bist.v", f"{sram}/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
              f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tests/gatesim/sg13g2_slgcp_1.v"]

    # The netlist takes its cell models from Liberty, as the scan shift simulation does
    if args.netlist:
        if not os.path.isfile(args.netlist):
            fail(f"cannot read {args.netlist}")
        liberty = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
        cells = f"{out}/cells.v"
        if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
               f"{out}/cells.log") != 0:
            fail(f"cell models, see {out}/cells.log")
        design_files = [cells, args.netlist]
    else:
        design_files = design["files"]

    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"],
               "-Mdir", f"{out}/obj", "-j", str(args.jobs), "--threads", "1", "-o", "bench"]
    command += models + design_files + bench["files"]
    print(f"campaign: building the bench on {'the netlist ' + args.netlist if args.netlist else 'the RTL'}")
    if run(command, f"{out}/build.log") != 0:
        fail(f"build, see {out}/build.log")
    return f"{out}/obj/bench"


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
def one_run(binary, out, scenario, seed, stops, period_ns):
    log = f"{out}/runs/{scenario}.seed{seed}.log"
    command = [binary, f"+verilator+seed+{seed}", "+test=campaign",
               f"+scenario={scenario}", f"+seed={seed}", f"+stops={stops}", f"+period_ns={period_ns}"]
    with open(f"{log}.cmd", "w") as file:
        file.write(" ".join(command) + "\n")
    try:
        with open(log, "w") as file:
            subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=900)
    except subprocess.TimeoutExpired:
        return scenario, seed, log, "time-out"
    return scenario, seed, log, None


def read_run(scenario, log, error):
    result = {"stops": [], "pauses": 0, "transactions": 0, "clears": [], "errors": []}
    if error:
        result["errors"].append(error)
        return result
    with open(log) as file:
        lines = file.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        result["errors"].append(verdicts[-1] if verdicts else "no BENCH PASS line")
    for line in lines:
        if line.startswith("STOP "):
            match = STOP_LINE.match(line)
            if not match:
                result["errors"].append(f"unparsed line: {line}")
                continue
            stop = {"length_ns": float(match.group(2)), "verdict": match.group(5)}
            stop["flagged"] = match.group(3) != "-"
            stop["flag_ns"] = None if match.group(3) in ("-", "held") else float(match.group(3))
            stop["restart"] = None if match.group(4) == "-" else int(match.group(4))
            if match.group(1) != scenario:
                result["errors"].append(f"stop of scenario {match.group(1)} in a run of {scenario}")
            if stop["flag_ns"] is not None and stop["flag_ns"] > FLAG_LIMIT_NS:
                result["errors"].append(f"flag {stop['flag_ns']} ns after the last rx_clk edge")
            if stop["restart"] is not None and stop["restart"] > RESTART_LIMIT:
                result["errors"].append(f"running {stop['restart']} cycles after the return")
            result["stops"].append(stop)
        elif line.startswith("RING "):
            match = RING_LINE.match(line)
            if not match:
                result["errors"].append(f"unparsed line: {line}")
                continue
            result["pauses"] += int(match.group(2))
            result["transactions"] += int(match.group(3))
        elif line.startswith("LOST "):
            match = LOST_LINE.match(line)
            if not match:
                result["errors"].append(f"unparsed line: {line}")
                continue
            result["clears"].append(tuple(int(match.group(n)) for n in (2, 3, 4)))
    if scenario == "ring_pause" and result["pauses"] == 0 and not result["errors"]:
        result["errors"].append("no ring_clk pause took place")
    elif scenario != "ring_pause" and not result["stops"] and not result["errors"]:
        result["errors"].append("no rx_clk stop took place")
    return result


# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
def figure(values, pick):
    return f"{pick(values):.1f}" if values else "-"


def summarize(results, seeds, period_ns, out):
    rows = []
    header = (f"{'scenario':<11} {'runs':>4} {'failed':>6} {'stops':>5} {'flagged':>7} {'timed':>5} "
              f"{'flag worst':>10} {'flag median':>11} {'restart worst':>13} {'restart median':>14} {'pauses':>6}")
    rows.append(header)
    for scenario in SCENARIOS:
        runs = [result for (name, _), result in results.items() if name == scenario]
        if not runs:
            continue
        stops = [stop for result in runs for stop in result["stops"]]
        flagged = sum(1 for stop in stops if stop["flagged"])
        flags = [stop["flag_ns"] for stop in stops if stop["flag_ns"] is not None]
        restarts = [stop["restart"] for stop in stops if stop["restart"] is not None]
        failed = sum(1 for result in runs if result["errors"])
        pauses = sum(result["pauses"] for result in runs)
        rows.append(f"{scenario:<11} {len(runs):>4} {failed:>6} {len(stops):>5} {flagged:>7} {len(restarts):>5} "
                    f"{figure(flags, max):>10} {figure(flags, statistics.median):>11} "
                    f"{figure(restarts, max):>13} {figure(restarts, statistics.median):>14} {pauses:>6}")
    # clearing writes to STATUS
    clears = [counts for result in results.values() for counts in result["clears"]]
    if clears:
        rows.append(f"STATUS clears: {sum(c[0] for c in clears)} writes, {sum(c[1] for c in clears)} cleared the flag, "
                    f"{sum(c[2] for c in clears)} kept it for a loss during the access")
    rows.append(f"seeds {min(seeds)} to {max(seeds)} for every scenario, rx_clk period {period_ns} ns")
    text = "\n".join(rows)
    with open(f"{out}/summary.txt", "w") as file:
        file.write(text + "\n")
    print(text)


def main():
    parser = argparse.ArgumentParser(description="stop and restart campaign of the qtr testbench")
    parser.add_argument("--out", default="build/campaign")
    parser.add_argument("--seeds", type=int, default=20, help="seeds 1 to N for each scenario")
    parser.add_argument("--stops", type=int, default=12, help="stops (or ring transactions) per run")
    parser.add_argument("--scenarios", default=",".join(SCENARIOS))
    parser.add_argument("--netlist", help="a netlist of qtr to run the bench on instead of the RTL")
    parser.add_argument("--design", help="design description of the bench and RTL, default design.json")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.design = os.path.abspath(args.design) if args.design else "design.json"
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    scenarios = args.scenarios.split(",")
    for scenario in scenarios:
        if scenario not in SCENARIOS:
            fail(f"unknown scenario {scenario}")
    os.makedirs(f"{args.out}/runs", exist_ok=True)
    period_ns = rx_period(read_design(args.design))
    binary = build(args, args.out)

    seeds = list(range(1, args.seeds + 1))
    jobs = [(scenario, seed) for scenario in scenarios for seed in seeds]
    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(one_run, binary, args.out, scenario, seed, args.stops, period_ns)
                   for scenario, seed in jobs]
        for future in futures:
            scenario, seed, log, error = future.result()
            results[(scenario, seed)] = read_run(scenario, log, error)

    summarize(results, seeds, period_ns, args.out)
    failed = [(key, result["errors"]) for key, result in results.items() if result["errors"]]
    for (scenario, seed), errors in failed:
        print(f"run {scenario} seed {seed}: {errors[0]} (see {args.out}/runs/{scenario}.seed{seed}.log)")
    if failed:
        fail(f"{len(failed)} of {len(results)} runs failed")
    print(f"CAMPAIGN PASS: {len(results)} runs, "
          f"{sum(len(result['stops']) for result in results.values())} rx_clk stops, "
          f"{sum(result['pauses'] for result in results.values())} ring_clk pauses")


if __name__ == "__main__":
    main()
