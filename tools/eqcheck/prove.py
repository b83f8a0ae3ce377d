#!/usr/bin/env python3
# ============================================================================
# prove.py : eqcheck proof of a layout netlist against the RTL
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

TEMPLATE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "netlist.yaml.in")


def strip_ports(text, ports):
    """Turn the named outputs into plain wires of the module."""
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda m: m.group(1) + "wire" + (m.group(2) or "") + " " + port + ";",
                              text, flags=re.M)
        if count != 1:
            raise SystemExit(f"prove: output {port} not found once in the netlist ({count})")
        text, count = re.subn(r"(module\s+\w+\s*\()([^;]*?)\);",
                              lambda m: m.group(1) + re.sub(r"\s*\b" + re.escape(port) + r"\b\s*,?", " ", m.group(2)).rstrip(", \n") + ");",
                              text, count=1, flags=re.S)
        if count != 1:
            raise SystemExit("prove: module header not found in the netlist")
    return text


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input=value pairs")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--blackbox", nargs="*", default=[], help="hardened modules compared at their pins")
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="3600")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    rtl = [os.path.realpath(path) for path in args.rtl]
    reference = ["gatesyn", "ref", "--top", args.top, "-o", "in/ref.v", "--findings", "in/ref.found"]
    for liberty in args.liberty:
        reference += ["--lib", liberty]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    for module in args.blackbox:
        reference += ["--blackbox", module]
    reference += rtl
    with open(os.path.join(work, "ref.log"), "w") as log:
        status = subprocess.call(reference, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        print(f"prove: reference not written (exit {status}), see {work}/ref.log")
        return 1

    # The job takes an x of the reference as free, so the netlist must agree
    # with every value that it may hold. An x can then only fail a proof,
    # never pass one, and is listed. A z or a case pragma still stops it.
    findings = open(os.path.join(inputs, "ref.found")).read().split("\n")
    loose = [line for line in findings if line.split(" ")[0] in ("z", "full_case", "parallel_case")]
    if loose:
        print("prove: the reference has loose values:\n  " + "\n  ".join(loose))
        return 1
    free = [line for line in findings if line.split(" ")[0] in ("x", "undriven")]
    if free:
        print("prove: x in the reference, proved for every value:\n  " + "\n  ".join(free))

    netlist = open(args.netlist).read()
    open(os.path.join(inputs, "net.v"), "w").write(strip_ports(netlist, args.remove_port))

    # The synthesis stages name the black boxes without defining them, and a
    # stage that eqcheck cannot read takes the register ladder with it, so
    # each stage gets the boxes' port lists.
    boxes = open(os.path.join(inputs, "ref.v.boxes")).read() if args.blackbox else ""
    hints = []
    for index, hint in enumerate(args.hints):
        target = os.path.join(inputs, f"hints{index}")
        shutil.copytree(hint, target)
        hints.append(f"in/hints{index}")
        if boxes:
            for name in os.listdir(target):
                if name.endswith(".v"):
                    with open(os.path.join(target, name), "a") as stage:
                        stage.write("\n" + boxes)

    constants = {}
    for pair in args.hold:
        name, value = pair.split("=")
        constants[name] = value
    job = open(TEMPLATE).read()
    job = job.replace("@TOP@", args.top)
    job = job.replace("@LIBERTY@", yaml_list(args.liberty))
    job = job.replace("@CLOCKS@", yaml_list(args.clock))
    job = job.replace("@CONSTANTS@", "{" + ", ".join(f"{k}: {v}" for k, v in constants.items()) + "}")
    job = job.replace("@HINTS@", yaml_list(hints))
    job = job.replace("@THREADS@", args.threads)
    job = job.replace("@BUDGET@", args.budget)
    job = "\n".join(line for line in job.split("\n") if not line.startswith("#"))
    # With several clocks eqcheck needs control_rule off, so glitches on
    # clocks and crossings are left to the sign-off's own checks.
    if len(args.clock) > 1:
        job = job.rstrip("\n") + "\ncontrol_rule: off\n"
    open(os.path.join(work, "job.yaml"), "w").write(job)

    status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or golden refused", 5: "tool could not run"}.get(status, "unknown exit")
    print(f"prove: {args.top}: {verdict} (eqcheck exit {status})")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
