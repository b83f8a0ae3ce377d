#!/usr/bin/env python3
# =============================================================================
# generate.py : writes the testbench stimulus and expected results
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

from link_partner import LinkPartner
from rxdll_model import (ACCEPTED, COUNTERS, DWS, LINES, OVERFLOW_HELD_TLP, PTR_MOD, RxdllModel,
                         decode_segments)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CYCLE_LIMIT = 3000
IDLE_AFTER = 300

# Second buffer fill of the buffer_full case, in stimulus cycles
FULL_AGAIN_FROM = 2200
FULL_AGAIN_TLPS = 60
FULL_AGAIN_UNTIL = 2800
FULL_AGAIN_REPLAY = 3350

# Credit account of the link partner: headers, data credits and the loop in
# cycles from a return at the port to the partner's use of it (128 cycles is
# 114 ns). The recommended advertisement needs 2.375 x 128 + 560 / 4 = 444
# lines, the most that the buffer can give.
HEADER_CREDITS = 128
DATA_CREDITS = 560
CREDIT_LOOP = 128

# The reader bound's delay where it times the credit returns: the bound then
# retires a line a cycle after the design does when the reader keeps up
ACCOUNT_READER_DELAY = 2

# Valid beats that keep nothing while the reader is stalled, and the
# committed lines before them: the port register and skid take three, so the
# fourth stays in the buffer and stops the reader
DISCARD_BEATS = 600
STALLED_LINES = 4


# -----------------------------------------------------------------------------
# Stream helpers
# -----------------------------------------------------------------------------

def random_stream(rng, count, size, faults=None, duplicates=0.0):
    faults = faults or {}
    for _ in range(count):
        draw = rng.random()
        if draw < duplicates:
            yield ("settle",)
            yield ("dup", rng.randint(1, 4), None)
            continue
        draw -= duplicates
        fault = None
        for name, chance in faults.items():
            if draw < chance:
                fault = name
                break
            draw -= chance
        yield ("tlp", size(rng), fault)


def mixed_size(rng):
    draw = rng.random()
    if draw < 0.5:
        return rng.randint(5, 64)
    if draw < 0.85:
        return rng.randint(65, 300)
    return rng.randint(301, 1031)


def random_ready(seed, high):
    rng = random.Random(seed)
    table = [rng.random() < high for _ in range(CYCLE_LIMIT + IDLE_AFTER)]
    return lambda cycle: table[cycle] if cycle < len(table) else True


def random_gaps(seed, chance):
    rng = random.Random(seed)
    table = [rng.random() < chance for _ in range(CYCLE_LIMIT + IDLE_AFTER)]
    return lambda cycle: table[cycle] if cycle < len(table) else False


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def credit_account(model, headers=HEADER_CREDITS, data=DATA_CREDITS, loop=CREDIT_LOOP):
    model.bound.delay = ACCOUNT_READER_DELAY
    model.header_margin = 0
    return headers, data, loop


def case_workload(model):
    script = [("tlp", 18, None)] * 2400
    account = credit_account(model)
    partner = LinkPartner(model, 1, script=script, account=account)
    return partner, {"figure": "beats_per_cycle", "account": account}


# Memory reads alone in their beats free a line each and no data credit. 4 KB
# writes then meet a stalled reader and wait for their data credits.
def credit_account_script():
    script = [("settle",), ("set", "gap", lambda cycle: False)]
    for group in range(8):
        framed = 5 + group % 2
        script += [("align", (3 * group) % (DWS - framed + 1))]
        for _ in range(64):
            script += [("tlp", framed, None), ("align", (3 * group) % (DWS - framed + 1))]
    script += [("align", 0), ("ready_low", 400)]
    script += [("tlp", 1030, None) for _ in range(8)]
    return script + [("tlp", 18, None) for _ in range(40)] + [("settle",)]


# A beat of TLPs that are all discarded, starting at DW 0 and ending with the
# beat: short failed, nullified, duplicate and out-of-sequence TLPs, and
# failed TLPs carried over two or three beats
def discard_group(rng):
    draw = rng.randrange(7)
    if draw == 0:
        items = [("bad", rng.randint(5, 16), 0, "lcrc")]
    elif draw == 1:
        items = [("tlp", rng.randint(5, 16), "nullify")]
    elif draw == 2:
        items = [("dup", rng.randint(1, 6), None)]
    elif draw == 3:
        items = [("bad", rng.randint(5, 16), 1, None)]
    elif draw == 4:
        items = [("bad", 5, 0, "lcrc"), ("tlp", 5, "nullify"), ("bad", 6, 2, None)]
    elif draw == 5:
        items = [("dup", 1, None), ("bad", rng.randint(5, 7), 0, "lcrc")]
    else:
        items = [("bad", rng.randint(17, 40), rng.randrange(2), "lcrc")]
    return items + [("align", 0)]


def stalled_discards_script(rng):
    script = [("settle",)] + [("tlp", 18, None) for _ in range(6)] + [("settle",)]

    # One committed line waits in the buffer through the discards
    script += [("align", 0), ("mark", "stalled"), ("ready_low", CYCLE_LIMIT)]
    script += [("tlp", 12, None), ("align", 0)] * STALLED_LINES

    # Each group would take a line of its own if it were stored
    script += [("mark", "discards")]
    for _ in range(DISCARD_BEATS):
        script += discard_group(rng)
    script += [("set", "ready", lambda cycle: True)]
    return script + [("tlp", rng.randint(18, 40), None) for _ in range(24)] + [("settle",)]


# Between the stalled line and the next accepted TLP every valid beat keeps
# nothing, the reader stays stalled, and there are enough such beats
def check_stalled_discards(model, partner):
    accepted = [tlp for tlp in model.tlps
                if tlp.verdict == ACCEPTED and tlp.start_cycle >= partner.marks["stalled"]]
    stalled = accepted[STALLED_LINES - 1]
    following = accepted[STALLED_LINES]
    first, last = stalled.end_cycle + 1, following.start_cycle - 1
    valid = [cycle for cycle in range(first, last + 1) if partner.stim[cycle][0] & 1]
    ready = [cycle for cycle in range(first, last + 1) if partner.stim[cycle][0] & 4]
    kept = [tlp for tlp in model.tlps if first <= tlp.start_cycle <= last and tlp.accepted]
    if len(valid) < DISCARD_BEATS or ready or kept:
        raise RuntimeError(f"stalled_discards: {len(valid)} valid beats, rd_ready high in "
                           f"{len(ready)} cycles, {len(kept)} TLPs kept while stalled")


def cut_off_script(rng):
    script = [("tlp", 18, None) for _ in range(6)] + [("settle",)]

    # A's tail and B's start share a line and B is cut off after that beat,
    # with the cut-off indication in the next beat and after a link outage
    for gap in (0, 12):
        script += [("align", 0), ("tlp", 20, None), ("cut", 40, 1, 5, gap), ("align", 0),
                   ("settle",)]
    script += [("align", 2), ("tlp", 9, None), ("cut", 24, 1, 9, 0), ("align", 0), ("settle",)]

    # Cut-offs at several DWs of a beat of their own, and with a duplicate,
    # TLPs out of sequence or the replay after them in the same beat
    for start, beats, position in ((0, 1, 0), (3, 1, 15), (7, 2, 7), (11, 3, 3), (15, 1, 11),
                                   (9, 2, 14), (1, 1, 1), (13, 2, 8)):
        framed = beats * DWS - start + rng.randint(1, 30)
        script += [("align", start), ("cut", framed, beats, position, 0), ("align", 0),
                   ("settle",)]
        if position < 11:
            script += [("align", start), ("cut", framed, beats, position, 0), ("dup", 1, None),
                       ("align", 0), ("settle",)]
            script += [("align", start), ("cut", framed, beats, position, 0), ("tlp", 5, None),
                       ("tlp", 18, None), ("settle",)]
            script += [("tlp", 20, None), ("align", start), ("cut", framed, beats, position, 0),
                       ("replay",), ("tlp", 18, None), ("settle",)]

    # Short cut-offs that start and end in one beat: as the fourth end of a
    # beat after ends at DW 1, 6 and 12, at the start of a beat, and ahead of
    # a TLP that starts in the same beat
    for extra in (0, 1):
        script += [("align", 12), ("tlp", 6, None), ("tlp", 5, None), ("tlp", 6, None),
                   ("cut_short", 20, 1, extra), ("align", 0), ("settle",)]
    script += [("align", 12), ("tlp", 7, None), ("tlp", 5, None), ("tlp", 5, None),
               ("cut_short", 24, 2, 0), ("align", 0), ("settle",)]
    script += [("align", 0), ("cut_short", 30, 1, 0), ("tlp", 5, None), ("tlp", 5, None),
               ("tlp", 6, None), ("align", 0), ("settle",)]
    for start, sent, extra in ((3, 1, 0), (2, 1, 1), (4, 2, 0), (0, 3, 0)):
        script += [("align", start), ("cut_short", 40, sent, extra), ("tlp", 8, None),
                   ("align", 0), ("settle",)]

    # Cut-offs after a link outage and while NAK_SCHEDULED is set
    script += [("align", 4), ("cut", 100, 3, 10, 30), ("tlp", 18, None), ("settle",)]
    script += [("tlp", 24, "lcrc"), ("cut", 30, 2, 6, 0), ("tlp", 18, None), ("settle",)]
    script += [("tlp", 20, "drop"), ("tlp", 18, None), ("cut", 50, 2, 2, 4), ("align", 0),
               ("settle",)]
    return script + [("tlp", 18, None) for _ in range(6)] + [("settle",)]


def case_lcrc_errors(model):
    rng = random.Random(2)
    script = []

    # A bad LCRC at every start and every end position
    for start in range(DWS):
        end = (3 * start + 7) % DWS
        size = DWS * (1 + start % 3) + (end - start) % DWS + 1
        script += [("tlp", rng.randint(18, 40), None) for _ in range(2)]
        script += [("align", start), ("tlp", size, "lcrc")]
        script += [("tlp", rng.randint(18, 40), None) for _ in range(3)]
        script += [("settle",)]

    # Kept tail and a whole bad TLP in one beat
    script += [("align", 0), ("tlp", 20, None), ("tlp", 6, "lcrc"), ("align", 0), ("settle",)]

    # Two failures in one beat, the first carried in
    script += [("align", 0), ("tlp", 20, "lcrc"), ("tlp", 6, "lcrc"), ("align", 0), ("settle",)]

    # Three TLPs ending in one beat, the last two checked by checkers 1 and 2
    for second, third in (("lcrc", "lcrc"), (None, "lcrc"), ("lcrc", None), ("drop", "lcrc")):
        script += [("align", 0), ("tlp", 18, None), ("tlp", 5, second), ("tlp", 6, third),
                   ("align", 0), ("settle",)]

    # Failed carried TLP whose first line holds a kept tail
    script += [("align", 0), ("tlp", 22, None), ("tlp", 40, "lcrc"), ("tlp", 24, None),
               ("settle",)]

    # Failed carried TLP alone in its first line
    script += [("align", 0), ("idle", 16), ("tlp", 40, "lcrc"), ("align", 0), ("settle",)]

    # Failed carried TLP and a TLP opening after it in the same beat
    script += [("align", 0), ("tlp", 24, "nullify"), ("tlp", 30, None), ("tlp", 20, None),
               ("settle",)]
    script += [("align", 0), ("idle", 16), ("tlp", 37, "nullify"), ("tlp", 18, None),
               ("settle",)]
    script += [("align", 3), ("tlp", 29, None), ("tlp", 20, "lcrc"), ("tlp", 21, None),
               ("tlp", 18, None), ("settle",)]

    # Kept tail at DW k and a whole bad TLP after it, the kept TLP opened one
    # or two beats earlier
    for tail, bad in ((0, 9), (1, 14), (3, 5), (6, 7), (10, 5)):
        for span in (1, 2):
            script += [("align", 0), ("tlp", DWS * span + tail + 1, None), ("tlp", bad, "lcrc"),
                       ("align", 0), ("settle",)]

    # Short bad TLP from DW 3 to DW 1 of the next beat, a TLP opening in the
    # rewinding beat, and the reader stalled around the rewind
    for stall, opening in ((6, 2), (10, 9), (16, 2), (24, 14)):
        script += [("align", 0), ("ready_low", stall), ("tlp", 19, None), ("tlp", 15, "lcrc"),
                   ("tlp", 24, None), ("tlp", 18, None), ("settle",)]
        script += [("align", 3), ("ready_low", stall), ("tlp", 15, "lcrc"), ("idle", opening - 2),
                   ("tlp", 40, None), ("tlp", 18, None), ("settle",)]

    # A stalled reader and a long run of beats that keep nothing
    script += stalled_discards_script(random.Random(13))
    options = {"no_hold": True, "check": check_stalled_discards, "cycle_limit": 4000}
    return LinkPartner(model, 2, script=script), options


def case_sequence(model):
    rng = random.Random(3)
    script = [("tlp", 18, None) for _ in range(8)] + [("settle",)]

    # Sequence gaps, with further bad TLPs while NAK_SCHEDULED is set
    script += [("tlp", 20, "drop"), ("tlp", 24, None), ("tlp", 30, "lcrc"), ("tlp", 18, None),
               ("settle",)]
    script += [("tlp", 18, None), ("tlp", 22, "drop"), ("tlp", 22, "drop"), ("tlp", 40, None),
               ("settle",)]

    # Duplicates at several positions
    for position in (0, 5, 11, 15):
        script += [("align", position), ("dup", 1 + position % 3, None), ("tlp", 19, None),
                   ("settle",)]

    # Nullified TLPs at several positions, followed by the real one
    for position in (0, 3, 9, 14):
        size = rng.randint(18, 60)
        script += [("align", position), ("tlp", size, "nullify"), ("tlp", size, None),
                   ("settle",)]

    # Nullified TLP while NAK_SCHEDULED is set
    script += [("tlp", 20, "drop"), ("tlp", 20, None), ("tlp", 26, "nullify"),
               ("tlp", 18, None), ("settle",)]

    # Bad duplicate then an accepted TLP in one beat
    script += [("tlp", 5, None), ("align", 0), ("idle", 16), ("settle",),
               ("align", 0), ("dup", 1, "lcrc"), ("tlp", 8, None), ("align", 0), ("settle",)]

    # Duplicate and bad TLP in one beat: the NAK wins
    script += [("tlp", 5, None), ("align", 0), ("idle", 16), ("settle",),
               ("align", 0), ("dup", 1, None), ("tlp", 8, "lcrc"), ("align", 0), ("settle",)]

    # Accepted TLP and duplicate in one beat
    script += [("tlp", 6, None), ("align", 0), ("idle", 16), ("settle",),
               ("align", 0), ("tlp", 7, None), ("dup", 2, None), ("align", 0), ("settle",)]
    script += [("tlp", 18, None) for _ in range(6)] + [("settle",)]

    # TLPs cut off by the PCS
    script += cut_off_script(random.Random(14))
    return LinkPartner(model, 3, script=script), {"cycle_limit": 4000}


def case_checker_overflow(model):
    rng = random.Random(4)
    script = []
    for _ in range(220):
        size = rng.randint(5, 9) if rng.random() < 0.8 else rng.randint(17, 40)
        script.append(("tlp", size, None))

    # Short TLPs back to back from every DW, after an idle lead and after a
    # carried TLP, so that every DW is a first, second and third STP and a
    # fourth TLP ends beyond the last checker
    for start in range(DWS):
        script += [("align", start), ("tlp", 5, None), ("tlp", 5, None), ("tlp", 6, None),
                   ("align", 0), ("settle",)]
        script += [("align", start), ("tlp", 9, None), ("tlp", 5, None), ("tlp", 5, None),
                   ("tlp", 5, None), ("align", 0), ("settle",)]
    return LinkPartner(model, 4, script=script), {}


def case_backpressure(model):
    rng = random.Random(5)
    low = set()
    window = 0
    for length in (1, 2, 3):
        for _ in range(18):
            start = 100 + 25 * window
            low.update(range(start, start + length))
            window += 1
    last = 100 + 25 * window
    tail = random_ready(55, 0.7)
    ready = lambda cycle: cycle not in low if cycle < last else tail(cycle)
    gap = lambda cycle: cycle % 8 == 7
    script = [("tlp", rng.choice((18, 18, 18, 24, 33)), None) for _ in range(1500)]

    # The credit account's own traffic after the stalls
    script += credit_account_script()
    account = credit_account(model)
    partner = LinkPartner(model, 5, script=script, ready=ready, gap=gap, account=account)
    return partner, {"account": account, "cycle_limit": 8000, "no_hold": True}


def case_backlog(model):
    ready = random_ready(66, 0.95)
    gap = lambda cycle: cycle % 8 == 7
    script = [("tlp", 1026, None)] + [("tlp", 18, None) for _ in range(300)] + [("settle",)]
    script += [("set", "gap", lambda cycle: False), ("set", "ready", lambda cycle: True)]
    for size in range(18, 140):
        script += [("tlp", size, None), ("tlp", size, None)]

    # A long TLP opening at every DW after a kept tail in its first line. Each
    # length sets one of the STP length bits 7 to 10 and ends far enough out
    # that the tail's line must go out before the long TLP commits. A PCS gap
    # after it lets the reader drain, so the next tail is not behind.
    for position in range(1, DWS):
        for length in (200, 328, 584, 1031):
            script += [("align", (position - 2) % DWS), ("tlp", 18, None), ("tlp", length, None),
                       ("pause", length // DWS + 8)]

    # The same again with valid beats of idle DWs in place of the gaps. They
    # take no line, so the reader still drains and the next tail keeps the bound.
    for position in range(1, DWS):
        for length in (200, 328, 584, 1031):
            script += [("align", (position - 2) % DWS), ("tlp", 18, None), ("tlp", length, None),
                       ("idle", DWS * (length // DWS + 8))]
    script += [("settle",)]
    partner = LinkPartner(model, 6, script=script, ready=ready, gap=gap, credits=(400, 48))
    return partner, {"cycle_limit": 14000}


# The throughput segment's 32-byte TLPs arrive 1.6 a cycle, so the 128
# header credits cover a loop of about 80 cycles with the returns' own delay.
# A loop of 32 cycles leaves the link partner never waiting for a credit.
SEGMENT_TLPS = 2000
SEGMENT_LOOP = 32
SEGMENT_PAUSE = 60


def case_presentation(model):
    script = [("tlp", 10, None) for _ in range(80)] + [("settle",)]
    for position in (0, 7):
        script += [("align", position), ("tlp", 18, None), ("tlp", 1026, None),
                   ("tlp", 18, None), ("settle",)]

    # Back-to-back 32-byte TLPs for the throughput figure. The reader bound
    # still holds the long TLPs' lines when the traffic settles, and a pause
    # lets it drain, or its returns would stall the link partner.
    script += [("pause", SEGMENT_PAUSE), ("align", 0), ("mark", "segment")]
    script += [("tlp", 10, None) for _ in range(SEGMENT_TLPS)] + [("settle",)]
    account = credit_account(model, loop=SEGMENT_LOOP)
    partner = LinkPartner(model, 7, script=script, account=account)
    options = {"figure": ("presentations_per_line", "beats_per_cycle_32"), "account": account,
               "segment": SEGMENT_TLPS, "check": check_segment}
    return partner, options


# The segment is the last TLPs delivered, all 32 bytes, and the link partner
# never waited for a credit
def check_segment(model, partner):
    segment = model.delivered[-SEGMENT_TLPS:]
    if partner.account_stalls:
        raise RuntimeError(f"presentation: the link partner waited for credits in "
                           f"{len(partner.account_stalls)} cycles, first {partner.account_stalls[0]}")
    if any(len(tlp.dws) != 10 or tlp.start_cycle < partner.marks["segment"] for tlp in segment):
        raise RuntimeError("presentation: the segment holds other TLPs")


def case_buffer_full(model):
    stall_end = 1000

    # 4 KB TLPs fill the lines long before the 128 commit queue entries
    script = [("tlp", 1026, None) for _ in range(10)]
    script += [("wait_until", 1700), ("replay_from", 6)]
    script += [("tlp", 18, None) for _ in range(40)] + [("tlp", 1026, None) for _ in range(2)]

    # Second fill, then TLPs that open at DW 15 and end at DW 1 two beats
    # later, so that some open and fail in held beats
    script += [("wait_until", FULL_AGAIN_FROM)]
    script += [("tlp", 1026, None) for _ in range(7)]
    for _ in range(FULL_AGAIN_TLPS):
        script += [("align", DWS - 1), ("tlp", 19, None)]
    script += [("wait_until", FULL_AGAIN_REPLAY), ("replay_from", 59)]

    def ready(cycle):
        if FULL_AGAIN_FROM <= cycle < FULL_AGAIN_UNTIL:
            return False
        return cycle >= stall_end

    partner = LinkPartner(model, 8, script=script, ready=ready, listen=False)
    return partner, {"cycle_limit": 3800}


# -----------------------------------------------------------------------------
# Held beat that holds no TLP
# -----------------------------------------------------------------------------

# With rd_ready low from the start the port register, the skid and the line
# in flight take the first three lines, so the beat after 514 written lines
# is checked with 511 lines in use and held. The TLPs fill exactly those
# lines, and only the valid beats of idle DWs after them are held.
HELD_IDLE_PORT_LINES = 3
HELD_IDLE_FILL = LINES - 1 + HELD_IDLE_PORT_LINES
HELD_IDLE_BEATS = 4
HELD_IDLE_RELEASE = 800


def held_idle_partner(model):
    script = [("align", 0)]
    script += [("tlp", DWS * 64, None) for _ in range(HELD_IDLE_FILL // 64)]
    script += [("tlp", DWS * (HELD_IDLE_FILL % 64), None)]
    script += [("idle", DWS) for _ in range(HELD_IDLE_BEATS)]
    script += [("wait_until", HELD_IDLE_RELEASE + 600)] + [("tlp", 18, None) for _ in range(8)]
    script += [("settle",)]
    return LinkPartner(model, 15, script=script, ready=lambda cycle: cycle >= HELD_IDLE_RELEASE)


# Beats that the design holds: (wp - rel) at a beat's hold decision counts the
# lines written by beats two or more cycles before it
def held_beats(model, partner):
    held = set()
    for cycle, stim in enumerate(partner.stim):
        if not stim[0] & 1 or cycle >= HELD_IDLE_RELEASE:
            continue
        written = sum(1 for when, action, _ in model.writes
                      if when <= cycle - 2 and action in ("advance", "rewind"))
        if written - HELD_IDLE_PORT_LINES >= LINES - 1:
            held.add(cycle)
    return held


def case_held_idle(model):
    probe = RxdllModel(checkers=model.checkers, buffer_lines=PTR_MOD)
    probe_partner = held_idle_partner(probe)
    probe_partner.run(CYCLE_LIMIT)
    model.held_cycles = held_beats(probe, probe_partner)
    model.overflow_rule = OVERFLOW_HELD_TLP
    model.buffer_lines = PTR_MOD
    model.buffer = [[0] * DWS for _ in range(PTR_MOD)]
    about = (f"Valid beats of idle DWs held in cycles {min(model.held_cycles)} to {max(model.held_cycles)} "
             "with the buffer full: OVERFLOW stays clear, as the specification requires")
    return held_idle_partner(model), {"check": check_held_idle, "held_known": True, "about": about}


# Some beat is held, and none that holds a DW of a TLP
def check_held_idle(model, partner):
    if not model.held_cycles:
        raise RuntimeError("held_idle: no beat is held")
    if model.held_cycles != held_beats(model, partner):
        raise RuntimeError("held_idle: the held beats moved between the two passes")
    for tlp in model.tlps:
        if tlp.held or any(tlp.start_cycle <= cycle <= tlp.end_cycle for cycle in model.held_cycles):
            raise RuntimeError(f"held_idle: TLP {tlp.seq} has a DW in a held beat")


def case_core_reset(model):
    # Each reset follows 300 cycles of traffic and lasts 120 cycles, so that the
    # bench can make ring writes before it and a refused access during it.
    script = [("tlp", 18, None) for _ in range(260)]

    # NAK in the last cycle before the reset edge, a long TLP in flight
    script += [("reset_after_next", 2, 120), ("tlp", 640, "lcrc"), ("tlp", 1026, None)]
    script += [("tlp", 18, None) for _ in range(60)] + [("settle",)]

    # NAK due in the reset edge's own cycle, so never seen
    script += [("tlp", 18, None) for _ in range(280)]
    script += [("reset_after_next", 1, 120), ("tlp", 600, "lcrc"), ("tlp", 300, None)]
    script += [("tlp", 18, None) for _ in range(60)] + [("settle",)]
    partner = LinkPartner(model, 9, script=script, traffic_start=11)
    return partner, {}


def case_ring_reset(model):
    rng = random.Random(10)
    faults = {"lcrc": 0.02, "drop": 0.01, "nullify": 0.01}
    script = list(random_stream(rng, 850, lambda r: r.randint(18, 64), faults))
    partner = LinkPartner(model, 10, script=script, ring_resets=((500, 560), (1500, 1561)))
    return partner, {}


def case_registers(model):
    rng = random.Random(11)
    faults = {"lcrc": 0.04, "drop": 0.02, "nullify": 0.03}
    script = list(random_stream(rng, 500, lambda r: r.randint(18, 80), faults, 0.03))
    script += [("tlp", rng.randint(5, 9), None) for _ in range(40)]
    return LinkPartner(model, 11, script=script), {}


def case_gaps_random(model):
    rng = random.Random(12)
    faults = {"lcrc": 0.05, "drop": 0.02, "nullify": 0.03}
    script = [("tlp", 5, None), ("tlp", 1031, None)]
    script += list(random_stream(rng, 150, mixed_size, faults, 0.03))

    # Short TLPs that end inside the beat, with random idle DWs after them,
    # so that an idle DW taken into a TLP corrupts its LCRC
    for start in range(DWS - 5):
        for length in sorted({5, DWS - 1 - start}):
            script += [("align", start), ("tlp", length, None), ("align", 0)]
    partner = LinkPartner(model, 12, script=script, ready=random_ready(121, 0.8),
                          gap=random_gaps(122, 0.15), credits=(300, 40), garbage=True)
    return partner, {}


# -----------------------------------------------------------------------------
# Random streams of discarded TLPs
# -----------------------------------------------------------------------------

# Random streams with failed, nullified and duplicate TLPs and bursts of
# carried failures, rd_ready high throughout
DISCARD_FAULTS = {"lcrc": 0.06, "drop": 0.02, "nullify": 0.06}


def discard_stream(rng, count):
    script = [("tlp", 18, None) for _ in range(4)]
    for _ in range(count):
        if rng.random() < 0.05:
            burst = rng.randint(2, 3)
            script += [("bad", rng.randint(17, 40), rng.randrange(2), "lcrc") for _ in range(burst)]
        else:
            script += list(random_stream(rng, 1, mixed_size, DISCARD_FAULTS, 0.04))
    return script + [("settle",)]


def discard_stream_case(seed, count, about=None):
    def case(model):
        script = discard_stream(random.Random(seed), count)
        return LinkPartner(model, seed, script=script), {"about": about} if about else {}
    return case


# Seeds found by running such streams on the bench. Each case holds the
# following, with rd_ready high.
LATENCY_LCRC_LINE = ("TLP 24 first line 8 cycles after its last beat: the line ahead of it holds only "
                     "TLP 23's LCRC DW and a duplicate's start")
LATENCY_REWIND_FETCH = ("TLPs 16 to 18 first lines 8 cycles after their last beats: a rewind's write "
                        "takes the head's read, then a line holds only a failed TLP's end and TLP 16's token")
STALE_REWIND_TARGET = ("TLPs 22 and 23 delivered with DW 0 of the line written before: a failed TLP rewinds to "
                       "line 152, reopens there and fails again in a beat that keeps nothing")
LATENCY_TWO_EMPTY_LINES = ("TLP 24 first line 9 cycles after its last beat: two lines ahead of it hold only "
                           "TLP 23's LCRC DW, a failed TLP's start and end and TLP 24's token")
LATENCY_FETCH_PACE = ("TLP 11 first line 8 cycles after its last beat: once the line ahead of it, which holds "
                      "nothing to present, retires, its own read meets a write to the same SRAM")


# -----------------------------------------------------------------------------
# Rewind with staged lines
# -----------------------------------------------------------------------------

# One rewind: W is accepted, then B repeats it from DW 0 of a line with a bad
# LCRC, so that B's lines fill the staging window before its last beat. That
# beat is written back at B's first line and also starts C, which commits in
# c_beats beats, after a kept TLP K of kept DWs when kept is non-zero. With
# lead lines of X between W and B, and rd_ready low from X's first beat for
# lead + b_beats + stall cycles, older lines hold the head of the window.
def rewind_group(b_beats, c_beats, b_end=5, kept=0, lead=0, stall=None):
    b_length = DWS * (b_beats - 1) + b_end + 1
    c_start = b_end + 1 + kept
    if c_beats == 1:
        c_length = DWS - c_start
    else:
        c_length = DWS - c_start + DWS * (c_beats - 2) + 10
    script = [("align", 0), ("tlp", b_length, None), ("settle",), ("align", 0)]
    if stall is not None:
        script.append(("ready_low", lead + b_beats + stall))
    if lead:
        script += [("tlp", DWS * (lead - 1) + 8, None), ("align", 0)]
    script.append(("dup", 1, "lcrc"))
    if kept:
        script.append(("tlp", kept, None))
    script += [("tlp", c_length, None), ("align", 0), ("settle",)]
    return script


# Every DW of a kept TLP written over a stale line must differ from the DW it
# replaces, or the data compare could not tell a stale line from a new one.
def check_rewritten_lines(model, partner):
    content = {}
    stale = set()
    pointer = 0
    carry = False
    for cycle, action, line in model.writes:
        ctl, start, end, nullify, abort, dws = partner.stim[cycle]
        segments, carry_next = decode_segments(start, end, carry)
        carry = carry_next
        if action == "rewind":
            stale.update((line + k) % PTR_MOD for k in range((pointer - line) % PTR_MOD))
        elif action in ("back", "hold", "skip"):
            # No write: the recorded line is the pointer after the beat, back
            # at the failed TLP's target when it failed in the beat
            stale.update((line + k) % PTR_MOD for k in range((pointer - line) % PTR_MOD))
            pointer = line
        if action in ("advance", "rewind"):
            if line in stale:
                for segment in segments:
                    for dw in range(segment.first, segment.last + 1):
                        if dws[dw] == content[line % LINES][dw]:
                            raise RuntimeError(f"line {line} DW {dw} rewritten with its stale value")
                stale.discard(line)
            content[line % LINES] = dws
            pointer = (line + 1) % PTR_MOD
    if not any(action == "rewind" for _, action, _ in model.writes):
        raise RuntimeError("no rewind in the case")


def case_rewind_staging(model):
    # B from DW 0 of line 10 for six beats, its last beat written back at
    # line 10 and starting C, which ends in line 12
    script = [("tlp", 60, None)] + rewind_group(6, 3)

    # The same with the reader stalled until before the rewind, just after it,
    # after C's commit and long after
    for stall in (1, 5, 12, 30):
        script += rewind_group(6, 3, stall=stall)

    # B of 4 to 8 beats, C of 1 to 4 beats, with and without a kept TLP
    # ending in the failing beat, the reader keeping up
    ends = (5, 0, 9, 3, 7)
    for b_beats in range(4, 9):
        for c_beats in range(1, 5):
            end = ends[(b_beats + c_beats) % len(ends)]
            script += rewind_group(b_beats, c_beats, b_end=end)
            script += rewind_group(b_beats, c_beats, b_end=min(end, 4), kept=5)

    # Reader stalled, so that older lines keep the head at 0 to 4 lines
    # before B's first line
    for lead in range(1, 8):
        script += rewind_group(6, 3, lead=lead, stall=12)
        script += rewind_group(5, 2, b_end=2, kept=6, lead=lead, stall=4)
    for b_beats in (4, 6, 8):
        for c_beats in (1, 2, 4):
            script += rewind_group(b_beats, c_beats, b_end=3, stall=8)
    return LinkPartner(model, 13, script=script), {"cycle_limit": 12000, "check": check_rewritten_lines}


# -----------------------------------------------------------------------------
# Short core resets
# -----------------------------------------------------------------------------

# The bench's clocks, used to place each pulse against the ring_clk edges.
# Stimulus cycle n starts at the core_clk edge (n + 8.5) periods after time 0
# and its inputs change 50 ps later. ring_clk rises at 3.141 ns + k 10 ns.
# The bench's 1 ps precision rounds the core half period to 444 ps.
BENCH_CORE_PERIOD = 0.888
BENCH_LEAD = 8.5
BENCH_DRIVE_DELAY = 0.05
BENCH_RING_PERIOD = 10.0
BENCH_RING_PHASE = 3.141
EDGE_MARGIN = 0.1
PULSE_ROUND = 1000
PULSE_TRAFFIC = 400

# Width in core cycles, CONTROL writes before the pulse, access in flight
# (none, read or write) and the ring edges between its acceptance and the
# pin's fall, and where the pulse lies against the ring_clk edges:
#   missed  no ring edge while the pin or the core reset is low
#   seen    a ring edge samples the core reset
#   inside  the request rises one or two core cycles after the pin falls,
#           so the core half takes it in the first cycle of the reset
#   after   the core half takes the request in the first cycle after it
#   before  the core half takes the request in the cycle in which the pin
#           falls, before the reset acts
PULSE_PLANS = [
    (width, writes, access, lead, place)
    for width in (1, 2, 4, 5)
    for writes, access, lead, place in ((1, "n", 0, "missed"), (2, "n", 0, "seen"),
                                        (1, "w", 1, "inside"), (2, "r", 1, "inside"),
                                        (3, "w", 2, "before"), (2, "r", 2, "before"),
                                        (1, "w", 1, "after"), (2, "r", 1, "after"))
] + [(17, 1, "n", 0, "seen"), (17, 2, "n", 0, "seen"), (17, 1, "w", 1, "inside"),
     (17, 2, "r", 2, "before")]


def core_edge(cycle):
    return (cycle + BENCH_LEAD) * BENCH_CORE_PERIOD


def ring_edge_after(time):
    count = (time - BENCH_RING_PHASE) // BENCH_RING_PERIOD + 1
    return BENCH_RING_PHASE + count * BENCH_RING_PERIOD


def ring_edge_within(first, last):
    return ring_edge_after(first) <= last


def pulse_fits(low, width, place):
    fall = core_edge(low) + BENCH_DRIVE_DELAY
    margin = EDGE_MARGIN
    if place == "missed":
        return not ring_edge_within(fall - margin, core_edge(low + 3 + width) + margin)
    if place == "seen":
        return ring_edge_within(core_edge(low + 3) + margin, core_edge(low + 3 + width) - margin)
    if place == "before":
        request = ring_edge_after(fall) - BENCH_RING_PERIOD
        return core_edge(low - 2) + margin <= request <= core_edge(low - 1) - margin
    take = low + 1 if place == "inside" else low + width + 1
    request = ring_edge_after(fall)
    return core_edge(take) + margin <= request <= core_edge(take + 1) - margin


def case_reset_pulses(model):
    rng = random.Random(14)
    script = []
    pulses = []
    options = {"cycle_limit": 40000, "ring_plan": []}
    release = 8
    for width, writes, access, lead, place in PULSE_PLANS:
        script += [("wait_until", release + PULSE_TRAFFIC)]
        script += [("tlp", rng.randint(18, 40), None) for _ in range(6)] + [("settle",)]
        low = release + PULSE_ROUND
        while not pulse_fits(low, width, place):
            low += 1
        pulses.append((low, low + width))
        options["ring_plan"].append(f"{writes}{access}{lead}")
        release = low + width
    script += [("wait_until", release + PULSE_TRAFFIC)]
    script += [("tlp", rng.randint(18, 40), None) for _ in range(6)] + [("settle",)]
    partner = LinkPartner(model, 14, script=script)
    partner.core_resets = pulses
    return partner, options


# -----------------------------------------------------------------------------
# Directed cases of single beats
# -----------------------------------------------------------------------------

# A rewind that writes nothing: D is nullified at DW 2 of a beat that keeps
# nothing, so the rewind goes back to D's first line and writes nothing. The
# line written there next holds E and F, and must be presented as written.
def case_rewind_writes_nothing(model):
    script = [("tlp", 74, None), ("tlp", 6, None), ("tlp", 7, None), ("idle", 21),
              ("tlp", 7, "nullify"), ("idle", 13), ("pause", 3), ("idle", 2),
              ("tlp", 5, None), ("tlp", 7, None), ("tlp", 5, None), ("settle",)]
    partner = LinkPartner(model, 15, script=script)
    return partner, {"about": "E and F written to the line of a rewind that wrote nothing"}


# One valid beat after idle cycles, with NAK_SCHEDULED clear, holding TLPs
# of two DWs (a token and its end DW) beyond the last checker
def short_ends_case(beat, about):
    def build(model):
        script = [("tlp", 18, None), ("tlp", 18, None), ("settle",), ("pause", 8), ("align", 0)]
        script += beat + [("align", 0), ("settle",), ("tlp", 18, None), ("settle",)]
        return LinkPartner(model, 16, script=script), {"about": about}
    return build


SHORT_ENDS_CUT = short_ends_case(
    [("tlp", 5, None), ("tlp", 5, None)] + [("cut_short", 20, 1, 0)] * 3,
    "two reads, then three cut-off TLPs of two DWs, two of them beyond the last checker")
SHORT_ENDS_EIGHT = short_ends_case(
    [("cut_short", 20, 1, 0)] * 8,
    "eight cut-off TLPs of two DWs in one beat")
SHORT_ENDS_NULLIFIED = short_ends_case(
    [("align", 2), ("tlp", 15, None), ("tlp", 5, None), ("tlp", 5, None),
     ("nullify_short", 20, 1, True), ("nullify_short", 20, 1, True)],
    "a carried TLP and two reads, then two TLPs of two DWs ended with pcs_nullify and pcs_abort")
SHORT_ENDS_MIXED = short_ends_case(
    [("align", 2), ("tlp", 15, None), ("tlp", 5, None), ("tlp", 5, None),
     ("nullify_short", 20, 1, True), ("cut_short", 20, 1, 0)],
    "as short_ends_nullified, with the last TLP ended by pcs_abort alone")


CASE_BUILDERS = {
    "workload": case_workload,
    "lcrc_errors": case_lcrc_errors,
    "sequence": case_sequence,
    "checker_overflow": case_checker_overflow,
    "backpressure": case_backpressure,
    "backlog": case_backlog,
    "presentation": case_presentation,
    "buffer_full": case_buffer_full,
    "core_reset": case_core_reset,
    "ring_reset": case_ring_reset,
    "registers": case_registers,
    "gaps_random": case_gaps_random,
    "rewind_staging": case_rewind_staging,
    "reset_pulses": case_reset_pulses,
    "latency_lcrc_line": discard_stream_case(185, 30, LATENCY_LCRC_LINE),
    "latency_rewind_fetch": discard_stream_case(10592, 40, LATENCY_REWIND_FETCH),
    "latency_two_empty_lines": discard_stream_case(2795, 30, LATENCY_TWO_EMPTY_LINES),
    "latency_fetch_pace": discard_stream_case(202, 30, LATENCY_FETCH_PACE),
    "stale_rewind_target": discard_stream_case(1936, 30, STALE_REWIND_TARGET),
    "held_idle": case_held_idle,
    "rewind_writes_nothing": case_rewind_writes_nothing,
    "short_ends_cut": SHORT_ENDS_CUT,
    "short_ends_eight": SHORT_ENDS_EIGHT,
    "short_ends_nullified": SHORT_ENDS_NULLIFIED,
    "short_ends_mixed": SHORT_ENDS_MIXED,
}


# -----------------------------------------------------------------------------
# Run one case
# -----------------------------------------------------------------------------

def build_case(name, checkers=None):
    model = RxdllModel(checkers=checkers)
    partner, options = CASE_BUILDERS[name](model)
    cycles = partner.run(options.get("cycle_limit", CYCLE_LIMIT))
    model.finish(IDLE_AFTER)
    problems = model.check_complete()
    if "check" in options:
        options["check"](model, partner)
    # A case that knows its held beats keeps exact timing
    mode = "hold" if model.hold_risk and not options.get("held_known") else "exact"
    if mode == "exact" and problems:
        raise RuntimeError(f"{name}: " + "; ".join(problems))

    # A case made to show that no hold occurs is refused when one may occur
    if options.get("no_hold") and mode == "hold":
        raise RuntimeError(f"{name}: the reader bound reaches {model.bound.max_lines} lines "
                           f"and {model.bound.max_headers} headers, so a hold may occur")
    if "check" in options:
        options["check"](model, partner)
    return model, partner, options, cycles, mode


def stim_text(partner, command, about=None):
    lines = [f"# Generated by model/generate.py ({command}), do not edit"]
    if about:
        lines.append(f"# {about}")
    for ctl, start, end, nullify, abort, dws in partner.stim:
        data = 0
        for position, dw in enumerate(dws):
            data |= dw << (32 * position)
        lines.append(f"{ctl:x} {start:04x} {end:04x} {nullify:04x} {abort:04x} {data:0128x}")
    return "\n".join(lines) + "\n"


def expect_text(model, options, cycles, mode, command):
    counts = model.registers()
    lines = [f"# Generated by model/generate.py ({command}), do not edit"]
    if "about" in options:
        lines.append(f"# {options['about']}")
    lines.append(f"# {cycles} stimulus cycles, CHECKERS {model.checkers}, reader bound "
                 f"{model.bound.max_lines} lines and {model.bound.max_headers} headers")
    if mode == "hold":
        lines.append("# Lines in use can reach the hold limit, so the outcome depends on the reader")
    else:
        lines.append(f"# {len(model.delivered)} TLPs delivered, "
                     f"{len(model.requests)} ACK/NAK requests")
    lines.append(f"X mode {mode}")
    figures = options.get("figure", ())
    for figure in (figures,) if isinstance(figures, str) else figures:
        lines.append(f"X figure {figure}")
    if "segment" in options:
        first = len(model.delivered) - options["segment"]
        lines += [f"X segment_first {first:x}", f"X segment_last {len(model.delivered) - 1:x}"]
    for plan in options.get("ring_plan", ()):
        lines.append(f"X ring_plan {plan}")
    if "account" in options:
        headers, data, loop = options["account"]
        lines += [f"X header_credits {headers:x}", f"X data_credits {data:x}",
                  f"X credit_loop {loop:x}"]
    if mode == "hold":
        return "\n".join(lines) + "\n"

    for index, tlp in enumerate(model.delivered):
        body = tlp.dws[1:-1]
        words = " ".join(f"{dw:08x}" for dw in body)
        lines.append(f"T {index:x} {tlp.seq:x} {tlp.end_cycle:x} {len(body):x} {words}")
    for cycle, nak, seq in model.requests:
        lines.append(f"A {cycle:x} {nak:x} {seq:x}")
    for cycle, action, line in model.writes:
        if action in ("advance", "rewind"):
            lines.append(f"W {cycle:x} {line:x}")
    for register in COUNTERS + ("NEXT_RCV_SEQ", "STATUS"):
        lines.append(f"R {register} {counts[register]:x}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASE_BUILDERS))
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--checkers", type=int)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    status = 0
    for name in arguments.cases:
        if name not in CASE_BUILDERS:
            print(f"unknown case {name}", file=sys.stderr)
            status = 1
            continue
        command = f"python3 model/generate.py {name}"
        if arguments.checkers is not None:
            command += f" --checkers {arguments.checkers}"
        model, partner, options, cycles, mode = build_case(name, arguments.checkers)
        stim = stim_text(partner, command, options.get("about"))
        expect = expect_text(model, options, cycles, mode, command)
        (arguments.out / f"{name}.stim").write_text(stim)
        (arguments.out / f"{name}.expect").write_text(expect)
        counts = model.registers()
        summary = " ".join(f"{key}={counts[key]}" for key in COUNTERS)
        print(f"{name:17} {mode:5} cycles={cycles} tlps={len(model.delivered)} "
              f"requests={len(model.requests)} lines<={model.bound.max_lines} "
              f"headers<={model.bound.max_headers} {summary}")
    return status


if __name__ == "__main__":
    sys.exit(main())
