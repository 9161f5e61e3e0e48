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
  logic noc_run;
  logic noc_clear;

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
    .noc_clk          (noc_clk),
    .noc_rst_n        (noc_rst_n),
    .noc_run          (noc_run),
    .noc_clear        (noc_clear)
  );

  function automatic logic [15:0] check_bits(logic [15:0] seq);
    return (seq * 16'h9e37) ^ 16'h5a5a;
  endfunction

  // forward FIFO: core writes, NoC reads
  logic        forward_push;
  logic        forward_pop;
  logic        forward_full;
  logic        forward_full_next;
  logic        forward_empty;
  logic [31:0] forward_data;
  logic        forward_want_push = 1'b0;
  logic        forward_want_pop = 1'b0;
  int          forward_next = 0;
  int          forward_floor = 0;
  int          forward_last = -1;
  int          forward_pops = 0;

  vcq_async_fifo #(.WIDTH(32), .ADDR_BITS(2)) u_forward (
    .test_enable  (1'b0),
    .wr_clk       (core_clk),
    .wr_clear     (core_clear),
    .wr_write     (1'b0),
    .wr_push      (forward_push),
    .wr_data      ({16'(forward_next), check_bits(16'(forward_next))}),
    .wr_full      (forward_full),
    .wr_full_next (forward_full_next),
    .rd_clk       (noc_clk),
    .rd_clear     (noc_clear),
    .rd_pop       (forward_pop),
    .rd_data      (forward_data),
    .rd_empty     (forward_empty)
  );

  assign forward_push = core_run && !forward_full && forward_want_push;
  assign forward_pop  = noc_run && !forward_empty && forward_want_pop;

  // backward FIFO: NoC writes, core reads
  logic        backward_push;
  logic        backward_pop;
  logic        backward_full;
  logic        backward_full_next;
  logic        backward_empty;
  logic [31:0] backward_data;
  logic        backward_want_push = 1'b0;
  logic        backward_want_pop = 1'b0;
  int          backward_next = 0;
  int          backward_floor = 0;
  int          backward_last = -1;
  int          backward_pops = 0;

  vcq_async_fifo #(.WIDTH(32), .ADDR_BITS(1)) u_backward (
    .test_enable  (1'b0),
    .wr_clk       (noc_clk),
    .wr_clear     (noc_clear),
    .wr_write     (1'b0),
    .wr_push      (backward_push),
    .wr_data      ({16'(backward_next), check_bits(16'(backward_next))}),
    .wr_full      (backward_full),
    .wr_full_next (backward_full_next),
    .rd_clk       (core_clk),
    .rd_clear     (core_clear),
    .rd_pop       (backward_pop),
    .rd_data      (backward_data),
    .rd_empty     (backward_empty)
  );

  assign backward_push = noc_run && !backward_full && backward_want_push;
  assign backward_pop  = core_run && !backward_empty && backward_want_pop;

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

  always @(posedge core_clk) begin
    if (core_clear) begin
      forward_floor <= forward_next;
    end else if (forward_push) begin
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
    end else if (backward_push) begin
      backward_next <= backward_next + 1;
    end
    if (forward_pop) begin
      check_pop("forward", forward_data, forward_next, forward_floor, forward_last);
      forward_pops++;
    end
  end

  // handshake rule: the core side never runs while the NoC side acknowledges
  int overlaps = 0;

  always @(posedge core_clk or posedge noc_clk) begin
    if (core_run && noc_clear) begin
      overlaps++;
      note_error($sformatf("core side runs while the NoC side acknowledges (core state %0d)", u_link.state));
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
    if (forward_pops < 5 * episodes || backward_pops < 3 * episodes) begin
      note_error($sformatf("too little traffic: %0d and %0d pops", forward_pops, backward_pops));
    end
    if (episode_errors == 0) passed++; else failed++;

    $display("forward %0d pops, backward %0d pops, %0d edges with the core side running during an acknowledge",
             forward_pops, backward_pops, overlaps);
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
