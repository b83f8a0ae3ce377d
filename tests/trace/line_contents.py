#!/usr/bin/env python3
# =============================================================================
# line_contents.py : what each written line of a case holds
# =============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "model"))

import generate
from rxdll_model import ACCEPTED, decode_segments


def describe(name, first, last):
    model, partner, _, _, _ = generate.build_case(name)
    carry = False
    index = {id(tlp): number for number, tlp in enumerate(model.delivered)}
    for cycle, action, line in model.writes:
        ctl, start, end, nullify, abort, dws = partner.stim[cycle]
        segments, carry = decode_segments(start, end, carry)
        members = [tlp for tlp in model.tlps if tlp.start_cycle <= cycle and
                   (tlp.end_cycle is None or tlp.end_cycle >= cycle)]
        if first <= cycle <= last:
            parts = []
            presentable = False
            for segment in segments:
                tlp = next((tlp for tlp in members if (tlp.start_cycle == cycle and tlp.first_dw == segment.first)
                            or (not segment.starts and tlp.start_cycle < cycle)), None)
                if tlp is None:
                    continue
                shown = [dw for dw in range(segment.first, segment.last + 1)
                         if not (segment.starts and dw == segment.first)
                         and not (segment.ends and dw == segment.last)]
                if tlp.verdict == ACCEPTED and shown:
                    presentable = True
                label = f"TLP {index[id(tlp)]}" if id(tlp) in index else f"seq {tlp.seq}"
                known = f"known {tlp.resolved}" if tlp.resolved is not None else "open"
                parts.append(f"{label} DW {segment.first}-{segment.last} {tlp.verdict or 'open'} {known}")
            mark = "" if presentable else "  nothing to present"
            print(f"beat {cycle:5} {action:8} line {line:4}: " + "; ".join(parts) + mark)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("first", type=int)
    parser.add_argument("last", type=int)
    arguments = parser.parse_args()
    describe(arguments.case, arguments.first, arguments.last)


if __name__ == "__main__":
    main()
