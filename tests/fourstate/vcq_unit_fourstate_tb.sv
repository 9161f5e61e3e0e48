`timescale 1ps / 1fs

module vcq_unit_fourstate_tb;

  localparam real CORE_PERIOD = 888.888;
  localparam real NOC_PERIOD  = 800.0;
  localparam real TCK_PERIOD  = 20000.0;
  localparam real TEST_PERIOD = 5000.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  CORE_CYCLES = 1000;

  logic         clk_core;
  logic         clk_noc;
  logic         jtag_tck;
  logic         clk_test;
  logic         rst_core_n;
  logic         rst_noc_n;
  logic         jtag_trst_n;

  logic [7:0]         ss_valid;
  logic [7:0][127:0]  ss_data;
  logic [7:0][63:0]   ss_hdr;
  logic [7:0]         ss_credit;

  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  vcq_unit dut (
    .clk_core    (clk_core),
    .clk_noc     (clk_noc),
    .jtag_tck    (jtag_tck),
    .clk_test    (clk_test),
    .rst_core_n  (rst_core_n),
    .rst_noc_n   (rst_noc_n),
    .jtag_trst_n (jtag_trst_n),
    .ss0_valid   (ss_valid[0]),
    .ss0_data    (ss_data[0]),
    .ss0_hdr     (ss_hdr[0]),
    .ss0_credit  (ss_credit[0]),
    .ss1_valid   (ss_valid[1]),
    .ss1_data    (ss_data[1]),
    .ss1_hdr     (ss_hdr[1]),
    .ss1_credit  (ss_credit[1]),
    .ss2_valid   (ss_valid[2]),
    .ss2_data    (ss_data[2]),
    .ss2_hdr     (ss_hdr[2]),
    .ss2_credit  (ss_credit[2]),
    .ss3_valid   (ss_valid[3]),
    .ss3_data    (ss_data[3]),
    .ss3_hdr     (ss_hdr[3]),
    .ss3_credit  (ss_credit[3]),
    .ss4_valid   (ss_valid[4]),
    .ss4_data    (ss_data[4]),
    .ss4_hdr     (ss_hdr[4]),
    .ss4_credit  (ss_credit[4]),
    .ss5_valid   (ss_valid[5]),
    .ss5_data    (ss_data[5]),
    .ss5_hdr     (ss_hdr[5]),
    .ss5_credit  (ss_credit[5]),
    .ss6_valid   (ss_valid[6]),
    .ss6_data    (ss_data[6]),
    .ss6_hdr     (ss_hdr[6]),
    .ss6_credit  (ss_credit[6]),
    .ss7_valid   (ss_valid[7]),
    .ss7_data    (ss_data[7]),
    .ss7_hdr     (ss_hdr[7]),
    .ss7_credit  (ss_credit[7]),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks, each starting low
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_noc = 1'b0;
    forever #(NOC_PERIOD / 2.0) clk_noc = ~clk_noc;
  end

  initial begin
    jtag_tck = 1'b0;
    forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  initial begin
    clk_test = 1'b0;
    forever #(TEST_PERIOD / 2.0) clk_test = ~clk_test;
  end

  // control outputs, each sampled in its own clock domain
  localparam int SIGNALS = 11;

  string names [SIGNALS];
  int    unknown [SIGNALS];
  int    toggles [SIGNALS];
  logic  previous [SIGNALS];
  int    samples [SIGNALS];
  int    reports;
  bit    timed_out;
  bit    core_checking;
  bit    noc_checking;
  bit    tck_checking;
  int    core_cycles;

  initial begin
    names[0]  = "ss_credit";
    names[1]  = "axi_awvalid";
    names[2]  = "axi_wvalid";
    names[3]  = "axi_wlast";
    names[4]  = "axi_bready";
    names[5]  = "axi_arvalid";
    names[6]  = "axi_rready";
    names[7]  = "axi_aw";
    names[8]  = "axi_ar";
    names[9]  = "jtag_tdo";
    names[10] = "scan_out";
    for (int i = 0; i < SIGNALS; i++) begin
      unknown[i]  = 0;
      toggles[i]  = 0;
      samples[i]  = 0;
      previous[i] = 1'b0;
    end
    reports       = 0;
    timed_out     = 1'b0;
    core_checking = 1'b0;
    noc_checking  = 1'b0;
    tck_checking  = 1'b0;
    core_cycles   = 0;
  end

  // a reduction gives x for any x or z bit, and also works on a concatenation
  function automatic bit unknown_bits(logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void watch(int index, bit is_unknown, logic folded);
    samples[index]++;
    if (is_unknown) begin
      unknown[index]++;
      if (reports < 20) begin
        $display("fourstate: %s is unknown at %0d ps", names[index], $time);
        reports++;
      end
    end else if (folded !== previous[index]) begin
      toggles[index]++;
      previous[index] = folded;
    end
  endfunction

  int data_unknown = 0;

  always @(negedge clk_core) begin
    if (core_checking) begin
      core_cycles++;
      watch(0, unknown_bits(ss_credit), ^ss_credit);
      watch(10, unknown_bits(scan_out), |scan_out);
    end
  end

  // AW and AR payload, and the strobes, are judged while their valid is high, as the AXI protocol asks
  always @(negedge clk_noc) begin
    if (noc_checking) begin
      watch(1, unknown_bits(axi_awvalid), axi_awvalid);
      watch(2, unknown_bits(axi_wvalid), axi_wvalid);
      watch(3, unknown_bits(axi_wlast), axi_wlast);
      watch(4, unknown_bits(axi_bready), axi_bready);
      watch(5, unknown_bits(axi_arvalid), axi_arvalid);
      watch(6, unknown_bits(axi_rready), axi_rready);
      watch(7, axi_awvalid === 1'b1 && unknown_bits({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst,
                                                   axi_awlock, axi_awcache, axi_awprot, axi_awqos}) ||
               axi_wvalid === 1'b1 && unknown_bits(axi_wstrb), axi_awvalid);
      watch(8, axi_arvalid === 1'b1 && unknown_bits({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst,
                                                   axi_arlock, axi_arcache, axi_arprot, axi_arqos}), axi_arvalid);
      for (int lane = 0; lane < 64; lane++) begin
        if (axi_wvalid === 1'b1 && axi_wstrb[lane] === 1'b1 && unknown_bits(axi_wdata[8*lane +: 8])) begin
          data_unknown++;
        end
      end
    end
  end

  // the probe samples TDO on the rising edge
  always @(posedge jtag_tck) begin
    if (tck_checking) begin
      watch(9, unknown_bits(jtag_tdo), jtag_tdo);
    end
  end

  // engines, one credit counter per sub-stream
  int credits [8];

  always @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_core_n) begin
        credits[p] <= 0;
      end else begin
        credits[p] <= credits[p] + int'(ss_credit[p] === 1'b1) - int'(ss_valid[p] === 1'b1);
      end
    end
  end

  task automatic beat(int p, logic [63:0] hdr, logic [127:0] data);
    @(negedge clk_core);
    while (credits[p] == 0) begin
      @(negedge clk_core);
    end
    ss_valid[p] = 1'b1;
    ss_hdr[p]   = hdr;
    ss_data[p]  = data;
    @(negedge clk_core);
    ss_valid[p] = 1'b0;
    ss_hdr[p]   = '0;
    ss_data[p]  = '0;
  endtask

  task automatic vector(int p, bit head, bit mode, bit last, logic [3:0] pos, logic [39:0] base);
    logic [63:0]  hdr;
    logic [127:0] data;
    for (int b = 0; b < 16; b++) begin
      hdr = '0;
      if (b == 0) begin
        hdr = {2'd0, head, mode, last, pos, 8'd6, 7'd0, base};
      end else if (b == 1) begin
        hdr[39:0] = base + 40'h10_0000;
      end else if (b == 2) begin
        hdr[39:0] = base + 40'h20_0000;
      end
      for (int l = 0; l < 8; l++) begin
        data[16*l +: 16] = {1'(l % 2), 8'(127 + (b + l + p) % 5), 7'(3 * b + l)};
      end
      beat(p, hdr, data);
    end
  endtask

  // AXI subordinate: writes answered in order, reads with a fixed pattern. Handshakes are taken at the rising
  // edge, and the subordinate's outputs change on the falling edge.
  logic [3:0] write_ids [$];
  int         write_data;
  logic [3:0] read_ids [$];
  int         read_beats [$];
  int         beat_left;
  int         b_delay;
  int         noc_phase;
  int         aw_taken;
  int         w_taken;
  int         b_given;
  int         ar_taken;
  int         r_given;
  bit         b_fire;
  bit         r_fire;

  always @(posedge clk_noc) begin
    b_fire = 1'b0;
    r_fire = 1'b0;
    if (rst_noc_n === 1'b1) begin
      if (axi_awvalid === 1'b1 && axi_awready) begin
        write_ids.push_back(axi_awid);
        aw_taken++;
      end
      if (axi_wvalid === 1'b1 && axi_wready) begin
        write_data++;
        w_taken++;
      end
      if (axi_arvalid === 1'b1 && axi_arready) begin
        read_ids.push_back(axi_arid);
        read_beats.push_back(int'(axi_arlen) + 1);
        ar_taken++;
      end
      b_fire = axi_bvalid && axi_bready === 1'b1;
      r_fire = axi_rvalid && axi_rready === 1'b1;
    end
  end

  always @(negedge clk_noc) begin
    if (rst_noc_n !== 1'b1) begin
      axi_awready = 1'b0;
      axi_wready  = 1'b0;
      axi_arready = 1'b0;
      axi_bvalid  = 1'b0;
      axi_rvalid  = 1'b0;
      axi_rlast   = 1'b0;
      write_ids.delete();
      read_ids.delete();
      read_beats.delete();
      write_data = 0;
      beat_left  = 0;
      b_delay    = 0;
      noc_phase  = 0;
    end else begin
      noc_phase   = (noc_phase + 1) % 5;
      axi_awready = noc_phase != 2;
      axi_wready  = noc_phase != 4;
      axi_arready = 1'b1;

      if (b_fire) begin
        axi_bvalid = 1'b0;
        b_given++;
      end
      if (r_fire) begin
        axi_rvalid = 1'b0;
        r_given++;
        if (axi_rlast) begin
          void'(read_ids.pop_front());
          void'(read_beats.pop_front());
        end
      end

      if (!axi_bvalid && write_data > 0 && write_ids.size() > 0) begin
        if (b_delay < 3) begin
          b_delay++;
        end else begin
          axi_bvalid = 1'b1;
          axi_bid    = write_ids.pop_front();
          axi_bresp  = 2'b00;
          write_data--;
          b_delay    = 0;
        end
      end
      if (!axi_rvalid && read_ids.size() > 0) begin
        if (beat_left == 0) begin
          beat_left = read_beats[0];
        end
        axi_rvalid = 1'b1;
        axi_rid    = read_ids[0];
        axi_rresp  = 2'b00;
        axi_rdata  = {8{32'h3c00_0000, 32'(beat_left)}};
        beat_left--;
        axi_rlast  = beat_left == 0;
      end
    end
  end

  // JTAG
  logic [63:0] captured;

  task automatic tck_step(bit tms, bit tdi);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
  endtask

  // from Run-Test/Idle through a shift of the IR or a DR, back to Run-Test/Idle
  task automatic shift(bit instruction, logic [63:0] value, int length);
    tck_step(1'b1, 1'b0);
    if (instruction) begin
      tck_step(1'b1, 1'b0);
    end
    tck_step(1'b0, 1'b0);
    tck_step(1'b0, 1'b0);
    captured = '0;
    for (int i = 0; i < length; i++) begin
      tck_step(i == length - 1, value[i]);
      @(posedge jtag_tck);
      captured[i] = jtag_tdo;
    end
    tck_step(1'b1, 1'b0);
    tck_step(1'b0, 1'b0);
  endtask

  logic [33:0] status;
  bit          jtag_done;

  initial begin
    jtag_tms  = 1'b1;
    jtag_tdi  = 1'b0;
    jtag_done = 1'b0;
    @(posedge jtag_trst_n);
    tck_checking = 1'b1;
    repeat (5) tck_step(1'b1, 1'b0);
    tck_step(1'b0, 1'b0);
    shift(1'b1, 64'b1001, 4);
    shift(1'b0, '0, 34);
    status = captured[33:0];
    $display("fourstate: BIST_STATUS %b", status);
    jtag_done = 1'b1;
  end

  // every reset held for at least its minimum length, released in the order TAP, NoC, core
  initial begin
    rst_core_n  = 1'b0;
    rst_noc_n   = 1'b0;
    jtag_trst_n = 1'b0;
    ss_valid    = '0;
    ss_data     = '0;
    ss_hdr      = '0;
    axi_awready = 1'b0;
    axi_wready  = 1'b0;
    axi_arready = 1'b0;
    axi_bid     = '0;
    axi_bresp   = '0;
    axi_bvalid  = 1'b0;
    axi_rid     = '0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
    axi_rvalid  = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    aw_taken    = 0;
    w_taken     = 0;
    b_given     = 0;
    ar_taken    = 0;
    r_given     = 0;

    #10000.0;
    jtag_trst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_noc);
    @(negedge clk_noc);
    rst_noc_n    = 1'b1;
    noc_checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n    = 1'b1;
    core_checking = 1'b1;

    // attributes from partition 7, an offset for partition 0, prefill with last on 0 and 1, a decode step on 1
    repeat (20) @(negedge clk_core);
    fork
      begin
        beat(7, {2'd1, 54'd0, 8'd0}, {64'd0, 64'h0000_0000_0000_0e5a});
      end
      begin
        beat(0, {2'd1, 54'd0, 8'd1}, {64'd0, 64'h0000_0000_0001_0000});
        vector(0, 1'b0, 1'b0, 1'b1, 4'd0, 40'h01_0000_0000);
      end
      begin
        vector(1, 1'b1, 1'b0, 1'b1, 4'd0, 40'h02_0000_0000);
        vector(1, 1'b1, 1'b1, 1'b0, 4'd1, 40'h02_0000_0000);
        beat(1, {2'd2, 1'b0, 61'd0}, '0);
      end
    join

    while (core_cycles < CORE_CYCLES || !jtag_done) begin
      @(negedge clk_core);
    end
    report();
  end

  function automatic void report();
    int total;
    int moved;
    total = 0;
    moved = 1;
    for (int i = 0; i < SIGNALS; i++) begin
      $display("fourstate: %-11s unknown in %0d of %0d samples, %0d changes", names[i], unknown[i], samples[i],
               toggles[i]);
      total += unknown[i];
    end
    $display("fourstate: AW %0d, W %0d, B %0d, AR %0d, R %0d", aw_taken, w_taken, b_given, ar_taken, r_given);
    $display("fourstate: axi_wdata unknown in %0d strobed bytes, not judged", data_unknown);

    // the traffic must move the handshakes and the credits, or the check proves little
    for (int i = 0; i < SIGNALS; i++) begin
      if (i != 3 && i != 4 && i != 6 && i != 10 && toggles[i] == 0) begin
        $display("fourstate: %s never changed", names[i]);
        moved = 0;
      end
    end
    if (b_given == 0 || r_given == 0 || !jtag_done) begin
      moved = 0;
    end
    if (total == 0 && moved && !timed_out) begin
      $display("FOURSTATE PASS vcq_unit");
    end else begin
      $display("FOURSTATE FAIL vcq_unit");
    end
    $finish;
  endfunction

  initial begin
    #(CORE_PERIOD * (CORE_CYCLES + 600));
    $display("fourstate: watchdog at %0d ps", $time);
    timed_out = 1'b1;
    report();
  end

endmodule
