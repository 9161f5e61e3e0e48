`timescale 1ns / 1ps

// the four SRAMs of one partition behind their BIST collars, with one stuck bit on request
module vcq_tap_tb_part (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_en,
  input  logic       bist_ce,
  input  logic       bist_we,
  input  logic [1:0] bist_sel,
  input  logic [7:0] bist_addr,
  input  logic [1:0] bist_pattern,
  input  logic       bist_check,
  input  logic       bist_clear,
  output logic [3:0] bist_fail,
  input  logic       fault_on,
  input  logic [1:0] fault_sram,
  input  logic [7:0] fault_bit,
  input  logic       fault_value
);

  logic [255:0] tail [2][64];
  logic [63:0]  page [2][256];
  logic         enable_q = 1'b0;
  logic         access_q = 1'b0;
  logic         write_q;
  logic [1:0]   sel_q;
  logic [7:0]   addr_q;
  logic [1:0]   pattern_q;
  logic         check_q = 1'b0;
  logic         clear_q = 1'b0;
  logic [3:0]   compare_q = '0;
  logic [3:0]   fail_q = '0;
  logic [255:0] expected_q;
  logic [255:0] read_q;
  int           misuse = 0;

  typedef struct {
    logic [1:0] sram;
    logic [7:0] address;
    logic       write;
    logic [1:0] pattern;
  } op_t;

  op_t ops[$];

  function automatic logic [255:0] background(logic [1:0] pattern, logic [7:0] address);
    logic [255:0] word;
    for (int index = 0; index < 256; index++) begin
      word[index] = pattern[0] ^ (pattern[1] & (index[0] ^ address[0]));
    end
    return word;
  endfunction

  always_ff @(posedge clk) begin
    if (bist_en && rst_n) misuse++;
    enable_q  <= bist_en;
    access_q  <= bist_ce;
    write_q   <= bist_we;
    sel_q     <= bist_sel;
    addr_q    <= bist_addr;
    pattern_q <= bist_pattern;
    check_q   <= bist_ce & ~bist_we & bist_check;
    clear_q   <= bist_clear;
  end

  always_ff @(posedge clk) begin
    logic [255:0] word;
    compare_q <= '0;
    if (enable_q && access_q) begin
      ops.push_back('{sel_q, addr_q, write_q, pattern_q});
      word = background(pattern_q, addr_q);
      if (sel_q == 2'd0 || sel_q == 2'd3) begin
        if (write_q) tail[sel_q == 2'd3][addr_q[5:0]] <= word;
        read_q <= tail[sel_q == 2'd3][addr_q[5:0]];
      end else begin
        if (write_q) page[sel_q == 2'd2][addr_q] <= word[63:0];
        read_q <= {192'd0, page[sel_q == 2'd2][addr_q]};
      end
      expected_q <= (sel_q == 2'd0 || sel_q == 2'd3) ? word : {192'd0, word[63:0]};
      if (check_q) compare_q[sel_q] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < 4; sram++) begin
      logic [255:0] seen;
      seen = read_q;
      if (fault_on && fault_sram == 2'(sram)) seen[fault_bit] = fault_value;
      if (clear_q) begin
        fail_q[sram] <= 1'b0;
      end else if (compare_q[sram] && seen != expected_q) begin
        fail_q[sram] <= 1'b1;
      end
    end
  end

  assign bist_fail = fail_q;

endmodule

module vcq_tap_tb;

  logic    core_clk = 1'b0;
  logic    tck = 1'b0;
  logic    tck_run = 1'b1;
  logic    rst_core_n = 1'b0;
  logic    jtag_trst_n = 1'b0;
  logic    tms = 1'b1;
  logic    tdi = 1'b0;
  logic    tdo;

  always #0.444445 core_clk = ~core_clk;
  always #10 tck = tck_run ? ~tck : tck;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic note_error(string text);
    $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endtask

  task automatic finish_test(string name);
    if (errors == 0) begin
      passed++;
      $display("pass: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
    errors = 0;
  endtask

  // design: TAP, BIST engine and the partitions' own stages
  logic        core_rst_n;
  logic        tap_rst_n;
  logic        func_rst_n;
  logic [2:0]  control;
  logic        bist_hold;
  logic        bist_busy;
  logic        bist_done;
  logic [31:0] bist_result;
  logic        bist_en;
  logic        bist_ce;
  logic        bist_we;
  logic [1:0]  bist_sel;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_check;
  logic        bist_clear;
  logic [7:0][3:0] part_fail;
  logic [7:0][3:0] stage_fail;
  logic [7:0]  write_error_gray = '0;
  logic [7:0]  read_error_gray = '0;

  logic [7:0]  part_rst_n;
  logic        part_en [8];
  logic        part_ce [8];
  logic        part_we [8];
  logic [1:0]  part_sel [8];
  logic [7:0]  part_addr [8];
  logic [1:0]  part_pattern [8];
  logic        part_check [8];
  logic        part_clear [8];

  logic        fault_on = 1'b0;
  int          fault_part = 0;
  logic [1:0]  fault_sram = '0;
  logic [7:0]  fault_bit = '0;
  logic        fault_value = 1'b0;

  vcq_reset_sync u_core_reset (.clk(core_clk), .arst_n(rst_core_n), .test_mode(1'b0), .rst_n(core_rst_n));
  vcq_reset_sync u_tap_reset (.clk(tck), .arst_n(jtag_trst_n), .test_mode(1'b0), .rst_n(tap_rst_n));

  assign func_rst_n = core_rst_n & ~bist_hold;

  vcq_tap u_tap (
    .tck (tck), .rst_n (tap_rst_n), .tms (tms), .tdi (tdi), .tdo (tdo), .control (control),
    .bist_busy (bist_busy), .bist_done (bist_done), .bist_fail (bist_result),
    .write_error_gray (write_error_gray), .read_error_gray (read_error_gray)
  );

  vcq_bist u_bist (
    .clk (core_clk), .rst_n (core_rst_n), .start (control[0]), .background (control[2:1]), .hold (bist_hold),
    .bist_en, .bist_ce, .bist_we, .bist_sel, .bist_addr, .bist_pattern, .bist_check, .bist_clear,
    .bist_fail (stage_fail), .busy (bist_busy), .done (bist_done), .fail (bist_result)
  );

  for (genvar part = 0; part < 8; part++) begin : g_part
    vcq_part_stage u_stage (
      .clk (core_clk), .arst_n (rst_core_n), .test_mode (1'b0), .hold (bist_hold), .rst_n (part_rst_n[part]),
      .rr_valid_in (1'b0), .rr_last_in (1'b0), .rr_head_in (1'b0), .rr_valid (), .rr_last (), .rr_head (),
      .bist_en_in (bist_en), .bist_ce_in (bist_ce), .bist_we_in (bist_we), .bist_sel_in (bist_sel),
      .bist_addr_in (bist_addr), .bist_pattern_in (bist_pattern), .bist_check_in (bist_check),
      .bist_clear_in (bist_clear),
      .bist_en (part_en[part]), .bist_ce (part_ce[part]), .bist_we (part_we[part]), .bist_sel (part_sel[part]),
      .bist_addr (part_addr[part]), .bist_pattern (part_pattern[part]), .bist_check (part_check[part]),
      .bist_clear (part_clear[part]), .bist_fail_in (part_fail[part]), .bist_fail (stage_fail[part])
    );

    vcq_tap_tb_part u_part (
      .clk (core_clk), .rst_n (part_rst_n[part]),
      .bist_en (part_en[part]), .bist_ce (part_ce[part]), .bist_we (part_we[part]),
      .bist_sel (part_sel[part]), .bist_addr (part_addr[part]), .bist_pattern (part_pattern[part]),
      .bist_check (part_check[part]), .bist_clear (part_clear[part]), .bist_fail (part_fail[part]),
      .fault_on (fault_on && fault_part == part), .fault_sram (fault_sram), .fault_bit (fault_bit),
      .fault_value (fault_value)
    );
  end

  // JTAG driver: TDI and TMS change on the falling edge, TDO is taken on the rising edge
  task automatic clock_tms(bit value);
    @(negedge tck);
    tms = value;
    @(posedge tck);
  endtask

  task automatic go_idle();
    repeat (5) clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    clock_tms(1'b1);
    if (instruction) clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      @(negedge tck);
      tdi = data_in[index];
      tms = index == length - 1;
      @(posedge tck);
      data_out[index] = tdo;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
    #1;
  endtask

  task automatic load_instruction(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    scan(1'b1, 4, 64'(code), out);
    captured = out[3:0];
  endtask

  task automatic read_data(logic [3:0] code, int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic [3:0] captured;
    load_instruction(code, captured);
    if (captured != 4'b0001) note_error($sformatf("IR capture %b", captured));
    scan(1'b0, length, data_in, data_out);
  endtask

  // expected March C- order for one SRAM
  typedef struct {
    logic [1:0] sram;
    logic [7:0] address;
    logic       write;
    logic       inverse;
  } march_t;

  march_t march[$];

  function automatic void expect_march();
    march.delete();
    for (int sram = 0; sram < 4; sram++) begin
      int words;
      words = (sram == 0 || sram == 3) ? 64 : 256;
      for (int a = 0; a < words; a++) march.push_back('{2'(sram), 8'(a), 1'b1, 1'b0});
      for (int a = 0; a < words; a++) begin
        march.push_back('{2'(sram), 8'(a), 1'b0, 1'b0});
        march.push_back('{2'(sram), 8'(a), 1'b1, 1'b1});
      end
      for (int a = 0; a < words; a++) begin
        march.push_back('{2'(sram), 8'(a), 1'b0, 1'b1});
        march.push_back('{2'(sram), 8'(a), 1'b1, 1'b0});
      end
      for (int a = words - 1; a >= 0; a--) begin
        march.push_back('{2'(sram), 8'(a), 1'b0, 1'b0});
        march.push_back('{2'(sram), 8'(a), 1'b1, 1'b1});
      end
      for (int a = words - 1; a >= 0; a--) begin
        march.push_back('{2'(sram), 8'(a), 1'b0, 1'b1});
        march.push_back('{2'(sram), 8'(a), 1'b1, 1'b0});
      end
      for (int a = 0; a < words; a++) march.push_back('{2'(sram), 8'(a), 1'b0, 1'b0});
    end
  endfunction

  task automatic check_march(logic [1:0] pattern);
    expect_march();
    if (g_part[0].u_part.ops.size() != march.size() || g_part[7].u_part.ops.size() != march.size()) begin
      note_error($sformatf("%0d and %0d SRAM accesses, %0d expected", g_part[0].u_part.ops.size(),
                           g_part[7].u_part.ops.size(), march.size()));
      return;
    end
    for (int index = 0; index < march.size(); index++) begin
      if (g_part[0].u_part.ops[index].sram != march[index].sram ||
          g_part[0].u_part.ops[index].address != march[index].address ||
          g_part[0].u_part.ops[index].write != march[index].write ||
          g_part[0].u_part.ops[index].pattern != {pattern[1], pattern[0] ^ march[index].inverse}) begin
        note_error($sformatf("access %0d is not March C-", index));
        return;
      end
    end
  endtask

  function automatic void clear_ops();
    g_part[0].u_part.ops.delete();
    g_part[1].u_part.ops.delete();
    g_part[2].u_part.ops.delete();
    g_part[3].u_part.ops.delete();
    g_part[4].u_part.ops.delete();
    g_part[5].u_part.ops.delete();
    g_part[6].u_part.ops.delete();
    g_part[7].u_part.ops.delete();
  endfunction

  // one BIST run over JTAG: start, poll until done, return the fail flags
  task automatic run_bist(logic [1:0] pattern, output logic [31:0] fails);
    logic [63:0] out;
    int          polls;
    bit          saw_busy;
    read_data(4'b1000, 3, {61'd0, pattern, 1'b0}, out);
    read_data(4'b1000, 3, {61'd0, pattern, 1'b1}, out);
    polls    = 0;
    saw_busy = 1'b0;
    do begin
      read_data(4'b1001, 34, '0, out);
      if (out[0]) saw_busy = 1'b1;
      polls++;
    end while (!out[1] && polls < 200);
    if (!out[1]) note_error("BIST never finished");
    if (!saw_busy) note_error("BIST was never busy");
    if (out[0]) note_error("busy and done together");
    if (!bist_hold || func_rst_n) note_error("functional logic not held in reset after the run");
    fails = out[33:2];
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    rst_core_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #0.1 rst_core_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  initial begin
    logic [63:0] out;
    logic [3:0]  captured;
    logic [31:0] fails;
    int          seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // TRST with TCK stopped
    tck_run = 1'b0;
    #30 jtag_trst_n = 1'b1;
    #25 rst_core_n = 1'b1;
    #40 tck_run = 1'b1;
    go_idle();

    // instruction register and BYPASS after reset
    scan(1'b0, 8, 64'hA5, out);
    if (out[0] != 1'b0 || out[7:1] != 7'h25) note_error($sformatf("BYPASS after reset shifted %h", out[7:0]));
    load_instruction(4'b1111, captured);
    if (captured != 4'b0001) note_error($sformatf("IR capture %b", captured));
    read_data(4'b0110, 8, 64'h3C, out);
    if (out[0] != 1'b0 || out[7:1] != 7'h3C) note_error("an unused code does not select BYPASS");
    finish_test("TAP reset, IR capture and BYPASS");

    // BIST_CTRL is read and written; Test-Logic-Reset loads BYPASS
    read_data(4'b1000, 3, 64'h6, out);
    read_data(4'b1000, 3, 64'h4, out);
    if (out[2:0] != 3'h6 || control != 3'h4) note_error($sformatf("BIST_CTRL read %h, holds %h", out[2:0], control));
    go_idle();
    scan(1'b0, 4, 64'h9, out);
    if (out[0] != 1'b0 || out[3:1] != 3'h1) note_error("Test-Logic-Reset did not load BYPASS");
    read_data(4'b1000, 3, 64'h0, out);
    finish_test("BIST_CTRL and Test-Logic-Reset");

    // the instruction and BIST_CTRL change on the falling edge in Update-IR and Update-DR
    go_idle();
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int index = 0; index < 4; index++) begin
      @(negedge tck);
      tdi = index == 3;
      tms = index == 3;
      @(posedge tck);
    end
    clock_tms(1'b1);
    #1;
    if (u_tap.instruction != 4'b1111) note_error("the instruction changed on entering Update-IR");
    @(negedge tck);
    tms = 1'b1;
    #1;
    if (u_tap.instruction != 4'b1000) note_error("the instruction did not change on the falling edge in Update-IR");
    @(posedge tck);
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int index = 0; index < 3; index++) begin
      @(negedge tck);
      tdi = index != 0;
      tms = index == 2;
      @(posedge tck);
    end
    clock_tms(1'b1);
    #1;
    if (control != 3'h0) note_error("BIST_CTRL changed on entering Update-DR");
    @(negedge tck);
    tms = 1'b0;
    #1;
    if (control != 3'h6) note_error("BIST_CTRL did not change on the falling edge in Update-DR");
    @(posedge tck);
    read_data(4'b1000, 3, 64'h0, out);
    finish_test("update edges");

    // error counts cross in Gray code
    for (int trial = 0; trial < 6; trial++) begin
      logic [7:0] writes;
      logic [7:0] reads;
      writes           = 8'($urandom());
      reads            = 8'($urandom());
      write_error_gray = writes ^ (writes >> 1);
      read_error_gray  = reads ^ (reads >> 1);
      read_data(4'b1010, 16, '0, out);
      if (out[15:0] != {reads, writes}) note_error($sformatf("ERR_STATUS %h for %h", out[15:0], {reads, writes}));
    end
    finish_test("ERR_STATUS");

    // clean runs with each background, in March C- order, holding the logic in reset until rst_core_n
    for (int pattern = 0; pattern < 4; pattern++) begin
      clear_ops();
      run_bist(2'(pattern), fails);
      if (fails != '0) note_error($sformatf("clean run with background %0d failed %h", pattern, fails));
      check_march(2'(pattern));
      repeat (50) @(posedge core_clk);
      if (!bist_hold) note_error("hold released without a core reset");
      core_reset();
      if (bist_hold || !func_rst_n) note_error("core reset did not end the hold");
    end
    finish_test("clean runs, all backgrounds");

    // a stuck bit shows in its own flag only, for every SRAM kind
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] expected;
      fault_on    = 1'b1;
      fault_part  = $urandom_range(7);
      fault_sram  = 2'($urandom_range(3));
      fault_bit   = (fault_sram == 2'd0 || fault_sram == 2'd3) ? 8'($urandom()) : 8'($urandom_range(63));
      fault_value = 1'($urandom());
      expected    = 32'd1 << (4 * fault_part + int'(fault_sram));
      run_bist(2'($urandom_range(3)), fails);
      if (fails != expected) note_error($sformatf("stuck bit in SRAM %0d gave flags %h", 4 * fault_part + fault_sram,
                                                  fails));
      core_reset();
    end
    fault_on = 1'b0;
    finish_test("stuck bits");

    // writing start again without a 0-to-1 change starts nothing, and neither does a core reset
    read_data(4'b1000, 3, 64'h0, out);
    read_data(4'b1000, 3, 64'h1, out);
    repeat (4) @(posedge tck);
    if (!bist_busy) note_error("a 0-to-1 change of start did not start a run");
    while (!bist_done) @(posedge core_clk);
    read_data(4'b1000, 3, 64'h1, out);
    repeat (20) @(posedge tck);
    if (bist_busy) note_error("start written with 1 again started a run");
    core_reset();
    repeat (20) @(posedge tck);
    if (bist_busy || bist_hold) note_error("a held start bit started a run after the core reset");
    read_data(4'b1000, 3, 64'h0, out);
    finish_test("start edge");

    // TRST during a run resets the TAP but not the run
    read_data(4'b1000, 3, 64'h1, out);
    repeat (40) @(posedge tck);
    tck_run     = 1'b0;
    jtag_trst_n = 1'b0;
    #10 jtag_trst_n = 1'b1;
    #35 tck_run = 1'b1;
    if (control != 3'h0) note_error("TRST did not clear BIST_CTRL");
    if (!bist_busy) note_error("TRST stopped the run");
    go_idle();
    do begin
      read_data(4'b1001, 34, '0, out);
    end while (!out[1]);
    if (out[33:2] != '0) note_error("run after TRST failed");
    core_reset();
    finish_test("TRST during a run");

    begin
      int misuse;
      misuse = g_part[0].u_part.misuse + g_part[1].u_part.misuse + g_part[2].u_part.misuse +
               g_part[3].u_part.misuse + g_part[4].u_part.misuse + g_part[5].u_part.misuse +
               g_part[6].u_part.misuse + g_part[7].u_part.misuse;
      if (misuse != 0) note_error($sformatf("bist_en high with rst_n high in %0d cycles", misuse));
      finish_test("bist_en only in reset");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
