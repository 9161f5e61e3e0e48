const
  -- reduced sizes, the design's in comments
  WORDS: 4;        -- 8 tail words per token
  PER_WORD: 2;     -- rotation slots per tail word, 4 as built and 2 at 8 lanes
  SLOTS: 8;        -- WORDS x PER_WORD, 32 as built and 16 at 8 lanes
  -- A head takes a vector at most once in PACE cycles, 2 x SLOTS in the design. The model adds 8 cycles, so that
  -- a group's last slot and the next group's first slot are 15 cycles apart, as at 8 lanes, against the same
  -- fixed latencies of the feed, the finish requests and the clear.
  PACE: 24;
  GROUPS: 2;       -- 4 channel groups
  WPG: 2;          -- 2 tail words per channel group
  TOKENS: 2;       -- 8 tokens per group
  RECORDS: 3;      -- 3 records per head
  DESCS: 4;        -- 4 descriptors
  FEED: 3;         -- 3 feed entries
  FIN_LAT: 3;      -- finish pipeline of the statistics, 12 cycles
  SCALE_STEPS: 2;  -- 3 words of the scale request
  COPY_STEPS: 2;   -- 4 or 5 words of a tail copy
  STEPS: 8;        -- packets of each head in one run

  -- Gaps between the slots of a vector and stalls of the scale and tail-copy writers. With either one true the
  -- run takes far longer than five minutes, so both are off in make model.
  INPUT_GAPS: false;
  WRITER_STALLS: false;

  -- the configuration packet, left out of make model for the same reason
  CONFIG_PACKET: false;

type
  head_t: scalarset(2);
  rec_t: 0..RECORDS-1;
  token_t: 0..TOKENS-1;
  addr_t: 0..WORDS*TOKENS-1;
  ptr_t: 0..WORDS*TOKENS;
  group_t: 0..GROUPS-1;
  slot_t: 0..SLOTS-1;

  rec_state: record
    alive: boolean;
    closed: boolean;
    tokens: 0..TOKENS;
    partial: boolean;
    decode: boolean;
    finished: boolean;
    scaled: boolean;
  end;

  desc: record
    head: head_t;
    rec: rec_t;
    token: token_t;
    first: boolean;
    closes: boolean;
    fetch: boolean;
    inputs: 0..SLOTS;
  end;

  -- ghost contents of a tail word: the record whose value it holds, and whether that value is still unread
  tail_word: record
    rec: rec_t;
    unread: boolean;
  end;

  feed_entry: record
    head: head_t;
    rec: rec_t;
    addr: addr_t;
  end;

  pkt_kind: enum { p_data, p_end, p_config };
  packet: record
    kind: pkt_kind;
    head: head_t;
    decode: boolean;
    last: boolean;
    k: token_t;
  end;

var
  -- receive buffer head and the stream rules
  pkt: packet;
  step: array [head_t] of 0..STEPS;
  config_sent: boolean;

  -- intake
  since_take: array [head_t] of 0..PACE;
  since_input: array [head_t] of 0..SLOTS;
  entering: array [head_t] of boolean;
  open: array [head_t] of boolean;
  open_token: array [head_t] of token_t;
  open_rec: array [head_t] of rec_t;
  rot_count: array [head_t] of 0..DESCS;

  -- records
  recs: array [head_t] of array [rec_t] of rec_state;
  rec_old: array [head_t] of rec_t;
  rec_new: array [head_t] of rec_t;
  rec_count: array [head_t] of 0..RECORDS;

  -- rotation, in order of the descriptors
  descs: array [0..DESCS-1] of desc;
  desc_n: 0..DESCS;
  out_slot: slot_t;

  -- tail SRAMs and read-back
  tail: array [head_t] of array [addr_t] of tail_word;
  read_ptr: array [head_t] of ptr_t;
  sample_ptr: array [head_t] of ptr_t;
  flight_valid: boolean;
  flight: feed_entry;
  flight_copy: boolean;

  -- quantizer feed
  feed: array [0..FEED-1] of feed_entry;
  feed_n: 0..FEED;
  feed_sub: 0..PER_WORD-1;
  params_ready: array [head_t] of boolean;

  -- statistics control; param_rec is a ghost, the record whose parameters each result register holds
  acc_rec: array [head_t] of rec_t;
  acc_words: array [head_t] of array [group_t] of 0..TOKENS*WPG;
  fin_want: array [head_t] of array [group_t] of boolean;
  fin_issued: array [head_t] of group_t;
  fin_received: array [head_t] of group_t;
  fin_pipe: array [0..FIN_LAT-1] of record valid: boolean; head: head_t; group: group_t; end;
  acc_busy: array [head_t] of boolean;
  clean: array [head_t] of boolean;
  param_rec: array [head_t] of array [group_t] of rec_t;

  -- scale and tail-copy writers
  scale_active: boolean;
  scale_head: head_t;
  scale_step: 0..SCALE_STEPS-1;
  copy_busy: boolean;
  copy_head: head_t;
  copy_step: 0..COPY_STEPS-1;

  -- decode fetch and read return
  decode_fetch: array [head_t] of boolean;
  decode_wait: array [head_t] of boolean;
  decode_tokens: array [head_t] of token_t;
  rr_count: array [head_t] of ptr_t;
  rr_valid_q: boolean;
  rr_last_q: boolean;
  rr_head_q: head_t;

function next_rec(r: rec_t): rec_t;
begin
  if r = RECORDS - 1 then return 0; end;
  return r + 1;
end;

function partial_pending(h: head_t): boolean;
begin
  return exists r: rec_t do recs[h][r].alive & recs[h][r].closed & (recs[h][r].partial | recs[h][r].decode) end;
end;

function closed_pending(h: head_t): boolean;
begin
  return exists r: rec_t do recs[h][r].alive & recs[h][r].closed end;
end;

function group_of(a: addr_t): group_t;
begin
  return (a % WORDS) / WPG;
end;

-- tail SRAM accesses, with their ghost checks

procedure tail_write(h: head_t; a: addr_t; r: rec_t);
begin
  if tail[h][a].unread then
    if tail[h][a].rec = r then error "tail word written twice in one group"; end;
    error "tail word overwritten before it is read";
  end;
  tail[h][a].rec := r;
  tail[h][a].unread := true;
end;

procedure tail_read(h: head_t; a: addr_t; copy: boolean);
begin
  if !tail[h][a].unread | tail[h][a].rec != rec_old[h] then
    error "read-back of a word that its group did not write";
  end;
  tail[h][a].unread := false;
  undefine tail[h][a].rec;
  flight.head := h;
  flight.rec := rec_old[h];
  flight.addr := a;
  flight_copy := copy;
end;

procedure discard_record(h: head_t; r: rec_t);
begin
  for a: addr_t do
    if tail[h][a].unread & tail[h][a].rec = r then
      tail[h][a].unread := false;
      undefine tail[h][a].rec;
    end;
  end;
end;

-- intake

function paced(h: head_t): boolean;
begin
  return since_take[h] = PACE & !entering[h] & since_input[h] >= SLOTS - 2 & desc_n != DESCS;
end;

function kind_ok(): boolean;
begin
  alias h: pkt.head do
    switch pkt.kind
    case p_data:
      if pkt.decode then
        return paced(h) & rec_count[h] = 0 & !open[h];
      else
        return paced(h) & !partial_pending(h) & (open[h] | rec_count[h] != RECORDS);
      end;
    case p_end:
      return !open[h] | rot_count[h] = 0;
    case p_config:
      return forall x: head_t do !closed_pending(x) end;
    end;
  end;
  return false;
end;

procedure initialize();
begin
  config_sent := !CONFIG_PACKET;
  undefine pkt;
  undefine descs;
  desc_n := 0;
  out_slot := 0;
  undefine flight;
  flight_valid := false;
  flight_copy := false;
  undefine feed;
  feed_n := 0;
  feed_sub := 0;
  undefine fin_pipe;
  for i: 0..FIN_LAT-1 do fin_pipe[i].valid := false; end;
  scale_active := false;
  undefine scale_head;
  undefine scale_step;
  copy_busy := false;
  undefine copy_head;
  undefine copy_step;
  rr_valid_q := false;
  rr_last_q := false;
  undefine rr_head_q;
  for h: head_t do
    step[h] := 0;
    since_take[h] := PACE;
    since_input[h] := SLOTS;
    entering[h] := false;
    open[h] := false;
    open_token[h] := 0;
    undefine open_rec[h];
    rot_count[h] := 0;
    for r: rec_t do
      undefine recs[h][r];
      recs[h][r].alive := false;
    end;
    rec_old[h] := 0;
    rec_new[h] := 0;
    rec_count[h] := 0;
    for a: addr_t do
      tail[h][a].unread := false;
      undefine tail[h][a].rec;
    end;
    read_ptr[h] := 0;
    sample_ptr[h] := 0;
    params_ready[h] := false;
    undefine acc_rec[h];
    for g: group_t do
      acc_words[h][g] := 0;
      fin_want[h][g] := false;
      undefine param_rec[h][g];
    end;
    fin_issued[h] := 0;
    fin_received[h] := 0;
    acc_busy[h] := false;
    clean[h] := false;
    decode_fetch[h] := false;
    decode_wait[h] := false;
    undefine decode_tokens[h];
    rr_count[h] := 0;
  end;
end;

startstate
begin
  initialize();
end;

-- The engine offers the next packet at the buffer head. Each head sends two full groups, a group that an
-- end-of-sequence beat closes after one token, a decode step at k = 1 and a prefill token with last, and one
-- configuration packet goes anywhere in the stream.

ruleset h: head_t do
  rule "next packet of a head arrives"
    isundefined(pkt.kind) & step[h] < STEPS
  ==>
  begin
    undefine pkt;
    pkt.head := h;
    pkt.kind := p_data;
    pkt.decode := false;
    pkt.last := false;
    switch step[h]
    case 5:
      pkt.kind := p_end;
      undefine pkt.decode;
      undefine pkt.last;
    case 6:
      pkt.decode := true;
      undefine pkt.last;
      pkt.k := 1;
    case 7:
      pkt.last := true;
    end;
    step[h] := step[h] + 1;
  end;
end;

rule "configuration packet arrives"
  CONFIG_PACKET & isundefined(pkt.kind) & !config_sent
==>
begin
  undefine pkt;
  pkt.kind := p_config;
  config_sent := true;
end;

-- One clock cycle of vcq_seq. The choices are a slot entering the rotation, the read-return word of the
-- cycle, the head that wins where the design arbitrates between the heads, and whether the page queue
-- grants the scale and tail-copy writers.

function entering_any(): boolean;
begin
  return exists i: 0..DESCS-1 do i < desc_n & descs[i].inputs < SLOTS end;
end;

function rr_choice_ok(rr: 0..3; rh: head_t): boolean;
begin
  if rr = 0 then return true; end;
  -- one read-return word every other cycle at most
  if !decode_wait[rh] | rr_valid_q | rr_last_q then return false; end;
  if rr = 1 then return rr_count[rh] + 1 < WORDS * decode_tokens[rh]; end;
  if rr = 2 then return rr_count[rh] + 1 = WORDS * decode_tokens[rh]; end;
  return true;
end;

ruleset slot_in: boolean; rr: 0..3; rh: head_t; pick: head_t; grant: boolean do
  rule "clock"
    (INPUT_GAPS ? (slot_in -> entering_any()) : (slot_in = entering_any()))
    & (WRITER_STALLS ? (grant -> scale_active | copy_busy) : grant)
    & rr_choice_ok(rr, rh) & (rr = 0 -> rh = pick)
  ==>
  var rot_valid: boolean;
  var out_head: head_t;
  var out_rec: rec_t;
  var out_token: token_t;
  var out_first: boolean;
  var out_closes: boolean;
  var out_fetch: boolean;
  var out_word: 0..WORDS-1;
  var out_sub: 0..PER_WORD-1;
  var out_addr: addr_t;
  var out_group_end: boolean;
  var out_vector_end: boolean;
  var rot_write: boolean;
  var older_out: boolean;
  var forced: boolean;
  var rot_busy: array [head_t] of boolean;
  var rr_write: array [head_t] of boolean;
  var rr_end: array [head_t] of boolean;
  var abandon: array [head_t] of boolean;
  var leftover_ok: array [head_t] of boolean;
  var leftover_copy: array [head_t] of boolean;
  var leftover_go: array [head_t] of boolean;
  var read_go: array [head_t] of boolean;
  var acc_any: array [head_t] of boolean;
  var clr_go: array [head_t] of boolean;
  var fin_ok: array [head_t] of boolean;
  var fin_low: array [head_t] of group_t;
  var done: array [head_t] of boolean;
  var release: array [head_t] of boolean;
  var scale_cand: array [head_t] of boolean;
  var fin_go: boolean;
  var fin_head: head_t;
  var clr_any: boolean;
  var clr_head: head_t;
  var quant_valid: boolean;
  var feed_pop: boolean;
  var front_head: head_t;
  var scale_start: boolean;
  var scale_pick: head_t;
  var copy_load: boolean;
  var take: boolean;
  var take_head: head_t;
  var take_data: boolean;
  var take_decode: boolean;
  var take_end: boolean;
  var take_token: token_t;
  var take_first: boolean;
  var take_closes: boolean;
  var take_rec: rec_t;
  var old: rec_t;
  var threshold: 0..WORDS*TOKENS+WORDS;
  var fin_done: boolean;
  var done_head: head_t;
  var last_in: array [head_t] of boolean;
  var tail_uses: 0..3;
  begin
    -- rotation output, the front descriptor once all its slots have entered
    rot_valid := false;
    if desc_n > 0 then
      if descs[0].inputs = SLOTS then rot_valid := true; end;
    end;
    if rot_valid then
      out_head := descs[0].head;
      out_rec := descs[0].rec;
      out_token := descs[0].token;
      out_first := descs[0].first;
      out_closes := descs[0].closes;
      out_fetch := descs[0].fetch;
      out_word := out_slot / PER_WORD;
      out_sub := out_slot % PER_WORD;
      out_addr := WORDS * out_token + out_word;
      out_group_end := out_sub = PER_WORD - 1 & out_word % WPG = WPG - 1;
      out_vector_end := out_slot = SLOTS - 1;
      rot_write := out_sub = PER_WORD - 1;
      older_out := rec_count[out_head] != 0 & rec_old[out_head] != out_rec;
      forced := out_sub = 0 & older_out & read_ptr[out_head] = out_addr;
      if out_sub = 0 & older_out & read_ptr[out_head] < out_addr then
        error "old tail word needed before the read-back has reached it";
      end;
      if out_first & out_slot = 0 then
        if !clean[out_head] | acc_busy[out_head] | (exists g: group_t do fin_want[out_head][g] end) then
          error "group accumulated without a clear";
        end;
      end;
    else
      undefine out_head;
      rot_write := false;
      forced := false;
      out_vector_end := false;
    end;

    for h: head_t do
      rot_busy[h] := rot_valid & out_head = h;
      rr_write[h] := rr_valid_q & rr_head_q = h & decode_wait[h];
      rr_end[h] := rr_last_q & rr_head_q = h & decode_wait[h];
      abandon[h] := rr_end[h] & !rr_valid_q;
    end;

    -- read-back
    for h: head_t do
      old := rec_old[h];
      leftover_ok[h] := false;
      leftover_copy[h] := false;
      if rec_count[h] != 0 then
        alias o: recs[h][old] do
          if o.finished then
            leftover_copy[h] := o.partial | (o.decode & read_ptr[h] / WORDS = o.tokens - 1);
          end;
          leftover_ok[h] := o.finished & o.scaled & read_ptr[h] < WORDS * o.tokens
                            & !rot_busy[h] & !rr_write[h] & !forced
                            & feed_n + (flight_valid ? 1 : 0) <= 1
                            & (!leftover_copy[h] | (!copy_busy & !(flight_valid & flight_copy)));
        end;
      end;
    end;
    for h: head_t do
      leftover_go[h] := leftover_ok[h] & (h = pick | !leftover_ok[pick]);
      read_go[h] := (forced & out_head = h) | leftover_go[h];
    end;

    -- statistics control
    for h: head_t do
      old := rec_old[h];
      fin_low[h] := 0;
      for g: group_t do
        if fin_want[h][GROUPS - 1 - g] then fin_low[h] := GROUPS - 1 - g; end;
      end;
      fin_ok[h] := false;
      if exists g: group_t do fin_want[h][g] end then
        if rec_count[h] = 0 | old = acc_rec[h] then
          fin_ok[h] := true;
        elsif recs[h][old].scaled then
          threshold := WORDS * (recs[h][old].tokens - 1) + WPG * (fin_low[h] + 1);
          fin_ok[h] := sample_ptr[h] >= threshold;
        end;
      end;
      acc_any[h] := rot_busy[h] | rr_write[h];
      done[h] := rec_count[h] != 0 & recs[h][old].finished & recs[h][old].scaled
                 & sample_ptr[h] = WORDS * recs[h][old].tokens & !(copy_busy & copy_head = h);
      release[h] := done[h] | abandon[h];
      clr_go[h] := !clean[h] & !acc_busy[h] & !acc_any[h];
    end;
    fin_go := exists h: head_t do fin_ok[h] end;
    fin_head := pick;
    if !fin_ok[pick] then
      for h: head_t do
        if fin_ok[h] then fin_head := h; end;
      end;
    end;
    clr_any := exists h: head_t do clr_go[h] end;
    clr_head := pick;
    if !clr_go[pick] then
      for h: head_t do
        if clr_go[h] then clr_head := h; end;
      end;
    end;

    -- quantizer feed
    quant_valid := false;
    feed_pop := false;
    if feed_n > 0 then
      front_head := feed[0].head;
      if params_ready[front_head] then
        quant_valid := true;
        if sample_ptr[front_head] != feed[0].addr then error "word quantized out of read-back order"; end;
        if param_rec[front_head][group_of(feed[0].addr)] != feed[0].rec then
          error "word quantized with the parameters of another group";
        end;
        feed_pop := feed_sub = PER_WORD - 1;
      end;
    else
      undefine front_head;
    end;

    -- scale and tail-copy writers
    for h: head_t do
      old := rec_old[h];
      scale_cand[h] := rec_count[h] != 0 & recs[h][old].finished & !recs[h][old].scaled
                       & !(forced & out_head = h & out_word = 0);
    end;
    scale_start := !scale_active & exists h: head_t do scale_cand[h] end;
    scale_pick := pick;
    if !scale_cand[pick] then
      for h: head_t do
        if scale_cand[h] then scale_pick := h; end;
      end;
    end;
    copy_load := flight_valid & flight_copy;

    -- intake
    take := false;
    take_data := false;
    take_decode := false;
    take_end := false;
    if !isundefined(pkt.kind) then
      take := kind_ok();
    end;
    if take then
      if pkt.kind = p_config then
        for x: head_t do
          if exists a: addr_t do tail[x][a].unread & !(open[x] & tail[x][a].rec = open_rec[x]) end then
            error "configuration barrier taken ahead of an unread group";
          end;
          if decode_fetch[x] | decode_wait[x] then error "configuration barrier taken during a decode step"; end;
        end;
        if exists i: 0..DESCS-1 do i < desc_n & descs[i].closes end then
          error "configuration barrier taken ahead of a group that ends before it";
        end;
      else
        take_head := pkt.head;
        take_data := pkt.kind = p_data;
        take_end := pkt.kind = p_end & open[take_head];
        if take_data then
          take_decode := pkt.decode;
          if take_decode then
            take_token := pkt.k;
            take_first := true;
            take_closes := pkt.k = 0;
            take_rec := rec_new[take_head];
          else
            take_token := open[take_head] ? open_token[take_head] : 0;
            take_first := !open[take_head];
            take_closes := take_token = TOKENS - 1 | pkt.last;
            take_rec := open[take_head] ? open_rec[take_head] : rec_new[take_head];
          end;
        end;
      end;
    end;

    -- one access a cycle to each tail SRAM, and the two statistics ports never on one head
    for h: head_t do
      tail_uses := 0;
      if rot_write & out_head = h then tail_uses := tail_uses + 1; end;
      if read_go[h] then tail_uses := tail_uses + 1; end;
      if rr_write[h] then tail_uses := tail_uses + 1; end;
      if tail_uses > 1 then error "two accesses to one tail SRAM in a cycle"; end;
      if rr_write[h] & rot_busy[h] then error "both statistics ports used for one head"; end;
    end;

    -- state updates, all from the values above

    -- tail SRAM accesses
    if flight_valid then
      if feed_n = FEED & !feed_pop then error "quantizer feed overflow"; end;
    end;
    if feed_pop then
      sample_ptr[front_head] := sample_ptr[front_head] + 1;
      for i: 0..FEED-2 do
        if i + 1 < feed_n then feed[i] := feed[i + 1]; end;
      end;
      feed_n := feed_n - 1;
      undefine feed[feed_n];
    end;
    if quant_valid then
      feed_sub := (feed_sub + 1) % PER_WORD;
    end;
    if flight_valid then
      feed[feed_n] := flight;
      feed_n := feed_n + 1;
    end;
    if copy_load then
      copy_busy := true;
      copy_head := flight.head;
      copy_step := 0;
    elsif copy_busy & grant then
      if copy_step = COPY_STEPS - 1 then
        copy_busy := false;
        undefine copy_head;
        undefine copy_step;
      else
        copy_step := copy_step + 1;
      end;
    end;
    flight_valid := false;
    undefine flight;
    flight_copy := false;
    for h: head_t do
      if read_go[h] then
        tail_read(h, read_ptr[h], leftover_go[h] & leftover_copy[h]);
        flight_valid := true;
        read_ptr[h] := read_ptr[h] + 1;
      end;
    end;
    if rot_write then tail_write(out_head, out_addr, out_rec); end;
    for h: head_t do
      if rr_write[h] then
        tail_write(h, rr_count[h], acc_rec[h]);
      end;
    end;

    -- accumulation, clears and finish requests
    if rot_valid & out_first & out_slot = 0 then acc_rec[out_head] := out_rec; end;
    if rot_write then
      acc_words[out_head][out_word / WPG] := acc_words[out_head][out_word / WPG] + 1;
    end;
    for h: head_t do
      if rr_write[h] then
        acc_words[h][group_of(rr_count[h])] := acc_words[h][group_of(rr_count[h])] + 1;
      end;
    end;

    fin_done := fin_pipe[0].valid;
    if fin_done then done_head := fin_pipe[0].head; else undefine done_head; end;
    for i: 0..FIN_LAT-2 do fin_pipe[i] := fin_pipe[i + 1]; end;
    undefine fin_pipe[FIN_LAT - 1];
    fin_pipe[FIN_LAT - 1].valid := false;
    if fin_go then
      alias g: fin_low[fin_head] do
        if acc_words[fin_head][g] != WPG * recs[fin_head][acc_rec[fin_head]].tokens then
          error "channel group finished before all its values were accumulated";
        end;
        fin_pipe[FIN_LAT - 1].valid := true;
        fin_pipe[FIN_LAT - 1].head := fin_head;
        fin_pipe[FIN_LAT - 1].group := g;
        param_rec[fin_head][g] := acc_rec[fin_head];
        fin_want[fin_head][g] := false;
      end;
    end;
    for h: head_t do
      if rot_valid & out_head = h & out_closes & out_group_end then fin_want[h][out_word / WPG] := true; end;
      if (take_end & take_head = h) | (rr_end[h] & rr_valid_q) then
        for g: group_t do fin_want[h][g] := true; end;
      end;
    end;

    if fin_done then
      alias h: done_head do
        if fin_received[h] = GROUPS - 1 then
          if recs[h][rec_old[h]].finished then
            recs[h][next_rec(rec_old[h])].finished := true;
          else
            recs[h][rec_old[h]].finished := true;
          end;
          fin_received[h] := 0;
        else
          fin_received[h] := fin_received[h] + 1;
        end;
      end;
    end;

    for h: head_t do
      if clr_any & clr_head = h then
        clean[h] := true;
        for g: group_t do acc_words[h][g] := 0; end;
      elsif acc_any[h] then
        clean[h] := false;
      end;
      if acc_any[h] then
        acc_busy[h] := true;
      elsif (fin_go & fin_head = h & fin_issued[h] = GROUPS - 1) | abandon[h] then
        acc_busy[h] := false;
      end;
      if fin_go & fin_head = h then
        fin_issued[h] := (fin_issued[h] + 1) % GROUPS;
      end;
    end;

    -- scale writer, which reads the result registers of its head
    if scale_start then
      scale_active := true;
      scale_head := scale_pick;
      scale_step := 0;
    elsif scale_active & grant then
      if scale_step = SCALE_STEPS - 1 then
        for g: group_t do
          if param_rec[scale_head][g] != rec_old[scale_head] then
            error "scale record written with the parameters of another group";
          end;
        end;
        recs[scale_head][rec_old[scale_head]].scaled := true;
        scale_active := false;
        undefine scale_head;
        undefine scale_step;
      else
        scale_step := scale_step + 1;
      end;
    end;

    -- read return and decode fetch
    for h: head_t do
      if decode_fetch[h] then
        decode_fetch[h] := false;
        decode_wait[h] := true;
        rr_count[h] := 0;
      end;
      if rr_write[h] then rr_count[h] := rr_count[h] + 1; end;
      if rr_end[h] then decode_wait[h] := false; end;
      if abandon[h] then
        discard_record(h, rec_old[h]);
        undefine decode_tokens[h];
      end;
    end;
    if rot_valid & out_vector_end & out_fetch then
      decode_fetch[out_head] := true;
      decode_tokens[out_head] := out_token;
    end;
    rr_valid_q := rr = 1 | rr = 2;
    rr_last_q := rr = 2 | rr = 3;
    if rr = 0 then undefine rr_head_q; else rr_head_q := rh; end;

    -- records released after their read-back
    for h: head_t do
      if release[h] then
        if !abandon[h] & exists a: addr_t do tail[h][a].unread & tail[h][a].rec = rec_old[h] end then
          error "group dropped with words still unread";
        end;
        for g: group_t do
          if !isundefined(param_rec[h][g]) then
            if param_rec[h][g] = rec_old[h] then undefine param_rec[h][g]; end;
          end;
        end;
        if !isundefined(acc_rec[h]) then
          if acc_rec[h] = rec_old[h] then undefine acc_rec[h]; end;
        end;
        undefine recs[h][rec_old[h]];
        recs[h][rec_old[h]].alive := false;
        rec_old[h] := next_rec(rec_old[h]);
        rec_count[h] := rec_count[h] - 1;
        read_ptr[h] := 0;
        sample_ptr[h] := 0;
        undefine decode_tokens[h];
        -- record numbers carry no meaning once a head holds none, so both restart at 0
        if rec_count[h] = 0 & !(take_data & take_head = h) then
          rec_old[h] := 0;
          rec_new[h] := 0;
        end;
      end;
    end;
    for h: head_t do
      params_ready[h] := false;
      if rec_count[h] != 0 then params_ready[h] := recs[h][rec_old[h]].finished; end;
    end;

    -- rotation output and input
    for h: head_t do last_in[h] := false; end;
    if rot_valid then
      if out_vector_end then
        rot_count[out_head] := rot_count[out_head] - 1;
        for i: 0..DESCS-2 do
          if i + 1 < desc_n then descs[i] := descs[i + 1]; end;
        end;
        desc_n := desc_n - 1;
        undefine descs[desc_n];
        out_slot := 0;
      else
        out_slot := out_slot + 1;
      end;
    end;
    if slot_in then
      for i: 0..DESCS-1 do
        if i < desc_n then
          if descs[i].inputs < SLOTS & !(exists j: 0..DESCS-1 do j < i & descs[j].inputs < SLOTS end) then
            descs[i].inputs := descs[i].inputs + 1;
            if descs[i].inputs = SLOTS then
              last_in[descs[i].head] := true;
            end;
          end;
        end;
      end;
    end;

    -- intake updates
    for h: head_t do
      if take_data & take_head = h then
        since_take[h] := 1;
      elsif since_take[h] != PACE then
        since_take[h] := since_take[h] + 1;
      end;
      if last_in[h] then
        since_input[h] := 1;
      elsif since_input[h] != SLOTS then
        since_input[h] := since_input[h] + 1;
      end;
      if take_data & take_head = h then
        entering[h] := true;
      elsif last_in[h] then
        entering[h] := false;
      end;
    end;
    if take_data then
      rot_count[take_head] := rot_count[take_head] + 1;
      descs[desc_n].head := take_head;
      descs[desc_n].rec := take_rec;
      descs[desc_n].token := take_token;
      descs[desc_n].first := take_first;
      descs[desc_n].closes := take_closes;
      descs[desc_n].fetch := take_decode & take_token != 0;
      descs[desc_n].inputs := 0;
      desc_n := desc_n + 1;
      if !take_decode then
        open[take_head] := !take_closes;
        open_token[take_head] := take_closes ? 0 : take_token + 1;
        if take_closes then undefine open_rec[take_head]; else open_rec[take_head] := take_rec; end;
      end;
      alias r: recs[take_head][take_rec] do
        if take_first then
          if r.alive then error "record reused while alive"; end;
          r.alive := true;
          r.finished := false;
          r.scaled := false;
          r.decode := take_decode;
          r.partial := false;
          r.closed := false;
          undefine r.tokens;
        end;
        if take_closes | take_decode then
          r.closed := true;
          r.tokens := take_token + 1;
          r.partial := !take_decode & take_token != TOKENS - 1;
        end;
      end;
      if take_first then
        rec_new[take_head] := next_rec(rec_new[take_head]);
        rec_count[take_head] := rec_count[take_head] + 1;
      end;
    end;
    if take_end then
      alias r: recs[take_head][open_rec[take_head]] do
        r.closed := true;
        r.tokens := open_token[take_head];
        r.partial := true;
      end;
      open[take_head] := false;
      open_token[take_head] := 0;
      undefine open_rec[take_head];
    end;
    if take then undefine pkt; end;
  end;
end;

-- a run that has sent its packets and drained starts again, so that stuttering detection sees only a stall
rule "start again"
  config_sent & (forall h: head_t do step[h] = STEPS end) & isundefined(pkt.kind)
  & desc_n = 0 & feed_n = 0 & !flight_valid & !scale_active & !copy_busy
  & !rr_valid_q & !rr_last_q & (forall i: 0..FIN_LAT-1 do !fin_pipe[i].valid end)
  & (forall h: head_t do
       !decode_fetch[h] & !decode_wait[h] & rec_count[h] = (open[h] ? 1 : 0)
       & since_take[h] = PACE & since_input[h] = SLOTS
     end)
==>
begin
  initialize();
end;

invariant "every word of a head is read before all its records are dropped"
  forall h: head_t do
    (rec_count[h] = 0 -> forall a: addr_t do !tail[h][a].unread | (open[h] & tail[h][a].rec = open_rec[h]) end)
  end;

cover "a finished group waits behind a new group"
  exists h: head_t do rec_count[h] = 2 & recs[h][rec_old[h]].finished end;

cover "both heads pair reads with writes"
  exists i: 0..DESCS-1 do exists j: 0..DESCS-1 do
    i < desc_n & j < desc_n & descs[i].head != descs[j].head
    & rec_count[descs[i].head] = 2 & rec_count[descs[j].head] = 2
  end end;

cover "fetch returns while the other head streams"
  exists h: head_t do decode_wait[h] & desc_n > 0 & rot_count[h] = 0 end;

cover "fetches of both heads outstanding"
  forall h: head_t do decode_wait[h] end;

cover "failed decode step"
  exists h: head_t do rr_last_q & !rr_valid_q & rr_head_q = h end;

cover "partial group copied to its tail"
  copy_busy;

cover "configuration packet waits for a group to be read back"
  !CONFIG_PACKET | (!isundefined(pkt.kind) & pkt.kind = p_config & (exists h: head_t do closed_pending(h) end));
