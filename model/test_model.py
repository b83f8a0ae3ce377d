# =============================================================================
# test_model.py : unit tests of the reference model and link partner
# =============================================================================

import random
import zlib

import pytest

import generate
from link_partner import LinkPartner, Packet, tlp_body
from rxdll_model import (ACCEPTED, DUPLICATE, DWS, HOLD_DROP, LCRC_ERROR, LCRC_RESIDUE,
                         LCRC_STP_SEED, NULLIFIED, OVERFLOW, SEQUENCE_ERROR, RxdllModel,
                         crc_bit_step, decode_segments, lcrc_bytes, lcrc_register,
                         lcrc_word_ok, make_stp, package_checkers, package_value,
                         stp_word)

FIRST = 16
IDLE = (0, 0, 0, 0)


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def packet(seq, framed, seed=0):
    return Packet(seq, tlp_body(framed, random.Random(seed * 4096 + seq)))


def beats(stream):
    stream = list(stream)
    stream += [IDLE] * (-len(stream) % DWS)
    result = []
    for first in range(0, len(stream), DWS):
        start = end = nullify = 0
        dws = []
        for position, (dw, is_start, is_end, is_nullify) in enumerate(stream[first:first + DWS]):
            start |= is_start << position
            end |= is_end << position
            nullify |= is_nullify << position
            dws.append(dw)
        result.append((start, end, nullify, dws))
    return result


def run(schedule, cycles=None, reset_low=(), **options):
    model = RxdllModel(**options)
    last = max(schedule, default=FIRST) + 1
    for cycle in range(cycles or last + 200):
        core = cycle >= 8 and not any(low <= cycle < high for low, high in reset_low)
        ctl = 0xC | core << 1
        if cycle in schedule:
            start, end, nullify, dws = schedule[cycle]
            model.step(ctl | 1, start, end, nullify, dws)
        else:
            model.step(ctl)
    return model


def back_to_back(stream, first=FIRST):
    return {first + index: beat for index, beat in enumerate(beats(stream))}


def verdicts(model):
    return [(tlp.seq, tlp.verdict) for tlp in model.tlps]


def bit_crc(data):
    value = 0xFFFFFFFF
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = crc_bit_step(value)
    return value ^ 0xFFFFFFFF


# -----------------------------------------------------------------------------
# LCRC
# -----------------------------------------------------------------------------

def test_byte_form_matches_bitwise_crc():
    rng = random.Random(1)
    for _ in range(50):
        seq = rng.getrandbits(12)
        body = tlp_body(rng.randint(5, 80), rng)
        data = bytes([seq >> 8, seq & 0xFF]) + b"".join(dw.to_bytes(4, "little") for dw in body)
        assert lcrc_bytes(seq, body) == bit_crc(data) == zlib.crc32(data)


def test_word_form_matches_zlib():
    rng = random.Random(2)
    for framed in list(range(5, 40)) + [1026, 1031]:
        seq = rng.getrandbits(12)
        framing = [dw for dw, _, _, _ in packet(seq, framed, 2).frame()]
        assert lcrc_register(framing) == LCRC_RESIDUE
        assert framing[-1] == zlib.crc32(bytes([seq >> 8, seq & 0xFF])
                                         + b"".join(dw.to_bytes(4, "little")
                                                    for dw in framing[1:-1]))


def test_word_form_rejects_every_single_bit_error():
    framing = [dw for dw, _, _, _ in packet(0x5A3, 7).frame()]
    for position in range(1, len(framing)):
        for bit in range(32):
            damaged = list(framing)
            damaged[position] ^= 1 << bit
            assert not lcrc_word_ok(damaged)


def test_word_form_covers_sequence_number():
    framing = [dw for dw, _, _, _ in packet(0x123, 9).frame()]
    for bit in range(12):
        damaged = list(framing)
        damaged[0] = make_stp(0x123 ^ (1 << bit), 9)
        assert not lcrc_word_ok(damaged)


def test_stp_seed_matches_package():
    value = LCRC_STP_SEED
    for _ in range(16):
        value = crc_bit_step(value)
    assert value == 0xFFFFFFFF
    assert LCRC_STP_SEED == package_value("LCRC_STP_SEED")
    assert package_value("LCRC_RESIDUE") == LCRC_RESIDUE
    assert stp_word(make_stp(0xABC, 5)) == (0xBC << 24 | 0xA << 16) ^ LCRC_STP_SEED


def test_checkers_from_package():
    assert package_checkers() in (2, 3)
    assert RxdllModel().checkers == package_checkers()


# -----------------------------------------------------------------------------
# Segments
# -----------------------------------------------------------------------------

def test_segments_in_order():
    segments, carry = decode_segments(0b0000_0100_0001_0000, 0b0000_0000_1000_1000, True)
    assert [(s.index, s.first, s.last, s.starts, s.ends) for s in segments] == [
        (0, 0, 3, False, True), (1, 4, 7, True, True), (2, 10, 15, True, False)]
    assert carry


def test_segments_outside_tlps():
    segments, carry = decode_segments(0b0000_0000_0010_0000, 0b0000_0100_0000_0000, False)
    assert [(s.first, s.last) for s in segments] == [(5, 10)]
    assert not carry
    segments, carry = decode_segments(0, 0, True)
    assert [(s.first, s.last, s.starts, s.ends) for s in segments] == [(0, 15, False, False)]
    assert carry


# -----------------------------------------------------------------------------
# Verdict and sequence rules
# -----------------------------------------------------------------------------

def test_rules_in_dw_order():
    stream = (packet(0, 5).frame() + packet(1, 5).frame() + packet(0, 5).frame()
              + [IDLE] + packet(0, 18).frame())
    model = run(back_to_back(stream), checkers=3)
    assert verdicts(model) == [(0, ACCEPTED), (1, ACCEPTED), (0, DUPLICATE), (0, DUPLICATE)]
    assert model.next_rcv_seq == 2


def test_duplicate_window_edge():
    stream = packet(2048, 7).frame() + [IDLE] * 9 + packet(2047, 7).frame()
    model = run(back_to_back(stream))
    assert verdicts(model) == [(2048, DUPLICATE), (2047, SEQUENCE_ERROR)]
    assert model.registers()["SEQUENCE_ERRORS"] == 1
    assert model.registers()["DUPLICATES"] == 1


def test_nullified_is_silent():
    nullified = packet(0, 20).frame(nullify=True)
    model = run(back_to_back(nullified + packet(0, 20).frame()))
    assert verdicts(model) == [(0, NULLIFIED), (0, ACCEPTED)]
    assert all(not nak for _, nak, _ in model.requests)
    assert model.registers()["NULLIFIED"] == 1


def test_lcrc_error_then_gap_one_nak():
    rng = random.Random(3)
    stream = (packet(0, 18).frame() + packet(1, 18).frame(rng, corrupt=True)
              + packet(2, 18).frame() + packet(1, 18).frame() + packet(2, 18).frame())
    model = run(back_to_back(stream))
    assert verdicts(model) == [(0, ACCEPTED), (1, LCRC_ERROR), (2, SEQUENCE_ERROR),
                               (1, ACCEPTED), (2, ACCEPTED)]
    assert [nak for _, nak, _ in model.requests].count(1) == 1
    assert not model.nak_scheduled


def test_checker_overflow():
    stream = packet(0, 5).frame() + packet(1, 5).frame() + packet(2, 5).frame()
    two = run(back_to_back(stream), checkers=2)
    three = run(back_to_back(stream), checkers=3)
    assert verdicts(two) == [(0, ACCEPTED), (1, ACCEPTED), (2, OVERFLOW)]
    assert verdicts(three) == [(0, ACCEPTED), (1, ACCEPTED), (2, ACCEPTED)]
    assert two.registers()["CHECKER_OVERFLOWS"] == 1


def test_overflow_segment_that_continues():
    stream = packet(0, 5).frame() + packet(1, 5).frame() + packet(2, 20).frame()
    model = run(back_to_back(stream), checkers=2)
    assert verdicts(model) == [(0, ACCEPTED), (1, ACCEPTED), (2, OVERFLOW)]
    assert model.writes[-1][1] == "rewind"


def test_bad_then_accepted_in_one_beat():
    rng = random.Random(4)
    stream = (packet(0, 18).frame() + [IDLE] * 14
              + packet(0, 6).frame(rng, corrupt=True) + packet(1, 6).frame())
    model = run(back_to_back(stream))
    assert verdicts(model) == [(0, ACCEPTED), (0, LCRC_ERROR), (1, ACCEPTED)]
    assert (FIRST + 2 + 5, 1, 1) in model.requests
    assert not model.nak_scheduled


def test_hold_discards_and_keeps_pointer():
    stream = packet(0, 18).frame() + packet(1, 40).frame() + packet(2, 18).frame()
    schedule = back_to_back(stream)
    model = run(schedule, held_cycles={FIRST + 2})
    assert verdicts(model) == [(0, ACCEPTED), (1, HOLD_DROP), (2, SEQUENCE_ERROR)]
    assert [action for _, action, _ in model.writes][:4] == ["advance", "advance", "hold", "rewind"]
    assert model.registers()["HOLD_DROPS"] == 1
    assert model.registers()["STATUS"] & 1


def test_rewind_in_held_beat_writes_nothing():
    stream = packet(0, 18).frame() + [IDLE] * 14 + packet(1, 40).frame() + [IDLE] * 8
    stream += packet(1, 18).frame()
    schedule = back_to_back(stream)
    model = run(schedule, held_cycles={FIRST + 3, FIRST + 4})
    assert [(action, line) for _, action, line in model.writes][2:6] == [
        ("advance", 2), ("hold", 3), ("hold", 2), ("advance", 2)]
    assert model.buffer[2] == schedule[FIRST + 5][3]
    assert model.buffer[3] == schedule[FIRST + 6][3]
    assert verdicts(model) == [(0, ACCEPTED), (1, HOLD_DROP), (1, ACCEPTED)]
    assert model.check_complete() == []


def test_tlp_opening_in_held_rewind_takes_target():
    stream = packet(0, 18).frame() + [IDLE] * 14 + packet(1, 40).frame()
    stream += packet(2, 30).frame() + [IDLE] * 10 + packet(1, 18).frame()
    model = run(back_to_back(stream), held_cycles={FIRST + 4})
    opened = model.tlps[2]
    assert (opened.first_line, opened.held, opened.verdict) == (2, True, HOLD_DROP)
    assert [(action, line) for _, action, line in model.writes][2:7] == [
        ("advance", 2), ("advance", 3), ("hold", 2), ("advance", 2), ("rewind", 2)]
    assert model.check_complete() == []


# -----------------------------------------------------------------------------
# Write pointer and rewind targets
# -----------------------------------------------------------------------------

def test_kept_tail_and_whole_bad_tlp_advance():
    rng = random.Random(5)
    stream = packet(0, 20).frame() + packet(1, 6).frame(rng, corrupt=True) + [IDLE] * 6
    stream += packet(1, 18).frame()
    model = run(back_to_back(stream))
    assert [(action, line) for _, action, line in model.writes] == [
        ("advance", 0), ("advance", 1), ("advance", 2), ("advance", 3)]
    assert model.check_complete() == []
    assert [tlp.seq for tlp in model.delivered] == [0, 1]


def test_rewind_to_first_line():
    rng = random.Random(6)
    stream = packet(0, 18).frame() + [IDLE] * 14 + packet(1, 40).frame(rng, corrupt=True)
    stream += [IDLE] * 8 + packet(1, 18).frame()
    model = run(back_to_back(stream))
    assert [(action, line) for _, action, line in model.writes] == [
        ("advance", 0), ("advance", 1), ("advance", 2), ("advance", 3), ("rewind", 2),
        ("advance", 3), ("advance", 4)]
    assert model.check_complete() == []


def test_rewind_past_shared_line():
    rng = random.Random(7)
    stream = packet(0, 22).frame() + packet(1, 40).frame(rng, corrupt=True)
    stream += [IDLE] * 10 + packet(1, 18).frame()
    model = run(back_to_back(stream))
    assert [(action, line) for _, action, line in model.writes][:4] == [
        ("advance", 0), ("advance", 1), ("advance", 2), ("rewind", 2)]
    assert model.check_complete() == []
    assert [tlp.seq for tlp in model.delivered] == [0, 1]


def test_failed_tlp_ahead_does_not_share_line():
    rng = random.Random(14)
    stream = packet(0, 18).frame() + [IDLE] * 14 + packet(1, 6).frame(rng, corrupt=True)
    stream += packet(2, 30).frame() + [IDLE] * 12 + packet(1, 18).frame()
    model = run(back_to_back(stream))
    assert not model.tlps[2].shared
    assert [(action, line) for _, action, line in model.writes][2:5] == [
        ("advance", 2), ("advance", 3), ("rewind", 2)]


def test_two_failures_in_one_beat():
    rng = random.Random(8)
    stream = packet(0, 18).frame() + [IDLE] * 14 + packet(1, 20).frame(rng, corrupt=True)
    stream += packet(2, 6).frame(rng, corrupt=True) + [IDLE] * 6 + packet(1, 18).frame()
    model = run(back_to_back(stream))
    assert verdicts(model)[1:3] == [(1, LCRC_ERROR), (2, LCRC_ERROR)]
    assert [(action, line) for _, action, line in model.writes][2:4] == [
        ("advance", 2), ("rewind", 2)]
    assert model.check_complete() == []


def test_rewind_then_open_in_same_beat():
    stream = packet(0, 18).frame() + [IDLE] * 14 + packet(1, 24).frame(nullify=True)
    stream += packet(1, 30).frame() + packet(2, 18).frame()
    model = run(back_to_back(stream))
    assert [(action, line) for _, action, line in model.writes][2:5] == [
        ("advance", 2), ("rewind", 2), ("advance", 3)]
    reopened = model.tlps[2]
    assert (reopened.seq, reopened.first_line, reopened.verdict) == (1, 2, ACCEPTED)
    assert model.check_complete() == []
    assert [tlp.seq for tlp in model.delivered] == [0, 1, 2]


def test_idle_beat_not_written():
    stream = packet(0, 18).frame() + [IDLE] * 14 + [IDLE] * 32 + packet(1, 18).frame()
    schedule = back_to_back(stream)
    model = run(schedule)
    assert [(action, line) for _, action, line in model.writes] == [
        ("advance", 0), ("advance", 1), ("idle", 2), ("idle", 2), ("advance", 2),
        ("advance", 3)]
    assert model.tlps[1].first_line == 2
    assert model.buffer[2] == schedule[FIRST + 4][3]
    assert model.bound.max_lines <= 4
    assert model.check_complete() == []


def test_rewind_after_idle_beat():
    rng = random.Random(15)
    stream = packet(0, 18).frame() + [IDLE] * 14 + [IDLE] * 16
    stream += packet(1, 40).frame(rng, corrupt=True) + [IDLE] * 8 + packet(1, 18).frame()
    model = run(back_to_back(stream))
    assert [(action, line) for _, action, line in model.writes] == [
        ("advance", 0), ("advance", 1), ("idle", 2), ("advance", 2), ("advance", 3),
        ("rewind", 2), ("advance", 3), ("advance", 4)]
    assert model.check_complete() == []
    assert [tlp.seq for tlp in model.delivered] == [0, 1]


# The hold rule does not look at the beat's contents, so an idle beat at a
# full buffer is held and sets OVERFLOW although it loses no DW
def test_held_idle_beat():
    stream = packet(0, 18).frame() + [IDLE] * 14 + [IDLE] * 16 + packet(1, 18).frame()
    model = run(back_to_back(stream), held_cycles={FIRST + 2})
    assert [action for _, action, _ in model.writes] == ["advance", "advance", "hold",
                                                          "advance", "advance"]
    assert verdicts(model) == [(0, ACCEPTED), (1, ACCEPTED)]
    assert model.registers()["STATUS"] & 1
    assert model.registers()["HOLD_DROPS"] == 0


def test_content_check_catches_stale_line():
    stream = packet(0, 22).frame() + packet(1, 40).frame()
    model = run(back_to_back(stream), cycles=FIRST + 6)
    model.buffer[1][3] ^= 1
    model.finish(200)
    assert any("differ" in problem for problem in model.check_complete())


# -----------------------------------------------------------------------------
# ACK/NAK timing
# -----------------------------------------------------------------------------

def test_nak_five_cycles_after_last_beat():
    rng = random.Random(9)
    stream = packet(0, 18).frame() + packet(1, 18).frame(rng, corrupt=True)
    model = run(back_to_back(stream), ack_latency=16)
    last = FIRST + 2
    assert model.requests == [(last + 5, 1, 0)]


def test_duplicate_ack_five_cycles_after():
    model = run(back_to_back(packet(4000, 9).frame()))
    assert model.requests == [(FIRST + 5, 0, 0xFFF)]


@pytest.mark.parametrize("latency", [0, 1, 16])
def test_ack_latency(latency):
    stream = packet(0, 18).frame() + [IDLE] * 14 + [IDLE] * 16 + packet(1, 18).frame()
    model = run(back_to_back(stream), ack_latency=latency)
    first_end = FIRST + 1
    second_end = FIRST + 4
    if latency == 0:
        assert model.requests == [(first_end + 5, 0, 0), (second_end + 5, 0, 1)]
    else:
        assert model.requests == [(first_end + 5 + 4 * latency, 0, 1)]


def test_nak_wins_over_duplicate():
    rng = random.Random(10)
    stream = packet(0, 18).frame() + [IDLE] * 14
    stream += packet(0, 6).frame() + packet(1, 6).frame(rng, corrupt=True)
    model = run(back_to_back(stream), ack_latency=16)
    assert model.requests == [(FIRST + 2 + 5, 1, 0)]


def test_nak_clears_pending_ack():
    rng = random.Random(11)
    stream = packet(0, 18).frame() + [IDLE] * 14 + [IDLE] * 32
    stream += packet(1, 18).frame(rng, corrupt=True)
    model = run(back_to_back(stream), ack_latency=16)
    assert model.requests == [(FIRST + 5 + 5, 1, 0)]


# -----------------------------------------------------------------------------
# Reset timing
# -----------------------------------------------------------------------------

def test_first_accepted_beat_after_reset():
    low, high = 40, 60
    schedule = {high + 2: beats(packet(0, 7).frame())[0],
                high + 3: beats(packet(0, 7).frame())[0]}
    model = run(schedule, reset_low=[(low, high)])
    assert verdicts(model) == [(0, ACCEPTED)]
    assert model.tlps[0].end_cycle == high + 3


def test_outputs_cleared_at_reset_edge():
    rng = random.Random(12)
    for offset, seen in ((2, True), (1, False)):
        stream = packet(0, 18).frame(rng, corrupt=True)
        schedule = back_to_back(stream, first=30)
        last = 31
        model = run(schedule, reset_low=[(last + offset, last + offset + 20)])
        assert ((last + 5, 1, 0xFFF) in model.requests) == seen
        assert model.next_rcv_seq == 0


def test_reset_during_delivery_is_flagged():
    model = run(back_to_back(packet(0, 18).frame()), reset_low=[(FIRST + 4, FIRST + 30)])
    assert model.next_rcv_seq == 0
    assert any("core reset" in problem for problem in model.check_complete())


# -----------------------------------------------------------------------------
# Link partner and cases
# -----------------------------------------------------------------------------

def test_partner_replays_until_all_accepted():
    model = RxdllModel()
    script = [("tlp", 18 + index % 23, "lcrc" if index % 9 == 4 else None) for index in range(60)]
    partner = LinkPartner(model, 13, script=script)
    partner.run(3000)
    model.finish()
    assert model.check_complete() == []
    assert [tlp.seq for tlp in model.delivered] == list(range(60))
    assert model.registers()["LCRC_ERRORS"] == 7


def test_cases_are_deterministic():
    first = generate.build_case("sequence")
    second = generate.build_case("sequence")
    assert generate.stim_text(first[1], "x") == generate.stim_text(second[1], "x")


def test_hold_flag():
    assert generate.build_case("buffer_full")[4] == "hold"
    assert generate.build_case("sequence")[4] == "exact"
