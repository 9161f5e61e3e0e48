`timescale 1ns / 1ps

module vcq_async_fifo_tb;

  logic    core_clk = 1'b0;
  logic    noc_clk = 1'b0;
  realtime core_half = 0.444;
  realtime noc_half = 0.4;
  logic    rst_core_n = 1'b0;
  logic    rst_noc_n = 1'b0;

  int passed = 0;
  int failed = 0;
  int episode_errors = 0;

  always #(core_half) core_clk = ~core_clk;
  always #(noc_half) noc_clk = ~noc_clk;

  // resets and link
  logic core_rst_n;
  logic func_rst_n;
  logic noc_rst_n;
  logic noc_reset_seen_n;
  logic core_run;
  logic core_clear;
  logic core_flush;
  logic noc_run;
  logic noc_clear;
  logic noc_flush;

  vcq_reset_sync u_core_reset (.clk(core_clk), .arst_n(rst_core_n), .test_mode(1'b0), .rst_n(core_rst_n));
  vcq_reset_sync u_noc_reset (.clk(noc_clk), .arst_n(rst_noc_n), .test_mode(1'b0), .rst_n(noc_rst_n));
  vcq_reset_sync u_noc_seen (.clk(core_clk), .arst_n(rst_noc_n), .test_mode(1'b0), .rst_n(noc_reset_seen_n));
  vcq_sync u_func_reset (.clk(core_clk), .async_in(core_rst_n), .sync_out(func_rst_n));

  vcq_link_reset u_link (
    .core_clk         (core_clk),
    .core_rst_n       (func_rst_n),
    .noc_reset_seen_n (noc_reset_seen_n),
    .core_run         (core_run),
    .core_clear       (core_clear),
    .core_flush       (core_flush),
    .noc_clk          (noc_clk),
    .noc_rst_n        (noc_rst_n),
    .noc_run          (noc_run),
    .noc_clear        (noc_clear),
    .noc_flush        (noc_flush)
  );

  function automatic logic [15:0] check_bits(logic [15:0] seq);
    return (seq * 16'h9e37) ^ 16'h5a5a;
  endfunction

  // forward FIFO: core writes, NoC reads, as the write and fetch FIFOs
  logic             forward_push;
  logic             forward_pop;
  logic             forward_full;
  logic             forward_full_next;
  logic             forward_empty;
  logic [31:0]      forward_data;
  logic [3:0]       forward_held;
  logic [3:0][31:0] forward_entries;
  logic             forward_want_push = 1'b0;
  logic             forward_want_pop = 1'b0;
  bit               forward_hold = 1'b0;
  int               forward_next = 0;
  int               forward_floor = 0;
  int               forward_last = -1;
  int               forward_pops = 0;

  vcq_async_fifo #(.WIDTH(32), .ADDR_BITS(2)) u_forward (
    .test_enable  (1'b0),
    .wr_clk       (core_clk),
    .wr_clear     (core_flush),
    .wr_write     (1'b0),
    .wr_push      (forward_push),
    .wr_commit    (1'b0),
    .wr_data      ({16'(forward_next), check_bits(16'(forward_next))}),
    .wr_full      (forward_full),
    .wr_full_next (forward_full_next),
    .wr_held      (forward_held),
    .wr_entries   (forward_entries),
    .rd_clk       (noc_clk),
    .rd_clear     (noc_flush),
    .rd_pop       (forward_pop),
    .rd_data      (forward_data),
    .rd_empty     (forward_empty)
  );

  assign forward_push = core_run && !forward_full && forward_want_push;
  assign forward_pop  = noc_run && !forward_empty && forward_want_pop && !forward_hold;

  // backward FIFO: NoC writes, core reads, as the response and read FIFOs. An entry is either pushed, or
  // written and committed one or two edges later, with no other write in between. The R path commits two
  // edges after the write, so that a commit comes no later than the first edge of a clear.
  logic        backward_push;
  logic        backward_write;
  logic        backward_commit = 1'b0;
  logic        backward_ready;
  logic        backward_pop;
  logic        backward_full;
  logic        backward_full_next;
  logic        backward_empty;
  logic [31:0] backward_wdata;
  logic [31:0] backward_data;
  logic        backward_want_push = 1'b0;
  logic        backward_want_pop = 1'b0;
  bit          backward_by_commit = 1'b0;
  int          commit_wait = 0;
  int          backward_next = 0;
  int          backward_floor = 0;
  int          backward_last = -1;
  int          backward_pops = 0;
  int          backward_commits = 0;

  vcq_async_fifo #(.WIDTH(32), .ADDR_BITS(1)) u_backward (
    .test_enable  (1'b0),
    .wr_clk       (noc_clk),
    .wr_clear     (noc_clear),
    .wr_write     (backward_write),
    .wr_push      (backward_push),
    .wr_commit    (backward_commit),
    .wr_data      (backward_wdata),
    .wr_full      (backward_full),
    .wr_full_next (backward_full_next),
    .wr_held      (),
    .wr_entries   (),
    .rd_clk       (core_clk),
    .rd_clear     (core_clear),
    .rd_pop       (backward_pop),
    .rd_data      (backward_data),
    .rd_empty     (backward_empty)
  );

  assign backward_ready = noc_run && !backward_full && backward_want_push && commit_wait == 0 && !backward_commit;
  assign backward_push  = backward_ready && !backward_by_commit;
  assign backward_write = backward_ready && backward_by_commit;
  assign backward_pop   = core_run && !backward_empty && backward_want_pop;

  // the data at a commit is inverted, so that a commit that wrote its slot would corrupt the entry
  assign backward_wdata = {16'(backward_next), check_bits(16'(backward_next))} ^ {32{backward_commit}};

  // A NoC reset cancels a commit not yet raised, as it clears the R path's two flops. The written slot is
  // then taken by the next entry.
  always @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      commit_wait     <= 0;
      backward_commit <= 1'b0;
    end else if (backward_write) begin
      int edges;
      edges = $urandom_range(1);
      commit_wait     <= edges;
      backward_commit <= edges == 0;
    end else if (commit_wait > 0) begin
      commit_wait     <= commit_wait - 1;
      backward_commit <= commit_wait == 1;
    end else begin
      backward_commit <= 1'b0;
    end
  end

  // traffic
  int push_percent = 80;
  int pop_percent = 80;
  bit traffic_on = 1'b0;

  always @(negedge core_clk) begin
    forward_want_push <= traffic_on && ($urandom_range(99) < push_percent);
    backward_want_pop <= $urandom_range(99) < pop_percent;
  end

  always @(negedge noc_clk) begin
    forward_want_pop   <= $urandom_range(99) < pop_percent;
    backward_want_push <= traffic_on && ($urandom_range(99) < push_percent);
    backward_by_commit <= $urandom_range(1) == 0;
  end

  task automatic note_error(string text);
    $display("ERROR %0t: %s", $realtime, text);
    episode_errors++;
  endtask

  // a popped entry is the next one pushed after the last clear of the writer
  task automatic check_pop(string name, logic [31:0] data, int next, int floor, ref int last);
    int seq;
    int expected;
    seq      = int'(data[31:16]);
    expected = (last + 1 > floor) ? last + 1 : floor;
    if (data[15:0] != check_bits(data[31:16])) begin
      note_error($sformatf("%s: corrupt entry %h", name, data));
    end else if (seq != expected || seq >= next) begin
      note_error($sformatf("%s: popped %0d, expected %0d (floor %0d, pushed %0d)", name, seq, expected, floor, next));
    end
    last = seq;
  endtask

  // Entries of the forward FIFO are dropped only by a round that follows a core reset. The model sets its
  // floor where the NoC side clears its pointer, and the checks below hold that clear to such a round.
  always @(posedge core_clk) begin
    if (forward_push) begin
      forward_next <= forward_next + 1;
    end
    if (backward_pop) begin
      check_pop("backward", backward_data, backward_next, backward_floor, backward_last);
      backward_pops++;
    end
  end

  always @(posedge noc_clk) begin
    if (noc_clear) begin
      backward_floor <= backward_next;
    end else if (backward_push || backward_commit) begin
      backward_next <= backward_next + 1;
    end
    if (backward_commit && !noc_clear) begin
      backward_commits++;
    end
    if (noc_flush) begin
      forward_floor <= forward_next;
    end
    if (forward_pop) begin
      check_pop("forward", forward_data, forward_next, forward_floor, forward_last);
      forward_pops++;
    end
  end

  // flush rule: after a core reset the link runs again only once a round has flushed both pointers of the
  // forward FIFO, and no other round flushes them
  bit drop_due = 1'b1;
  bit core_flushed = 1'b0;
  bit noc_flushed = 1'b0;
  bit core_run_before = 1'b0;
  int flush_rounds = 0;

  // A core reset may reach the link at the edge after the one at which it started to run.
  always @(posedge core_clk) begin
    if (core_run && !core_run_before) begin
      if (drop_due && !(core_flushed && noc_flushed)) begin
        note_error($sformatf("link runs after a core reset with flushes core %0b NoC %0b", core_flushed, noc_flushed));
      end
      if (drop_due) flush_rounds++;
      drop_due     = 1'b0;
      core_flushed = 1'b0;
      noc_flushed  = 1'b0;
    end
    core_run_before = core_run;

    if (!func_rst_n) begin
      drop_due = 1'b1;
    end
    if (core_flush) begin
      core_flushed = 1'b1;
      if (!drop_due) note_error("write pointer flushed in a round with no core reset");
    end
  end

  always @(posedge noc_clk) begin
    if (noc_flush) begin
      noc_flushed = 1'b1;
      if (!drop_due) note_error("read pointer flushed in a round with no core reset");
    end
  end

  // Held slots of the forward FIFO, from a model of both pointers. A slot is held from the edge after its push
  // until the popped read pointer has passed the synchronizer: held at the first core edge after the pop, no
  // longer held by the fourth (the fifth with late synchronizers). The model is not checked from a core reset
  // to the next link start, because the flush clears the two pointers at different times.
  int          model_write = 0;
  int          model_read = 0;
  bit          slot_full[4];
  int          slot_popped[4];
  logic [31:0] slot_data[4];
  int          held_lag = 4;
  int          held_checks = 0;

  initial begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_full[slot]   = 1'b0;
      slot_popped[slot] = -1;
    end
  end

  always @(posedge core_clk) begin
    if (!drop_due) begin
      for (int slot = 0; slot < 4; slot++) begin
        bit must;
        bit must_not;
        must     = slot_full[slot] || (slot_popped[slot] >= 0 && slot_popped[slot] <= 1);
        must_not = !slot_full[slot] && (slot_popped[slot] < 0 || slot_popped[slot] >= held_lag);
        if (must && !forward_held[slot]) begin
          note_error($sformatf("forward slot %0d holds entry %0d but wr_held is low", slot, slot_data[slot][31:16]));
        end
        if (must_not && forward_held[slot]) begin
          note_error($sformatf("forward slot %0d is free but wr_held is high", slot));
        end
        if (slot_full[slot] && forward_entries[slot] != slot_data[slot]) begin
          note_error($sformatf("forward slot %0d shows %h, holds %h", slot, forward_entries[slot], slot_data[slot]));
        end
      end
      held_checks++;
    end

    for (int slot = 0; slot < 4; slot++) begin
      if (slot_popped[slot] >= 0) slot_popped[slot]++;
    end
    if (core_flush) begin
      model_write = 0;
      for (int slot = 0; slot < 4; slot++) begin
        slot_full[slot]   = 1'b0;
        slot_popped[slot] = -1;
      end
    end else if (forward_push) begin
      slot_full[model_write]   = 1'b1;
      slot_popped[model_write] = -1;
      slot_data[model_write]   = {16'(forward_next), check_bits(16'(forward_next))};
      model_write = (model_write + 1) % 4;
    end
  end

  always @(posedge noc_clk) begin
    if (noc_flush) begin
      model_read = 0;
    end else if (forward_pop) begin
      slot_full[model_read]   = 1'b0;
      slot_popped[model_read] = 0;
      model_read = (model_read + 1) % 4;
    end
  end

  // handshake rule: neither side clears a pointer while the other side runs
  int overlaps = 0;

  always @(posedge core_clk or posedge noc_clk) begin
    if (core_run && noc_clear) begin
      overlaps++;
      note_error($sformatf("core side runs while the NoC side acknowledges (core state %0d)", u_link.state));
    end
    if (noc_run && core_clear) begin
      overlaps++;
      note_error($sformatf("NoC side runs while the core side clears (core state %0d)", u_link.state));
    end
  end

  // timing of the handshake
  realtime core_assert_time;
  realtime noc_assert_time;
  realtime worst_core_clear = 0.0;
  realtime worst_noc_clear = 0.0;
  realtime worst_up = 0.0;
  realtime worst_core_up = 0.0;
  realtime worst_noc_up = 0.0;
  bit      watch_core = 1'b0;
  bit      watch_noc = 1'b0;

  function automatic bit near_ratio();
    return core_half < 1.35 * noc_half && noc_half < 1.35 * core_half;
  endfunction

  always @(posedge core_clk) begin
    if (core_clear && watch_core && !near_ratio()) begin
      watch_core = 1'b0;
    end
    if (core_clear && watch_noc && !near_ratio()) begin
      watch_noc = 1'b0;
    end
    if (core_clear && watch_core) begin
      watch_core = 1'b0;
      if (($realtime - core_assert_time) / (2.0 * core_half) > worst_core_clear) begin
        worst_core_clear = ($realtime - core_assert_time) / (2.0 * core_half);
      end
    end
    if (core_clear && watch_noc) begin
      watch_noc = 1'b0;
      if (($realtime - noc_assert_time) / (2.0 * noc_half) > worst_noc_clear) begin
        worst_noc_clear = ($realtime - noc_assert_time) / (2.0 * noc_half);
      end
    end
  end

  task automatic pulse_core(int cycles);
    rst_core_n       = 1'b0;
    core_assert_time = $realtime;
    watch_core       = 1'b1;
    #(2.0 * core_half * cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_noc(int cycles);
    rst_noc_n       = 1'b0;
    noc_assert_time = $realtime;
    watch_noc       = 1'b1;
    #(2.0 * noc_half * cycles);
    rst_noc_n = 1'b1;
  endtask

  // minimum lengths of the two resets, in cycles of their clocks
  localparam int CORE_RESET_CYCLES = 16;
  localparam int NOC_RESET_CYCLES = 20;

  function automatic int reset_length(int minimum);
    return ($urandom_range(2) == 0) ? minimum : minimum + $urandom_range(40);
  endfunction

  task automatic wait_up(int limit_ns);
    realtime start;
    start = $realtime;
    while (!(core_run && noc_run) && $realtime - start < limit_ns) begin
      #0.05;
    end
    if (!(core_run && noc_run)) begin
      note_error($sformatf("link did not come back up: core state %0d run %0b, NoC ack %0b need %0b run %0b",
                           u_link.state, core_run, u_link.ack, u_link.noc_need, noc_run));
    end else if ($realtime - start > worst_up) begin
      worst_up = $realtime - start;
    end
  endtask

  // directed rounds with the forward FIFO full and its reader held off
  int landing_state = -1;
  bit landing_ack = 1'b0;
  bit landing_noc_ack = 1'b0;
  bit func_rst_before = 1'b1;

  always @(posedge core_clk) begin
    if (!func_rst_n && func_rst_before) begin
      landing_state   = int'(u_link.state);
      landing_ack     = u_link.ack_sync;
      landing_noc_ack = u_link.ack;
    end
    func_rst_before = func_rst_n;
  end

  function automatic int forward_waiting();
    return forward_next - ((forward_last + 1 > forward_floor) ? forward_last + 1 : forward_floor);
  endfunction

  task automatic fill_forward();
    realtime start;
    forward_hold = 1'b1;
    push_percent = 100;
    traffic_on   = 1'b1;
    start        = $realtime;
    while (forward_waiting() < 4 && $realtime - start < 200) #0.05;
    traffic_on = 1'b0;
    repeat (4) @(posedge core_clk);
    if (forward_waiting() != 4) note_error($sformatf("forward FIFO holds %0d entries, not 4", forward_waiting()));
  endtask

  // After a NoC reset alone the four entries are read in order, none lost and none twice.
  task automatic test_noc_round_keeps();
    int pops;
    int floor;
    episode_errors = 0;
    fill_forward();
    pops  = forward_pops;
    floor = forward_floor;
    pulse_noc(NOC_RESET_CYCLES);
    wait_up(400);
    repeat (8) @(posedge core_clk);
    if (forward_held != 4'hf) note_error($sformatf("wr_held %b after a NoC reset alone", forward_held));
    forward_hold = 1'b0;
    #40;
    if (forward_pops - pops != 4 || forward_last != forward_next - 1 || forward_floor != floor || !forward_empty) begin
      note_error($sformatf("after a NoC reset alone %0d of 4 entries read, last %0d of %0d", forward_pops - pops,
                           forward_last, forward_next));
    end
    if (episode_errors == 0) passed++; else failed++;
    $display("%s: NoC reset alone keeps the forward entries", episode_errors == 0 ? "pass" : "FAIL");
  endtask

  // After a round that follows a core reset, nothing pushed before it is read.
  task automatic check_dropped(string name);
    int pops;
    wait_up(400);
    pops = forward_pops;
    repeat (8) @(posedge core_clk);
    if (forward_held != 4'h0) note_error($sformatf("%s: wr_held %b after the round", name, forward_held));
    forward_hold = 1'b0;
    #40;
    if (forward_pops != pops || forward_floor != forward_next || !forward_empty) begin
      note_error($sformatf("%s: %0d entries read after the round, floor %0d of %0d", name, forward_pops - pops,
                           forward_floor, forward_next));
    end
  endtask

  task automatic test_core_round_drops();
    episode_errors = 0;
    fill_forward();
    pulse_core(CORE_RESET_CYCLES);
    check_dropped("core reset");
    if (episode_errors == 0) passed++; else failed++;
    $display("%s: a core reset drops the forward entries", episode_errors == 0 ? "pass" : "FAIL");
  endtask

  // A core reset started 0 to 3 ns after the link enters the release. It must reach the link at least once
  // after the NoC side has dropped its acknowledge and before the core side has seen it fall, when the NoC side
  // may already run again.
  task automatic test_core_reset_in_release();
    int late_landings = 0;
    int misses = 0;
    for (int step = 0; step < 16; step++) begin
      realtime start;
      episode_errors = 0;
      fill_forward();
      fork
        pulse_noc(NOC_RESET_CYCLES);
        begin
          start = $realtime;
          while (u_link.state != 2'b10 && $realtime - start < 200) #0.01;
          #(0.2 * step);
          pulse_core(CORE_RESET_CYCLES);
        end
      join
      check_dropped($sformatf("core reset %0.1f ns into the release", 0.2 * step));
      if (landing_state == 2 && landing_ack && !landing_noc_ack) late_landings++;
      if (episode_errors != 0) misses++;
    end
    episode_errors = misses;
    if (late_landings == 0) note_error("no core reset reached the release after the acknowledge fell");
    $display("core reset in the release: 16 steps, %0d after the acknowledge fell, %0d missed", late_landings, misses);
    if (episode_errors == 0) passed++; else failed++;
    $display("%s: a core reset in the release drops the forward entries", episode_errors == 0 ? "pass" : "FAIL");
  endtask

  // A core reset at every point of a NoC reset's round, 0.25 ns apart: the round, or the one owed after it,
  // drops the entries.
  task automatic test_core_reset_in_noc_round();
    int in_request = 0;
    int in_release = 0;
    int misses = 0;
    for (int step = 0; step < 160; step++) begin
      episode_errors = 0;
      fill_forward();
      fork
        pulse_noc(NOC_RESET_CYCLES);
        begin
          #(0.25 * step);
          pulse_core(CORE_RESET_CYCLES);
        end
      join
      check_dropped($sformatf("core reset %0.2f ns into a NoC reset", 0.25 * step));
      if (landing_state == 1 && landing_ack) in_request++;
      if (landing_state == 2 && landing_ack) in_release++;
      if (episode_errors != 0) misses++;
    end
    episode_errors = misses;
    if (in_request == 0 || in_release == 0) begin
      note_error($sformatf("core reset in the request %0d times, in the release %0d times", in_request, in_release));
    end
    $display("core reset during a NoC reset's round: %0d steps, %0d in the request, %0d in the release, %0d missed",
             160, in_request, in_release, misses);
    if (episode_errors == 0) passed++; else failed++;
    $display("%s: a core reset during a NoC reset's round drops the forward entries", episode_errors == 0 ? "pass" : "FAIL");
  endtask

  // one episode: new clocks and traffic, then resets in some order and phase
  task automatic run_episode(int kind, bit nominal);
    int core_cycles;
    int noc_cycles;
    realtime gap;
    episode_errors = 0;
    if (nominal) begin
      core_half = 0.444445;
      noc_half  = 0.4;
    end else begin
      core_half = 0.3 + 0.9 * $urandom_range(1000) / 1000.0;
      noc_half  = 0.3 + 0.9 * $urandom_range(1000) / 1000.0;
    end
    push_percent = 20 + $urandom_range(80);
    pop_percent  = 20 + $urandom_range(80);
    #($urandom_range(200) * 0.1 + 0.013 * $urandom_range(100));
    core_cycles = reset_length(CORE_RESET_CYCLES);
    noc_cycles  = reset_length(NOC_RESET_CYCLES);
    gap         = $urandom_range(60) * 0.137;
    case (kind)
      0: begin
           realtime start;
           pulse_core(core_cycles);
           start = $realtime;
           while (!core_run && $realtime - start < 400) #0.05;
           if ($realtime - start > worst_core_up) worst_core_up = $realtime - start;
         end
      1: begin
           realtime start;
           pulse_noc(noc_cycles);
           start = $realtime;
           while (!noc_run && $realtime - start < 400) #0.05;
           if ($realtime - start > worst_noc_up) worst_noc_up = $realtime - start;
         end
      2: fork
           pulse_core(core_cycles);
           begin #(gap); pulse_noc(noc_cycles); end
         join
      3: fork
           pulse_noc(noc_cycles);
           begin #(gap); pulse_core(core_cycles); end
         join
      4: begin
           pulse_core(core_cycles);
           #(gap * 0.2);
           pulse_core(CORE_RESET_CYCLES);
         end
      5: begin
           pulse_noc(noc_cycles);
           #(gap * 0.2);
           pulse_core(CORE_RESET_CYCLES);
         end
      default: begin
           pulse_core(core_cycles);
           #(gap * 0.2);
           pulse_noc(NOC_RESET_CYCLES);
         end
    endcase
    wait_up(400);
    #(20.0 + $urandom_range(100) * 0.5);
    if (episode_errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  initial begin
    int episodes;
    int nominal_episodes;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("episodes=%d", episodes)) episodes = 600;
    if (!$value$plusargs("nominal_episodes=%d", nominal_episodes)) nominal_episodes = 140;
    if ($test$plusargs("sync_late")) held_lag = 5;

    // power-up with both resets
    #3.1;
    rst_noc_n = 1'b1;
    #2.3;
    rst_core_n = 1'b1;
    traffic_on = 1'b1;
    wait_up(400);

    for (int index = 0; index < nominal_episodes; index++) begin
      run_episode(index % 7, 1'b1);
    end
    $display("at 888.9 and 800 ps: clear within %0.1f core cycles of a core reset, %0.1f NoC cycles of a NoC reset",
             worst_core_clear, worst_noc_clear);
    $display("at 888.9 and 800 ps: link up at most %0.1f ns after the last reset release", worst_up);
    $display("at 888.9 and 800 ps: core side up %0.1f ns after rst_core_n alone, NoC side %0.1f ns after rst_noc_n alone",
             worst_core_up, worst_noc_up);
    if (worst_core_clear >= CORE_RESET_CYCLES || worst_noc_clear >= NOC_RESET_CYCLES) begin
      $display("ERROR: the clear does not fit in the minimum reset length");
      failed++;
    end else begin
      passed++;
    end

    test_noc_round_keeps();
    test_core_round_drops();
    test_core_reset_in_release();
    test_core_reset_in_noc_round();
    push_percent = 80;
    pop_percent  = 80;
    traffic_on   = 1'b1;

    for (int index = 0; index < episodes; index++) begin
      run_episode(index % 7, 1'b0);
    end

    // drain: every entry pushed after the last clear must come out
    episode_errors = 0;
    traffic_on = 1'b0;
    pop_percent = 100;
    #200;
    if (forward_next > forward_floor && forward_last != forward_next - 1) begin
      note_error($sformatf("forward: %0d pushed, last popped %0d", forward_next, forward_last));
    end
    if (backward_next > backward_floor && backward_last != backward_next - 1) begin
      note_error($sformatf("backward: %0d pushed, last popped %0d", backward_next, backward_last));
    end
    if (forward_pops < 5 * episodes || backward_pops < 3 * episodes || backward_commits < episodes) begin
      note_error($sformatf("too little traffic: %0d and %0d pops, %0d commits", forward_pops, backward_pops,
                           backward_commits));
    end
    if (held_checks < 1000 || flush_rounds < 2) begin
      note_error($sformatf("wr_held checked at %0d edges, %0d flushing rounds", held_checks, flush_rounds));
    end
    if (episode_errors == 0) passed++; else failed++;

    $display("forward %0d pops, backward %0d pops (%0d committed), %0d edges with one side clearing while the other runs",
             forward_pops, backward_pops, backward_commits, overlaps);
    $display("wr_held checked at %0d core edges, %0d rounds flushed", held_checks, flush_rounds);
    $display("with periods within 1.35x: clear within %0.1f core cycles of a core reset, %0.1f NoC cycles of a NoC reset",
             worst_core_clear, worst_noc_clear);
    $display("link up at most %0.1f ns after the last reset release", worst_up);
    if (worst_core_clear >= CORE_RESET_CYCLES || worst_noc_clear >= NOC_RESET_CYCLES) begin
      $display("ERROR: the clear does not fit in the minimum reset length");
      failed++;
    end else begin
      passed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
