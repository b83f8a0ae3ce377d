-- ============================================================================
-- link.m : data link layer replay protocol, message level
-- ============================================================================

-- The sequence space is cut from 4096 to 4 and the duplicate window from 2048
-- to 2, keeping the design's ratio of window to space. The transmitter starts
-- at any sequence number, so wrap-around is reached within four TLPs.

const
  TLPS          : 4;
  SEQ_SPACE     : 4;
  DUP_WINDOW    : 2;
  REPLAY_SLOTS  : 2;
  TLP_LINK      : 3;
  DLLP_LINK     : 2;
  FAULTS        : 3;
  NULLIFIES     : 1;

  -- 0 design rules, 1 nullified TLPs checked, 2 NAK carries the bad TLP's
  -- sequence number, 3 duplicates not ACKed
  MUTANT        : 0;

type
  seq_t     : 0..SEQ_SPACE-1;
  id_t      : 0..TLPS;
  count_t   : 0..REPLAY_SLOTS;
  fault_t   : 0..FAULTS;

  -- id TLPS marks a nullified TLP, which is never delivered
  tlp_t : record
    id        : id_t;
    seq       : seq_t;
    nullified : boolean;
  end;

  dllp_t : record
    nak       : boolean;
    seq       : seq_t;
  end;

var
  -- transmitter
  next_transmit_seq : seq_t;
  ackd_seq          : seq_t;
  first_unacked     : id_t;
  unacked           : count_t;
  replaying         : boolean;
  replay_index      : count_t;
  nullifies_left    : 0..NULLIFIES;

  -- wire, both directions
  tlp_link          : array [0..TLP_LINK-1] of tlp_t;
  tlp_count         : 0..TLP_LINK;
  dllp_link         : array [0..DLLP_LINK-1] of dllp_t;
  dllp_count        : 0..DLLP_LINK;
  faults_left       : fault_t;

  -- receiver
  next_rcv_seq      : seq_t;
  nak_scheduled     : boolean;
  ack_pending       : boolean;

  -- transaction layer
  delivered         : id_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function seq_diff(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

procedure send_tlp(id : id_t; seq : seq_t; nullified : boolean);
begin
  assert tlp_count < TLP_LINK "TLP link overrun";
  tlp_link[tlp_count].id := id;
  tlp_link[tlp_count].seq := seq;
  tlp_link[tlp_count].nullified := nullified;
  tlp_count := tlp_count + 1;
end;

procedure pop_tlp();
begin
  for i : 0..TLP_LINK-2 do
    tlp_link[i] := tlp_link[i+1];
  end;
  undefine tlp_link[TLP_LINK-1];
  tlp_count := tlp_count - 1;
end;

procedure send_dllp(nak : boolean; seq : seq_t);
begin
  assert dllp_count < DLLP_LINK "DLLP link overrun";
  dllp_link[dllp_count].nak := nak;
  dllp_link[dllp_count].seq := seq;
  dllp_count := dllp_count + 1;
end;

procedure pop_dllp();
begin
  for i : 0..DLLP_LINK-2 do
    dllp_link[i] := dllp_link[i+1];
  end;
  undefine dllp_link[DLLP_LINK-1];
  dllp_count := dllp_count - 1;
end;

procedure start_replay();
begin
  if unacked > 0 then
    replaying := true;
    replay_index := 0;
  end;
end;

procedure nak_path(bad_seq : seq_t);
begin
  if !nak_scheduled then
    nak_scheduled := true;
    ack_pending := false;
    if MUTANT = 2 then
      send_dllp(true, bad_seq);
    else
      send_dllp(true, seq_diff(next_rcv_seq, 1));
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

ruleset start : seq_t do
  startstate "link up"
    next_transmit_seq := start;
    ackd_seq := seq_diff(start, 1);
    first_unacked := 0;
    unacked := 0;
    replaying := false;
    undefine replay_index;
    nullifies_left := NULLIFIES;
    undefine tlp_link;
    tlp_count := 0;
    undefine dllp_link;
    dllp_count := 0;
    faults_left := FAULTS;
    next_rcv_seq := start;
    nak_scheduled := false;
    ack_pending := false;
    delivered := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Transmitter
-- ----------------------------------------------------------------------------

rule "send new TLP"
  !replaying & first_unacked + unacked < TLPS & unacked < REPLAY_SLOTS & tlp_count < TLP_LINK
==>
begin
  send_tlp(first_unacked + unacked, next_transmit_seq, false);
  next_transmit_seq := (next_transmit_seq + 1) % SEQ_SPACE;
  unacked := unacked + 1;
end;

-- A nullified TLP takes the next sequence number but neither advances it nor
-- enters the replay buffer.
rule "send nullified TLP"
  !replaying & nullifies_left > 0 & tlp_count < TLP_LINK
==>
begin
  send_tlp(TLPS, next_transmit_seq, true);
  nullifies_left := nullifies_left - 1;
end;

rule "replay one TLP"
  replaying & tlp_count < TLP_LINK
==>
begin
  send_tlp(first_unacked + replay_index, (ackd_seq + 1 + replay_index) % SEQ_SPACE, false);
  replay_index := replay_index + 1;
  if replay_index = unacked then
    replaying := false;
    undefine replay_index;
  end;
end;

-- The replay timer is abstracted. It may expire on a quiet link at any time,
-- and early, with TLPs or DLLPs still in flight, within the fault budget.
rule "replay timer, quiet link"
  unacked > 0 & !replaying & tlp_count = 0 & dllp_count = 0
==>
begin
  start_replay();
end;

rule "replay timer, early"
  unacked > 0 & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  start_replay();
end;

ruleset lost : boolean do
  rule "receive DLLP"
    dllp_count > 0 & (!lost | faults_left > 0)
  ==>
  var
    dllp   : dllp_t;
    purged : seq_t;
  begin
    dllp := dllp_link[0];
    pop_dllp();
    if lost then
      faults_left := faults_left - 1;
    else
      purged := seq_diff(dllp.seq, ackd_seq);
      assert purged <= unacked "ACK or NAK for a sequence number that was never sent";
      assert first_unacked + purged <= delivered "ACK of a TLP that was not delivered";
      first_unacked := first_unacked + purged;
      unacked := unacked - purged;
      ackd_seq := dllp.seq;
      if replaying then
        if replay_index > purged then
          replay_index := replay_index - purged;
        else
          replay_index := 0;
        end;
        if unacked = 0 then
          replaying := false;
          undefine replay_index;
        end;
      end;
      if dllp.nak then
        start_replay();
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

-- fate 0 received as sent, 1 LCRC error, 2 framing lost (never seen),
-- 3 checker overflow
ruleset fate : 0..3 do
  rule "receive TLP"
    tlp_count > 0 & dllp_count < DLLP_LINK & (fate = 0 | faults_left > 0)
  ==>
  var
    tlp      : tlp_t;
    behind   : seq_t;
  begin
    tlp := tlp_link[0];
    pop_tlp();
    if fate != 0 then
      faults_left := faults_left - 1;
    end;
    behind := seq_diff(next_rcv_seq, tlp.seq);

    if fate = 2 then
      -- lost on the wire

    elsif tlp.nullified & MUTANT != 1 then
      -- dropped silently

    elsif fate = 1 | fate = 3 then
      nak_path(tlp.seq);

    elsif behind = 0 then
      assert tlp.id = delivered "TLP delivered out of order or twice";
      delivered := delivered + 1;
      next_rcv_seq := (next_rcv_seq + 1) % SEQ_SPACE;
      nak_scheduled := false;
      ack_pending := true;

    elsif behind <= DUP_WINDOW then
      assert tlp.id < delivered "duplicate verdict for a TLP not yet delivered";
      if MUTANT != 3 then
        send_dllp(false, seq_diff(next_rcv_seq, 1));
      end;

    else
      assert tlp.id > delivered & tlp.id < TLPS "sequence gap verdict for a TLP already delivered";
      nak_path(tlp.seq);
    end;
  end;
end;

-- The AckNak latency timer is abstracted to expire at any time.
rule "ACK latency timer"
  ack_pending & dllp_count < DLLP_LINK
==>
begin
  ack_pending := false;
  send_dllp(false, seq_diff(next_rcv_seq, 1));
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

rule "all delivered"
  delivered = TLPS & unacked = 0 & tlp_count = 0 & dllp_count = 0 & !ack_pending
==>
begin
end;

invariant "replay buffer within the window"
  seq_diff(next_transmit_seq, ackd_seq) = unacked + 1;

liveness "every TLP delivered and acknowledged"
  delivered = TLPS & first_unacked = TLPS & unacked = 0;
