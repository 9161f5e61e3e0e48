`timescale 1ns / 1ps

module bist_unit_tb;

  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam int WORDS [4] = '{64, 256, 256, 64};
  localparam string SRAM_NAMES [4] = '{"tail 0", "page 0", "page 1", "tail 1"};

  // clocks at their functional rates, the test clock stopped
  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_noc_n = 1'b1;

  initial begin
    #2;
    forever begin
      clk_core = 1'b1;
      #0.444;
      clk_core = 1'b0;
      #0.445;
    end
  end

  initial begin
    #2.3;
    forever begin
      clk_noc = 1'b1;
      #0.4;
      clk_noc = 1'b0;
      #0.4;
    end
  end

  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_tdo;
  logic        jtag_trst_n;
  logic [35:0] scan_out;
  logic        axi_awvalid;
  logic        axi_wvalid;
  logic        axi_arvalid;

  vcq_unit u_unit (
    .clk_core    (clk_core),
    .clk_noc     (clk_noc),
    .jtag_tck    (jtag_tck),
    .clk_test    (1'b0),
    .rst_core_n  (rst_core_n),
    .rst_noc_n   (rst_noc_n),
    .jtag_trst_n (jtag_trst_n),
    .ss0_valid   (1'b0),
    .ss0_data    ('0),
    .ss0_hdr     ('0),
    .ss0_credit  (),
    .ss1_valid   (1'b0),
    .ss1_data    ('0),
    .ss1_hdr     ('0),
    .ss1_credit  (),
    .ss2_valid   (1'b0),
    .ss2_data    ('0),
    .ss2_hdr     ('0),
    .ss2_credit  (),
    .ss3_valid   (1'b0),
    .ss3_data    ('0),
    .ss3_hdr     ('0),
    .ss3_credit  (),
    .ss4_valid   (1'b0),
    .ss4_data    ('0),
    .ss4_hdr     ('0),
    .ss4_credit  (),
    .ss5_valid   (1'b0),
    .ss5_data    ('0),
    .ss5_hdr     ('0),
    .ss5_credit  (),
    .ss6_valid   (1'b0),
    .ss6_data    ('0),
    .ss6_hdr     ('0),
    .ss6_credit  (),
    .ss7_valid   (1'b0),
    .ss7_data    ('0),
    .ss7_hdr     ('0),
    .ss7_credit  (),
    .axi_awid    (),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awsize  (),
    .axi_awburst (),
    .axi_awlock  (),
    .axi_awcache (),
    .axi_awprot  (),
    .axi_awqos   (),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b1),
    .axi_wdata   (),
    .axi_wstrb   (),
    .axi_wlast   (),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b1),
    .axi_bid     ('0),
    .axi_bresp   ('0),
    .axi_bvalid  (1'b0),
    .axi_bready  (),
    .axi_arid    (),
    .axi_araddr  (),
    .axi_arlen   (),
    .axi_arsize  (),
    .axi_arburst (),
    .axi_arlock  (),
    .axi_arcache (),
    .axi_arprot  (),
    .axi_arqos   (),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_rid     ('0),
    .axi_rdata   ('0),
    .axi_rresp   ('0),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  vcq_tb_jtag jtag (
    .tck    (jtag_tck),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .trst_n (jtag_trst_n),
    .tdo    (jtag_tdo)
  );

  // collar ports of each partition, taken from the top netlist's nets
  logic [7:0] collar_ce;
  logic [1:0] collar_sel [8];

  assign collar_ce = {u_unit.\part_bist_ce[7] , u_unit.\part_bist_ce[6] , u_unit.\part_bist_ce[5] ,
                      u_unit.\part_bist_ce[4] , u_unit.\part_bist_ce[3] , u_unit.\part_bist_ce[2] ,
                      u_unit.\part_bist_ce[1] , u_unit.\part_bist_ce[0] };
  assign collar_sel[0] = {u_unit.\part_bist_sel[1] , u_unit.\part_bist_sel[0] };
  assign collar_sel[1] = {u_unit.\part_bist_sel[3] , u_unit.\part_bist_sel[2] };
  assign collar_sel[2] = {u_unit.\part_bist_sel[5] , u_unit.\part_bist_sel[4] };
  assign collar_sel[3] = {u_unit.\part_bist_sel[7] , u_unit.\part_bist_sel[6] };
  assign collar_sel[4] = {u_unit.\part_bist_sel[9] , u_unit.\part_bist_sel[8] };
  assign collar_sel[5] = {u_unit.\part_bist_sel[11] , u_unit.\part_bist_sel[10] };
  assign collar_sel[6] = {u_unit.\part_bist_sel[13] , u_unit.\part_bist_sel[12] };
  assign collar_sel[7] = {u_unit.\part_bist_sel[15] , u_unit.\part_bist_sel[14] };

  // cycle and access counts, kept from the end of the power-on reset
  bit     counting = 1'b0;
  longint core_cycles = 0;
  longint tck_cycles = 0;
  longint first_access = -1;
  longint last_access = -1;
  int     accesses [32];
  int     axi_requests = 0;

  initial begin
    for (int i = 0; i < 32; i++) begin
      accesses[i] = 0;
    end
  end

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    for (int p = 0; p < 8; p++) begin
      if (counting && collar_ce[p]) begin
        accesses[4 * p + int'(collar_sel[p])] <= accesses[4 * p + int'(collar_sel[p])] + 1;
      end
    end
    if (counting && collar_ce != '0) begin
      if (first_access < 0) begin
        first_access <= core_cycles;
      end
      last_access <= core_cycles;
    end
  end

  always @(posedge clk_noc) begin
    if (axi_awvalid || axi_wvalid || axi_arvalid) begin
      axi_requests <= axi_requests + 1;
    end
  end

  always @(posedge jtag_tck) begin
    tck_cycles <= tck_cycles + 1;
  end

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("bist: ERROR %s", text);
  endfunction

  initial begin
    automatic int background = 0;
    automatic logic [31:0] expected = '0;
    automatic int poll_limit = 100;
    automatic string run_name = "clean";
    logic [63:0] out;
    logic [33:0] status;
    longint start_core;
    longint start_tck;
    longint done_core;
    longint done_tck;
    int polls;
    bit busy_seen;

    void'($value$plusargs("background=%d", background));
    void'($value$plusargs("expect=%h", expected));
    void'($value$plusargs("polls=%d", poll_limit));
    void'($value$plusargs("run=%s", run_name));
    $display("bist: run %s, background %0d, expected fail flags %08h", run_name, background, expected);

    // power-on reset with both functional clocks running
    #1;
    rst_core_n = 1'b0;
    rst_noc_n = 1'b0;
    jtag.tap.pulse_trst(1'b1, 30.0);
    repeat (20) @(posedge clk_core);
    #0.1;
    rst_noc_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    counting = 1'b1;
    repeat (20) @(posedge clk_core);

    // TAP to Run-Test/Idle, then start
    jtag.tap.start_clock();
    jtag.tap.tms_reset();
    jtag.tap.step_quiet(1'b0);
    jtag.tap.instruction(IR_BIST_CTRL);
    jtag.tap.dr_scan(3, {61'd0, 2'(background), 1'b0}, out);
    jtag.tap.dr_scan(3, {61'd0, 2'(background), 1'b1}, out);
    // a scan ends one TCK cycle after its Update-DR edge
    start_core = core_cycles - longint'(20.0 / 0.889);
    start_tck = tck_cycles - 1;
    if (out[2:0] !== {2'(background), 1'b0}) begin
      fail($sformatf("BIST_CTRL read back %03b, expected %03b", out[2:0], {2'(background), 1'b0}));
    end

    // poll busy and done by two-bit scans, then read the whole status
    jtag.tap.instruction(IR_BIST_STATUS);
    busy_seen = 1'b0;
    for (polls = 1; polls <= poll_limit; polls++) begin
      jtag.tap.dr_scan(2, 64'd0, out);
      busy_seen |= out[0];
      if (out[1]) begin
        break;
      end
      jtag.tap.idle(2);
    end
    done_core = core_cycles;
    done_tck = tck_cycles;
    jtag.tap.dr_scan(34, 64'd0, out);
    status = out[33:0];
    $display("bist: BIST_STATUS %09h after %0d polls, busy %0b done %0b", status, polls, status[0], status[1]);
    if (status[1:0] !== 2'b10) begin
      fail($sformatf("run did not finish within %0d polls", poll_limit));
    end
    if (!busy_seen) begin
      fail("done was read without busy before it");
    end

    // one line per SRAM that failed
    for (int i = 0; i < 32; i++) begin
      if (status[2 + i]) begin
        $display("bist: SRAM %0d (partition %0d, %s) fail flag set", i, i / 4, SRAM_NAMES[i % 4]);
      end
    end
    $display("bist: fail flags %08h, expected %08h", status[33:2], expected);
    if (status[33:2] !== expected) begin
      fail($sformatf("fail flags %08h differ from the expected %08h in SRAMs %08h", status[33:2], expected,
                     status[33:2] ^ expected));
    end

    // March C- makes 10 accesses per word
    for (int i = 0; i < 32; i++) begin
      if (accesses[i] != 10 * WORDS[i % 4]) begin
        fail($sformatf("SRAM %0d had %0d BIST accesses, expected %0d", i, accesses[i], 10 * WORDS[i % 4]));
      end
    end
    if (axi_requests != 0) begin
      fail($sformatf("%0d AXI requests presented", axi_requests));
    end

    for (int p = 0; p < 8; p++) begin
      $display("bist: partition %0d accesses %0d, SRAM %0d to %0d: %0d %0d %0d %0d", p,
               accesses[4 * p] + accesses[4 * p + 1] + accesses[4 * p + 2] + accesses[4 * p + 3], 4 * p, 4 * p + 3,
               accesses[4 * p], accesses[4 * p + 1], accesses[4 * p + 2], accesses[4 * p + 3]);
    end
    $display("bist: from the Update-DR that starts the run, first access at clk_core cycle %0d, last at %0d",
             first_access - start_core, last_access - start_core);
    $display("bist: SRAMs accessed for %0d clk_core cycles", last_access - first_access + 1);
    $display("bist: done seen after %0d clk_core cycles, %0d TCK cycles (%0d polls)", done_core - start_core,
             done_tck - start_tck, polls);
    $display("bist: simulated %0d clk_core cycles, %0d TCK cycles, %0.1f ns", core_cycles, tck_cycles, $realtime);
    if (errors == 0 && jtag.errors == 0) begin
      $display("bist: PASS");
    end else begin
      $display("bist: FAIL, %0d errors", errors + jtag.errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50000;
    $display("bist: FAIL, watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
