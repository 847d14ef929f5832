-- Sequence tracker pipeline of one stream with the uplink scheduler, cycle by cycle
--
-- Left out to stay within five minutes: the second stream, which appears
-- only as a competitor for pick cycles; a stream going down again after it
-- has started; containers that the window check refuses for lying outside
-- [r, r + W), which behave as idle cycles; superframe header ends other than
-- 1 to W ahead of r and one far value. A container takes two cycles, and the
-- display finishes at most one container while a write is in flight,
-- including the synchronizer delay on r (the timing that the leads give).
-- The busy slot is released at the CRC result, where the RTL waits a fixed
-- time. Position snapshot, start handoff and status words are not modelled.

const
  W: 4;                  -- slots
  N: 16;                 -- sequence numbers modulo N
  HALF: 8;
  CAP: 4;                -- request words a window
  GARBAGE: N;            -- slot content that is no whole container

type
  seq_t: 0..N-1;
  slot_t: 0..W-1;
  count_t: 0..2;
  content_t: 0..N;
  state_t: enum { DOWN, WAITING, RUNNING };
  phase_t: enum { HEADER, BURST, DRAIN, GAP, WINDOW };
  mark_t: record
    valid: boolean;                    -- CRC check completes
    good: boolean;
    s: seq_t;
  end;

var
  -- pixel side
  active_pix: boolean;
  loaded_pix: boolean;
  reading: boolean;
  disp: seq_t;                         -- container being read
  count_pix: seq_t;                    -- containers finished

  -- synchronizers into rx
  active_s1: boolean;
  active_s2: boolean;
  loaded_s1: boolean;
  loaded_s2: boolean;
  count_s1: seq_t;
  count_s2: seq_t;

  -- tracker
  state: state_t;
  r: seq_t;
  h: seq_t;
  count_prev: seq_t;
  loaded_seen: boolean;
  received: array [slot_t] of boolean;
  req_count: array [slot_t] of count_t;
  pending: array [slot_t] of boolean;
  hdr_seen: boolean;
  hdr_end: seq_t;
  busy_valid: boolean;                 -- accepted, CRC not yet checked
  busy_slot: slot_t;

  -- parser
  body_valid: boolean;
  body_s: seq_t;
  body_accepted: boolean;
  body_advanced: boolean;              -- display moved since r was sampled
  mark1: mark_t;                       -- mark due next cycle
  mark2: mark_t;                       -- mark due in two cycles

  -- superframe
  phase: phase_t;
  gap: 0..1;

  -- scheduler
  rot: array [slot_t] of boolean;
  rot_base: seq_t;
  skip1: array [slot_t] of boolean;
  skip2: array [slot_t] of boolean;
  sent: array [slot_t] of boolean;
  pick_valid: boolean;
  pick_pos: slot_t;
  pick_base: seq_t;
  last_ours: boolean;
  open: boolean;
  words: 0..CAP;

  -- observers
  content: array [slot_t] of content_t;
  picked: array [slot_t] of boolean;
  pending_all: array [slot_t] of boolean;

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + N - b) % N;
end;

function slot(s: seq_t): slot_t;
begin
  return s % W;
end;

function owner(i: slot_t): seq_t;
begin
  return (r + (i + W - r % W) % W) % N;
end;

function accept(s: seq_t; frame_start: boolean): boolean;
var lower: 0..2;
begin
  if state = WAITING then
    return frame_start;
  elsif state = RUNNING then
    lower := loaded_seen ? 2 : 0;
    if dist(s, r) < lower | dist(s, r) >= W | received[slot(s)] then
      return false;
    end;
    if busy_valid & busy_slot = slot(s) then
      return false;
    end;
    return true;
  else
    return false;
  end;
end;


-- The pipeline does not change when every sequence number moves by the same
-- amount, nor when every display count does, so states are stored with r
-- (or the display count) at zero.
procedure normalize();
var
  k: seq_t;
  c: seq_t;
  ks: slot_t;
  t_received: array [slot_t] of boolean;
  t_req_count: array [slot_t] of count_t;
  t_pending: array [slot_t] of boolean;
  t_sent: array [slot_t] of boolean;
  t_picked: array [slot_t] of boolean;
  t_pending_all: array [slot_t] of boolean;
  t_content: array [slot_t] of content_t;
begin
  if state = RUNNING then
    c := count_prev;
  else
    c := count_pix;
  end;
  count_pix := (count_pix + N - c) % N;
  count_s1 := (count_s1 + N - c) % N;
  count_s2 := (count_s2 + N - c) % N;
  count_prev := (count_prev + N - c) % N;

  if state != RUNNING then
    return;
  end;
  k := r;
  ks := k % W;
  r := 0;
  h := (h + N - k) % N;
  if !isundefined(disp) then disp := (disp + N - k) % N; end;
  if !isundefined(hdr_end) then hdr_end := (hdr_end + N - k) % N; end;
  if !isundefined(body_s) then body_s := (body_s + N - k) % N; end;
  if !isundefined(mark1.s) then mark1.s := (mark1.s + N - k) % N; end;
  if !isundefined(mark2.s) then mark2.s := (mark2.s + N - k) % N; end;
  if !isundefined(rot_base) then rot_base := (rot_base + N - k) % N; end;
  if !isundefined(pick_base) then pick_base := (pick_base + N - k) % N; end;
  if !isundefined(busy_slot) then busy_slot := (busy_slot + W - ks) % W; end;
  for i: slot_t do
    t_received[(i + W - ks) % W] := received[i];
    t_req_count[(i + W - ks) % W] := req_count[i];
    t_pending[(i + W - ks) % W] := pending[i];
    t_sent[(i + W - ks) % W] := sent[i];
    t_picked[(i + W - ks) % W] := picked[i];
    if isundefined(pending_all[i]) then
      undefine t_pending_all[(i + W - ks) % W];
    else
      t_pending_all[(i + W - ks) % W] := pending_all[i];
    end;
    if isundefined(content[i]) then
      undefine t_content[(i + W - ks) % W];
    elsif content[i] = GARBAGE then
      t_content[(i + W - ks) % W] := GARBAGE;
    else
      t_content[(i + W - ks) % W] := (content[i] + N - k) % N;
    end;
  end;
  received := t_received;
  req_count := t_req_count;
  pending := t_pending;
  sent := t_sent;
  picked := t_picked;
  for i: slot_t do
    if isundefined(t_pending_all[i]) then
      undefine pending_all[i];
    else
      pending_all[i] := t_pending_all[i];
    end;
    if isundefined(t_content[i]) then
      undefine content[i];
    else
      content[i] := t_content[i];
    end;
  end;
end;

startstate
begin
  active_pix := false;
  loaded_pix := false;
  reading := false;
  undefine disp;
  count_pix := 0;
  active_s1 := false;
  active_s2 := false;
  loaded_s1 := false;
  loaded_s2 := false;
  count_s1 := 0;
  count_s2 := 0;
  state := DOWN;
  undefine r;
  undefine h;
  count_prev := 0;
  loaded_seen := false;
  for i: slot_t do
    received[i] := false;
    req_count[i] := 0;
    pending[i] := false;
    undefine content[i];
    undefine rot[i];
    undefine skip1[i];
    undefine skip2[i];
    sent[i] := false;
    picked[i] := false;
    undefine pending_all[i];
  end;
  hdr_seen := false;
  undefine hdr_end;
  busy_valid := false;
  undefine busy_slot;
  body_valid := false;
  undefine body_s;
  undefine body_accepted;
  undefine body_advanced;
  mark1.valid := false;
  undefine mark1.good;
  undefine mark1.s;
  mark2.valid := false;
  undefine mark2.good;
  undefine mark2.s;
  phase := HEADER;
  gap := 0;
  undefine rot_base;
  pick_valid := false;
  undefine pick_pos;
  undefine pick_base;
  last_ours := false;
  open := false;
  words := 0;
end;

-- One clock cycle. choice is the parser's input: 0 idle, 1 end of burst, 2 to
-- 5 last word of a container (3 and 5 CRC good, 4 and 5 mark a cycle later),
-- 6 to 21 a frame-start container header or the superframe header with the
-- end choice - 6, 22 to 37 a container header choice - 22. env is the pixel
-- side: 1 the display finishes a container, 2 the engine loads S, 3 it starts
-- reading, 4 it becomes active. other: the other stream has a candidate.
ruleset choice: 0..37 do
ruleset env: 0..4 do
ruleset other: boolean do
rule "cycle"
  (choice = 0 & !body_valid
   | choice = 1 & phase = BURST & !body_valid
   | choice >= 2 & choice <= 5 & body_valid
   | choice >= 6 & choice <= 21 & phase = HEADER
       & (state != RUNNING | dist(choice - 6, r) >= 1 & dist(choice - 6, r) <= W | dist(choice - 6, r) = HALF)
   | choice >= 6 & choice <= 21 & phase = BURST & !body_valid & state = WAITING
   | choice >= 22 & phase = BURST & !body_valid
       & state = RUNNING & dist(choice - 22, r) < W)
  & (!other | (phase = WINDOW & open))
  -- environment choices
  & (env != 1 | (reading & count_s1 = count_pix & count_s2 = count_pix
                 & (state != RUNNING | count_prev = count_pix)
                 & !(body_valid & body_advanced)))
  & (env != 2 | (active_pix & !loaded_pix & state = RUNNING))
  & (env != 3 | (loaded_pix & !reading & loaded_seen & !body_valid & choice < 6))
  & (env != 4 | !active_pix & state = DOWN & !active_s1 & !active_s2)
==>
var
  q_valid: boolean;
  q_accept: boolean;
  mark: mark_t;
  req_valid: boolean;
  req_slot: slot_t;
  delta: seq_t;
  passed: array [slot_t] of boolean;
  rel: 0..W-1;
  span: seq_t;
  ahead: boolean;
  candidate: array [slot_t] of boolean;
  ours: boolean;
  take: boolean;
  first: slot_t;
  found: boolean;
  shift: seq_t;
  n_state: state_t;
  n_r: seq_t;
  n_h: seq_t;
  n_received: array [slot_t] of boolean;
  n_req_count: array [slot_t] of count_t;
  n_pending: array [slot_t] of boolean;
  n_skip1: array [slot_t] of boolean;
  n_skip2: array [slot_t] of boolean;
  n_pick_valid: boolean;
  advance: boolean;
  busy_here: boolean;
  burst_done: boolean;
  mark_valid: boolean;
  was_open: boolean;
  event: 0..2;
  value: seq_t;
  flag_a: boolean;
  flag_b: boolean;
begin
  was_open := open;

  -- decode the choice
  event := 0;
  value := 0;
  flag_a := false;
  flag_b := false;
  if choice = 1 then
    event := 2;
  elsif choice >= 2 & choice <= 5 then
    flag_a := choice = 3 | choice = 5;
    flag_b := choice >= 4;
  elsif choice >= 6 & choice <= 21 then
    value := choice - 6;
    flag_a := true;
    if phase = BURST then
      event := 1;
    end;
  elsif choice >= 22 then
    value := choice - 22;
    event := 1;
  end;

  advance := env = 1;
  burst_done := phase = DRAIN & !body_valid & !mark1.valid & !mark2.valid;

  -- parser to tracker
  q_valid := event = 1;
  q_accept := q_valid & accept(value, flag_a);
  mark := mark1;
  mark_valid := mark.valid & mark.good;
  req_valid := pick_valid;
  if req_valid then
    req_slot := (pick_base + pick_pos) % W;
  else
    req_slot := 0;
  end;

  -- no write near the slot being read
  if reading then
    assert "write to the slot being read"
      !(q_accept & slot(value) = slot(disp))
      & !(body_valid & body_accepted & slot(body_s) = slot(disp));
  end;

  cover "S or S+1 accepted before loaded"
    q_accept & state = RUNNING & !loaded_seen & dist(value, r) < 2;

  -- tracker
  n_state := state;
  if state = RUNNING then
    n_r := r;
    n_h := h;
  else
    undefine n_r;
    undefine n_h;
  end;
  n_received := received;
  n_req_count := req_count;
  for i: slot_t do
    passed[i] := false;
    n_pending[i] := false;
  end;

  if active_s2 & phase = HEADER & flag_a then
    hdr_seen := true;
    hdr_end := value;
  end;

  if !active_s2 then
    n_state := DOWN;
    undefine n_r;
    undefine n_h;
    for i: slot_t do
      n_received[i] := false;
      n_req_count[i] := 0;
    end;
    loaded_seen := false;
    hdr_seen := false;
    undefine hdr_end;
    busy_valid := false;
    undefine busy_slot;
  elsif state = DOWN then
    n_state := WAITING;
  elsif state = WAITING then
    if burst_done then
      hdr_seen := false;
      undefine hdr_end;
    end;
    if q_accept then
      n_state := RUNNING;
      n_r := value;
      n_h := (value + 1) % N;
      busy_valid := true;
      busy_slot := slot(value);
    end;
  else
    -- base follows the display count
    delta := dist(count_s2, count_prev);
    n_r := (r + delta) % N;
    for k: seq_t do
      if k < delta then
        passed[slot((r + k) % N)] := true;
      end;
    end;

    -- burst done
    span := dist(h, r);
    if span >= HALF then
      span := 0;
    end;
    if burst_done then
      if hdr_seen then
        ahead := dist(hdr_end, r) > span;
        if dist(hdr_end, r) >= HALF then
          ahead := false;
        end;
        if ahead then
          n_h := hdr_end;
        elsif dist(h, r) >= HALF then
          n_h := r;
        end;
      elsif dist(h, r) >= HALF then
        n_h := r;
      end;
      hdr_seen := false;
      undefine hdr_end;
    elsif dist(h, r) >= HALF then
      n_h := r;
    end;

    -- per-slot set and clear: base passing, then arrival, then request
    for i: slot_t do
      if passed[i] then
        picked[i] := false;
        n_received[i] := false;
        n_req_count[i] := 0;
      elsif mark_valid & slot(mark.s) = i & dist(mark.s, r) < W then
        n_received[i] := true;
      elsif req_valid & req_slot = i then
        n_req_count[i] := req_count[i] + 1;
      end;
    end;

    -- no mark lost
    if mark_valid & dist(mark.s, r) < W & !passed[slot(mark.s)] then
      assert "mark lost" n_received[slot(mark.s)];
      cover "mark kept while another slot clears"
        exists i: slot_t do passed[i] & i != slot(mark.s) endexists;
    end;

    -- pending from the registered state
    for i: slot_t do
      rel := (i + W - r % W) % W;
      n_pending[i] := rel >= 2 & rel < span & !received[i] & req_count[i] < 2;
    end;

    -- slot busy until its CRC check
    if mark.valid & busy_valid then
      if busy_slot = slot(mark.s) then
        busy_valid := false;
        undefine busy_slot;
      end;
    end;
    if q_accept then
      busy_valid := true;
      busy_slot := slot(value);
    end;

    if state = RUNNING & loaded_s2 then
      loaded_seen := true;
    end;
  end;
  count_prev := count_s2;

  -- parser: header cycle, then body cycle, CRC mark one or two cycles later
  mark1 := mark2;
  mark2.valid := false;
  undefine mark2.good;
  undefine mark2.s;
  if body_valid then
    if body_accepted then
      content[slot(body_s)] := flag_a ? body_s : GARBAGE;
      if flag_b then
        mark2.valid := true;
        mark2.good := flag_a;
        mark2.s := body_s;
      else
        mark1.valid := true;
        mark1.good := flag_a;
        mark1.s := body_s;
      end;
    end;
    body_valid := false;
    undefine body_s;
    undefine body_accepted;
    undefine body_advanced;
  end;
  if q_valid then
    body_valid := true;
    body_s := value;
    if !q_accept then
      undefine body_s;
    end;
    body_accepted := q_accept;
    body_advanced := false;
    if q_accept & state = RUNNING & loaded_pix then
      body_advanced := r != disp | advance;
    end;
    if q_accept then
      content[slot(value)] := GARBAGE;
    end;
  elsif body_valid & advance then
    body_advanced := true;
  end;

  -- scheduler: rotate, pick, word and request
  n_pick_valid := false;
  for i: slot_t do
    n_skip1[i] := false;
    n_skip2[i] := false;
  end;
  if req_valid then
    sent[req_slot] := true;
  end;
  if phase = WINDOW & open then
    for j: slot_t do
      candidate[j] := rot[j] & !skip1[j] & !skip2[j];
    end;
    found := false;
    first := 0;
    for j: slot_t do
      if candidate[j] & !found then
        found := true;
        first := j;
      end;
    end;
    ours := found;
    if ours & other then
      take := !last_ours;
    else
      take := ours;
    end;
    if ours | other then
      last_ours := take;
      words := words + 1;
      if words = CAP then
        open := false;
      end;
    else
      open := false;
      if words < CAP then
        for i: slot_t do
          assert "pending slot left unrequested"
            !(pending_all[i] & !picked[i]);
        end;
      end;
    end;
    if take then
      n_pick_valid := true;
      pick_pos := first;
      pick_base := rot_base;
      assert "request word repeated in one window"
        !picked[(rot_base + first) % W];
      picked[(rot_base + first) % W] := true;
      cover "pick while the previous slot is skipped"
        exists j: slot_t do rot[j] & (skip1[j] | skip2[j]) endexists;
    end;

    -- skips follow the next rotation
    if state = RUNNING then
      shift := dist(r, rot_base);
      cover "base moves during the picks" shift = 1;
      for j: slot_t do
        if shift = 0 then
          n_skip1[j] := take & j = first;
          n_skip2[j] := skip1[j];
        elsif shift = 1 then
          n_skip1[j] := take & (j + 1) % W = first;
          n_skip2[j] := skip1[(j + 1) % W];
        else
          n_skip1[j] := true;
          n_skip2[j] := true;
        end;
      end;
    end;
    for i: slot_t do
      pending_all[i] := pending_all[i] & pending[i];
    end;
  end;
  pick_valid := n_pick_valid;
  if !n_pick_valid then
    undefine pick_pos;
    undefine pick_base;
  end;
  skip1 := n_skip1;
  skip2 := n_skip2;
  if (phase = GAP & gap = 0) | (phase = WINDOW & open) then
    for j: slot_t do
      rot[j] := state = RUNNING & pending[(r + j) % W] & !sent[(r + j) % W];
    end;
    if state = RUNNING then
      rot_base := r;
    else
      undefine rot_base;
    end;
  end;

  -- superframe phases
  if phase = HEADER then
    phase := BURST;
  elsif phase = BURST then
    if event = 2 then
      phase := DRAIN;
    end;
  elsif phase = DRAIN then
    if !body_valid & !mark1.valid & !mark2.valid then
      phase := GAP;
      gap := 1;
    end;
  elsif phase = GAP then
    if gap = 0 then
      phase := WINDOW;
      open := true;
      words := 0;
      last_ours := false;
      for i: slot_t do
        pending_all[i] := pending[i];
      end;
    else
      gap := gap - 1;
    end;
  elsif !was_open then
    phase := HEADER;
    words := 0;
    last_ours := false;
    for i: slot_t do
      sent[i] := false;
      picked[i] := false;
      undefine rot[i];
      undefine skip1[i];
      undefine skip2[i];
      undefine pending_all[i];
    end;
    undefine rot_base;
  end;

  -- pixel engine
  count_s2 := count_s1;
  count_s1 := count_pix;
  loaded_s2 := loaded_s1;
  loaded_s1 := loaded_pix;
  active_s2 := active_s1;
  active_s1 := active_pix;
  if env = 1 then
    disp := (disp + 1) % N;
    count_pix := (count_pix + 1) % N;
  elsif env = 2 then
    loaded_pix := true;
    disp := r;
  elsif env = 3 then
    reading := true;
  elsif env = 4 then
    if active_pix then
      active_pix := false;
      loaded_pix := false;
      reading := false;
      undefine disp;
    else
      active_pix := true;
    end;
  end;

  -- commit tracker registers
  state := n_state;
  if n_state = RUNNING then
    r := n_r;
    h := n_h;
  else
    undefine r;
    undefine h;
  end;
  received := n_received;
  req_count := n_req_count;
  pending := n_pending;

  -- slot content matters only while a write or mark may refer to it
  for i: slot_t do
    busy_here := received[i]
      | (body_valid & body_accepted & slot(body_s) = i)
      | (mark1.valid & slot(mark1.s) = i)
      | (mark2.valid & slot(mark2.s) = i);
    if !busy_here then
      undefine content[i];
    end;
  end;

  normalize();
end;
end; end; end;

invariant "received slot holds its owner's container"
  state = RUNNING ->
    forall i: slot_t do received[i] -> content[i] = owner(i) endforall;

invariant "request count within two"
  forall i: slot_t do req_count[i] <= 2 endforall;
