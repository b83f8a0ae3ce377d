# =============================================================================
# test_model.py : unit tests of the reference model and link partner
# =============================================================================

import random
import zlib

import pytest

import generate
from link_partner import LinkPartner, Packet, header_dw, tlp_body
from rxdll_model import (ABORTED, ACCEPTED, COMMIT_DEPTH, DUPLICATE, DWS, HOLD_DROP,
                         LCRC_ERROR, LCRC_RESIDUE, LCRC_STP_SEED, NULLIFIED, OVERFLOW,
                         OVERFLOW_HELD_TLP, SEQUENCE_ERROR, RxdllModel, crc_bit_step, data_credits,
                         decode_segments, lcrc_bytes, lcrc_register, lcrc_word_ok, make_stp,
                         package_checkers, package_value, stp_word)

FIRST = 16
IDLE = (0, 0, 0, 0, 0)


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
        start = end = nullify = abort = 0
        dws = []
        for position, (dw, is_start, is_end, is_nullify, is_abort) in enumerate(
                stream[first:first + DWS]):
            start |= is_start << position
            end |= is_end << position
            nullify |= is_nullify << position
            abort |= is_abort << position
            dws.append(dw)
        result.append((start, end, nullify, abort, dws))
    return result


def run(schedule, cycles=None, reset_low=(), ready=None, **options):
    model = RxdllModel(**options)
    last = max(schedule, default=FIRST) + 1
    for cycle in range(cycles or last + 200):
        core = cycle >= 8 and not any(low <= cycle < high for low, high in reset_low)
        ctl = 0xC | core << 1
        if ready is not None and not ready(cycle):
            ctl &= ~0x4
        if cycle in schedule:
            start, end, nullify, abort, dws = schedule[cycle]
            model.step(ctl | 1, start, end, nullify, abort, dws)
        else:
            model.step(ctl)
    return model


def back_to_back(stream, first=FIRST):
    return {first + index: beat for index, beat in enumerate(beats(stream))}


# The first sent DWs of a framed TLP, then position don't-care DWs and the
# cut-off DW that ends it
def cut_off(framing, sent, position, seed=0):
    rng = random.Random(seed)
    ending = [(rng.getrandbits(32), 0, 0, 0, 0) for _ in range(position)]
    return framing[:sent] + ending + [(rng.getrandbits(32), 0, 1, 0, 1)]


def with_bits(entry, nullify=0, abort=0):
    return entry[:3] + (nullify, abort)


def one_per_beat(frames):
    stream = []
    for framing in frames:
        stream += framing + [IDLE] * (-len(framing) % DWS)
    return stream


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
        framing = [dw for dw, *_ in packet(seq, framed, 2).frame()]
        assert lcrc_register(framing) == LCRC_RESIDUE
        assert framing[-1] == zlib.crc32(bytes([seq >> 8, seq & 0xFF])
                                         + b"".join(dw.to_bytes(4, "little")
                                                    for dw in framing[1:-1]))


def test_word_form_rejects_every_single_bit_error():
    framing = [dw for dw, *_ in packet(0x5A3, 7).frame()]
    for position in range(1, len(framing)):
        for bit in range(32):
            damaged = list(framing)
            damaged[position] ^= 1 << bit
            assert not lcrc_word_ok(damaged)


def test_word_form_covers_sequence_number():
    framing = [dw for dw, *_ in packet(0x123, 9).frame()]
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
    assert model.writes[-1][1] == "back"


def test_bad_then_accepted_in_one_beat():
    rng = random.Random(4)
    stream = (packet(0, 18).frame() + [IDLE] * 14
              + packet(0, 6).frame(rng, corrupt=True) + packet(1, 6).frame())
    model = run(back_to_back(stream))
    assert verdicts(model) == [(0, ACCEPTED), (0, LCRC_ERROR), (1, ACCEPTED)]
    assert (FIRST + 2 + 5, 1, 1) in model.requests
    assert not model.nak_scheduled


def test_overflow_counted_before_hold():
    stream = packet(0, 5).frame() + packet(1, 5).frame() + packet(2, 20).frame()
    model = run(back_to_back(stream), checkers=2, held_cycles={FIRST + 1})
    assert verdicts(model) == [(0, ACCEPTED), (1, ACCEPTED), (2, OVERFLOW)]
    assert model.registers()["CHECKER_OVERFLOWS"] == 1
    assert model.registers()["HOLD_DROPS"] == 0


def test_hold_discards_and_keeps_pointer():
    stream = packet(0, 18).frame() + packet(1, 40).frame() + packet(2, 18).frame()
    schedule = back_to_back(stream)
    model = run(schedule, held_cycles={FIRST + 2})
    assert verdicts(model) == [(0, ACCEPTED), (1, HOLD_DROP), (2, SEQUENCE_ERROR)]
    assert [action for _, action, _ in model.writes][:4] == ["advance", "advance", "hold", "rewind"]
    assert model.registers()["HOLD_DROPS"] == 1
    assert model.registers()["STATUS"] & 1


# A valid beat of idle DWs between two TLPs, held
def held_idle_beat(**options):
    stream = packet(0, 18).frame() + [IDLE] * 14 + [IDLE] * DWS + packet(1, 18).frame()
    return run(back_to_back(stream), held_cycles={FIRST + 2}, **options)


def test_held_idle_beat_sets_overflow_by_the_released_rule():
    model = held_idle_beat()
    assert model.registers()["STATUS"] & 1
    assert model.registers()["HOLD_DROPS"] == 0


def test_held_idle_beat_leaves_overflow_by_the_specified_rule():
    model = held_idle_beat(overflow_rule=OVERFLOW_HELD_TLP)
    assert not model.registers()["STATUS"] & 1
    assert verdicts(model) == [(0, ACCEPTED), (1, ACCEPTED)]
    assert held_idle_beat(overflow_rule=OVERFLOW_HELD_TLP).writes == held_idle_beat().writes


def test_held_tlp_beat_sets_overflow_by_the_specified_rule():
    stream = packet(0, 18).frame() + packet(1, 40).frame() + packet(2, 18).frame()
    model = run(back_to_back(stream), held_cycles={FIRST + 2}, overflow_rule=OVERFLOW_HELD_TLP)
    assert model.registers()["STATUS"] & 1


def test_rewind_in_held_beat_writes_nothing():
    stream = packet(0, 18).frame() + [IDLE] * 14 + packet(1, 40).frame() + [IDLE] * 8
    stream += packet(1, 18).frame()
    schedule = back_to_back(stream)
    model = run(schedule, held_cycles={FIRST + 3, FIRST + 4})
    assert [(action, line) for _, action, line in model.writes][2:6] == [
        ("advance", 2), ("hold", 3), ("hold", 2), ("advance", 2)]
    assert model.buffer[2] == schedule[FIRST + 5][4]
    assert model.buffer[3] == schedule[FIRST + 6][4]
    assert verdicts(model) == [(0, ACCEPTED), (1, HOLD_DROP), (1, ACCEPTED)]
    assert model.check_complete() == []


def test_tlp_opening_in_held_rewind_takes_target():
    stream = packet(0, 18).frame() + [IDLE] * 14 + packet(1, 40).frame()
    stream += packet(2, 30).frame() + [IDLE] * 10 + packet(1, 18).frame()
    model = run(back_to_back(stream), held_cycles={FIRST + 4})
    opened = model.tlps[2]
    assert (opened.first_line, opened.held, opened.verdict) == (2, True, HOLD_DROP)
    assert [(action, line) for _, action, line in model.writes][2:8] == [
        ("advance", 2), ("advance", 3), ("hold", 2), ("advance", 2), ("back", 2), ("advance", 2)]
    assert model.check_complete() == []


# -----------------------------------------------------------------------------
# Cut-off TLPs
# -----------------------------------------------------------------------------

def test_cut_off_goes_the_nak_path():
    stream = packet(0, 18).frame() + [IDLE] * 14
    stream += cut_off(packet(1, 40).frame(), 16, 5) + [IDLE] * 10 + packet(1, 40).frame()
    model = run(back_to_back(stream), ack_latency=16)
    assert verdicts(model) == [(0, ACCEPTED), (1, ABORTED), (1, ACCEPTED)]
    assert model.requests[0] == (FIRST + 3 + 5, 1, 0)
    assert model.registers()["ABORTED"] == 1
    assert model.registers()["LCRC_ERRORS"] == 0
    assert [(action, line) for _, action, line in model.writes][2:] == [
        ("advance", 2), ("back", 2), ("advance", 2), ("advance", 3), ("advance", 4)]
    assert model.check_complete() == []
    assert [tlp.seq for tlp in model.delivered] == [0, 1]


def test_cut_off_ignores_a_good_lcrc():
    framing = packet(1, 20).frame()
    framing[-1] = with_bits(framing[-1], abort=1)
    stream = packet(0, 18).frame() + [IDLE] * 14 + framing
    model = run(back_to_back(stream))
    assert verdicts(model) == [(0, ACCEPTED), (1, ABORTED)]
    assert model.next_rcv_seq == 1
    assert model.nak_scheduled


def test_nullify_wins_over_cut_off():
    framing = packet(0, 20).frame(nullify=True)
    framing[-1] = with_bits(framing[-1], nullify=1, abort=1)
    model = run(back_to_back(framing))
    assert verdicts(model) == [(0, NULLIFIED)]
    assert model.registers()["NULLIFIED"] == 1
    assert model.registers()["ABORTED"] == 0
    assert model.requests == []


def test_cut_off_counted_before_checker_overflow():
    stream = packet(0, 5).frame() + packet(1, 5).frame() + cut_off(packet(2, 20).frame(), 6, 2)
    model = run(back_to_back(stream), checkers=2)
    assert verdicts(model) == [(0, ACCEPTED), (1, ACCEPTED), (2, ABORTED)]
    assert model.registers()["CHECKER_OVERFLOWS"] == 0


def test_cut_off_while_nak_scheduled():
    rng = random.Random(16)
    stream = packet(0, 18).frame() + packet(1, 18).frame(rng, corrupt=True)
    stream += [IDLE] * (-len(stream) % DWS) + cut_off(packet(2, 30).frame(), 16, 3)
    model = run(back_to_back(stream), ack_latency=16)
    assert verdicts(model) == [(0, ACCEPTED), (1, LCRC_ERROR), (2, ABORTED)]
    assert [nak for _, nak, _ in model.requests] == [1]
    assert model.next_rcv_seq == 1
    assert model.registers()["ABORTED"] == 1
    assert model.registers()["SEQUENCE_ERRORS"] == 0


# A's tail and B's start share a line. B is cut off after that beat, so the
# pointer goes back to the line after A's last line and A goes out at once.
def test_cut_off_after_shared_line():
    stream = packet(0, 20).frame() + cut_off(packet(1, 40).frame(), 12, 5) + [IDLE] * 10
    stream += packet(1, 40).frame()
    model = run(back_to_back(stream), reader_delay=0)
    assert verdicts(model) == [(0, ACCEPTED), (1, ABORTED), (1, ACCEPTED)]
    assert [(action, line) for _, action, line in model.writes][:5] == [
        ("advance", 0), ("advance", 1), ("back", 2), ("advance", 2), ("advance", 3)]
    assert model.tlps[0].presented <= FIRST + 2 + 7
    assert model.check_complete() == []
    assert [tlp.seq for tlp in model.delivered] == [0, 1]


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
        ("advance", 0), ("advance", 1), ("advance", 2), ("advance", 3), ("back", 2),
        ("advance", 2), ("advance", 3)]
    assert model.check_complete() == []


def test_rewind_past_shared_line():
    rng = random.Random(7)
    stream = packet(0, 22).frame() + packet(1, 40).frame(rng, corrupt=True)
    stream += [IDLE] * 10 + packet(1, 18).frame()
    model = run(back_to_back(stream))
    assert [(action, line) for _, action, line in model.writes][:5] == [
        ("advance", 0), ("advance", 1), ("advance", 2), ("back", 2), ("advance", 2)]
    assert model.check_complete() == []
    assert [tlp.seq for tlp in model.delivered] == [0, 1]


def test_failed_tlp_ahead_does_not_share_line():
    rng = random.Random(14)
    stream = packet(0, 18).frame() + [IDLE] * 14 + packet(1, 6).frame(rng, corrupt=True)
    stream += packet(2, 30).frame() + [IDLE] * 12 + packet(1, 18).frame()
    model = run(back_to_back(stream))
    assert not model.tlps[2].shared
    assert [(action, line) for _, action, line in model.writes][2:5] == [
        ("advance", 2), ("advance", 3), ("back", 2)]


def test_two_failures_in_one_beat():
    rng = random.Random(8)
    stream = packet(0, 18).frame() + [IDLE] * 14 + packet(1, 20).frame(rng, corrupt=True)
    stream += packet(2, 6).frame(rng, corrupt=True) + [IDLE] * 6 + packet(1, 18).frame()
    model = run(back_to_back(stream))
    assert verdicts(model)[1:3] == [(1, LCRC_ERROR), (2, LCRC_ERROR)]
    assert [(action, line) for _, action, line in model.writes][2:4] == [
        ("advance", 2), ("back", 2)]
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


def test_beats_that_keep_nothing_not_written():
    rng = random.Random(17)
    frames = [packet(0, 18).frame(), packet(1, 8).frame(rng, corrupt=True),
              packet(0, 10).frame(), packet(1, 9).frame(nullify=True), packet(1, 18).frame()]
    schedule = back_to_back(one_per_beat(frames))
    model = run(schedule)
    assert verdicts(model) == [(0, ACCEPTED), (1, LCRC_ERROR), (0, DUPLICATE), (1, NULLIFIED),
                               (1, ACCEPTED)]
    assert [(action, line) for _, action, line in model.writes] == [
        ("advance", 0), ("advance", 1), ("skip", 2), ("skip", 2), ("skip", 2), ("advance", 2),
        ("advance", 3)]
    assert model.buffer[2] == schedule[FIRST + 5][4]
    assert model.check_complete() == []


def test_rewind_that_keeps_writes_at_target():
    rng = random.Random(18)
    stream = packet(0, 18).frame() + [IDLE] * 14 + packet(1, 40).frame(rng, corrupt=True)
    stream += packet(1, 6).frame()
    schedule = back_to_back(stream)
    model = run(schedule)
    assert [(action, line) for _, action, line in model.writes] == [
        ("advance", 0), ("advance", 1), ("advance", 2), ("advance", 3), ("rewind", 2)]
    assert model.wp == 3
    assert model.buffer[2] == schedule[FIRST + 4][4]
    assert model.check_complete() == []


def test_stalled_discards_take_no_lines():
    model, _, _, _, mode = generate.build_case("lcrc_errors")
    assert mode == "exact"
    assert model.bound.max_lines < 32
    assert model.registers()["HOLD_DROPS"] == 0
    assert model.registers()["STATUS"] & 1 == 0


def test_generator_refuses_hold_where_none_may_occur(monkeypatch):
    def builder(model):
        script = [("ready_low", 2000)] + [("tlp", 1030, None) for _ in range(12)]
        return LinkPartner(model, 1, script=script, listen=False), {"no_hold": True}
    monkeypatch.setitem(generate.CASE_BUILDERS, "full", builder)
    with pytest.raises(RuntimeError, match="hold may occur"):
        generate.build_case("full")


def test_idle_beat_not_written():
    stream = packet(0, 18).frame() + [IDLE] * 14 + [IDLE] * 32 + packet(1, 18).frame()
    schedule = back_to_back(stream)
    model = run(schedule)
    assert [(action, line) for _, action, line in model.writes] == [
        ("advance", 0), ("advance", 1), ("skip", 2), ("skip", 2), ("advance", 2),
        ("advance", 3)]
    assert model.tlps[1].first_line == 2
    assert model.buffer[2] == schedule[FIRST + 4][4]
    assert model.bound.max_lines <= 4
    assert model.check_complete() == []


def test_rewind_after_idle_beat():
    rng = random.Random(15)
    stream = packet(0, 18).frame() + [IDLE] * 14 + [IDLE] * 16
    stream += packet(1, 40).frame(rng, corrupt=True) + [IDLE] * 8 + packet(1, 18).frame()
    model = run(back_to_back(stream))
    assert [(action, line) for _, action, line in model.writes] == [
        ("advance", 0), ("advance", 1), ("skip", 2), ("advance", 2), ("advance", 3),
        ("back", 2), ("advance", 2), ("advance", 3)]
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
# Credits and commit queue
# -----------------------------------------------------------------------------

def test_data_credits_from_header():
    assert data_credits(header_dw(0x00, 1)) == 0
    assert data_credits(header_dw(0x20, 1)) == 0
    assert data_credits(header_dw(0x40, 1)) == 1
    assert data_credits(header_dw(0x60, 4)) == 1
    assert data_credits(header_dw(0x60, 5)) == 2
    assert data_credits(header_dw(0x60, 12)) == 3
    assert data_credits(header_dw(0x60, 0x2FF)) == 192
    assert data_credits(header_dw(0x60, 0)) == 256
    assert [packet(0, framed).data_credits for framed in (5, 6, 7, 18, 1030, 1031)] == [
        0, 0, 1, 3, 256, 256]


def test_returns_count_data_credits_not_lines():
    frames = [packet(seq, 6).frame() for seq in range(8)]
    frames += [packet(seq, 18).frame() for seq in range(8, 12)]
    model = run(back_to_back(one_per_beat(frames)))
    assert [(headers, data) for _, headers, data in model.returns] == [
        (4, 0), (4, 0), (2, 6), (2, 6)]


def test_return_on_four_lines_carries_the_long_tlp():
    frames = [packet(0, 1030).frame()] + [packet(seq, 5).frame() for seq in range(1, 4)]
    model = run(back_to_back(one_per_beat(frames)), cycles=300)
    assert [(headers, data) for _, headers, data in model.returns] == [(0, 0)] * 16 + [(4, 256)]


# The design's return for a line of the beat in cycle c is in cycle c + 9
# when the reader keeps up. The model's must not be earlier.
def test_return_three_cycles_after_the_bound_retires():
    frames = [packet(seq, 5).frame() for seq in range(4)]
    model = run(back_to_back(one_per_beat(frames)), reader_delay=2)
    assert model.returns == [(FIRST + 3 + 5 + 2 + 3, 4, 0)]
    assert model.returns[0][0] >= FIRST + 3 + 9


def test_commit_depth_matches_package():
    assert COMMIT_DEPTH == 128
    assert package_value("COMMIT_DEPTH") == COMMIT_DEPTH


def test_hundred_headers_are_no_hold_risk():
    frames = [packet(seq, 5).frame() for seq in range(100)]
    model = run(back_to_back(one_per_beat(frames)), ready=lambda cycle: cycle > FIRST + 140)
    assert model.bound.max_headers >= 100
    assert not model.hold_risk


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


# New TLPs of the stimulus, each at the cycle of its STP beat, against the
# returns that the partner may use by then
def account_excess(partner, model, headers, data, loop):
    seen = set()
    spent_headers = spent_data = 0
    worst = 0
    opened = None
    for cycle, (ctl, start, end, nullify, abort, dws) in enumerate(partner.stim):
        if not ctl & 1:
            continue
        for position in range(DWS):
            if (start >> position) & 1:
                opened = [cycle, dws[position], None]
            elif opened is not None and opened[2] is None:
                opened[2] = dws[position]
            if (end >> position) & 1 and opened is not None:
                seq = ((opened[1] >> 20) & 0xF) << 8 | opened[1] >> 24
                if seq not in seen and not (nullify >> position) & 1:
                    seen.add(seq)
                    spent_headers += 1
                    spent_data += data_credits(opened[2])
                    returned = [entry for entry in model.returns if entry[0] + loop <= opened[0]]
                    worst = max(worst,
                                spent_headers - headers - sum(entry[1] for entry in returned),
                                spent_data - data - sum(entry[2] for entry in returned))
                opened = None
    return worst


def test_partner_keeps_credit_account():
    model = RxdllModel(reader_delay=2, header_margin=0)
    script = [("tlp", 18, None) for _ in range(40)] + [("tlp", 5, None) for _ in range(20)]
    partner = LinkPartner(model, 19, script=script, account=(8, 12, 20))
    cycles = partner.run(3000)
    model.finish()
    assert model.check_complete() == []
    assert [tlp.seq for tlp in model.delivered] == list(range(60))
    assert account_excess(partner, model, 8, 12, 20) <= 0
    assert (partner.most_headers, partner.most_data) == (8, 12)
    assert cycles > 200


def test_partner_replays_spend_nothing():
    model = RxdllModel(reader_delay=2, header_margin=0)
    script = [("tlp", 20, "lcrc" if index % 5 == 2 else None) for index in range(30)]
    partner = LinkPartner(model, 20, script=script, account=(16, 40, 30))
    partner.run(3000)
    model.finish()
    assert [tlp.seq for tlp in model.delivered] == list(range(30))
    assert model.registers()["LCRC_ERRORS"] > 0
    assert partner.spent_headers == 30
    assert account_excess(partner, model, 16, 40, 30) <= 0


def test_partner_cuts_off_and_replays():
    model = RxdllModel()
    script = [("tlp", 18, None), ("settle",), ("align", 4), ("cut", 40, 2, 5, 3),
              ("align", 0), ("settle",)]
    partner = LinkPartner(model, 21, script=script)
    partner.run(1000)
    model.finish()
    stim = partner.stim
    starts = [cycle for cycle, line in enumerate(stim) if line[0] & 1 and line[1] & (1 << 4)]
    cut = starts[0]
    assert [line[0] & 1 for line in stim[cut:cut + 6]] == [1, 1, 0, 0, 0, 1]
    assert stim[cut + 5][2:5] == (1 << 5, 0, 1 << 5)
    assert verdicts(model)[1:] == [(1, ABORTED), (1, ACCEPTED)]
    assert [tlp.seq for tlp in model.delivered] == [0, 1]
    assert len(model.delivered[1].dws) == 40
    text = generate.stim_text(partner, "x").splitlines()
    assert text[cut + 6].split()[4] == "0020"


def test_cases_are_deterministic():
    first = generate.build_case("sequence")
    second = generate.build_case("sequence")
    assert generate.stim_text(first[1], "x") == generate.stim_text(second[1], "x")


def test_hold_flag():
    assert generate.build_case("buffer_full")[4] == "hold"
    assert generate.build_case("sequence")[4] == "exact"
