#!/usr/bin/env python3
# ===========================================================================
# cases_r12.py: each case of +test=lost_flag against the RTL without the change
# ===========================================================================
# Runs every case of release 1.2's loss flag test (a to k, and case b with
# +saturate, which counts LOST_COUNT up to 65,535) on two benches built from
# release 1.2's patched sources: one with the patched register file, and one
# with the register file of releases 1.0 and 1.1 (rtl/qtr_regs.sv) in its
# place. A case passes this check when it passes on the first bench and fails
# on the second, so that it is seen to detect the missing change.
import argparse
import os
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mutants_r12  # noqa: E402  (the bench build and one run)

mutants_r12.VERDICT = "CASES"
fail = mutants_r12.fail

# The cases, with their plusargs beyond the design's +test=lost_flag run
CASES = [(letter, f"+case={letter}") for letter in "abcdefghijk"] + [("b saturated", "+case=b +saturate")]


def main():
    parser = argparse.ArgumentParser(description="loss flag cases on the patched and the unpatched register file")
    parser.add_argument("--design", default="build/r12/src/design.json")
    parser.add_argument("--reference", default="rtl/qtr_regs.sv",
                        help="the register file without the change, default release 1.1's")
    parser.add_argument("--out", default="build/r12/cases")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    design, run, regs_file = mutants_r12.read_design(args.design)
    if not os.path.isfile(args.reference):
        fail(f"no file {args.reference}")
    period = design["clocks"][0]["period_ns"]

    shutil.rmtree(args.out, ignore_errors=True)
    benches = {}
    for name, bank in (("patched", regs_file), ("reference", args.reference)):
        os.makedirs(f"{args.out}/{name}/runs")
        print(f"cases_r12: building the bench with {bank}")
        benches[name] = mutants_r12.build(design, bank, f"{args.out}/{name}", args.jobs)

    jobs = [(name, number, letter, f"{run} {extra}")
            for name in benches for number, (letter, extra) in enumerate(CASES)]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(
            lambda job: (job, mutants_r12.one_run(benches[job[0]], job[3], period, job[1], f"{args.out}/{job[0]}")),
            jobs))
    result = {(job[0], job[2]): (passed, text) for job, (_, passed, text) in outcomes}

    rows = []
    misses = []
    for letter, extra in CASES:
        patched, patched_text = result[("patched", letter)]
        reference, reference_text = result[("reference", letter)]
        good = patched and not reference
        if not good:
            misses.append(letter)
        rows.append(f"{letter:<12} {extra:<20} patched {'pass' if patched else 'FAIL'}, "
                    f"reference {'pass' if reference else 'fails'}: "
                    f"{(patched_text if not patched else reference_text)[:90]}")
    summary = (f"{len(CASES) - len(misses)} of {len(CASES)} cases pass on {regs_file} and fail on {args.reference}"
               + (f"; not so: {', '.join(misses)}" if misses else ""))
    with open(f"{args.out}/summary.txt", "w") as file:
        file.write("\n".join(rows) + "\n" + summary + "\n")
    print("\n".join(rows))
    if misses:
        fail(summary)
    print(f"CASES PASS: {summary}")


if __name__ == "__main__":
    main()
