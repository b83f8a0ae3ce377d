#!/usr/bin/env python3
# ============================================================================
# compare_port_slack.py : port slack of a hand-off SDC against the original
# ============================================================================

import argparse
import sys


def fail(message):
    print(f"compare_port_slack: FAIL ({message})")
    sys.exit(1)


def read_slack(path):
    ends = {}
    try:
        with open(path) as source:
            lines = [line.split() for line in source if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for fields in lines:
        if len(fields) != 4 or fields[0] not in ("from", "to"):
            fail(f"{path} has an unparsed line: {' '.join(fields)}")
        values = []
        for field in fields[2:]:
            if field == "none":
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                fail(f"{path} has an unparsed slack {field} at {fields[1]}")
        ends[(fields[0], fields[1])] = values
    if not ends:
        fail(f"{path} lists no port path")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signed", required=True, help="slack with the original SDC and the helper")
    parser.add_argument("--handoff", required=True, help="slack with the hand-off SDC alone")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
    arguments = parser.parse_args()

    signed = read_slack(arguments.signed)
    handoff = read_slack(arguments.handoff)
    if signed.keys() != handoff.keys():
        kind, name = sorted(signed.keys() ^ handoff.keys())[0]
        where = arguments.signed if (kind, name) in signed else arguments.handoff
        fail(f"the paths {kind} the ports end at {name} only in {where}")

    worst = {"setup": [None, None], "hold": [None, None]}
    largest = (0.0, None, None, None, None)
    apart = 0
    for end in sorted(signed):
        for check, old, new in zip(("setup", "hold"), signed[end], handoff[end]):
            if (old is None) != (new is None):
                fail(f"{check} of the paths {end[0]} the ports at {end[1]}: {old} ps signed, {new} ps handed off")
            if old is None:
                continue
            gap = abs(old - new)
            if gap > largest[0]:
                largest = (gap, end, check, old, new)
            if gap > arguments.tolerance:
                apart += 1
            for index, value in enumerate((old, new)):
                if worst[check][index] is None or value < worst[check][index]:
                    worst[check][index] = value

    gap, end, check, old, new = largest
    if apart:
        fail(f"{apart} slacks more than {arguments.tolerance} ps apart, the largest {check} of the paths "
             f"{end[0]} the ports at {end[1]}: {old:.4f} ps signed, {new:.4f} ps handed off, {gap:.4f} ps apart")
    counts = {kind: sum(1 for key in signed if key[0] == kind) for kind in ("from", "to")}
    figures = ", ".join(f"worst {check} {pair[0]:.4f} ps signed and {pair[1]:.4f} ps handed off"
                        for check, pair in worst.items() if pair[0] is not None)
    where = f" at {check} of {end[1]}" if end else ""
    print(f"compare_port_slack: PASS ({counts['from']} endpoints of input paths and {counts['to']} outputs, "
          f"{figures}, largest gap {gap:.4f} ps{where})")


if __name__ == "__main__":
    main()
