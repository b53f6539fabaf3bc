#!/usr/bin/env python3
# ===========================================================================
# mutants_r12.py: mutants of release 1.2's loss flag logic
# ===========================================================================
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# sign-off's bar for mutants caught
BAR_PERCENT = 85.0
REGS = "qtr_regs.sv"

# ---------------------------------------------------------------------------
# Mutants: the line that holds the text, the text, its replacement
# ---------------------------------------------------------------------------
MUTANTS = [
    ("ID_VALUE  =", "32'h5154_0102", "32'h5154_0100", "ID revision bit 1 inverted"),

    ("assign clearable", "access_addr == ADDR_STATUS", "1'b0", "clearable stuck at 0"),
    ("assign clearable", "access_addr == ADDR_STATUS", "1'b1", "clearable stuck at 1"),
    ("assign clearable", "access_addr == ADDR_STATUS", "access_addr != ADDR_STATUS", "clearable inverted"),
    ("assign clearable", "ADDR_STATUS", "8'h03", "clearable address bit 0 inverted"),

    ("assign access_error", "~(writable | clearable)", "~(writable & clearable)", "write error: or as and"),
    ("assign access_error", "~(writable | clearable)", "~(writable | 1'b0)", "write error: clearable stuck at 0"),
    ("assign access_error", "~(writable | clearable)", "~(writable | 1'b1)", "write error: clearable stuck at 1"),
    ("assign access_error", "~(writable | clearable)", "(writable | clearable)", "write error inverted"),

    ("assign status_read", "access_valid & ~access_write & clearable", "1'b0", "status_read stuck at 0"),
    ("assign status_read", "access_valid &", "1'b1 &", "status_read: access_valid stuck at 1"),
    ("assign status_read", "~access_write", "1'b1", "status_read: read stuck at 1"),
    ("assign status_read", "~access_write", "access_write", "status_read: read inverted"),
    ("assign status_read", "& clearable;", "& 1'b1;", "status_read: clearable stuck at 1"),

    ("assign lost_clear", "access_valid & access_write & clearable & access_wdata[3] & lost_armed", "1'b0",
     "lost_clear stuck at 0"),
    ("assign lost_clear", "access_valid &", "1'b1 &", "lost_clear: access_valid stuck at 1"),
    ("assign lost_clear", "& access_write &", "& 1'b1 &", "lost_clear: write stuck at 1"),
    ("assign lost_clear", "& clearable &", "& 1'b1 &", "lost_clear: clearable stuck at 1"),
    ("assign lost_clear", "access_wdata[3]", "1'b1", "lost_clear: data bit 3 stuck at 1"),
    ("assign lost_clear", "access_wdata[3]", "~access_wdata[3]", "lost_clear: data bit 3 inverted"),
    ("assign lost_clear", "access_wdata[3]", "access_wdata[2]", "lost_clear: data bit index 3 as 2"),
    ("assign lost_clear", "& lost_armed;", "& 1'b1;", "lost_clear: armed stuck at 1"),

    ("lost_seen  <= 1'b0;", "lost_seen  <= 1'b0;", "lost_seen  <= lost_seen;", "lost_seen never reset"),
    ("lost_armed <= 1'b0;", "lost_armed <= 1'b0;", "lost_armed <= lost_armed;", "lost_armed never reset"),

    ("lost_seen  <= sys_rx_lost", "sys_rx_lost |", "1'b0 |", "set: sys_rx_lost stuck at 0"),
    ("lost_seen  <= sys_rx_lost", "sys_rx_lost |", "1'b1 |", "set: sys_rx_lost stuck at 1"),
    ("lost_seen  <= sys_rx_lost", "sys_rx_lost |", "sys_rx_lost &", "set: or as and"),
    ("lost_seen  <= sys_rx_lost", "(lost_seen &", "(1'b0 &", "hold: lost_seen stuck at 0"),
    ("lost_seen  <= sys_rx_lost", "~lost_clear)", "1'b1)", "hold: clear stuck at 0"),
    ("lost_seen  <= sys_rx_lost", "~lost_clear)", "lost_clear)", "hold: clear inverted"),

    ("lost_armed <= ~sys_rx_lost", "~sys_rx_lost &", "1'b1 &", "arm: loss never disarms"),
    ("lost_armed <= ~sys_rx_lost", "~sys_rx_lost &", "sys_rx_lost &", "arm: loss inverted"),
    ("lost_armed <= ~sys_rx_lost", "& ~lost_clear &", "& 1'b1 &", "arm: clear never disarms"),
    ("lost_armed <= ~sys_rx_lost", "(lost_armed |", "(1'b0 |", "arm: hold stuck at 0"),
    ("lost_armed <= ~sys_rx_lost", "(lost_armed | (", "(lost_armed & (", "arm: or as and"),
    ("lost_armed <= ~sys_rx_lost", "(status_read &", "(1'b1 &", "arm: status_read stuck at 1"),
    ("lost_armed <= ~sys_rx_lost", "(status_read & lost_seen)", "(status_read | lost_seen)", "arm: and as or"),
    ("lost_armed <= ~sys_rx_lost", "& lost_seen))", "& 1'b1))", "arm: lost_seen stuck at 1"),

    ("ADDR_STATUS:        read_value", "lost_seen,", "1'b0,", "STATUS bit 3 stuck at 0"),
    ("ADDR_STATUS:        read_value", "lost_seen,", "1'b1,", "STATUS bit 3 stuck at 1"),
    ("ADDR_STATUS:        read_value", "lost_seen,", "~lost_seen,", "STATUS bit 3 inverted"),
]

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", re.M)
PARAMETER = re.compile(r"parameter\s+int\s+(\w+)")


def fail(message):
    print(f"MUTANTS FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Mutated register bank
# ---------------------------------------------------------------------------
def mutate(text, anchor, old, new):
    lines = text.split("\n")
    hits = [n for n, line in enumerate(lines) if anchor in line]
    if len(hits) != 1:
        fail(f"'{anchor}' is on {len(hits)} lines of {REGS}, not one")
    line = lines[hits[0]]
    if line.count(old) != 1:
        fail(f"'{old}' is {line.count(old)} times on the line '{line.strip()}'")
    lines[hits[0]] = line.replace(old, new)
    return "\n".join(lines), hits[0] + 1


# Every mutant is a copy of the module, and the plusarg +mutant=N picks the copy whose outputs
# drive the ports, so one build serves every mutant
def mutated_bank(text):
    header = re.search(r"module qtr_regs\b.*?\n\);\n", text, re.S)
    if not header:
        fail(f"no module qtr_regs header in {REGS}")
    ports = PORT.findall(header.group(0))
    parameters = PARAMETER.findall(header.group(0))
    copies = []
    places = []
    for number in range(len(MUTANTS) + 1):
        body = text
        if number > 0:
            body, line = mutate(text, *MUTANTS[number - 1][:3])
            places.append(line)
        copies.append(body.replace("module qtr_regs", f"module qtr_regs_m{number}", 1))

    wrapper = [header.group(0), "  int mutant;", "", "  initial begin",
               "    if (!$value$plusargs(\"mutant=%d\", mutant))", "      mutant = 0;", "  end", ""]
    for number in range(len(copies)):
        for direction, width, name in ports:
            if direction == "output":
                wrapper.append(f"  logic {width} {name}_m{number};")
        links = [f".{name}({name}_m{number})" if direction == "output" else f".{name}({name})"
                 for direction, width, name in ports]
        settings = ", ".join(f".{name}({name})" for name in parameters)
        wrapper.append(f"  qtr_regs_m{number} #({settings}) u_m{number} ({', '.join(links)});")
        wrapper.append("")
    wrapper += ["  always_comb begin", "    case (mutant)"]
    for number in range(len(copies)):
        wrapper.append(f"      {number}: begin")
        for direction, width, name in ports:
            if direction == "output":
                wrapper.append(f"        {name} = {name}_m{number};")
        wrapper.append("      end")
    wrapper += ["      default: begin"]
    for direction, width, name in ports:
        if direction == "output":
            wrapper.append(f"        {name} = '0;")
    wrapper += ["      end", "    endcase", "  end", "", "endmodule", ""]
    return "\n".join(copies) + "\n" + "\n".join(wrapper), places


# ---------------------------------------------------------------------------
# Build and runs
# ---------------------------------------------------------------------------
def build(design, bank, out, jobs):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    if not shutil.which("verilator"):
        fail("verilator not found")
    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [f"{sram}/RM_IHPSG13_2P_256x32_c2_bm_bist.v", f"{sram}/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
              f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tests/gatesim/sg13g2_slgcp_1.v"]
    files = [bank if os.path.basename(path) == REGS else path for path in design["files"]]
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"],
               "-Mdir", f"{out}/obj", "-j", str(jobs), "--threads", "1", "-o", "bench"]
    command += models + files + bench["files"]
    print(f"mutants_r12: building {len(MUTANTS)} mutants of {REGS} into one bench")
    with open(f"{out}/build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the mutants do not build, see {out}/build.log")
    return f"{out}/obj/bench"


def one_run(binary, plusargs, period, number, out):
    log = f"{out}/runs/{number}.log"
    command = [binary, "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}", f"+mutant={number}"]
    with open(f"{log}.cmd", "w") as file:
        file.write(" ".join(command) + "\n")
    try:
        with open(log, "w") as file:
            code = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=300).returncode
    except subprocess.TimeoutExpired:
        return number, False, "hangs"
    with open(log) as file:
        lines = file.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    passed = code == 0 and verdicts and verdicts[-1] == "BENCH PASS" and not any(
        line.startswith("BENCH FAIL") or line.startswith("%Error") for line in lines)
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("BENCH FAIL")]
    return number, passed, errors[0] if errors else (verdicts[-1] if verdicts else f"exit {code}")


def main():
    parser = argparse.ArgumentParser(description="mutants of release 1.2's loss flag logic")
    parser.add_argument("--design", default="build/r12/src/design.json")
    parser.add_argument("--run", help="plusargs of the run, default the design's +test=lost_flag entry")
    parser.add_argument("--out", default="build/r12/mutants")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    try:
        with open(args.design) as file:
            design = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
    plusargs = args.run
    if not plusargs:
        runs = [entry for entry in design["bench"]["plusargs"] if "+test=lost_flag" in entry.split()]
        if len(runs) != 1:
            fail(f"{args.design} has {len(runs)} runs of +test=lost_flag, not one")
        plusargs = runs[0]
    regs = [path for path in design["files"] if os.path.basename(path) == REGS]
    if len(regs) != 1:
        fail(f"{args.design} names {REGS} {len(regs)} times")
    with open(regs[0]) as file:
        text = file.read()

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(f"{args.out}/runs")
    bank, places = mutated_bank(text)
    with open(f"{args.out}/{REGS}", "w") as file:
        file.write(bank)
    binary = build(design, f"{args.out}/{REGS}", args.out, args.jobs)
    period = design["clocks"][0]["period_ns"]

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda number: one_run(binary, plusargs, period, number, args.out),
                                 range(len(MUTANTS) + 1)))

    _, clean, text = outcomes[0]
    if not clean:
        fail(f"the run '{plusargs}' fails with no mutant: {text} (see {args.out}/runs/0.log)")
    rows = []
    caught = 0
    for (number, passed, text), (anchor, old, new, what), line in zip(outcomes[1:], MUTANTS, places):
        caught += not passed
        verdict = "survived" if passed else "caught"
        rows.append(f"{number:>3}  {regs[0]}:{line:<4} {what:<40} {verdict:<8}  {'' if passed else text}")
    total = len(MUTANTS)
    percent = 100.0 * caught / total
    summary = f"{caught} of {total} caught ({percent:.1f} %, at least {BAR_PERCENT:.0f}) by '{plusargs}'"
    with open(f"{args.out}/summary.txt", "w") as file:
        file.write("\n".join(rows) + "\n" + summary + "\n")
    print("\n".join(rows))
    if percent < BAR_PERCENT:
        fail(summary)
    print(f"MUTANTS PASS: {summary}")


if __name__ == "__main__":
    main()
