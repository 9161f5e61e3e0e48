`timescale 1ps / 1fs

module vcq_part_fourstate_tb;

  localparam real PERIOD = 888.888;
  localparam int  RESET_CYCLES = 16;
  localparam int  DEPTH = 8;
  localparam int  CYCLES = 900;

  logic         clk;
  logic         rst_n;
  logic         rx_valid;
  logic [127:0] rx_data;
  logic [63:0]  rx_hdr;
  logic         rx_credit;
  logic         rq_valid;
  logic         rq_ready;
  logic         rq_head;
  logic [63:0]  rq_data;
  logic [1:0]   rq_kind;
  logic         rq_last;
  logic         rr_valid;
  logic         rr_head;
  logic [255:0] rr_data;
  logic         rr_last;
  logic         bist_en;
  logic         bist_ce;
  logic         bist_we;
  logic [1:0]   bist_sel;
  logic [7:0]   bist_addr;
  logic [1:0]   bist_pattern;
  logic         bist_check;
  logic         bist_clear;
  logic [3:0]   bist_fail;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  vcq_part dut (.*);

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // control outputs
  localparam int SIGNALS = 7;

  string names [SIGNALS];
  int    unknown [SIGNALS];
  int    toggles [SIGNALS];
  logic  previous [SIGNALS];
  int    samples;
  int    data_unknown;
  int    reports;
  bit    timed_out;
  bit    checking;

  initial begin
    names[0] = "rx_credit";
    names[1] = "rq_valid";
    names[2] = "rq_head";
    names[3] = "rq_kind";
    names[4] = "rq_last";
    names[5] = "bist_fail";
    names[6] = "scan_out";
    for (int i = 0; i < SIGNALS; i++) begin
      unknown[i] = 0;
      toggles[i] = 0;
      previous[i] = 1'b0;
    end
    samples = 0;
    data_unknown = 0;
    reports = 0;
    timed_out = 1'b0;
    checking = 1'b0;
  end

  // a reduction gives x for any x or z bit, and also works on a concatenation
  function automatic bit unknown_bits(logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void watch(int index, bit is_unknown, logic folded);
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

  // data is not judged, because only control state is reset, but a word offered with unknown bits is counted
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      watch(0, unknown_bits(rx_credit), rx_credit);
      watch(1, unknown_bits(rq_valid), rq_valid);
      watch(2, unknown_bits(rq_head), rq_head);
      watch(3, unknown_bits(rq_kind), ^rq_kind);
      watch(4, unknown_bits(rq_last), rq_last);
      watch(5, unknown_bits(bist_fail), |bist_fail);
      watch(6, unknown_bits(scan_out), |scan_out);
      if (rq_valid === 1'b1 && unknown_bits(rq_data)) begin
        data_unknown++;
      end
    end
  end

  // engine credits
  int credits;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 0;
    end else if (rx_credit === 1'b1 && rx_valid !== 1'b1) begin
      credits <= credits + 1;
    end else if (rx_credit !== 1'b1 && rx_valid === 1'b1) begin
      credits <= credits - 1;
    end
  end

  // request port, with a fetch answered from a fixed pattern
  int fetch_words;
  int fetch_delay;
  bit fetch_head;
  int writes;
  int fetches;
  int configs;
  bit in_request;
  int ready_phase;

  always @(negedge clk) begin
    rr_valid = 1'b0;
    rr_last  = 1'b0;
    rr_data  = '0;
    if (rst_n !== 1'b1) begin
      rq_ready    = 1'b0;
      fetch_words = 0;
      in_request  = 1'b0;
      ready_phase = 0;
    end else begin
      ready_phase = (ready_phase + 1) % 7;
      rq_ready = ready_phase != 3;
      if (rq_ready && rq_valid === 1'b1) begin
        if (!in_request) begin
          case (rq_kind)
            2'd0: writes++;
            2'd1: begin
              fetches++;
              fetch_words = 2 * int'(rq_data[63:56]);
              fetch_head  = rq_head;
              fetch_delay = 12;
            end
            default: configs++;
          endcase
        end
        in_request = !rq_last;
      end

      if (fetch_words > 0 && fetch_delay > 0) begin
        fetch_delay--;
      end else if (fetch_words > 0) begin
        rr_valid = 1'b1;
        rr_head  = fetch_head;
        rr_data  = {4{48'h0000_3c00_0000, 16'(fetch_words)}};
        fetch_words--;
        rr_last  = fetch_words == 0;
      end
    end
  end

  // stream
  task automatic beat(logic [63:0] hdr, logic [127:0] data);
    @(negedge clk);
    while (credits == 0) begin
      @(negedge clk);
    end
    rx_valid = 1'b1;
    rx_hdr   = hdr;
    rx_data  = data;
    @(negedge clk);
    rx_valid = 1'b0;
    rx_hdr   = '0;
    rx_data  = '0;
  endtask

  // data vector: kind 0, head, mode, last, pos, exponent, then page, scale and tail addresses on beats 0 to 2
  task automatic vector(bit head, bit mode, bit last, logic [3:0] pos, logic [39:0] page, logic [39:0] scale,
                        logic [39:0] tail);
    logic [63:0]  hdr;
    logic [127:0] data;
    for (int b = 0; b < 16; b++) begin
      hdr = '0;
      if (b == 0) begin
        hdr = {2'd0, head, mode, last, pos, 8'd6, 7'd0, page};
      end else if (b == 1) begin
        hdr[39:0] = scale;
      end else if (b == 2) begin
        hdr[39:0] = tail;
      end
      for (int l = 0; l < 8; l++) begin
        data[16*l +: 16] = {1'(l % 2), 8'(127 + (b + l) % 5), 7'(3 * b + l)};
      end
      beat(hdr, data);
    end
  endtask

  task automatic collar_access(bit write, logic [1:0] sram, logic [7:0] address, logic [1:0] pattern);
    @(negedge clk);
    bist_ce      = 1'b1;
    bist_we      = write;
    bist_check   = !write;
    bist_sel     = sram;
    bist_addr    = address;
    bist_pattern = pattern;
    @(negedge clk);
    bist_ce    = 1'b0;
    bist_we    = 1'b0;
    bist_check = 1'b0;
  endtask

  initial begin
    rst_n        = 1'b0;
    rx_valid     = 1'b0;
    rx_data      = '0;
    rx_hdr       = '0;
    rq_ready     = 1'b0;
    rr_valid     = 1'b0;
    rr_head      = 1'b0;
    rr_data      = '0;
    rr_last      = 1'b0;
    bist_en      = 1'b0;
    bist_ce      = 1'b0;
    bist_we      = 1'b0;
    bist_sel     = '0;
    bist_addr    = '0;
    bist_pattern = '0;
    bist_check   = 1'b0;
    bist_clear   = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    writes       = 0;
    fetches      = 0;
    configs      = 0;

    // reset, with the fail flags cleared once because they are undefined until then
    repeat (4) @(negedge clk);
    bist_en    = 1'b1;
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_en    = 1'b0;
    repeat (RESET_CYCLES - 5) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // configuration, prefill of one token on each head, then a decode step at k = 1 that fetches its tail
    repeat (20) @(negedge clk);
    beat({2'd1, 54'd0, 8'd0}, {64'd0, 64'h0000_0000_0000_0e5a});
    vector(1'b0, 1'b0, 1'b1, 4'd0, 40'h01_0000_0000, 40'h01_0010_0000, 40'h01_0020_0000);
    vector(1'b1, 1'b0, 1'b1, 4'd0, 40'h02_0000_0000, 40'h02_0010_0000, 40'h02_0020_0000);
    vector(1'b0, 1'b1, 1'b0, 4'd1, 40'h01_0000_0000, 40'h01_0010_0000, 40'h01_0020_0000);
    beat({2'd2, 1'b1, 61'd0}, '0);

    while (samples < CYCLES - 120) begin
      @(negedge clk);
    end

    // a short collar run while rst_n is low
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    bist_en = 1'b1;
    for (int s = 0; s < 4; s++) begin
      collar_access(1'b1, 2'(s), 8'd5, 2'b10);
      collar_access(1'b0, 2'(s), 8'd5, 2'b10);
    end
    repeat (6) @(negedge clk);
    bist_en = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    while (samples < CYCLES) begin
      @(negedge clk);
    end
    report();
  end

  function automatic void report();
    int total;
    int moved;
    total = 0;
    moved = 1;
    for (int i = 0; i < SIGNALS; i++) begin
      $display("fourstate: %-10s unknown in %0d of %0d samples, %0d changes", names[i], unknown[i], samples,
               toggles[i]);
      total += unknown[i];
    end
    $display("fourstate: %0d writes, %0d fetches and %0d configuration values taken", writes, fetches, configs);
    $display("fourstate: rq_data unknown with rq_valid high in %0d samples, not judged", data_unknown);

    // the traffic must move every request output, or the check proves little
    for (int i = 0; i < 5; i++) begin
      if (toggles[i] == 0) begin
        $display("fourstate: %s never changed", names[i]);
        moved = 0;
      end
    end
    if (fetches == 0 || writes == 0 || configs == 0) begin
      moved = 0;
    end
    if (total == 0 && moved && !timed_out) begin
      $display("FOURSTATE PASS vcq_part");
    end else begin
      $display("FOURSTATE FAIL vcq_part");
    end
    $finish;
  endfunction

  initial begin
    #(PERIOD * (CYCLES + 400));
    $display("fourstate: watchdog at %0d ps", $time);
    timed_out = 1'b1;
    report();
  end

endmodule
