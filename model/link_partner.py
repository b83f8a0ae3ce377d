# =============================================================================
# link_partner.py : transmitter with replay buffer feeding the PCS beats
# =============================================================================

import random
from collections import deque

from rxdll_model import DWS, SEQ_MOD, data_credits, lcrc_bytes, make_stp

INITIAL_CORE_RESET = 8
INITIAL_RING_RESET = 40
REPLAY_DELAY = 8
REPLAY_TIMER = 48
SETTLE_CYCLES = 12
LINK_DOWN_DELAY = 6
INFLIGHT_CYCLES = 6


# -----------------------------------------------------------------------------
# TLP contents
# -----------------------------------------------------------------------------

def header_dw(fmt_type, length):
    return fmt_type | ((length >> 8) & 0x3) << 16 | (length & 0xFF) << 24


# Memory reads for 5 and 6 framed DWs, memory writes with a 4-DW header above,
# with an ECRC where the data would pass 4 KB
def write_data(framed):
    data = framed - 6
    return (data - 1, True) if data > 1024 else (data, False)


def first_header(framed):
    if framed == 5:
        return header_dw(0x00, 1)
    if framed == 6:
        return header_dw(0x20, 1)
    data, digest = write_data(framed)
    return header_dw(0x60, data % 1024) | int(digest) << 23


def framed_credits(framed):
    return data_credits(first_header(framed))


def tlp_body(framed, rng):
    requester = rng.getrandbits(16)
    tag = rng.getrandbits(8)
    address = rng.getrandbits(62) << 2
    if framed == 5:
        return [first_header(framed), requester | tag << 16 | 0x0F << 24,
                address & 0xFFFFFFFC]
    if framed == 6:
        return [first_header(framed), requester | tag << 16 | 0x0F << 24,
                address >> 32, address & 0xFFFFFFFC]
    data, digest = write_data(framed)
    enables = 0xFF if data > 1 else 0x0F
    header = [first_header(framed), requester | tag << 16 | enables << 24,
              address >> 32, address & 0xFFFFFFFC]
    body = header + [rng.getrandbits(32) for _ in range(data)]
    return body + [rng.getrandbits(32)] if digest else body


class Packet:
    def __init__(self, seq, body):
        self.seq = seq
        self.body = body

    @property
    def framed(self):
        return len(self.body) + 2

    @property
    def data_credits(self):
        return data_credits(self.body[0])

    # Entries are (dw, start, end, nullify, abort), one a DW
    def frame(self, rng=None, corrupt=False, nullify=False):
        lcrc = lcrc_bytes(self.seq, self.body)
        dws = [make_stp(self.seq, self.framed)] + self.body + [lcrc]
        if nullify:
            dws[-1] ^= 0xFFFFFFFF
        if corrupt:
            position = rng.randrange(1, len(dws))
            dws[position] ^= 1 << rng.randrange(32)
        entries = [(dw, 0, 0, 0, 0) for dw in dws]
        entries[0] = (dws[0], 1, 0, 0, 0)
        entries[-1] = (dws[-1], 0, 1, int(nullify), 0)
        return entries


def in_window(later, earlier):
    return (later - earlier) % SEQ_MOD < 2048


# -----------------------------------------------------------------------------
# Transmitter
# -----------------------------------------------------------------------------

# Items of a script:
#   ("tlp", framed, fault)   fault None, "lcrc", "drop" or "nullify"
#   ("cut", framed, beats, dw, gap)  a new TLP cut off after its beats-th
#                            beat: gap cycles later the PCS ends it at DW dw
#                            of a beat of don't-care DWs, with pcs_abort
#   ("cut_short", framed, sent, extra)  a new TLP cut off after its first
#                            sent DWs, ended extra DWs later in the same stream
#   ("nullify_short", framed, sent, abort)  a TLP ended right after its first
#                            sent DWs with pcs_nullify, and pcs_abort if abort
#   ("bad", framed, ahead, fault)  a TLP that is not kept and never replayed,
#                            numbered ahead after the next new TLP, fault None or "lcrc"
#   ("dup", back, fault)     resend the accepted TLP NEXT_RCV_SEQ - back
#   ("idle", count)          idle DWs
#   ("align", position)      idle DWs up to that DW position
#   ("settle",)              wait until every TLP sent is accepted
#   ("wait_until", cycle)    send nothing before that cycle
#   ("reset_after_next", k, n)  core reset low for n cycles, from k cycles
#                            after the next TLP ends
#   ("replay_from", seq)     replay the buffer from seq on
#   ("replay",)              replay the whole buffer now, as after a NAK
#   ("mark", name)           note the cycle in which the script reaches this item
#   ("ready_low", count)     rd_ready low for the next count cycles
#   ("pause", count)         no valid beat for count cycles once the queue is sent
#   ("set", name, value)     change a partner attribute (ready, gap, credits)
#
# credits = (lines, headers) keeps the lines and headers in use, as the
# model's reader bound counts them, below those limits. account = (headers,
# data, loop) keeps a PCIe credit account instead: every new TLP spends one
# header and its data credits, and the model's credit returns come back loop
# cycles after their cycle.
class LinkPartner:
    def __init__(self, model, seed, script=(), source=None, ready=None, gap=None,
                 credits=None, account=None, garbage=False, traffic_start=16, listen=True,
                 ring_resets=()):
        self.model = model
        self.rng = random.Random(seed)
        self.script = deque(script)
        self.source = source
        self.ready = ready or (lambda cycle: True)
        self.gap = gap or (lambda cycle: False)
        self.credits = credits
        self.account = account
        self.spent_headers = 0
        self.spent_data = 0
        self.most_headers = 0
        self.most_data = 0
        self.account_stalls = []
        self.marks = {}
        self.garbage = garbage
        self.traffic_start = traffic_start
        self.listen = listen
        self.ring_resets = list(ring_resets)
        self.core_resets = []
        self.reset_pending = None
        self.stim = []
        self.request_index = 0
        self.last_tx = 0
        self.sent_ends = deque()
        self._retrain()

    def _retrain(self):
        self.queue = deque()
        self.next_seq = 0
        self.buffer = []
        self.history = {}
        self.replay_queue = deque()
        self.pending_replay = None
        self.request_index = len(self.model.requests)
        self.spent_headers = 0
        self.spent_data = 0
        self.return_index = len(self.model.returns)
        self.returned_headers = 0
        self.returned_data = 0

    # -------------------------------------------------------------------------
    # Run
    # -------------------------------------------------------------------------

    def run(self, limit):
        for cycle in range(limit):
            if self._finished(cycle):
                return cycle
            ctl, start, end, nullify, abort, dws = self._cycle(cycle)
            self.model.step(ctl, start, end, nullify, abort, dws)
            self.stim.append((ctl, start, end, nullify, abort, dws))
        raise RuntimeError(f"traffic did not settle within {limit} cycles")

    def _finished(self, cycle):
        if any(cycle <= high + 3 for _, high in self.core_resets):
            return False
        return (not self.script and self.source is None and self._settled(cycle))

    def _core_rst_n(self, cycle):
        if cycle < INITIAL_CORE_RESET:
            return 0
        return int(not any(low <= cycle < high for low, high in self.core_resets))

    def _ring_rst_n(self, cycle):
        if cycle < INITIAL_RING_RESET:
            return 0
        return int(not any(low <= cycle < high for low, high in self.ring_resets))

    def _cycle(self, cycle):
        ready = int(bool(self.ready(cycle)))
        ctl = self._core_rst_n(cycle) << 1 | ready << 2 | self._ring_rst_n(cycle) << 3
        self._take_requests(cycle)

        # Link down from a few cycles into a core reset until it ends
        for low, high in self.core_resets:
            if cycle == low + LINK_DOWN_DELAY:
                self._retrain()
            if cycle == high + 2:
                return (ctl | 1,) + self._decoy()
            if low + LINK_DOWN_DELAY <= cycle < high + 3:
                return (ctl,) + self._idle_beat()

        if cycle < self.traffic_start or self.gap(cycle):
            return (ctl,) + self._idle_beat()
        beat = self._build(cycle)
        if beat is None:
            return (ctl,) + self._idle_beat()
        return (ctl | 1,) + beat

    def _idle(self, count):
        if not self.garbage:
            return [(0, 0, 0, 0, 0)] * count
        return [(self.rng.getrandbits(32), 0, 0, 0, 0) for _ in range(count)]

    def _idle_beat(self):
        if not self.garbage:
            return 0, 0, 0, 0, [0] * DWS
        rng = self.rng
        return (rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16),
                rng.getrandbits(16), [rng.getrandbits(32) for _ in range(DWS)])

    # A complete TLP with sequence number 0, one cycle before the first
    # accepted beat after a core reset: the receiver must ignore it
    def _decoy(self):
        entries = Packet(0, tlp_body(7, self.rng)).frame()
        entries += [(0, 0, 0, 0, 0)] * (DWS - len(entries))
        return self._pack(entries)

    def _pack(self, entries):
        start = end = nullify = abort = 0
        dws = []
        for position, (dw, is_start, is_end, is_nullify, is_abort) in enumerate(entries):
            start |= is_start << position
            end |= is_end << position
            nullify |= is_nullify << position
            abort |= is_abort << position
            dws.append(dw)
        return start, end, nullify, abort, dws

    # -------------------------------------------------------------------------
    # ACK/NAK from the receiver
    # -------------------------------------------------------------------------

    def _take_requests(self, cycle):
        requests = self.model.requests
        while self.request_index < len(requests) and requests[self.request_index][0] <= cycle:
            when, nak, seq = requests[self.request_index]
            self.request_index += 1
            if not self.listen:
                continue
            self.buffer = [packet for packet in self.buffer if not in_window(seq, packet.seq)]
            if nak:
                self.pending_replay = when + REPLAY_DELAY

    # -------------------------------------------------------------------------
    # Beat assembly
    # -------------------------------------------------------------------------

    def _build(self, cycle):
        while len(self.queue) < DWS:
            if not self._next(cycle):
                break
        if not self.queue:
            return None
        entries = [self.queue.popleft() for _ in range(min(DWS, len(self.queue)))]
        entries += self._idle(DWS - len(entries))
        if any(entry[1] or entry[2] for entry in entries):
            self.last_tx = cycle
        for entry in entries:
            if entry[2]:
                self.sent_ends.append(cycle)
        return self._pack(entries)

    def _send(self, entries, cycle):
        if self.reset_pending is not None:
            end_cycle = cycle + (len(self.queue) + len(entries) - 1) // DWS
            low = end_cycle + self.reset_pending[0]
            self.core_resets.append((low, low + self.reset_pending[1]))
            self.reset_pending = None
        self.queue.extend(entries)

    def _settled(self, cycle):
        return (not self.queue and not self.replay_queue and self.pending_replay is None
                and self.model.next_rcv_seq == self.next_seq
                and cycle >= self.last_tx + SETTLE_CYCLES)

    def _credit_ok(self, framed, cycle):
        if self.credits is None:
            return True
        line_limit, header_limit = self.credits
        while self.sent_ends and self.sent_ends[0] < cycle - INFLIGHT_CYCLES:
            self.sent_ends.popleft()
        queued_ends = sum(entry[2] for entry in self.queue)
        lines = (self.model.bound.lines_in_use + INFLIGHT_CYCLES
                 + len(self.queue) // DWS + 1 + -(-framed // DWS) + 1)
        headers = self.model.bound.headers_in_use + len(self.sent_ends) + queued_ends + 1
        return lines <= line_limit and headers <= header_limit

    # A new TLP spends a header and its data credits. Returns come from the
    # model, whose reader bound retires no sooner than the design.
    def _account_ok(self, framed, cycle):
        if self.account is None:
            return True
        header_limit, data_limit, loop = self.account
        returns = self.model.returns
        while self.return_index < len(returns) and returns[self.return_index][0] + loop <= cycle:
            _, headers, data = returns[self.return_index]
            self.returned_headers += headers
            self.returned_data += data
            self.return_index += 1
        if (self.spent_headers + 1 <= header_limit + self.returned_headers
                and self.spent_data + framed_credits(framed) <= data_limit + self.returned_data):
            return True
        self.account_stalls.append(cycle)
        return False

    def _spend(self, packet):
        self.spent_headers += 1
        self.spent_data += packet.data_credits
        self.most_headers = max(self.most_headers, self.spent_headers - self.returned_headers)
        self.most_data = max(self.most_data, self.spent_data - self.returned_data)

    def _new_packet(self, framed):
        packet = Packet(self.next_seq, tlp_body(framed, self.rng))
        self.next_seq = (self.next_seq + 1) % SEQ_MOD
        self.buffer.append(packet)
        self.history[packet.seq] = packet
        self._spend(packet)
        return packet

    def _replay_timer(self, cycle):
        if (self.buffer and not self.queue and not self.replay_queue
                and self.pending_replay is None
                and self.model.next_rcv_seq != self.next_seq
                and cycle >= self.last_tx + REPLAY_TIMER):
            self.replay_queue = deque(self.buffer)
            return True
        return False

    def _item(self):
        if not self.script and self.source is not None:
            item = next(self.source, None)
            if item is None:
                self.source = None
            else:
                self.script.append(item)
        return self.script[0] if self.script else None

    def _next(self, cycle):
        if self.pending_replay is not None and cycle >= self.pending_replay:
            self.replay_queue = deque(self.buffer)
            self.pending_replay = None

        if self.replay_queue:
            packet = self.replay_queue[0]
            if not self._credit_ok(packet.framed, cycle):
                return False
            self.replay_queue.popleft()
            self._send(packet.frame(), cycle)
            return True

        item = self._item()
        if item is None:
            return self._replay_timer(cycle)
        kind = item[0]

        if kind == "tlp":
            _, framed, fault = item
            if not self._credit_ok(framed, cycle):
                return False
            if fault == "nullify":
                self.script.popleft()
                packet = Packet(self.next_seq, tlp_body(framed, self.rng))
                self._send(packet.frame(nullify=True), cycle)
                return True
            if not self._account_ok(framed, cycle):
                return False
            self.script.popleft()
            packet = self._new_packet(framed)
            if fault != "drop":
                self._send(packet.frame(self.rng, corrupt=fault == "lcrc"), cycle)
            return True

        if kind == "cut":
            _, framed, beats, position, gap = item
            sent = beats * DWS - len(self.queue) % DWS
            if sent >= framed:
                raise ValueError(f"a TLP of {framed} DWs is not cut off by {beats} beats")
            if not self._credit_ok(framed, cycle) or not self._account_ok(framed, cycle):
                return False
            self.script.popleft()
            packet = self._new_packet(framed)
            self._send(packet.frame()[:sent], cycle)
            ending = [(self.rng.getrandbits(32), 0, 0, 0, 0) for _ in range(position)]
            ending.append((self.rng.getrandbits(32), 0, 1, 0, 1))
            follow = [("pause", gap)] if gap else []
            self.script.extendleft(reversed(follow + [("entries", ending)]))
            return True

        if kind == "cut_short":
            _, framed, sent, extra = item
            if sent >= framed:
                raise ValueError(f"a TLP of {framed} DWs is not cut off after {sent}")
            if not self._credit_ok(framed, cycle) or not self._account_ok(framed, cycle):
                return False
            self.script.popleft()
            packet = self._new_packet(framed)
            ending = [(self.rng.getrandbits(32), 0, 0, 0, 0) for _ in range(extra)]
            ending.append((self.rng.getrandbits(32), 0, 1, 0, 1))
            self._send(packet.frame()[:sent] + ending, cycle)
            return True

        if kind == "nullify_short":
            _, framed, sent, abort = item
            self.script.popleft()
            packet = Packet(self.next_seq, tlp_body(framed, self.rng))
            ending = [(self.rng.getrandbits(32), 0, 1, 1, int(abort))]
            self._send(packet.frame()[:sent] + ending, cycle)
            return True

        if kind == "entries":
            self.script.popleft()
            self._send(item[1], cycle)
            return True

        if kind == "bad":
            _, framed, ahead, fault = item
            if not self._credit_ok(framed, cycle):
                return False
            self.script.popleft()
            packet = Packet((self.next_seq + ahead) % SEQ_MOD, tlp_body(framed, self.rng))
            self._send(packet.frame(self.rng, corrupt=fault == "lcrc"), cycle)
            return True

        if kind == "dup":
            _, back, fault = item
            self.script.popleft()
            packet = self.history.get((self.model.next_rcv_seq - back) % SEQ_MOD)
            if packet is None or not in_window(self.model.next_rcv_seq - 1, packet.seq):
                raise RuntimeError(f"no accepted TLP {back} back to duplicate")
            self._send(packet.frame(self.rng, corrupt=fault == "lcrc"), cycle)
            return True

        if kind == "idle":
            self.script.popleft()
            self._send(self._idle(item[1]), cycle)
            return True

        if kind == "align":
            self.script.popleft()
            count = (item[1] - len(self.queue)) % DWS
            self._send(self._idle(count), cycle)
            return True

        if kind == "settle":
            if self._settled(cycle):
                self.script.popleft()
                return True
            return self._replay_timer(cycle)

        if kind == "wait_until":
            if cycle >= item[1]:
                self.script.popleft()
                return True
            return False

        if kind == "reset_after_next":
            self.script.popleft()
            self.reset_pending = (item[1], item[2])
            return True

        if kind == "mark":
            self.script.popleft()
            self.marks[item[1]] = cycle
            return True

        if kind == "replay":
            self.script.popleft()
            self.replay_queue = deque(self.buffer)
            return True

        if kind == "replay_from":
            self.script.popleft()
            self.replay_queue = deque(packet for packet in self.buffer
                                      if in_window(packet.seq, item[1]))
            return True

        if kind == "ready_low":
            self.script.popleft()
            earlier = self.ready
            until = cycle + 1 + item[1]
            self.ready = lambda now: now >= until and earlier(now)
            return True

        if kind == "pause":
            if self.queue:
                return False
            self.script.popleft()
            earlier = self.gap
            first, until = cycle, cycle + item[1]
            self.gap = lambda now: first <= now < until or earlier(now)
            return False

        if kind == "set":
            self.script.popleft()
            setattr(self, item[1], item[2])
            return True

        raise ValueError(f"unknown script item {item!r}")
