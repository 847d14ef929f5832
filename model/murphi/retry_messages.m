-- Rosarno-DRX retry protocol: messages between transmitter, tracker and display
--
-- One stream at the smallest size where requests collide: a window of 4
-- slots, sequence numbers modulo 16, frames of 8 containers, bursts of 2 or 3
-- containers and uplink windows of up to 2 requests. The other stream only
-- shows up as the burst capacity, which the transmitter picks freely.
--
-- Left out, to keep the run short:
--   the second stream and the scheduler's alternation between the streams;
--   display deadlines, so the display may reach a container before it arrives
--   and show it black, and no lead or retry time is checked;
--   the codeword structure, since independent container losses cover the
--   losses of one codeword;
--   the superframe header's f and n apart from f + n;
--   crossing delays other than these bounds: the tracker's copy of r lags the
--   display by at most one container, and during one write (header to CRC-32
--   result, at most 42 cycles against at least 51 for a container on the
--   display) the display finishes only the container it had begun before the
--   header. The engine's loaded report may lag without bound, which is looser
--   than the hardware. The received flag and S reach the engine at once.

const
  W: 4;
  SEQ: 16;
  FRAME: 8;
  BURST_MAX: 3;
  BURST_MIN: 2;
  REQ_MAX: 2;
  PIPE: 2;
  COUNT_MAX: 2;

  -- the transmitter's guess of r may run this far ahead of the receiver
  PRED_AHEAD: 1;

  -- lower window bound once the engine has loaded S
  LOW_LOADED: 2;

  -- Receiver rules. START_AT_HEADER and RECHECK_AT_CRC are the
  -- specification's. PENDING_FROM_LOW (pending from r + L, where the
  -- specification says r + 2) and H_FOLLOWS_R (h is raised with r when burst
  -- headers are lost) are changes that the model needs to pass.
  START_AT_HEADER: true;
  PENDING_FROM_LOW: true;
  RECHECK_AT_CRC: true;
  H_FOLLOWS_R: true;

  -- slot content while a write is under way or after a bad CRC-32
  INVALID: SEQ;

type
  seq_t: 0..SEQ-1;
  slot_t: 0..W-1;
  count_t: 0..COUNT_MAX;
  content_t: 0..SEQ;
  stream_t: enum { DOWN, WAITING, RUNNING };
  phase_t: enum { COMPOSE, DELIVER };
  fate_t: enum { LOST, BAD_CRC, GOOD };

  write_t: record
    seq: seq_t;
    index: 0..BURST_MAX-1;
    crc_ok: boolean;
    starts: boolean;
    data_done: boolean;
    display_may_finish: boolean;
    display_moved: boolean;
  end;

var
  phase: phase_t;

  -- frame starts are the sequence numbers equal to frame_phase modulo FRAME
  frame_phase: 0..FRAME-1;

  -- downlink burst
  burst: array [0..BURST_MAX-1] of seq_t;
  burst_length: 0..BURST_MAX;
  burst_next: 0..BURST_MAX;
  header_end: seq_t;

  -- parser writes waiting for their CRC-32
  pipe: array [0..PIPE-1] of write_t;
  pipe_length: 0..PIPE;

  -- tracker
  stream: stream_t;
  r: seq_t;
  h: seq_t;
  loaded_seen: boolean;
  received: array [slot_t] of boolean;
  requested: array [slot_t] of count_t;

  -- FIFO contents, as the sequence number held by each slot
  fifo: array [slot_t] of content_t;

  -- pixel engine
  loaded: boolean;
  shown: seq_t;
  shown_data: boolean;

  -- transmitter
  tx_running: boolean;
  tx_start: seq_t;
  tx_next: seq_t;
  tx_base: seq_t;
  tx_retry: array [0..REQ_MAX-1] of seq_t;
  tx_retry_length: 0..REQ_MAX;


-- sequence arithmetic

function offset(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function plus(a: seq_t; n: 0..SEQ): seq_t;
begin
  return (a + n) % SEQ;
end;

function frame_start(s: seq_t): boolean;
begin
  return (s + SEQ - frame_phase) % FRAME = 0;
end;

function low(): 0..LOW_LOADED;
begin
  if loaded_seen then
    return LOW_LOADED;
  end;
  return 0;
end;

-- a missing slot at distance d from r
function missing(d: seq_t): boolean;
begin
  return stream = RUNNING & d < W & d < offset(h, r) & !received[plus(r, d) % W];
end;

function pending(d: seq_t): boolean;
var first: 0..LOW_LOADED;
begin
  if PENDING_FROM_LOW then
    first := low();
  else
    first := 2;
  end;
  return missing(d) & d >= first & requested[plus(r, d) % W] < COUNT_MAX;
end;


-- tracker and parser

procedure clear_tracker();
begin
  stream := DOWN;
  for i: slot_t do
    undefine fifo[i];
  end;
  undefine r;
  undefine h;
  loaded_seen := false;
  for i: slot_t do
    received[i] := false;
    requested[i] := 0;
  end;
  for i := 0 to PIPE-1 do
    undefine pipe[i];
  end;
  pipe_length := 0;
  loaded := false;
  undefine shown;
  shown_data := false;
end;

procedure start_stream(s: seq_t);
begin
  stream := RUNNING;
  r := s;
  h := plus(s, 1);
end;

procedure check_ownership(s: seq_t);
begin
  assert !(loaded & shown_data & shown % W = s % W)
    "a container is written into the slot being shown";
end;

procedure begin_write(s: seq_t; crc_ok: boolean; starts: boolean);
begin
  check_ownership(s);
  fifo[s % W] := INVALID;
  pipe[pipe_length].seq := s;
  pipe[pipe_length].index := burst_next - 1;
  pipe[pipe_length].crc_ok := crc_ok;
  pipe[pipe_length].starts := starts;
  pipe[pipe_length].data_done := false;
  pipe[pipe_length].display_may_finish := loaded;
  pipe[pipe_length].display_moved := false;
  pipe_length := pipe_length + 1;
end;

procedure container_header(s: seq_t; crc_ok: boolean);
var d: seq_t;
begin
  switch stream
  case DOWN:
    -- the parser files nothing for a stream that is down
  case WAITING:
    if frame_start(s) then
      if START_AT_HEADER then
        start_stream(s);
        begin_write(s, crc_ok, false);
      else
        begin_write(s, crc_ok, true);
      end;
    end;
  case RUNNING:
    d := offset(s, r);
    assert d < W + PRED_AHEAD + BURST_MAX | d >= SEQ - (W + BURST_MAX + 2)
      "a container from beyond the sequence horizon";
    if d >= low() & d < W & !received[s % W] then
      begin_write(s, crc_ok, false);
    end;
  end;
end;


-- pixel engine

procedure begin_container();
begin
  if received[shown % W] then
    assert fifo[shown % W] = shown "the display shows a stale or damaged container";
    shown_data := true;
  else
    shown_data := false;
  end;
end;


-- Every sequence number is kept relative to tx_next, which is therefore
-- always 0. This folds the states that differ only by a shift of all numbers.
procedure normalize();
var
  k: seq_t;
  old_received: array [slot_t] of boolean;
  old_requested: array [slot_t] of count_t;
  old_fifo: array [slot_t] of content_t;
begin
  k := tx_next;
  if k = 0 then
    return;
  end;
  for i := 0 to BURST_MAX-1 do
    if i >= burst_next & i < burst_length then
      burst[i] := offset(burst[i], k);
    end;
  end;
  if phase = DELIVER then
    header_end := offset(header_end, k);
  end;
  for i := 0 to PIPE-1 do
    if i < pipe_length then
      pipe[i].seq := offset(pipe[i].seq, k);
    end;
  end;
  if stream = RUNNING then
    r := offset(r, k);
    h := offset(h, k);
  end;
  if loaded then
    shown := offset(shown, k);
  end;
  for i: slot_t do
    old_received[i] := received[i];
    old_requested[i] := requested[i];
    if isundefined(fifo[i]) then
      undefine old_fifo[i];
    else
      old_fifo[i] := fifo[i];
    end;
  end;
  for i: slot_t do
    received[i] := old_received[(i + k) % W];
    requested[i] := old_requested[(i + k) % W];
    if isundefined(old_fifo[(i + k) % W]) then
      undefine fifo[i];
    elsif old_fifo[(i + k) % W] = INVALID then
      fifo[i] := INVALID;
    else
      fifo[i] := offset(old_fifo[(i + k) % W], k);
    end;
  end;
  if tx_running then
    tx_base := offset(tx_base, k);
  else
    tx_start := offset(tx_start, k);
  end;
  for i := 0 to REQ_MAX-1 do
    if i < tx_retry_length then
      tx_retry[i] := offset(tx_retry[i], k);
    end;
  end;
  frame_phase := (frame_phase + SEQ - k) % FRAME;
  tx_next := 0;
end;


-- transmitter

procedure tx_send(s: seq_t);
begin
  burst[burst_length] := s;
  burst_length := burst_length + 1;
end;

procedure tx_report(state: stream_t; base: seq_t; retry_length: 0..REQ_MAX;
                    first: seq_t; second: seq_t);
var s: seq_t;
begin
  if state = RUNNING then
    if !tx_running then
      tx_running := true;
      undefine tx_start;
    end;
    tx_base := base;
    tx_retry_length := retry_length;
    if retry_length >= 1 then
      tx_retry[0] := first;
    end;
    if retry_length >= 2 then
      tx_retry[1] := second;
    end;
    for i := 0 to REQ_MAX-1 do
      if i < retry_length then
        assert offset(tx_next, tx_retry[i]) >= 1 & offset(tx_next, tx_retry[i]) <= W + PRED_AHEAD + BURST_MAX
          "a request for a container that was never sent";
        assert offset(tx_retry[i], base) >= 2 | PENDING_FROM_LOW
          "a request below the window";
      end;
    end;
  else
    assert retry_length = 0 "requests from a stream that is not running";
    if tx_running then
      -- restart from the next frame start that is not sent yet
      tx_running := false;
      undefine tx_base;
      s := tx_next;
      while !frame_start(s) do
        s := plus(s, 1);
      end;
      tx_start := s;
      tx_next := s;
      normalize();
    end;
  end;
end;


startstate
begin
  phase := COMPOSE;
  frame_phase := 0;
  for i := 0 to BURST_MAX-1 do
    undefine burst[i];
  end;
  burst_length := 0;
  burst_next := 0;
  undefine header_end;
  clear_tracker();
  tx_running := false;
  tx_start := 0;
  tx_next := 0;
  undefine tx_base;
  for i := 0 to REQ_MAX-1 do
    undefine tx_retry[i];
  end;
  tx_retry_length := 0;
end;


-- The transmitter fills a burst: requested retries first, then either the
-- containers from the frame start while the stream is reported waiting, or
-- new containers whose slots it predicts to be free. Its prediction of r lies
-- between the last reported base and the receiver's r plus PRED_AHEAD.
ruleset capacity: BURST_MIN..BURST_MAX; guess: 0..W do
  rule "transmitter sends a burst"
    phase = COMPOSE & (tx_running | guess = 0) &
    (tx_running -> guess <= (stream = RUNNING ? offset(plus(r, PRED_AHEAD), tx_base) : PRED_AHEAD))
  ==>
  var
    predicted: seq_t;
    s: seq_t;
  begin
    burst_length := 0;
    burst_next := 0;
    if tx_running then
      predicted := plus(tx_base, guess);
      for i := 0 to REQ_MAX-1 do
        if i < tx_retry_length & burst_length < capacity then
          tx_send(tx_retry[i]);
        end;
      end;
      while burst_length < capacity & offset(tx_next, predicted) < W do
        tx_send(tx_next);
        tx_next := plus(tx_next, 1);
      end;
    else
      for i := 0 to W-1 do
        if burst_length < capacity then
          s := plus(tx_start, i);
          tx_send(s);
          if i >= offset(tx_next, tx_start) then
            tx_next := plus(s, 1);
          end;
        end;
      end;
    end;
    for i := 0 to BURST_MAX-1 do
      if i >= burst_length then
        undefine burst[i];
      end;
    end;
    for i := 0 to REQ_MAX-1 do
      undefine tx_retry[i];
    end;
    tx_retry_length := 0;
    header_end := tx_next;
    phase := DELIVER;
    normalize();
  end;
end;


-- Downlink: each container is lost, damaged or delivered intact. A header
-- follows the previous container's CRC-32 word, so only that container's
-- CRC-32 result may still be outstanding when it is checked.
ruleset fate: fate_t do
  rule "container arrives"
    phase = DELIVER & burst_next < burst_length &
    (pipe_length = 0 | (pipe_length = 1 & pipe[0].data_done & pipe[0].index + 1 = burst_next))
  ==>
  var s: seq_t;
  begin
    s := burst[burst_next];
    undefine burst[burst_next];
    burst_next := burst_next + 1;
    if fate != LOST then
      container_header(s, fate = GOOD);
    end;
  end;
end;

rule "last word written"
  pipe_length > 0 & !pipe[pipe_length - 1].data_done
==>
var item: write_t;
begin
  item := pipe[pipe_length - 1];
  check_ownership(item.seq);
  if item.crc_ok then
    fifo[item.seq % W] := item.seq;
  else
    fifo[item.seq % W] := INVALID;
  end;
  pipe[pipe_length - 1].data_done := true;
end;

rule "CRC-32 result"
  pipe_length > 0 & pipe[0].data_done
==>
var
  item: write_t;
  in_window: boolean;
begin
  item := pipe[0];
  for i := 0 to PIPE-2 do
    if i + 1 < pipe_length then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_length := pipe_length - 1;
  undefine pipe[pipe_length];
  if item.starts & item.crc_ok & stream = WAITING then
    start_stream(item.seq);
  end;
  if stream = RUNNING & item.crc_ok then
    in_window := offset(item.seq, r) < W;
    if in_window | !RECHECK_AT_CRC then
      -- the request count of a received slot is never read again, so it is
      -- cleared here to fold equal states
      received[item.seq % W] := true;
      requested[item.seq % W] := 0;
    end;
  end;
end;


-- Burst done and uplink window: the superframe header raises h, the
-- scheduler picks the oldest pending slots, and the window reaches the
-- transmitter or is lost.
ruleset header_ok: boolean; window_ok: boolean do
  rule "burst done, uplink window"
    phase = DELIVER & burst_next = burst_length & pipe_length = 0
  ==>
  var
    picks: array [0..REQ_MAX-1] of seq_t;
    pick_length: 0..REQ_MAX;
  begin
    if header_ok & stream = RUNNING then
      if offset(header_end, r) > offset(h, r) then
        h := header_end;
      end;
    end;
    pick_length := 0;
    for d := 0 to W-1 do
      if pick_length < REQ_MAX & stream = RUNNING then
        if pending(d) then
          picks[pick_length] := plus(r, d);
          requested[plus(r, d) % W] := requested[plus(r, d) % W] + 1;
          pick_length := pick_length + 1;
        end;
      end;
    end;
    for i := 0 to REQ_MAX-1 do
      if i >= pick_length then
        picks[i] := 0;
      end;
    end;
    if window_ok then
      if stream = RUNNING then
        tx_report(stream, r, pick_length, picks[0], picks[1]);
      else
        tx_report(stream, 0, 0, 0, 0);
      end;
    end;
    for i := 0 to BURST_MAX-1 do
      undefine burst[i];
    end;
    burst_length := 0;
    burst_next := 0;
    undefine header_end;
    phase := COMPOSE;
  end;
end;


-- pixel domain reset or engine disabled, and the engine reporting active
rule "stream goes down"
  stream != DOWN
==>
begin
  clear_tracker();
end;

rule "engine reports active"
  stream = DOWN
==>
begin
  stream := WAITING;
end;


-- display

rule "engine loads S at a frame start"
  stream = RUNNING & !loaded
==>
begin
  assert frame_start(r) "the engine loads a container that does not start a frame";
  loaded := true;
  shown := r;
  begin_container();
end;

rule "tracker sees the engine loaded"
  stream = RUNNING & loaded & !loaded_seen
==>
begin
  loaded_seen := true;
end;

-- The display never overtakes the transmitter's new containers. A write
-- from header to CRC-32 result takes at most 42 cycles and a container is
-- shown for at least 51, so during one write the display can only finish the
-- container that it had already begun when the header came.
rule "display finishes a container"
  loaded & loaded_seen & r = shown & offset(tx_next, shown) >= 2 &
  (forall i: 0..PIPE-1 do
     i < pipe_length -> (pipe[i].display_may_finish & !pipe[i].display_moved)
   end)
==>
begin
  for i := 0 to PIPE-1 do
    if i < pipe_length then
      pipe[i].display_moved := true;
    end;
  end;
  shown := plus(shown, 1);
  begin_container();
end;

rule "tracker base follows the display"
  stream = RUNNING & loaded & r != shown
==>
begin
  received[r % W] := false;
  requested[r % W] := 0;
  undefine fifo[r % W];
  if H_FOLLOWS_R & h = r then
    h := plus(r, 1);
  end;
  r := plus(r, 1);
end;


-- properties

invariant "a container the receiver would accept is requested until its count runs out"
  stream = RUNNING ->
    forall d: 0..W-1 do
      (missing(d) & d >= low() & requested[plus(r, d) % W] < COUNT_MAX) -> pending(d)
    end;

invariant "the tracker's base lags the display by at most one"
  (stream = RUNNING & loaded) -> offset(shown, r) <= 1;

invariant "the transmitter stays within the sequence horizon"
  (stream = RUNNING) -> offset(tx_next, r) <= W + PRED_AHEAD + BURST_MAX;

liveness "the stream can always start and show pictures"
  stream = RUNNING & loaded & shown_data;
