# =============================================================================
# rxdll_model.py : cycle-exact reference model of the receive link layer
# =============================================================================

import re
import zlib
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

# -----------------------------------------------------------------------------
# Sizes and constants
# -----------------------------------------------------------------------------

DWS = 16
LINES = 512
PTR_MOD = 1024
COMMIT_DEPTH = 128
SEQ_MOD = 4096
COUNTER_MOD = 1 << 16

CRC_POLY_REFLECTED = 0xEDB88320
LCRC_RESIDUE = 0xDEBB20E3
ACK_LATENCY_RESET = 0x10

# Edges from a core_rst_n level at the pin to the core flops (2 sync + 1 pipe)
RESET_LATENCY = 4

# Cycles from a line's retire to the credit return that carries it: the data
# credits are decoded from the presented line in two more stages
RETURN_DELAY = 3
RETURN_LINES = 4
RETURN_HEADERS = 4

# Rules for the OVERFLOW status bit: the released design sets it for every
# held beat, and the specification only for a held beat that holds a DW of
# a TLP
OVERFLOW_ANY_HELD = "any_held_beat"
OVERFLOW_HELD_TLP = "held_tlp_dw"

# Reader bound: extra cycles allowed for every reader step, and the margins
# below the hard limits at which a run is reported as one that may hold
READER_DELAY = 16
LINE_MARGIN = 64
HEADER_MARGIN = 8

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "rxdll_pkg.sv"

ACCEPTED = "accepted"
NULLIFIED = "nullified"
ABORTED = "aborted"
OVERFLOW = "checker_overflow"
HOLD_DROP = "hold_drop"
LCRC_ERROR = "lcrc_error"
DUPLICATE = "duplicate"
SEQUENCE_ERROR = "sequence_error"

COUNTERS = ("ACCEPTED", "LCRC_ERRORS", "SEQUENCE_ERRORS", "DUPLICATES",
            "NULLIFIED", "CHECKER_OVERFLOWS", "HOLD_DROPS", "ABORTED")
COUNTER_OF = {ACCEPTED: "ACCEPTED", LCRC_ERROR: "LCRC_ERRORS",
              SEQUENCE_ERROR: "SEQUENCE_ERRORS", DUPLICATE: "DUPLICATES",
              NULLIFIED: "NULLIFIED", ABORTED: "ABORTED", OVERFLOW: "CHECKER_OVERFLOWS",
              HOLD_DROP: "HOLD_DROPS"}


class ModelError(Exception):
    pass


def package_value(name, path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+" + name
                      + r"\s*=\s*(?:32'h)?([0-9A-Fa-f_]+)\s*;", text)
    if match is None:
        raise ModelError(f"{name} not found in {path}")
    digits = match.group(1).replace("_", "")
    return int(digits, 16) if "32'h" in match.group(0) else int(digits)


def package_checkers(path=PACKAGE):
    return package_value("CHECKERS", path)


# -----------------------------------------------------------------------------
# LCRC
# -----------------------------------------------------------------------------

def crc_bit_step(value):
    return (value >> 1) ^ (CRC_POLY_REFLECTED if value & 1 else 0)


def crc_bit_step_back(value):
    low = value >> 31
    if low:
        value ^= CRC_POLY_REFLECTED
    return ((value << 1) & 0xFFFFFFFF) | low


def crc_advance(value, bits):
    for _ in range(bits):
        value = crc_bit_step(value)
    return value


# M = A1 applied 32 times, as four byte tables (it is linear)
_M_TABLES = [[crc_advance(byte << (8 * lane), 32) for byte in range(256)]
             for lane in range(4)]


def crc_dw_matrix(value):
    return (_M_TABLES[0][value & 0xFF] ^ _M_TABLES[1][(value >> 8) & 0xFF]
            ^ _M_TABLES[2][(value >> 16) & 0xFF] ^ _M_TABLES[3][value >> 24])


def _stp_seed():
    value = 0xFFFFFFFF
    for _ in range(16):
        value = crc_bit_step_back(value)
    return value


LCRC_STP_SEED = _stp_seed()


def stp_word(token):
    return (((token >> 24) & 0xFF) << 24 | ((token >> 20) & 0xF) << 16) ^ LCRC_STP_SEED


def stp_length(token):
    return (token >> 4) & 0x7FF


def stp_sequence(token):
    return ((token >> 20) & 0xF) << 8 | (token >> 24) & 0xFF


def make_stp(seq, length):
    # Frame CRC and frame parity stay 0 because the PCS checks them upstream
    return (seq & 0xFF) << 24 | ((seq >> 8) & 0xF) << 20 | (length & 0x7FF) << 4 | 0xF


# PCIe data credits of a TLP from its header DW 0 (Fmt bit 1 and Length)
def data_credits(header):
    if not (header >> 6) & 1:
        return 0
    length = ((header >> 16) & 0x3) << 8 | (header >> 24) & 0xFF
    return -(-(length or 1024) // 4)


def lcrc_register(framed):
    value = crc_dw_matrix(stp_word(framed[0]))
    for dw in framed[1:]:
        value = crc_dw_matrix(value ^ dw)
    return value


def lcrc_word_ok(framed):
    return lcrc_register(framed) == LCRC_RESIDUE


def tlp_bytes(dws):
    return b"".join(dw.to_bytes(4, "little") for dw in dws)


def lcrc_bytes(seq, dws):
    return zlib.crc32(bytes([(seq >> 8) & 0xF, seq & 0xFF]) + tlp_bytes(dws))


def lcrc_byte_ok(framed):
    seq = stp_sequence(framed[0])
    return lcrc_bytes(seq, framed[1:-1]) == framed[-1]


# -----------------------------------------------------------------------------
# Segment decode
# -----------------------------------------------------------------------------

@dataclass(eq=False)
class Segment:
    index: int
    first: int
    last: int
    starts: bool
    ends: bool


def decode_segments(start, end, carry_in):
    segments = []
    current = None
    if carry_in:
        current = Segment(0, 0, 0, False, False)
        segments.append(current)
    for dw in range(DWS):
        if (start >> dw) & 1:
            current = Segment(len(segments), dw, dw, True, False)
            segments.append(current)
        if current is not None:
            current.last = dw
            if (end >> dw) & 1:
                current.ends = True
                current = None
    return segments, current is not None


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

@dataclass(eq=False)
class Tlp:
    seq: int
    length: int
    start_cycle: int
    first_dw: int
    dws: list = field(default_factory=list)
    first_line: int = 0
    first_serial: int = 0
    shared: bool = False
    overflow: bool = False
    held: bool = False
    nullified: bool = False
    aborted: bool = False
    verdict: str = None
    end_cycle: int = None
    last_line: int = 0
    last_dw: int = 0
    last_serial: int = 0
    resolved: int = None
    presented: int = None

    @property
    def accepted(self):
        return self.verdict == ACCEPTED

    @property
    def data_credits(self):
        return data_credits(self.dws[1]) if len(self.dws) > 1 else 0

    @property
    def first_presented_serial(self):
        return self.first_serial + (self.first_dw + 1) // DWS

    @property
    def last_presented_serial(self):
        return self.last_serial - (1 if self.last_dw == 0 else 0)

    @property
    def predicted_last_serial(self):
        return self.first_serial + (self.first_dw + self.length - 1) // DWS


@dataclass(eq=False)
class Line:
    serial: int
    write_cycle: int
    tlps: list
    number: int = 0
    early: bool = False


@dataclass
class Events:
    nak_request: bool = False
    ack_now: bool = False
    ack_arm: bool = False


# -----------------------------------------------------------------------------
# Reader bound
# -----------------------------------------------------------------------------

# The reader's timing is not modelled. This bound retires lines no sooner than
# any reader that keeps the presentation rules, so its counts are upper bounds
# on lines and headers in use. Every step waits READER_DELAY extra cycles.
class ReaderBound:
    def __init__(self, delay=READER_DELAY):
        self.delay = delay
        self.clear()
        self.max_lines = 0
        self.max_headers = 0

    def clear(self):
        self.lines = deque()
        self.waiting = []

    @property
    def lines_in_use(self):
        return len(self.lines)

    @property
    def headers_in_use(self):
        return len(self.waiting)

    def add_line(self, line):
        self.lines.append(line)
        self.max_lines = max(self.max_lines, len(self.lines))

    # A rewind gives back the lines from its target up to the write pointer
    def discard(self, target, wp):
        span = (wp - target) % PTR_MOD
        while self.lines and (self.lines[-1].number - target) % PTR_MOD < span:
            self.lines.pop()

    def push(self, tlp):
        self.waiting.append(tlp)
        self.max_headers = max(self.max_headers, len(self.waiting))

    def _known(self, tlp, cycle):
        return tlp.resolved is not None and cycle >= tlp.resolved + self.delay

    # A TLP's header and data credits are freed with its last presented DW
    def _present(self, line, committed, cycle):
        freed = []
        for tlp in committed:
            if tlp.last_presented_serial == line.serial and tlp.presented is None:
                tlp.presented = cycle
                freed.append(tlp)
        self.waiting = [tlp for tlp in self.waiting if tlp.presented is None]
        return freed

    # Lines retired and TLPs freed in this cycle
    def tick(self, cycle, ready):
        if not ready or not self.lines:
            return 0, []
        head = self.lines[0]
        if cycle < head.write_cycle + 5 + self.delay:
            return 0, []
        pending = [tlp for tlp in head.tlps if not self._known(tlp, cycle)]
        committed = [tlp for tlp in head.tlps if self._known(tlp, cycle) and tlp.accepted]
        if not pending:
            freed = self._present(head, committed, cycle)
            self.lines.popleft()
            return 1, freed
        if committed and not head.early:
            first_here = any(tlp.first_presented_serial == head.serial for tlp in committed)
            long_pending = all(tlp.predicted_last_serial - head.serial > 7 for tlp in pending)
            if first_here or long_pending:
                head.early = True
                return 0, self._present(head, committed, cycle)
        return 0, []


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

class RxdllModel:
    # ack_latency stands for the CONTROL field in force for the whole run.
    # header_margin is 0 where the link partner keeps a true header credit
    # account, which bounds the commit queue by itself. buffer_lines above
    # LINES keeps lines that share an SRAM address apart, for a case whose
    # stalled reader has taken the oldest ones to its port before they are
    # written over.
    def __init__(self, checkers=None, ack_latency=ACK_LATENCY_RESET,
                 held_cycles=(), reader_delay=READER_DELAY, header_margin=HEADER_MARGIN,
                 overflow_rule=OVERFLOW_ANY_HELD, buffer_lines=LINES):
        self.checkers = package_checkers() if checkers is None else checkers
        self.ack_latency = ack_latency
        self.held_cycles = set(held_cycles)
        self.overflow_rule = overflow_rule
        self.header_margin = header_margin
        self.buffer_lines = buffer_lines
        self.buffer = [[0] * DWS for _ in range(buffer_lines)]
        self.bound = ReaderBound(reader_delay)
        self.cycle = 0
        self.reset_pins = []
        self.requests = []
        self.returns = []
        self.delivered = []
        self.tlps = []
        self.reset_edges = []
        self.indeterminate = []
        self.writes = []
        self.content_errors = []
        self.unverified = deque()
        self.overflow_status = False
        self._reset_core()

    # -------------------------------------------------------------------------
    # Core state
    # -------------------------------------------------------------------------

    def _reset_core(self):
        self.next_rcv_seq = 0
        self.nak_scheduled = False
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.overflow_status = False
        self.wp = 0
        self.serial = 0
        self.carry = False
        self.open = None
        self.pipeline = deque()
        self.events = Events()
        self.to_push = []
        self.ack_pending = False
        self.ack_timer = 0
        self.freed_lines = 0
        self.freed_headers = 0
        self.freed_data = 0
        self.bound.clear()

    def _in_reset(self, edge):
        index = edge - RESET_LATENCY
        return index < 0 or self.reset_pins[index] == 0

    # -------------------------------------------------------------------------
    # One cycle of inputs, then the clock edge that ends it
    # -------------------------------------------------------------------------

    def step(self, ctl, start=0, end=0, nullify=0, abort=0, dws=None):
        cycle = self.cycle
        self.reset_pins.append((ctl >> 1) & 1)
        edge = cycle + 1

        if self._in_reset(edge):
            if not self._in_reset(edge - 1):
                self._check_delivery(edge)
                self.reset_edges.append(edge)
                self.returns = [entry for entry in self.returns if entry[0] < edge]
            self._reset_core()
        else:
            self._credit(cycle, *self.bound.tick(cycle, (ctl >> 2) & 1))
            self._verify_retired()
            self._acknak(edge)
            self._push(edge)
            self._verdict(edge)
            if ctl & 1:
                self.pipeline.append((cycle, start, end, nullify, abort,
                                      list(dws or [0] * DWS)))

        self.cycle += 1

    def finish(self, idle=300):
        for _ in range(idle):
            self.step(0xE)

    # -------------------------------------------------------------------------
    # Credit returns, as late as the reader bound's retires
    # -------------------------------------------------------------------------

    def _credit(self, cycle, lines, tlps):
        self.freed_lines += lines
        self.freed_headers += len(tlps)
        self.freed_data += sum(tlp.data_credits for tlp in tlps)
        if self.freed_lines >= RETURN_LINES or self.freed_headers >= RETURN_HEADERS:
            self.returns.append((cycle + RETURN_DELAY, self.freed_headers, self.freed_data))
            self.freed_lines = 0
            self.freed_headers = 0
            self.freed_data = 0

    # -------------------------------------------------------------------------
    # ACK/NAK scheduler (outputs registered at this edge)
    # -------------------------------------------------------------------------

    def _acknak(self, edge):
        events = self.events
        seq = (self.next_rcv_seq - 1) % SEQ_MOD
        if events.nak_request:
            self.requests.append((edge, 1, seq))
            self.ack_pending = False
            return

        fire = events.ack_now
        if self.ack_pending:
            self.ack_timer += 1
            fire = fire or self.ack_timer == 4 * self.ack_latency
        elif events.ack_arm:
            self.ack_pending = True
            self.ack_timer = 0
            fire = fire or self.ack_latency == 0

        # An ACK carries NEXT_RCV_SEQ - 1, which covers every accept so far
        if fire:
            self.requests.append((edge, 0, seq))
            self.ack_pending = False

    # -------------------------------------------------------------------------
    # Commit queue push
    # -------------------------------------------------------------------------

    def _push(self, edge):
        for tlp in self.to_push:
            self.delivered.append(tlp)
            self.unverified.append(tlp)
            self.bound.push(tlp)
        self.to_push = []

    # -------------------------------------------------------------------------
    # Verdict, sequence check and write pointer (registered at edge 4)
    # -------------------------------------------------------------------------

    def _verdict(self, edge):
        self.events = Events()
        if self.pipeline and self.pipeline[0][0] == edge - 4:
            self._beat(edge, *self.pipeline.popleft())

    def _judge(self, tlp):
        if tlp.nullified:
            verdict = NULLIFIED
        elif tlp.aborted:
            verdict = ABORTED
        elif tlp.overflow:
            verdict = OVERFLOW
        elif tlp.held:
            verdict = HOLD_DROP
        elif not self._lcrc_ok(tlp.dws):
            verdict = LCRC_ERROR
        elif tlp.seq == self.next_rcv_seq:
            verdict = ACCEPTED
        elif (self.next_rcv_seq - tlp.seq) % SEQ_MOD <= 2048:
            verdict = DUPLICATE
        else:
            verdict = SEQUENCE_ERROR

        name = COUNTER_OF[verdict]
        self.counters[name] = (self.counters[name] + 1) % COUNTER_MOD
        if verdict == ACCEPTED:
            self.next_rcv_seq = (self.next_rcv_seq + 1) % SEQ_MOD
            self.nak_scheduled = False
            self.events.ack_arm = True
        elif verdict == DUPLICATE:
            self.events.ack_now = True
        elif verdict != NULLIFIED and not self.nak_scheduled:
            self.nak_scheduled = True
            self.events.nak_request = True
        tlp.verdict = verdict

    def _lcrc_ok(self, framed):
        word = lcrc_word_ok(framed)
        if word != lcrc_byte_ok(framed):
            raise ModelError("word and byte forms of the LCRC disagree")
        return word

    def _beat(self, edge, cycle, start, end, nullify, abort, dws):
        held = cycle in self.held_cycles
        segments, carry_out = decode_segments(start, end, self.carry)
        t0 = self.open if self.carry else None

        # Segments to TLPs
        members = []
        for segment in segments:
            if segment.starts:
                token = dws[segment.first]
                tlp = Tlp(stp_sequence(token), stp_length(token), cycle, segment.first)
                self.tlps.append(tlp)
            else:
                tlp = t0
            tlp.dws.extend(dws[segment.first:segment.last + 1])
            tlp.overflow |= segment.index >= self.checkers
            tlp.held |= held
            members.append((segment, tlp))

        # Verdicts in DW order
        for segment, tlp in members:
            if segment.ends:
                tlp.nullified = bool((nullify >> segment.last) & 1)
                tlp.aborted = bool((abort >> segment.last) & 1)
                tlp.end_cycle = cycle
                tlp.last_dw = segment.last
                tlp.resolved = edge + 1
                self._judge(tlp)

        # Advance, rewind, hold or skip
        if self.overflow_rule == OVERFLOW_HELD_TLP:
            self.overflow_status |= held and bool(members)
        else:
            self.overflow_status |= held
        rewind = t0 is not None and members[0][0].ends and not t0.accepted
        target = (t0.first_line + int(t0.shared)) % PTR_MOD if rewind else None
        keeps = any(not segment.ends or tlp.accepted for segment, tlp in members)
        if rewind:
            self.bound.discard(target, self.wp)

        # A held beat is never written, also when T0 fails in it: the line
        # after the write pointer may be the oldest line the reader needs.
        if held:
            line = None
            action = "hold"
            if rewind:
                self.wp = target
        elif not keeps:
            # A beat that keeps no DW takes no line. When T0 fails in it the
            # pointer still goes back to T0's target.
            line = None
            action = "back" if rewind else "skip"
            if rewind:
                self.wp = target
        elif rewind:
            line = target
            action = "rewind"
        else:
            line = self.wp
            action = "advance"
        self.writes.append((cycle, action, self.wp if line is None else line))
        if line is not None:
            self.wp = (line + 1) % PTR_MOD
            self.buffer[line % self.buffer_lines] = list(dws)
            self.serial += 1
            self.bound.add_line(Line(self.serial, cycle, [tlp for _, tlp in members], line))

        # Line records and commit queue entries
        kept_before = False
        opened = None
        for segment, tlp in members:
            if segment.starts:
                tlp.first_line = self.wp if line is None else line
                tlp.first_serial = self.serial
            if segment.ends:
                tlp.last_line = self.wp if line is None else line
                tlp.last_serial = self.serial
                if tlp.accepted:
                    self.to_push.append(tlp)
                    kept_before = True
            else:
                opened = tlp
        if opened is not None and opened is not t0:
            opened.shared = kept_before

        self.carry = carry_out
        self.open = opened

    # -------------------------------------------------------------------------
    # Buffer contents and delivery checks
    # -------------------------------------------------------------------------

    def buffered_dws(self, tlp):
        dws = []
        line = tlp.first_line
        dw = tlp.first_dw
        while True:
            dws.append(self.buffer[line % self.buffer_lines][dw])
            if line == tlp.last_line and dw == tlp.last_dw:
                return dws
            if len(dws) > 2048:
                raise ModelError(f"TLP {tlp.seq:x} runs past its last DW")
            dw += 1
            if dw == DWS:
                dw = 0
                line = (line + 1) % PTR_MOD

    def _verify(self, tlp):
        if self.buffered_dws(tlp) != tlp.dws:
            self.content_errors.append(tlp)

    # A TLP's lines are final once every TLP sharing them is resolved, which
    # the reader bound has seen when it presents the TLP's last line.
    def _verify_retired(self):
        while self.unverified and self.unverified[0].presented is not None:
            self._verify(self.unverified.popleft())

    def _check_delivery(self, edge):
        for tlp in self.bound.waiting:
            self.indeterminate.append((edge, tlp))
        while self.unverified:
            self._verify(self.unverified.popleft())

    # -------------------------------------------------------------------------
    # Results
    # -------------------------------------------------------------------------

    @property
    def hold_risk(self):
        return (self.bound.max_lines + LINE_MARGIN >= LINES - 1
                or self.bound.max_headers + self.header_margin > COMMIT_DEPTH)

    def registers(self):
        status = (int(self.overflow_status) | int(self.nak_scheduled) << 2
                  | int(not self.carry) << 3)
        values = dict(self.counters)
        values["NEXT_RCV_SEQ"] = self.next_rcv_seq
        values["STATUS"] = status
        return values

    def check_complete(self):
        problems = []
        while self.unverified:
            self._verify(self.unverified.popleft())
        if self.content_errors:
            problems.append(f"{len(self.content_errors)} TLPs read back from the buffer differ from the wire")
        if self.indeterminate:
            problems.append(f"{len(self.indeterminate)} TLPs may be cut by a core reset while presented")
        if self.bound.lines_in_use:
            problems.append(f"{self.bound.lines_in_use} lines still in use at the end")
        if self.ack_pending:
            problems.append("an ACK is still pending at the end")
        if self.carry:
            problems.append("a TLP is still open at the end")
        return problems
