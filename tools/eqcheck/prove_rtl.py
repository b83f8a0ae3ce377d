#!/usr/bin/env python3
# ============================================================================
# prove_rtl.py : eqcheck proof of one module's RTL against another's
# ============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys

VERDICTS = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
            4: "job, library or golden refused", 5: "tool could not run"}


def lower(top, sources, removed, liberty, output, zero_x, log):
    """Flatten one RTL version to Yosys's gate cells."""
    script = [f"read_liberty -lib {path}" for path in liberty]
    script += ["read_slang --ignore-assertions " + " ".join(sources),
               f"hierarchy -top {top}", "proc", "flatten", "memory_map"]
    script += [f"delete -port {top}/{port}" for port in removed]
    script += ["opt_clean", "techmap"]
    if zero_x:
        script.append("setundef -zero")
    script += ["opt_clean", f"write_verilog -noexpr -noattr {output}"]
    with open(log, "w") as handle:
        return subprocess.call(["yosys", "-q", "-p", "; ".join(script)], stdout=handle, stderr=subprocess.STDOUT)


def prove(work, top, golden, candidate, liberty, clocks, threads, budget):
    job = [
        "input_paths:",
        f"  - ['{golden}']",
        f"  - ['{candidate}']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in liberty) + "]",
        "registers: paired",
        "golden_x: free",
        "fine_cells: both",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
    ]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")
    with open(os.path.join(work, "eqcheck.out"), "w") as handle:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=handle,
                                 stderr=subprocess.STDOUT)
    try:
        report = json.load(open(os.path.join(work, "report.json")))
    except (OSError, ValueError):
        report = {}
    return status, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--golden", nargs="+", required=True, help="sources of the reference version")
    parser.add_argument("--candidate", nargs="+", required=True, help="sources of the changed version")
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs of the candidate left out")
    parser.add_argument("--liberty", nargs="*", default=[], help="libraries of the cells that the RTL instantiates")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="1800")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    golden = [os.path.realpath(path) for path in args.golden]
    candidate = [os.path.realpath(path) for path in args.candidate]
    liberty = [os.path.realpath(path) for path in args.liberty]

    # Each version is golden once. eqcheck takes an x only on the golden side,
    # as a free value, so the candidate's x are tied to 0 and the other
    # direction frees them in turn: a pass of both holds for any value of
    # every x.
    failed = False
    for direction, (first, second, first_removed, second_removed) in enumerate(
            [(golden, candidate, [], args.remove_port), (candidate, golden, args.remove_port, [])]):
        name = ["reference_as_golden", "candidate_as_golden"][direction]
        folder = os.path.join(work, name)
        inputs = os.path.join(folder, "in")
        os.makedirs(inputs)
        for side, sources, removed, zero_x in (("golden", first, first_removed, False),
                                               ("candidate", second, second_removed, True)):
            status = lower(args.top, sources, removed, liberty, os.path.join(inputs, side + ".v"), zero_x,
                           os.path.join(folder, side + ".log"))
            if status != 0:
                print(f"prove_rtl: {args.top}: {side} of {name} not lowered (yosys exit {status}), "
                      f"see {folder}/{side}.log")
                return 2
        status, report = prove(folder, args.top, "in/golden.v", "in/candidate.v", liberty, args.clock,
                               args.threads, args.budget)
        comparison = report.get("comparison", {})
        points = comparison.get("compare_points_compared", 0)
        outputs = report.get("designs", [{}])[0].get("compare_points", {}).get("top_outputs", 0)
        wall = report.get("resources", {}).get("wall_s", 0.0)
        strictness = report.get("mode", {}).get("strictness", "unknown")
        verdict = VERDICTS.get(status, "unknown exit")
        print(f"prove_rtl: {args.top} {name}: {verdict} (eqcheck exit {status}), {points} points compared "
              f"({outputs} outputs, {points - outputs} register and clock gate pins), mode {strictness} register by register, "
              f"{wall:.1f} s")
        for difference in comparison.get("differences", [])[:8]:
            print(f"prove_rtl:   differs: {difference.get('golden')} against {difference.get('candidate')}, "
                  f"{difference.get('frames')} frame")
        if status != 0:
            for line in open(os.path.join(folder, "eqcheck.out")):
                if "Verdict:" in line or "Found difference" in line:
                    print("prove_rtl:   " + line.strip().split("[eqcheck] ")[-1])
        if status == 0 and points == 0:
            print(f"prove_rtl: {args.top} {name}: nothing was compared")
            return 2
        if status == 1:
            failed = True
        elif status != 0:
            return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
