const
  -- reduced sizes, the design's in comments
  SLOTS: 2;        -- 8 receive-buffer slots
  QDEPTH: 2;       -- requests per head queue, 256 words
  FDEPTH: 2;       -- crossing FIFO entries, 4, 8, 2 and 2
  BEATS: 2;        -- R beats per fetch, 4k
  SUBQ: 3;         -- bursts outstanding per ID, 3 reads and 31 writes
  SEQMAX: 4;
  EPOCHMAX: 1;

  -- faults in one run
  CORE_EVENTS: 1;
  NOC_RESETS: 1;
  R_ERRORS: 1;

type
  head_t: scalarset(2);
  slot_n: 0..SLOTS;
  count_t: 0..3;
  epoch_t: 0..EPOCHMAX;
  seq_t: 0..SEQMAX;

  pkt_kind: enum { pk_prefill, pk_prefill_last, pk_eos, pk_decode, pk_config };
  packet: record
    kind: pkt_kind;
    head: head_t;
  end;
  rx_buffer: record
    ent: array [0..SLOTS-1] of packet;
    n: slot_n;
  end;

  -- seq, cfg and epoch are ghost fields that carry the order, barrier and reset checks
  msg_kind: enum { wr_data, rd_fetch, barrier, wr_resp, rd_beat };
  msg: record
    kind: msg_kind;
    head: head_t;
    seq: seq_t;
    cfg: 0..1;
    epoch: epoch_t;
    last: boolean;
    err: boolean;
    kept: boolean;
  end;
  queue: record
    ent: array [0..QDEPTH-1] of msg;
    n: 0..QDEPTH;
  end;

  -- A FIFO is the list of entries that its reader will see. wr_moved and rd_moved tell that a pointer has
  -- left 0 since its last clear, and broken that one pointer was cleared while the other was not.
  xfifo: record
    ent: array [0..FDEPTH-1] of msg;
    n: 0..FDEPTH;
    wr_moved: boolean;
    rd_moved: boolean;
    broken: boolean;
  end;
  fifo_id: enum { f_w, f_ar, f_b, f_r };

  core_hs: enum { c_idle, c_request, c_release };
  decode_t: enum { d_none, d_rotating, d_fetching };

  sub_queue: record
    epoch: array [0..SUBQ-1] of epoch_t;
    left: array [0..SUBQ-1] of 1..BEATS;
    n: 0..SUBQ;
  end;

var
  -- projection engine
  eng_credits: slot_n;
  eng_quiet: boolean;
  eng_step: array [head_t] of 0..3;
  eng_cfg_sent: boolean;
  credit_wire: slot_n;

  -- receiver and sequencer
  rxbuf: rx_buffer;
  rx_startup: slot_n;
  open_group: array [head_t] of boolean;
  pending: array [head_t] of queue;
  decoding: array [head_t] of decode_t;
  words: array [head_t] of 0..BEATS-1;
  cfg_taken: 0..1;
  seq_next: array [head_t] of seq_t;
  hq: array [head_t] of queue;

  -- merge and read return, core side
  port: msg;
  fence: array [head_t] of count_t;
  fetch_pending: array [head_t] of boolean;
  fetch_failed: array [head_t] of boolean;
  fetch_aborted: array [head_t] of boolean;
  cfg_applied: 0..1;

  -- crossings
  fifo: array [fifo_id] of xfifo;

  -- vcq_link_reset, core side; noc_seen is the NoC reset through the core side's reset synchronizer
  cst: core_hs;
  run_q: boolean;
  owed: boolean;
  drop: boolean;
  ack_sync: boolean;
  ack_seen: boolean;
  need_sync: boolean;
  noc_seen: boolean;
  noc_seen_sync: boolean;

  -- vcq_link_reset, NoC side. drop_first tells that the NoC side must see drop before the next change of the
  -- request, because drop changed at an earlier core edge.
  request_sync: boolean;
  drop_sync: boolean;
  drop_first: boolean;
  ack: boolean;
  noc_need: boolean;
  noc_run_q: boolean;

  -- merge and read return, NoC side; a B response or R beat taken and not yet committed to its FIFO
  aw_reg: msg;
  ar_reg: msg;
  b_stage: msg;
  r_stage: msg;
  w_out: array [head_t] of count_t;
  w_stale: boolean;
  r_out: array [head_t] of count_t;
  r_stale: array [head_t] of count_t;
  issued: array [head_t] of seq_t;
  issued_epoch: array [head_t] of epoch_t;

  -- requests of each head transferred on AXI, or lost from the NoC side's output registers
  transferred: array [head_t] of seq_t;
  transferred_epoch: array [head_t] of epoch_t;

  -- AXI subordinate
  b_pend: array [head_t] of sub_queue;
  r_pend: array [head_t] of sub_queue;

  -- Resets. old_round tells that the NoC side still sees the request of a round from before its reset.
  -- func_down is the core reset through u_func_reset_sync, and func_epoch counts the core resets that the
  -- merge and read return have taken.
  core_rst: boolean;
  bist_hold: boolean;
  func_down: boolean;
  func_epoch: epoch_t;
  noc_rst: boolean;
  old_round: boolean;
  core_epoch: epoch_t;
  core_events: 0..CORE_EVENTS;
  noc_resets: 0..NOC_RESETS;
  errors: 0..R_ERRORS;

function core_down(): boolean;
begin
  return core_rst | bist_hold;
end;

function trigger(): boolean;
begin
  return func_down | noc_seen_sync | need_sync;
end;

function core_run(): boolean;
begin
  return run_q;
end;

function noc_run(): boolean;
begin
  return noc_run_q & !request_sync;
end;

function fetch_busy(h: head_t): boolean;
begin
  return fetch_pending[h] | fetch_aborted[h];
end;

-- queues

procedure q_push(var q: queue; m: msg);
begin
  if q.n = QDEPTH then error "request queue overflow"; end;
  q.ent[q.n] := m;
  q.n := q.n + 1;
end;

procedure q_pop(var q: queue);
begin
  for i: 0..QDEPTH-2 do
    if i + 1 < q.n then q.ent[i] := q.ent[i + 1]; end;
  end;
  q.n := q.n - 1;
  undefine q.ent[q.n];
end;

procedure q_clear(var q: queue);
begin
  undefine q.ent;
  q.n := 0;
end;

function front_is(q: queue; k: msg_kind): boolean;
begin
  if q.n = 0 then return false; end;
  return q.ent[0].kind = k;
end;

procedure rx_push(p: packet);
begin
  if rxbuf.n = SLOTS then error "beat sent with no free slot"; end;
  rxbuf.ent[rxbuf.n] := p;
  rxbuf.n := rxbuf.n + 1;
end;

procedure rx_pop();
begin
  for i: 0..SLOTS-2 do
    if i + 1 < rxbuf.n then rxbuf.ent[i] := rxbuf.ent[i + 1]; end;
  end;
  rxbuf.n := rxbuf.n - 1;
  undefine rxbuf.ent[rxbuf.n];
  credit_wire := credit_wire + 1;
end;

function rx_front_is(k: pkt_kind): boolean;
begin
  if rxbuf.n = 0 then return false; end;
  return rxbuf.ent[0].kind = k;
end;

procedure s_push(var s: sub_queue; e: epoch_t; l: 1..BEATS);
begin
  if s.n = SUBQ then error "subordinate queue overflow"; end;
  s.epoch[s.n] := e;
  s.left[s.n] := l;
  s.n := s.n + 1;
end;

procedure s_pop(var s: sub_queue);
begin
  for i: 0..SUBQ-2 do
    if i + 1 < s.n then
      s.epoch[i] := s.epoch[i + 1];
      s.left[i] := s.left[i + 1];
    end;
  end;
  s.n := s.n - 1;
  undefine s.epoch[s.n];
  undefine s.left[s.n];
end;

procedure s_clear(var s: sub_queue);
begin
  undefine s;
  s.n := 0;
end;

-- crossing FIFOs

function core_writes(f: fifo_id): boolean;
begin
  return f = f_w | f = f_ar;
end;

function can_push(f: fifo_id): boolean;
begin
  return fifo[f].n < FDEPTH;
end;

function can_pop(f: fifo_id): boolean;
begin
  return fifo[f].n > 0;
end;

procedure x_push(f: fifo_id; m: msg);
begin
  if fifo[f].broken then error "FIFO written while its pointers disagree"; end;
  fifo[f].ent[fifo[f].n] := m;
  fifo[f].n := fifo[f].n + 1;
  fifo[f].wr_moved := true;
end;

procedure x_pop(f: fifo_id; var m: msg);
begin
  if fifo[f].broken then error "FIFO read while its pointers disagree"; end;
  m := fifo[f].ent[0];
  for i: 0..FDEPTH-1 do
    if i + 1 < fifo[f].n then fifo[f].ent[i] := fifo[f].ent[i + 1]; end;
  end;
  fifo[f].n := fifo[f].n - 1;
  undefine fifo[f].ent[fifo[f].n];
  fifo[f].rd_moved := true;
end;

-- A pointer that is cleared while the other side of its FIFO runs is an error, because the other side then
-- sees entries that were never written or loses some that were. Clearing a pointer at 0 changes nothing.
procedure x_clear(f: fifo_id; writer: boolean);
var other_runs: boolean;
begin
  if core_writes(f) = writer then
    other_runs := noc_run();
  else
    other_runs := core_run();
  end;
  if writer & fifo[f].wr_moved then
    if other_runs then error "write pointer cleared while the reader runs"; end;
    fifo[f].wr_moved := false;
    undefine fifo[f].ent;
    fifo[f].n := 0;
    fifo[f].broken := fifo[f].rd_moved;
  elsif !writer & fifo[f].rd_moved then
    if other_runs then error "read pointer cleared while the writer runs"; end;
    fifo[f].rd_moved := false;
    undefine fifo[f].ent;
    fifo[f].n := 0;
    fifo[f].broken := fifo[f].wr_moved;
  end;
end;

-- Every round clears the response and read FIFOs. The write and fetch FIFOs are flushed only while drop, as
-- each side sees it, is set.
function core_clear_pending(): boolean;
begin
  return fifo[f_b].rd_moved | fifo[f_r].rd_moved | (drop & (fifo[f_w].wr_moved | fifo[f_ar].wr_moved));
end;

function noc_clear_pending(): boolean;
begin
  return fifo[f_b].wr_moved | fifo[f_r].wr_moved | (drop_sync & (fifo[f_w].rd_moved | fifo[f_ar].rd_moved));
end;

procedure core_clear();
begin
  if drop then
    x_clear(f_w, true);
    x_clear(f_ar, true);
  end;
  x_clear(f_b, false);
  x_clear(f_r, false);
end;

procedure noc_clear();
begin
  if drop_sync then
    x_clear(f_w, false);
    x_clear(f_ar, false);
  end;
  x_clear(f_b, true);
  x_clear(f_r, true);
end;

function in_fifo(f: fifo_id; h: head_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..FDEPTH-1 do
    if i < fifo[f].n then
      if fifo[f].ent[i].head = h then n := n + 1; end;
    end;
  end;
  return n;
end;

-- checks

function is_write(m: msg; h: head_t; e: epoch_t): boolean;
begin
  if isundefined(m.kind) then return false; end;
  return (m.kind = wr_data | m.kind = wr_resp) & m.head = h & m.epoch = e;
end;

-- the write fence, every earlier write of the head has its B response back at the core
function write_unanswered(h: head_t; e: epoch_t): boolean;
begin
  for f: fifo_id do
    for i: 0..FDEPTH-1 do
      if i < fifo[f].n then
        if is_write(fifo[f].ent[i], h, e) then return true; end;
      end;
    end;
  end;
  for i: 0..SUBQ-1 do
    if i < b_pend[h].n then
      if b_pend[h].epoch[i] = e then return true; end;
    end;
  end;
  return is_write(port, h, e) | is_write(aw_reg, h, e) | is_write(b_stage, h, e);
end;

function staged(m: msg; h: head_t): count_t;
begin
  if isundefined(m.kind) then return 0; end;
  if m.head != h then return 0; end;
  return 1;
end;

function kept_tag(m: msg): boolean;
begin
  if isundefined(m.kind) then return false; end;
  return !isundefined(m.kept);
end;

-- Requests of a head reach AXI in queue order, each once, and none is skipped unless the NoC side had taken it
-- from its FIFO when rst_noc_n asserted.
procedure count_transfer(m: msg);
begin
  alias h: m.head do
    if m.epoch > transferred_epoch[h] then
      transferred_epoch[h] := m.epoch;
      transferred[h] := 0;
    end;
    if m.epoch = transferred_epoch[h] then
      if m.seq < transferred[h] then error "request transferred on AXI twice"; end;
      if m.seq > transferred[h] then
        error "request lost at a NoC reset although the NoC side had not taken it";
      end;
      transferred[h] := m.seq + 1;
    end;
  end;
end;

-- the NoC side's output registers are lost with rst_noc_n
procedure lose_output(var m: msg);
begin
  if !isundefined(m.kind) then count_transfer(m); end;
  undefine m;
end;

function link_settled(): boolean;
begin
  return cst = c_idle & run_q & !owed & !trigger() & !noc_seen
    & noc_run_q & !request_sync & !ack & !noc_need & !ack_sync
    & (forall f: fifo_id do !fifo[f].broken end);
end;

function quiescent(): boolean;
begin
  return (forall h: head_t do eng_step[h] = 3 end) & eng_cfg_sent
    & !core_down() & !noc_rst & link_settled()
    & rxbuf.n = 0 & rx_startup = 0 & credit_wire = 0 & isundefined(port.kind)
    & (forall h: head_t do
         pending[h].n = 0 & hq[h].n = 0 & decoding[h] = d_none & fence[h] = 0
         & !fetch_pending[h] & !fetch_failed[h] & !fetch_aborted[h]
         & w_out[h] = 0 & r_out[h] = 0 & b_pend[h].n = 0 & r_pend[h].n = 0
       end)
    & (forall f: fifo_id do fifo[f].n = 0 end)
    & isundefined(aw_reg.kind) & isundefined(ar_reg.kind)
    & isundefined(b_stage.kind) & isundefined(r_stage.kind);
end;

-- sequencer actions

procedure new_request(var m: msg; k: msg_kind; h: head_t);
begin
  undefine m;
  m.kind := k;
  m.head := h;
  m.cfg := cfg_taken;
  m.epoch := core_epoch;
end;

procedure finish_group(h: head_t);
var m: msg;
begin
  if pending[h].n != 0 then error "group finished while the previous group is still pending"; end;
  new_request(m, wr_data, h);
  q_push(pending[h], m);
  open_group[h] := false;
end;

-- read-return port of the partition, which has no ready
procedure read_return(h: head_t; valid: boolean; last: boolean; e: epoch_t);
var m: msg;
begin
  if decoding[h] != d_fetching then error "read return for a head with no fetch"; end;
  if valid & e != core_epoch then error "read data of a fetch from before the core reset"; end;
  if !last then
    if words[h] = BEATS - 1 then error "read return longer than the fetch"; end;
    words[h] := words[h] + 1;
  else
    if valid & words[h] != BEATS - 1 then error "read return ended early"; end;
    if valid then
      new_request(m, wr_data, h);
      q_push(pending[h], m);
    end;
    decoding[h] := d_none;
    undefine words[h];
  end;
end;

-- engine counter, receiver and partition
procedure core_logic_reset();
begin
  eng_credits := 0;
  credit_wire := 0;
  undefine rxbuf.ent;
  rxbuf.n := 0;
  rx_startup := SLOTS;
  for h: head_t do
    open_group[h] := false;
    q_clear(pending[h]);
    decoding[h] := d_none;
    undefine words[h];
    q_clear(hq[h]);
    seq_next[h] := 0;
  end;
  cfg_taken := 0;
end;

-- merge, configuration and read return, which func_rst_n resets
procedure func_logic_reset();
begin
  for h: head_t do
    fetch_pending[h] := false;
    fetch_failed[h] := false;
    fetch_aborted[h] := false;
  end;
  undefine port;
  cfg_applied := 0;
  func_epoch := core_epoch;
end;

function func_logic_clear(): boolean;
begin
  return isundefined(port.kind) & cfg_applied = 0 & func_epoch = core_epoch
    & (forall h: head_t do !fetch_pending[h] & !fetch_failed[h] & !fetch_aborted[h] end);
end;

-- The AXI subordinate is reset with the NoC and forgets its outstanding transactions. A response or beat that
-- is not yet committed is cancelled.
procedure noc_logic_reset();
begin
  lose_output(aw_reg);
  lose_output(ar_reg);
  undefine b_stage;
  undefine r_stage;
  w_stale := false;
  for h: head_t do
    w_out[h] := 0;
    r_out[h] := 0;
    r_stale[h] := 0;
    s_clear(b_pend[h]);
    s_clear(r_pend[h]);
  end;
end;

startstate
begin
  eng_credits := 0;
  eng_quiet := false;
  eng_cfg_sent := false;
  for h: head_t do
    eng_step[h] := 0;
    issued[h] := 0;
    issued_epoch[h] := 0;
    transferred[h] := 0;
    transferred_epoch[h] := 0;
    fence[h] := 0;
  end;
  core_epoch := 0;
  core_logic_reset();
  func_logic_reset();
  undefine aw_reg;
  undefine ar_reg;
  noc_logic_reset();
  for f: fifo_id do
    undefine fifo[f].ent;
    fifo[f].n := 0;
    fifo[f].wr_moved := false;
    fifo[f].rd_moved := false;
    fifo[f].broken := false;
  end;
  cst := c_idle;
  run_q := true;
  owed := false;
  drop := false;
  drop_sync := false;
  drop_first := false;
  ack_sync := false;
  ack_seen := false;
  need_sync := false;
  noc_seen := false;
  noc_seen_sync := false;
  request_sync := false;
  ack := false;
  noc_need := false;
  noc_run_q := true;
  core_rst := false;
  bist_hold := false;
  func_down := false;
  noc_rst := false;
  old_round := false;
  core_events := CORE_EVENTS;
  noc_resets := NOC_RESETS;
  errors := R_ERRORS;
end;

-- projection engine

ruleset h: head_t; last: boolean do
  rule "engine sends a prefill token"
    eng_step[h] = 0 & eng_credits > 0 & !eng_quiet
  ==>
  var p: packet;
  begin
    p.head := h;
    if last then
      p.kind := pk_prefill_last;
      eng_step[h] := 2;
    else
      p.kind := pk_prefill;
      eng_step[h] := 1;
    end;
    rx_push(p);
    eng_credits := eng_credits - 1;
  end;
end;

ruleset h: head_t do
  rule "engine sends end of sequence"
    eng_step[h] = 1 & eng_credits > 0 & !eng_quiet
  ==>
  var p: packet;
  begin
    p.head := h;
    p.kind := pk_eos;
    rx_push(p);
    eng_credits := eng_credits - 1;
    eng_step[h] := 2;
  end;

  rule "engine sends a decode vector"
    eng_step[h] = 2 & eng_credits > 0 & !eng_quiet
  ==>
  var p: packet;
  begin
    p.head := h;
    p.kind := pk_decode;
    rx_push(p);
    eng_credits := eng_credits - 1;
    eng_step[h] := 3;
  end;
end;

rule "engine sends the configuration packet"
  !eng_cfg_sent & eng_credits > 0 & !eng_quiet
==>
var p: packet;
begin
  undefine p;
  p.kind := pk_config;
  rx_push(p);
  eng_credits := eng_credits - 1;
  eng_cfg_sent := true;
end;

rule "credit reaches the engine"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if eng_credits = SLOTS then error "engine holds more credits than slots"; end;
  eng_credits := eng_credits + 1;
end;

rule "receiver returns a start-up credit"
  rx_startup > 0 & !core_down()
==>
begin
  rx_startup := rx_startup - 1;
  credit_wire := credit_wire + 1;
end;

-- sequencer

rule "take a prefill token"
  !core_down() & (rx_front_is(pk_prefill) | rx_front_is(pk_prefill_last))
==>
begin
  alias h: rxbuf.ent[0].head do
    if rxbuf.ent[0].kind = pk_prefill_last then
      finish_group(h);
    else
      open_group[h] := true;
    end;
  end;
  rx_pop();
end;

rule "take end of sequence"
  !core_down() & rx_front_is(pk_eos)
==>
begin
  alias h: rxbuf.ent[0].head do
    if open_group[h] then finish_group(h); end;
  end;
  rx_pop();
end;

-- the decode vector enters the rotation at once and frees its slot, and its fetch is queued when its last
-- slot leaves the rotation
ruleset h: head_t do
  rule "take a decode vector"
    !core_down() & rx_front_is(pk_decode) & rxbuf.ent[0].head = h
    & decoding[h] = d_none & pending[h].n = 0 & !open_group[h]
  ==>
  begin
    decoding[h] := d_rotating;
    rx_pop();
  end;

  rule "decode vector queues its fetch"
    !core_down() & decoding[h] = d_rotating & hq[h].n < QDEPTH
  ==>
  var m: msg;
  begin
    new_request(m, rd_fetch, h);
    m.seq := seq_next[h];
    seq_next[h] := seq_next[h] + 1;
    q_push(hq[h], m);
    decoding[h] := d_fetching;
    words[h] := 0;
  end;
end;

rule "take the configuration packet"
  !core_down() & rx_front_is(pk_config)
  & (forall h: head_t do pending[h].n = 0 & decoding[h] = d_none & hq[h].n < QDEPTH end)
==>
var m: msg;
begin
  for h: head_t do
    new_request(m, barrier, h);
    q_push(hq[h], m);
  end;
  cfg_taken := 1;
  rx_pop();
end;

ruleset h: head_t do
  rule "queue a pending write"
    !core_down() & pending[h].n > 0 & hq[h].n < QDEPTH
  ==>
  var m: msg;
  begin
    m := pending[h].ent[0];
    m.seq := seq_next[h];
    seq_next[h] := seq_next[h] + 1;
    q_push(hq[h], m);
    q_pop(pending[h]);
  end;
end;

-- request port and merge; the port holds one write or one fetch at a time

ruleset h: head_t do
  rule "port takes a request"
    !core_down() & !func_down & isundefined(port.kind)
    & (front_is(hq[h], wr_data) | front_is(hq[h], rd_fetch))
  ==>
  begin
    if hq[h].ent[0].cfg != cfg_applied then error "request sent with the wrong configuration"; end;
    port := hq[h].ent[0];
    q_pop(hq[h]);
  end;
end;

rule "merge takes the configuration barrier"
  !core_down() & !func_down & isundefined(port.kind) & (forall h: head_t do front_is(hq[h], barrier) end)
==>
begin
  cfg_applied := 1;
  for h: head_t do
    q_pop(hq[h]);
  end;
end;

rule "assembled beat enters the write FIFO"
  core_run() & !isundefined(port.kind) & can_push(f_w)
  & port.kind != rd_fetch & !fetch_busy(port.head) & fence[port.head] < 3
==>
begin
  fence[port.head] := fence[port.head] + 1;
  x_push(f_w, port);
  undefine port;
end;

rule "fetch enters the fetch FIFO"
  core_run() & !isundefined(port.kind) & can_push(f_ar)
  & port.kind = rd_fetch & fence[port.head] = 0 & !fetch_busy(port.head)
==>
begin
  fetch_pending[port.head] := true;
  x_push(f_ar, port);
  undefine port;
end;

rule "core takes a write response"
  core_run() & can_pop(f_b)
==>
var m: msg;
begin
  x_pop(f_b, m);
  if m.kind != wr_resp then error "unexpected entry in the B FIFO"; end;
  if m.epoch != func_epoch then error "write response of a write from before the core reset"; end;
  if fence[m.head] = 0 then error "write response with no write outstanding"; end;
  fence[m.head] := fence[m.head] - 1;
end;

rule "read return takes a beat"
  core_run() & can_pop(f_r)
==>
var m: msg;
begin
  x_pop(f_r, m);
  if m.kind != rd_beat then error "unexpected entry in the R FIFO"; end;
  alias h: m.head do
    if fetch_failed[h] then
      if m.last then fetch_failed[h] := false; end;
    else
      if !fetch_pending[h] then error "read beat with no fetch outstanding"; end;
      if m.err then
        if !core_down() then read_return(h, false, true, m.epoch); end;
        fetch_pending[h] := false;
        fetch_failed[h] := !m.last;
      else
        if !core_down() then read_return(h, true, m.last, m.epoch); end;
        if m.last then fetch_pending[h] := false; end;
      end;
    end;
  end;
end;

-- A fetch lost to a stop of the link ends in error at the partition, with or without the link. A partition
-- in reset ignores the read return, which enters reset some edges later.
ruleset h: head_t do
  rule "read return ends a lost fetch"
    fetch_aborted[h]
  ==>
  begin
    if !core_down() then read_return(h, false, true, core_epoch); end;
    fetch_aborted[h] := false;
  end;
end;

-- synchronizers of vcq_link_reset, each a level that the other side sees some time later

-- drop changes at least one core edge ahead of a change of the request that follows it, so the NoC side sees
-- it first through a synchronizer of the same depth
rule "NoC side sees the request"
  request_sync != (cst = c_request) & !drop_first
==>
begin
  request_sync := cst = c_request;
  if !request_sync then old_round := false; end;
end;

rule "NoC side sees drop"
  drop_sync != drop
==>
begin
  drop_sync := drop;
  drop_first := false;
end;

-- The NoC side clears at the first edge after its acknowledge rises, and the core side sees the acknowledge
-- two of its edges later at the earliest, so it never sees it before that clear.
rule "core side sees the acknowledge"
  ack_sync != ack & (!ack | !noc_clear_pending())
==>
begin
  ack_sync := ack;
end;

rule "core side sees the NoC request for a round"
  need_sync != noc_need
==>
begin
  need_sync := noc_need;
end;

rule "core side sees the NoC reset released"
  noc_seen & !noc_rst
==>
begin
  noc_seen := false;
end;

rule "NoC reset passes u_noc_seen_sync"
  noc_seen_sync != noc_seen
==>
begin
  noc_seen_sync := noc_seen;
end;

rule "core reset passes u_func_reset_sync"
  func_down != core_down()
==>
begin
  func_down := core_down();
end;

-- vcq_link_reset, one core clock edge, and the registers of the merge and read return that follow the link

function core_next(): core_hs;
begin
  if func_down then
    if cst = c_release & ack_sync then return c_release; end;
    return c_request;
  end;
  switch cst
  case c_idle:
    if trigger() | owed then return c_request; end;
  case c_request:
    if ack_sync & ack_seen & !trigger() then return c_release; end;
  case c_release:
    if !ack_sync then return c_idle; end;
  end;
  return cst;
end;

function owed_next(): boolean;
begin
  if func_down then return true; end;
  if cst = c_release & !ack_sync & drop then return false; end;
  return owed;
end;

function drop_next(): boolean;
begin
  if cst = c_release then return drop & ack_sync; end;
  return drop | owed | func_down;
end;

function run_next(): boolean;
begin
  return !trigger() & !owed & cst = c_idle;
end;

-- At the clear of a round each fence is loaded with the writes of its head in the write FIFO, and a fetch stays
-- outstanding while the fetch FIFO holds it. The others end in error. A round that drops the FIFOs' contents
-- loads zero and ends every fetch.
function fence_load(h: head_t): count_t;
begin
  if drop then return 0; end;
  return in_fifo(f_w, h);
end;

function fetch_kept(h: head_t): boolean;
begin
  return !drop & in_fifo(f_ar, h) > 0;
end;

function clear_changes(): boolean;
begin
  return exists h: head_t do fence[h] != fence_load(h) | (fetch_pending[h] & !fetch_kept(h)) end;
end;

function core_edge_changes(): boolean;
begin
  if cst = c_request & ack_sync & (core_clear_pending() | clear_changes()) then return true; end;
  if !core_run() & (exists h: head_t do fetch_failed[h] end) then return true; end;
  if func_down & !func_logic_clear() then return true; end;
  return core_next() != cst | owed_next() != owed | drop_next() != drop | run_next() != run_q
    | ack_seen != ack_sync;
end;

rule "core clock edge of the link handshake"
  core_edge_changes()
==>
var clearing: boolean;
var next: core_hs;
var next_owed: boolean;
var next_drop: boolean;
var next_run: boolean;
begin
  clearing := cst = c_request & ack_sync;
  next := core_next();
  next_owed := owed_next();
  next_drop := drop_next();
  next_run := run_next();

  if clearing then
    for h: head_t do
      fence[h] := fence_load(h);
      if fetch_pending[h] & !fetch_kept(h) then
        fetch_aborted[h] := true;
        fetch_pending[h] := false;
      end;
    end;
  end;
  if !core_run() then
    for h: head_t do
      fetch_failed[h] := false;
    end;
  end;
  if func_down then
    func_logic_reset();
  end;

  if clearing then
    core_clear();
  end;

  if (cst = c_request) != (next = c_request) & next_drop = drop & drop_sync != drop then
    drop_first := true;
  end;

  cst := next;
  owed := next_owed;
  drop := next_drop;
  run_q := next_run;
  ack_seen := ack_sync;
  if drop_sync = drop then drop_first := false; end;
end;

-- vcq_link_reset and the AXI manager, one NoC clock edge. While the link is down the outstanding writes are
-- marked stale, and each ID counts its outstanding reads as stale.
function noc_edge_changes(): boolean;
var total: 0..6;
begin
  total := 0;
  for h: head_t do total := total + w_out[h]; end;
  if ack & noc_clear_pending() then return true; end;
  if ack != request_sync then return true; end;
  if noc_rst & !noc_need then return true; end;
  if !noc_rst & ack & request_sync & noc_need then return true; end;
  if noc_run_q != (!noc_rst & !ack & !request_sync & !noc_need) then return true; end;
  if w_stale != ((w_stale | !noc_run()) & total > 0) then return true; end;
  return !noc_run() & (exists h: head_t do r_stale[h] != r_out[h] end);
end;

-- A response or beat is committed two NoC edges after it is taken, so it is committed or dropped before the
-- acknowledge rises.
rule "NoC clock edge of the link handshake"
  noc_edge_changes()
  & !(request_sync & !ack & (!isundefined(b_stage.kind) | !isundefined(r_stage.kind)))
==>
var total: 0..6;
var run: boolean;
begin
  total := 0;
  for h: head_t do total := total + w_out[h]; end;
  run := noc_run();

  if ack then
    noc_clear();
  end;

  w_stale := (w_stale | !run) & total > 0;
  if !run then
    for h: head_t do r_stale[h] := r_out[h]; end;
  end;

  noc_run_q := !noc_rst & !ack & !request_sync & !noc_need;
  if noc_rst then
    noc_need := true;
  elsif ack & request_sync then
    noc_need := false;
  end;
  ack := request_sync;
end;

-- merge and read return, NoC side

procedure check_order(m: msg);
begin
  alias h: m.head do
    if m.epoch < issued_epoch[h] then error "request from before a core reset reaches AXI after a later one"; end;
    if m.epoch = issued_epoch[h] & m.seq < issued[h] then
      error "requests of one head reach AXI out of queue order";
    end;
    issued_epoch[h] := m.epoch;
    issued[h] := m.seq + 1;
  end;
  if m.epoch != core_epoch & !core_down() then
    error "request from before a core reset taken by the NoC side after the reset ends";
  end;
end;

rule "NoC side issues a write"
  noc_run() & !w_stale & can_pop(f_w) & isundefined(aw_reg.kind)
==>
var m: msg;
begin
  x_pop(f_w, m);
  if m.kind != wr_data then error "unexpected entry in the write FIFO"; end;
  if w_out[m.head] = 3 then error "too many writes outstanding on one ID"; end;
  check_order(m);
  aw_reg := m;
  w_out[m.head] := w_out[m.head] + 1;
end;

rule "NoC side issues a fetch"
  noc_run() & can_pop(f_ar) & isundefined(ar_reg.kind) & r_out[fifo[f_ar].ent[0].head] < SUBQ
==>
var m: msg;
begin
  x_pop(f_ar, m);
  if m.kind != rd_fetch then error "unexpected entry in the fetch FIFO"; end;
  check_order(m);
  ar_reg := m;
  r_out[m.head] := r_out[m.head] + 1;
end;

-- AXI subordinate

-- AW and W leave from one entry of the write FIFO, and the subordinate takes both at once
rule "AXI AW and W handshakes"
  !noc_rst & !isundefined(aw_reg.kind)
==>
begin
  count_transfer(aw_reg);
  s_push(b_pend[aw_reg.head], aw_reg.epoch, 1);
  undefine aw_reg;
end;

rule "AXI AR handshake"
  !noc_rst & !isundefined(ar_reg.kind)
==>
begin
  if write_unanswered(ar_reg.head, ar_reg.epoch) then
    error "fetch issued before an earlier write has its response";
  end;
  count_transfer(ar_reg);
  s_push(r_pend[ar_reg.head], ar_reg.epoch, BEATS);
  undefine ar_reg;
end;

ruleset h: head_t do
  rule "AXI B handshake"
    !noc_rst & b_pend[h].n > 0 & isundefined(b_stage.kind) & (w_stale | !noc_run() | can_push(f_b))
  ==>
  begin
    if w_out[h] = 0 then error "B response with no write outstanding"; end;
    w_out[h] := w_out[h] - 1;
    if !w_stale & noc_run() then
      undefine b_stage;
      b_stage.kind := wr_resp;
      b_stage.head := h;
      b_stage.epoch := b_pend[h].epoch[0];
    end;
    s_pop(b_pend[h]);
  end;
end;

rule "NoC side commits a write response"
  !isundefined(b_stage.kind)
==>
begin
  if noc_run() then x_push(f_b, b_stage); end;
  undefine b_stage;
end;

ruleset h: head_t; err: boolean do
  rule "AXI R handshake"
    !noc_rst & r_pend[h].n > 0 & isundefined(r_stage.kind) & (r_stale[h] > 0 | !noc_run() | can_push(f_r))
    & (!err | errors > 0)
  ==>
  var last: boolean;
  begin
    if r_out[h] = 0 then error "R beat with no fetch outstanding"; end;
    if err then errors := errors - 1; end;
    last := r_pend[h].left[0] = 1;
    if r_stale[h] = 0 & noc_run() then
      undefine r_stage;
      r_stage.kind := rd_beat;
      r_stage.head := h;
      r_stage.epoch := r_pend[h].epoch[0];
      r_stage.last := last;
      r_stage.err := err;
    end;
    if last then
      if r_stale[h] > 0 & noc_run() then r_stale[h] := r_stale[h] - 1; end;
      r_out[h] := r_out[h] - 1;
      s_pop(r_pend[h]);
    else
      r_pend[h].left[0] := r_pend[h].left[0] - 1;
    end;
  end;
end;

-- The commit of a beat does not look at the link. A clear of the write pointer, while the acknowledge is high,
-- takes precedence.
rule "NoC side commits a read beat"
  !isundefined(r_stage.kind)
==>
begin
  if !ack then x_push(f_r, r_stage); end;
  undefine r_stage;
end;

-- resets

rule "core reset asserts"
  !core_rst & (core_events > 0 | bist_hold)
==>
begin
  if !bist_hold then
    core_events := core_events - 1;
    core_epoch := core_epoch + 1;
    core_logic_reset();
  end;
  core_rst := true;
end;

-- A reset is released only once its own side has cleared its pointers in a round that the other side
-- acknowledged, and a core reset only once the merge and read return have taken it. The minimum length
-- covers both. A round that has not yet dropped the write and fetch FIFOs is owed.
rule "core reset releases"
  core_rst & func_epoch = core_epoch & cst = c_request & ack_sync & ack & request_sync & !core_clear_pending()
==>
begin
  core_rst := false;
  bist_hold := false;
  eng_quiet := false;
end;

rule "BIST run starts"
  !core_down() & core_events > 0
==>
begin
  core_events := core_events - 1;
  core_epoch := core_epoch + 1;
  core_logic_reset();
  eng_quiet := true;
  bist_hold := true;
end;

-- the NoC reset reaches the core side through a reset synchronizer, which asserts at once
rule "NoC reset asserts"
  !noc_rst & noc_resets > 0
==>
begin
  noc_resets := noc_resets - 1;
  noc_rst := true;
  noc_seen := true;
  old_round := request_sync & cst != c_request;
  noc_run_q := false;
  noc_logic_reset();
  for f: fifo_id do
    if core_writes(f) then
      for i: 0..FDEPTH-1 do
        if i < fifo[f].n then fifo[f].ent[i].kept := true; end;
      end;
    end;
  end;
end;

-- the minimum length also covers u_noc_seen_sync
rule "NoC reset releases"
  noc_rst & noc_seen_sync & noc_need & need_sync & !old_round & ack & request_sync & !noc_clear_pending()
==>
begin
  noc_rst := false;
end;

rule "traffic finished"
  quiescent()
==>
begin
end;

-- properties

invariant "credits, credits in flight and occupied slots add up to the depth"
  eng_credits + rxbuf.n + credit_wire + rx_startup = SLOTS;

invariant "the core side never runs while the NoC side acknowledges"
  !(core_run() & ack);

invariant "the fence counts exactly the writes in flight"
  (link_settled() & !noc_rst & !core_down())
  -> forall h: head_t do
       fence[h] = in_fifo(f_w, h) + (w_stale ? 0 : w_out[h]) + staged(b_stage, h) + in_fifo(f_b, h)
     end;

invariant "every request reaches AXI unless the NoC side had taken it at a NoC reset"
  quiescent()
  -> forall h: head_t do
       transferred_epoch[h] = core_epoch ? transferred[h] = seq_next[h] : seq_next[h] = 0
     end;

cover "configuration packet taken with a prefill group open"
  rx_front_is(pk_config) & (exists h: head_t do open_group[h] end)
  & (forall h: head_t do pending[h].n = 0 & decoding[h] = d_none & hq[h].n < QDEPTH end);

cover "fetch held by the fence"
  !isundefined(port.kind) & port.kind = rd_fetch & fence[port.head] > 0;

cover "NoC reset with a fetch outstanding"
  noc_rst & (exists h: head_t do fetch_pending[h] end);

cover "stale write response on AXI"
  w_stale & (exists h: head_t do b_pend[h].n > 0 end);

cover "core reset in release with the acknowledge still seen"
  func_down & cst = c_release & ack_sync;

cover "core logic held after a BIST run"
  bist_hold & !core_rst & cst = c_request & ack_sync;

cover "write kept in the write FIFO across a NoC reset and presented after it"
  kept_tag(aw_reg);

cover "fetch kept in the fetch FIFO across a NoC reset and presented after it"
  kept_tag(ar_reg);

cover "write from before a core reset presented during it after a NoC reset"
  kept_tag(aw_reg) & aw_reg.epoch != core_epoch;

cover "core reset during a round for a NoC reset alone"
  func_down & cst = c_request & ack_sync & !drop;

cover "core reset in release after a round for a NoC reset alone"
  func_down & cst = c_release & ack_sync & !drop;

cover "traffic finished after every fault"
  quiescent() & core_events = 0 & noc_resets = 0 & errors = 0;
