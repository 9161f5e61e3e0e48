`timescale 1ns / 1ps

module vcq_unit_tb;

  import vcq_model_pkg::*;

  localparam int PARTS = 8;

  // lanes of the design as built, which the bench cannot read from the design
  localparam int LANES = 4;
  localparam real FULL_RATE_CYCLES = 128.0 / LANES / PARTS;
  localparam int DEPTH = 8;
  localparam realtime NOC_PERIOD = 0.8;
  localparam int NOC_RESET_CYCLES = 20;  // minimum length of rst_noc_n
  localparam realtime TRST_LENGTH = 10.0;

  // NoC resets of reset_stop, in the cycles around the first fetch of a step on AR, where the merge grants the
  // fetches of the first partitions
  localparam int STOP_TRIALS = 16;
  localparam int STOP_EARLIEST = -5;
  localparam int STOP_LATEST = 3;

  // writes held past the merge while AW waits: the write FIFO's 4 entries and the 2 output entries
  localparam int WRITES_BUFFERED = 6;

  // NoC resets of reset_rbeat, one at each of as many points of the clk_noc cycle in which axi_rready is high. The
  // R data of the cut fetch is held until RBEAT_HOLD cycles after the stream starts, when every prefill group of
  // the trial is still open.
  localparam int RBEAT_TRIALS = 8;
  localparam int RBEAT_HOLD = 120;

  // NoC resets of reset_assembly, from 6.3 ns to 1.8 ns before the ninth write of a group reaches AW undisturbed
  localparam int ASSEMBLY_STEPS = 16;
  localparam realtime ASSEMBLY_EARLIEST = 6.3;
  localparam realtime ASSEMBLY_STEP = 0.3;

  // A NoC reset may lose only the writes already in the write FIFO or on the NoC side at its assertion. With AW
  // always ready, one pushed just before it passes the two stages of the FIFO's synchronizer and the output stage
  // and is transferred at the fourth clk_noc edge after the push at the latest. A write that the undisturbed trial
  // transferred later than this after the assertion instant was still at the merge then. The bound holds for the
  // synchronizers without +sync_late, which the test needs anyway to repeat a trial.
  localparam realtime ASSEMBLY_LOSS_WINDOW = 4 * NOC_PERIOD;

  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_ERR_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // SRAMs with a stuck bit in bist_idle, and the others in reset_jtag, so that every fail flag is seen both set
  // and clear
  localparam logic [31:0] FAULTS_IDLE = 32'ha5a5_a5a5;

  // the largest magnitude of 8 significant bits, exact in both signs (32768 saturates to 32767)
  localparam int SUM_UNIT = 32640;

  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_VIRUS = 1;
  localparam int STYLE_WIDE = 2;

  localparam int KEEP_OPEN = 0;
  localparam int END_WITH_LAST = 1;
  localparam int END_WITH_BEAT = 2;

  // clocks and resets
  realtime core_high = 0.444;
  realtime core_low = 0.445;
  realtime noc_phase = 0.3;
  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic clk_test = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_noc_n = 1'b1;
  logic [PARTS-1:0] engine_rst_n = '0;

  // sub-streams
  logic [PARTS-1:0] ss_valid;
  logic [127:0]     ss_data [PARTS];
  logic [63:0]      ss_hdr [PARTS];
  logic [PARTS-1:0] ss_credit;

  // AXI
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

  // JTAG and test
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_tdo;
  logic        jtag_trst_n;
  logic [35:0] scan_out;

  vcq_unit dut (
    .clk_core     (clk_core),
    .clk_noc      (clk_noc),
    .jtag_tck     (jtag_tck),
    .clk_test     (clk_test),
    .rst_core_n   (rst_core_n),
    .rst_noc_n    (rst_noc_n),
    .jtag_trst_n  (jtag_trst_n),
    .ss0_valid    (ss_valid[0]),
    .ss0_data     (ss_data[0]),
    .ss0_hdr      (ss_hdr[0]),
    .ss0_credit   (ss_credit[0]),
    .ss1_valid    (ss_valid[1]),
    .ss1_data     (ss_data[1]),
    .ss1_hdr      (ss_hdr[1]),
    .ss1_credit   (ss_credit[1]),
    .ss2_valid    (ss_valid[2]),
    .ss2_data     (ss_data[2]),
    .ss2_hdr      (ss_hdr[2]),
    .ss2_credit   (ss_credit[2]),
    .ss3_valid    (ss_valid[3]),
    .ss3_data     (ss_data[3]),
    .ss3_hdr      (ss_hdr[3]),
    .ss3_credit   (ss_credit[3]),
    .ss4_valid    (ss_valid[4]),
    .ss4_data     (ss_data[4]),
    .ss4_hdr      (ss_hdr[4]),
    .ss4_credit   (ss_credit[4]),
    .ss5_valid    (ss_valid[5]),
    .ss5_data     (ss_data[5]),
    .ss5_hdr      (ss_hdr[5]),
    .ss5_credit   (ss_credit[5]),
    .ss6_valid    (ss_valid[6]),
    .ss6_data     (ss_data[6]),
    .ss6_hdr      (ss_hdr[6]),
    .ss6_credit   (ss_credit[6]),
    .ss7_valid    (ss_valid[7]),
    .ss7_data     (ss_data[7]),
    .ss7_hdr      (ss_hdr[7]),
    .ss7_credit   (ss_credit[7]),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awlock   (axi_awlock),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_awqos    (axi_awqos),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arlock   (axi_arlock),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_arqos    (axi_arqos),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  vcq_tb_engine #(
    .PARTS (PARTS),
    .DEPTH (DEPTH)
  ) engine (
    .clk    (clk_core),
    .rst_n  (engine_rst_n),
    .credit (ss_credit),
    .valid  (ss_valid),
    .data   (ss_data),
    .hdr    (ss_hdr)
  );

  vcq_tb_axi_hbm hbm (
    .clk     (clk_noc),
    .rst_n   (rst_noc_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awlock  (axi_awlock),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awqos   (axi_awqos),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arlock  (axi_arlock),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .arqos   (axi_arqos),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  vcq_tb_jtag jtag (
    .tck    (jtag_tck),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .trst_n (jtag_trst_n),
    .tdo    (jtag_tdo)
  );

  // run state
  string       test_name = "virus";
  string       tests [$];
  int unsigned seed_value = 1;
  real         period_ns = 0.88889;
  int          errors = 0;
  bit [63:0]   rng = 64'h1;
  bit          judge_core = 0;
  bit          bist_hold = 0;
  bit          credit_forbidden = 0;
  int          style = STYLE_RANDOM;
  bit          noise = 0;

  function automatic bit [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0];
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("BENCH ERROR t=%0t %s: %s", $realtime, test_name, text);
    end
  endfunction

  function automatic void split_tests(input string names, ref string list [$]);
    automatic int start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == "+") begin
        list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic int total_errors();
    return errors + engine.errors + hbm.errors + jtag.errors;
  endfunction

  // clocks
  initial begin
    #2;
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  // a shift set by the bench lengthens the next low phase of clk_noc once
  realtime noc_shift = 0.0;
  realtime noc_edge_last = 0.0;
  realtime noc_edge_before = 0.0;

  initial begin
    automatic realtime shift;
    #(2.0 + noc_phase);
    forever begin
      clk_noc = 1'b1;
      noc_edge_before = noc_edge_last;
      noc_edge_last = $realtime;
      #(NOC_PERIOD / 2);
      clk_noc = 1'b0;
      shift = noc_shift;
      noc_shift = 0.0;
      #(NOC_PERIOD / 2 + shift);
    end
  end

  // AW transfers, logged for reset_assembly
  bit          aw_logging = 0;
  realtime     aw_log_time [$];
  logic [39:0] aw_log_address [$];

  always @(posedge clk_noc) begin
    if (aw_logging && rst_noc_n && axi_awvalid && axi_awready) begin
      aw_log_time.push_back($realtime);
      aw_log_address.push_back(axi_awaddr);
    end
  end

  // engine start-up rule
  realtime     engine_release_time [PARTS];
  bit          engine_reset_seen [PARTS];
  logic [PARTS-1:0] engine_rst_previous = '0;

  always @(engine_rst_n) begin
    for (int p = 0; p < PARTS; p++) begin
      if (engine_rst_n[p] && !engine_rst_previous[p]) begin
        engine_release_time[p] = $realtime;
        if (rst_core_n) begin
          fail($sformatf("engine %0d released from reset while rst_core_n is high", p));
        end
      end
    end
    engine_rst_previous = engine_rst_n;
  end

  always @(posedge clk_core) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!rst_core_n && !engine_rst_n[p]) begin
        engine_reset_seen[p] = 1;
      end
    end
  end

  always @(posedge rst_core_n) begin
    automatic longint base [PARTS];
    for (int p = 0; p < PARTS; p++) begin
      if (!engine_reset_seen[p]) begin
        fail($sformatf("rst_core_n released without a reset of engine %0d inside it", p));
      end
      if (!engine_rst_n[p] || engine_release_time[p] >= $realtime) begin
        fail($sformatf("rst_core_n released while engine %0d is still in reset", p));
      end
      engine_reset_seen[p] = 0;
      base[p] = engine.pulses[p];
    end
    bist_hold = 0;
    credit_forbidden = 0;

    // the eighth pulse may be driven by the twelfth edge after release, so it is sampled at the thirteenth
    repeat (13) @(posedge clk_core);
    #0.05;
    if (rst_core_n) begin
      for (int p = 0; p < PARTS; p++) begin
        if (engine.pulses[p] - base[p] < DEPTH) begin
          fail($sformatf("partition %0d returned %0d credits in the 12 cycles after reset, expected %0d",
                         p, engine.pulses[p] - base[p], DEPTH));
        end
      end
    end
  end

  // the credit flop may still show its last value at the first edge after rst_core_n falls, so the check starts at the second
  bit core_reset_previous = 0;

  always @(posedge clk_core) begin
    if (judge_core) begin
      for (int p = 0; p < PARTS; p++) begin
        if (ss_credit[p] && !rst_core_n && core_reset_previous) begin
          fail($sformatf("ss%0d_credit pulsed while rst_core_n is low", p));
        end
        if (ss_credit[p] && credit_forbidden) begin
          fail($sformatf("ss%0d_credit pulsed while BIST holds the core logic in reset", p));
        end
        if (bist_hold && (ss_valid[p] || engine.credits[p] != 0)) begin
          fail($sformatf("engine %0d holds credits or sends while BIST runs", p));
        end
      end
    end
    core_reset_previous <= !rst_core_n;
  end

  // model and expectations
  vcq_hbm_image          image;
  vcq_hbm_image          axi_image;
  bit                    strict_words [bit [36:0]];
  vcq_stream_model       model [PARTS];
  vcq_butterfly_activity activity [PARTS];
  int                    consumed [PARTS];
  int                    sent_packets [PARTS];
  logic [39:0]           offset [PARTS];
  logic [10:0]           attr_of [PARTS];
  logic [10:0]           unit_attr = '0;
  logic [10:0]           attr_before = '0;
  logic [10:0]           attr_after = '0;
  int                    attr_owner = -1;
  bit                    attr_moving = 0;
  bit                    phase_lossy = 0;
  bit                    phase_loose_decode = 0;
  bit                    fetch_cut_by_reset = 0;
  int                    fetch_packet [PARTS];
  int                    hold_packet [PARTS];
  int                    held_tags [$];
  int                    b_error_period = 0;
  longint                write_serial = 0;
  bit                    error_toggle = 0;
  bit                    virus_sign [PARTS];
  longint                expected_writes = 0;
  longint                expected_fetches = 0;

  // one 256 MiB region per head queue above 64 GiB, so that shifted and wrapped addresses never meet
  localparam logic [39:0] SPACE_BASE = 40'h10_0000_0000;
  int page_next [PARTS][2];
  int scale_next [PARTS][2];
  int tail_next [PARTS][2];

  class head_sequence;
    int          part;
    int          head;
    int          token;
    logic [39:0] tail;
    logic [39:0] pages [$];
    logic [39:0] scales [$];
  endclass

  typedef struct {
    packet_t packet;
    bit      follower;
    bit      hold;
  } planned_t;

  planned_t plan [PARTS][2][$];

  // class methods, because verilator inlines module tasks at every call
  class unit_bench;

    task automatic core_cycles(input int count);
      repeat (count) @(posedge clk_core);
      #0.05;
    endtask

    task automatic noc_cycles(input int count);
      repeat (count) @(posedge clk_noc);
      #0.05;
    endtask

    function automatic int make_tag(input int p, input int index);
      return (p << 24) | index;
    endfunction

    function automatic logic [1:0] next_error_resp();
      error_toggle = !error_toggle;
      return error_toggle ? 2'd2 : 2'd3;
    endfunction

    function automatic void expect_requests(input int p);
      while (consumed[p] < model[p].requests.size()) begin
        automatic request_t r = model[p].requests[consumed[p]];
        automatic logic [10:0] attr = attr_of[p];
        automatic logic [10:0] attr_alt = (attr_moving && p != attr_owner) ? attr_after : attr_of[p];
        consumed[p]++;
        case (r.kind)
          REQUEST_WRITE: begin
            automatic logic [511:0] bytes = '0;
            automatic logic [1:0] resp = 2'd0;
            for (int i = 0; i < r.length; i++) begin
              automatic logic [39:0] addr = r.address + offset[p] + 40'(8 * i);
              bytes[64*i +: 64] = r.words[i];
              axi_image.write(addr, r.words[i]);
              if (phase_lossy) begin
                strict_words.delete(addr[39:3]);
              end else begin
                strict_words[addr[39:3]] = 1;
              end
            end
            write_serial++;
            if (b_error_period > 0 && write_serial % b_error_period == 0) begin
              resp = next_error_resp();
            end
            hbm.expect_write(r.address + offset[p], 8 * r.length, bytes, {3'(p), r.head}, attr, attr_alt, phase_lossy,
                             !(phase_loose_decode && fetch_packet[p] == r.packet_index), resp,
                             make_tag(p, r.packet_index));
            expected_writes++;
          end
          REQUEST_FETCH: begin
            fetch_packet[p] = r.packet_index;
            hbm.expect_fetch(r.address + offset[p], 8'(r.length - 1), {3'(p), r.head}, attr, attr_alt, phase_lossy,
                             (r.fetch_error && !fetch_cut_by_reset) ? next_error_resp() : 2'd0,
                             (hold_packet[p] == r.packet_index) ? 1000000 : 0, make_tag(p, r.packet_index));
            expected_fetches++;
          end
          REQUEST_CONFIG: begin
            if (r.address[7:0] == 8'd1) begin
              offset[p] = r.words[0][39:0];
            end else if (r.address[7:0] == 8'd0) begin
              if (!attr_moving || attr_owner != p || attr_after != {r.words[0][11:8], r.words[0][6:4], r.words[0][3:0]}) begin
                fail("bench: attribute change not announced before the round");
              end
              unit_attr = attr_after;
              attr_of[p] = attr_after;
            end
          end
          default: begin
          end
        endcase
      end
    endfunction

    // other partitions may see either value until the round drains
    function automatic void announce_attributes(input int p, input logic [63:0] value);
      attr_before = unit_attr;
      attr_after = {value[11:8], value[6:4], value[3:0]};
      attr_owner = p;
      attr_moving = 1;
      hbm.attr_change = 1;
      hbm.attr_old = attr_before;
      hbm.attr_new = attr_after;
      hbm.aw_old_retired = 0;
      hbm.ar_old_retired = 0;
    endfunction

    function automatic void settle_attributes();
      attr_moving = 0;
      attr_owner = -1;
      hbm.attr_change = 0;
      for (int p = 0; p < PARTS; p++) begin
        attr_of[p] = unit_attr;
      end
    endfunction

    // random ignored fields
    function automatic packet_t add_noise(input packet_t packet, input bit follower);
      automatic bit [1:0] kind = header_kind(packet.hdr[0]);
      for (int beat = 1; beat < BEATS; beat++) begin
        automatic bit [63:0] junk = {next_random(), next_random()};
        if (beat == 1 && kind == KIND_DATA) begin
          packet.hdr[beat] = {junk[63:40], packet.hdr[beat][39:5], junk[4:0]};
        end else if (beat == 2 && kind == KIND_DATA) begin
          packet.hdr[beat] = {junk[63:40], packet.hdr[beat][39:11], junk[10:0]};
        end else begin
          packet.hdr[beat] = junk;
        end
      end
      case (kind)
        KIND_DATA: begin
          packet.hdr[0][46:40] = 7'(next_random());
          packet.hdr[0][9:0] = 10'(next_random());
          if (header_mode(packet.hdr[0])) begin
            packet.hdr[0][59] = 1'(next_random());
          end
          if (follower) begin
            packet.hdr[0][58:55] = 4'(next_random());
            packet.hdr[0][39:0] = {next_random(), 8'(next_random())};
            packet.hdr[1][39:0] = {next_random(), 8'(next_random())};
            packet.hdr[2][39:0] = {next_random(), 8'(next_random())};
          end
        end
        KIND_CONFIG: begin
          packet.hdr[0][61:8] = {next_random(), 22'(next_random())};
          packet.data[0][127:64] = {next_random(), next_random()};
        end
        default: begin
          packet.hdr[0][60:0] = {29'(next_random()), next_random()};
          packet.data[0] = {4{next_random()}};
        end
      endcase
      for (int beat = 1; beat < packet.beats; beat++) begin
        if (kind != KIND_DATA) begin
          packet.data[beat] = {4{next_random()}};
        end
      end
      return packet;
    endfunction

    // the model reads tails without the address offset, so its image is loaded with what the fetch will
    // find at the offset in force
    function automatic void mirror_tail(input int p, input packet_t packet);
      automatic logic [39:0] tail = packet.hdr[2][39:0] & TAIL_MASK;
      automatic int tokens = header_pos(packet.hdr[0]) % GROUP_TOKENS;
      for (int i = 0; i < 32 * tokens; i++) begin
        image.write(tail + 40'(8 * i), axi_image.read(tail + offset[p] + 40'(8 * i)));
      end
    endfunction

    function automatic void send(input int p, input packet_t packet, input bit follower = 0);
      if (noise) begin
        packet = add_noise(packet, follower);
      end
      if (header_kind(packet.hdr[0]) == KIND_DATA && header_mode(packet.hdr[0])) begin
        mirror_tail(p, packet);
      end
      if (header_kind(packet.hdr[0]) == KIND_DATA) begin
        activity[p].add_vector(packet_values(packet));
      end
      model[p].take(packet);
      expect_requests(p);
      for (int beat = 0; beat < packet.beats; beat++) begin
        engine.push(p, packet.data[beat], packet.hdr[beat], beat == packet.beats - 1);
      end
      sent_packets[p]++;
    endfunction

    // values
    function automatic bit [15:0] random_bf16(input int exponent);
      automatic int kind = pick(0, 99);
      automatic bit sign = 1'(next_random());
      automatic bit [6:0] fraction = 7'(next_random());
      automatic int biased;
      if (style == STYLE_WIDE && kind < 3) begin
        return {sign, 8'd0, fraction};
      end
      if (style == STYLE_WIDE && kind < 5) begin
        return {sign, 8'd255, (kind == 3) ? 7'd0 : (fraction | 7'd1)};
      end
      if (style == STYLE_WIDE && kind < 8) begin
        biased = 134 - exponent + pick(8, 12);
      end else begin
        biased = 134 - exponent + pick(-9, 7);
      end
      if (biased < 1) begin
        biased = 1;
      end
      if (biased > 254) begin
        biased = 254;
      end
      return {sign, 8'(biased), fraction};
    endfunction

    function automatic bf16_vector_t make_values(input int p, input int exponent);
      bf16_vector_t values;
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int lane = 0; lane < BEAT_VALUES; lane++) begin
          if (style == STYLE_VIRUS) begin
            values[BEAT_VALUES*beat + lane] = {virus_sign[p], 8'(141 - exponent), 7'(next_random())};
          end else begin
            values[BEAT_VALUES*beat + lane] = random_bf16(exponent);
          end
        end
        virus_sign[p] = !virus_sign[p];
      end
      return values;
    endfunction

    function automatic int make_exponent();
      if (style == STYLE_VIRUS) begin
        return 0;
      end
      if (style == STYLE_WIDE && pick(0, 9) == 0) begin
        return pick(0, 1) == 1 ? 100 : -100;
      end
      return pick(-3, 3);
    endfunction

    function automatic logic [39:0] region(input int p, input int h);
      return SPACE_BASE + (40'(2 * p + h) << 28);
    endfunction

    function automatic head_sequence new_sequence(input int p, input int h, input int first_token = 0);
      head_sequence s = new();
      s.part = p;
      s.head = h;
      s.token = first_token;
      s.tail = region(p, h) + 40'h0c00_0000 + 40'(2048 * tail_next[p][h]);
      tail_next[p][h]++;
      return s;
    endfunction

    function automatic logic [39:0] page_of(input head_sequence s, input int token);
      while (s.pages.size() <= token / 16) begin
        s.pages.push_back(region(s.part, s.head) + 40'(1024 * page_next[s.part][s.head]));
        s.scales.push_back(region(s.part, s.head) + 40'h0800_0000 + 40'(32 * scale_next[s.part][s.head]));
        page_next[s.part][s.head]++;
        scale_next[s.part][s.head]++;
      end
      return s.pages[token / 16];
    endfunction

    function automatic logic [39:0] scale_of(input head_sequence s, input int token);
      void'(page_of(s, token));
      return s.scales[token / 16];
    endfunction

    function automatic void plan_packet(input int p, input int h, input packet_t packet, input bit follower = 0,
                                        input bit hold = 0);
      planned_t entry;
      entry.packet = packet;
      entry.follower = follower;
      entry.hold = hold;
      plan[p][h].push_back(entry);
    endfunction

    function automatic void plan_prefill(input head_sequence s, input int tokens, input int ending);
      for (int i = 0; i < tokens; i++) begin
        automatic int t = s.token;
        automatic int exponent = make_exponent();
        automatic packet_t packet = data_packet(1'(s.head), 1'b0, ending == END_WITH_LAST && i == tokens - 1, t % 16, exponent,
                                                page_of(s, t), scale_of(s, t), s.tail, make_values(s.part, exponent));
        plan_packet(s.part, s.head, packet, t % 8 != 0);
        s.token++;
      end
      if (ending == END_WITH_BEAT) begin
        plan_packet(s.part, s.head, end_packet(1'(s.head)));
      end
    endfunction

    function automatic void plan_decode(input head_sequence s, input int steps, input bit fail_last = 0,
                                        input bit hold_last = 0);
      for (int i = 0; i < steps; i++) begin
        automatic int t = s.token;
        automatic int exponent = make_exponent();
        automatic packet_t packet = data_packet(1'(s.head), 1'b1, 1'b0, t % 16, exponent,
                                                page_of(s, t), scale_of(s, t), s.tail, make_values(s.part, exponent));
        packet.fetch_error = fail_last && i == steps - 1;
        plan_packet(s.part, s.head, packet, 1'b0, hold_last && i == steps - 1);
        s.token++;
      end
    endfunction

    function automatic void plan_config(input int p, input int h, input logic [7:0] index, input logic [63:0] value);
      plan_packet(p, h, config_packet(1'(h), index, value));
    endfunction

    // heads alternate packet by packet
    function automatic void flush_plan(input int p);
      automatic int h = 0;
      while (plan[p][0].size() > 0 || plan[p][1].size() > 0) begin
        if (plan[p][h].size() > 0) begin
          automatic planned_t entry = plan[p][h].pop_front();
          if (entry.hold) begin
            hold_packet[p] = sent_packets[p];
            held_tags.push_back(make_tag(p, sent_packets[p]));
          end
          send(p, entry.packet, entry.follower);
        end
        h = 1 - h;
      end
    endfunction

    // mixed program of one head
    function automatic void plan_mixed_head(input int p, input int h, input int size);
      automatic head_sequence s = new_sequence(p, h, pick(0, 1) * 8);
      automatic int tokens = pick(1, 7) + 8 * pick(0, size);
      plan_prefill(s, tokens, END_WITH_LAST);
      plan_decode(s, pick(1, 3));
      s = new_sequence(p, h);
      plan_prefill(s, 8 * pick(1, size + 1), pick(0, 1) == 1 ? END_WITH_BEAT : END_WITH_LAST);
      if (pick(0, 3) == 0) begin
        plan_packet(p, h, reserved_packet(1'(h)));
      end
      s = new_sequence(p, h, pick(0, 15));
      plan_decode(s, pick(1, 3));
    endfunction

    function automatic void plan_prefill_groups(input int p, input int h, input int groups, input int extra = 0);
      automatic head_sequence s = new_sequence(p, h);
      plan_prefill(s, 8 * groups + extra, (extra > 0) ? END_WITH_LAST : END_WITH_BEAT);
    endfunction

    // BF16 of an integer of at most 8 significant bits, at exponent 0
    function automatic bit [15:0] bf16_of(input int value);
      automatic int magnitude = (value < 0) ? -value : value;
      automatic int top = 0;
      automatic int significand;
      automatic bit [15:0] result;
      if (magnitude == 0) begin
        return 16'h0000;
      end
      while ((magnitude >> (top + 1)) != 0) begin
        top++;
      end
      significand = (top >= 7) ? (magnitude >> (top - 7)) : (magnitude << (7 - top));
      result = {value < 0, 8'(127 + top), 7'(significand - 128)};
      if (bf16_to_fixed(result, 0) != value) begin
        fail($sformatf("bench: %0d has no exact BF16 value", value));
      end
      return result;
    endfunction

    // a vector with only element 0 set rotates to the same value in every channel
    function automatic bf16_vector_t level_values(input int level);
      bf16_vector_t values;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        values[channel] = 16'h0000;
      end
      values[0] = bf16_of(16 * level);
      return values;
    endfunction

    function automatic void plan_level_group(input head_sequence s, input int levels [GROUP_TOKENS]);
      for (int i = 0; i < GROUP_TOKENS; i++) begin
        automatic int t = s.token;
        automatic packet_t packet = data_packet(1'(s.head), 1'b0, 1'b0, t % 16, 0, page_of(s, t), scale_of(s, t), s.tail,
                                                level_values(levels[i]));
        plan_packet(s.part, s.head, packet, t % 8 != 0);
        s.token++;
      end
    endfunction

    // level tokens with d x r within 2^7 of a code boundary, so that a carry lost or gained from bit 7 up moves
    // a code. Each range of scale exponents 3 and 4 with three such tokens or more gets one group, made of its
    // minimum, its maximum and the six tokens nearest a boundary, repeated where there are fewer.
    function automatic void plan_boundaries(input int p);
      automatic head_sequence s [2];
      automatic int h = 0;
      s[0] = new_sequence(p, 0);
      s[1] = new_sequence(p, 1);
      for (int range = 120; range < 480; range++) begin
        automatic int smallest = p - 4 - range / 2;
        automatic group_params_t params = group_params(smallest + range, smallest);
        automatic longint step = longint'(1) << params.shift;
        automatic int near [$];
        automatic int levels [GROUP_TOKENS];
        for (int d = 1; d < range; d++) begin
          automatic longint distance = (longint'(d) * params.recip + step / 2) % step;
          if (distance < 128 || distance >= step - 128) begin
            near.push_back(int'((distance < 128) ? distance : step - distance) << 16 | d);
          end
        end
        if (near.size() >= 3) begin
          near.sort();
          levels[0] = smallest;
          levels[1] = smallest + range;
          for (int i = 2; i < GROUP_TOKENS; i++) begin
            levels[i] = smallest + (near[(i - 2) % near.size()] & 16'hffff);
          end
          plan_level_group(s[h], levels);
          h = 1 - h;
        end
      end
      plan_packet(p, 0, end_packet(1'b0));
      plan_packet(p, 1, end_packet(1'b1));
    endfunction

    // a vector whose rotated sum in one channel is exactly target
    function automatic bf16_vector_t sum_values(input int channel, input int target);
      automatic int magnitude = (target < 0) ? -target : target;
      automatic int sign = (target < 0) ? -1 : 1;
      automatic int parts [$];
      automatic int rest;
      automatic int top = 0;
      bf16_vector_t values;
      vector_t sums;
      while (magnitude >= SUM_UNIT) begin
        parts.push_back(SUM_UNIT);
        magnitude -= SUM_UNIT;
      end
      while ((magnitude >> (top + 1)) != 0) begin
        top++;
      end
      rest = (top > 7) ? magnitude & ((1 << (top - 7)) - 1) : 0;
      parts.push_back(magnitude - rest);
      parts.push_back(rest);
      for (int j = 0; j < CHANNELS; j++) begin
        automatic int flip = ($countones(channel & j) % 2 == 1) ? -1 : 1;
        values[j] = (j < parts.size()) ? bf16_of(sign * flip * parts[j]) : 16'h0000;
      end
      sums = hadamard(packet_values(data_packet(1'b0, 1'b0, 1'b0, 0, 0, '0, '0, '0, values)));
      if (sums[channel] != target) begin
        fail($sformatf("bench: channel %0d sums to %0d, not %0d", channel, sums[channel], target));
      end
      return values;
    endfunction

    // sums whose rounding increment carries through the 15 low bits of y >> 4, under every value of the four
    // bits above that a vector can reach, in one channel of each residue mod 4 and of each channel group
    function automatic void plan_rotation_edges(input int p);
      automatic head_sequence s [2];
      automatic int channels [4] = '{0, 33, 66, 99};
      s[0] = new_sequence(p, 0);
      s[1] = new_sequence(p, 1);
      for (int pattern = 0; pattern < 16; pattern++) begin
        automatic int q = ((pattern >= 8) ? -(1 << 18) : 0) + (pattern % 8) * (1 << 15) + (1 << 15) - 1;
        automatic longint target = 16 * longint'(q) + 8 + pick(0, 7);
        if (target <= -127 * SUM_UNIT || target >= 127 * SUM_UNIT) begin
          continue;
        end
        foreach (channels[i]) begin
          automatic int h = (plan[p][1].size() < plan[p][0].size()) ? 1 : 0;
          automatic int t = s[h].token;
          plan_packet(p, h, data_packet(1'(h), 1'b0, 1'b0, t % 16, 0, page_of(s[h], t), scale_of(s[h], t), s[h].tail,
                                        sum_values(channels[i], int'(target))), t % 8 != 0);
          s[h].token++;
        end
      end
      plan_packet(p, 0, end_packet(1'b0));
      plan_packet(p, 1, end_packet(1'b1));
    endfunction

    // waits
    function automatic bit traffic_done();
      for (int p = 0; p < PARTS; p++) begin
        if (!engine.idle(p)) begin
          return 0;
        end
      end
      return hbm.pending_writes(1) == 0 && hbm.pending_fetches(1) == 0 && hbm.quiet();
    endfunction

    task automatic wait_done(input int limit, input string what);
      automatic int quiet_cycles = 0;
      automatic longint start = engine.cycle;
      while (quiet_cycles < 120) begin
        core_cycles(1);
        if (traffic_done() && !axi_awvalid && !axi_arvalid && !axi_wvalid) begin
          quiet_cycles++;
        end else begin
          quiet_cycles = 0;
        end
        if (engine.cycle - start > limit) begin
          fail($sformatf("%s did not complete in %0d cycles: %0d writes and %0d fetches still expected, engine %0s",
                         what, limit, hbm.pending_writes(1), hbm.pending_fetches(1), traffic_done() ? "idle" : "busy"));
          dump_pending();
          return;
        end
      end
    endtask

    function automatic void dump_pending();
      hbm.dump_pending();
      for (int p = 0; p < PARTS; p++) begin
        $display("  engine %0d: %0d beats queued, %0d credits", p, engine.pending[p].size(), engine.credits[p]);
      end
    endfunction

    // credits home after a drain
    function automatic void check_credits_home();
      for (int p = 0; p < PARTS; p++) begin
        if (engine_rst_n[p] && !bist_hold && engine.credits[p] != DEPTH) begin
          fail($sformatf("engine %0d holds %0d credits after the stream drained, expected %0d", p, engine.credits[p], DEPTH));
        end
      end
    endfunction

    task automatic drain(input int limit, input string what);
      wait_done(limit, what);
      check_credits_home();
      hbm.settle_expectations();
      settle_attributes();
    endtask

    // resets
    // rst_core_n also clears the offsets and attributes
    task automatic core_reset(input int cycles, input int engine_delay = 0, input int engine_early = 1);
      hbm.mark_stale();
      rst_core_n = 1'b0;
      unit_attr = '0;
      for (int p = 0; p < PARTS; p++) begin
        offset[p] = '0;
        attr_of[p] = '0;
      end
      if (engine_delay == 0) begin
        engine_rst_n = '0;
      end
      for (int i = 1; i <= cycles; i++) begin
        @(posedge clk_core);
        #0.1;
        if (i == engine_delay) begin
          engine_rst_n = '0;
        end
        if (i == cycles - engine_early) begin
          engine_rst_n = '1;
        end
      end
      rst_core_n = 1'b1;
    endtask

    // lossy traffic is over once every beat has left the receivers and AXI has been idle for longer
    // than a decode step takes
    task automatic wait_quiet(input int limit, input string what, input int window = 200);
      automatic int quiet_cycles = 0;
      automatic longint start = engine.cycle;
      automatic bit engines_idle;
      while (quiet_cycles < window) begin
        core_cycles(1);
        engines_idle = 1;
        for (int p = 0; p < PARTS; p++) begin
          if (!engine.idle(p) || (engine_rst_n[p] && engine.credits[p] != DEPTH)) begin
            engines_idle = 0;
          end
        end
        if (engines_idle && hbm.quiet() && !axi_awvalid && !axi_arvalid && !axi_wvalid) begin
          quiet_cycles++;
        end else begin
          quiet_cycles = 0;
        end
        if (engine.cycle - start > limit) begin
          fail($sformatf("%s did not settle in %0d cycles", what, limit));
          dump_pending();
          return;
        end
      end
    endtask

    task automatic wait_sent();
      automatic bit busy = 1;
      while (busy) begin
        core_cycles(1);
        busy = 0;
        for (int p = 0; p < PARTS; p++) begin
          if (!engine.idle(p)) begin
            busy = 1;
          end
        end
      end
    endtask

    task automatic noc_reset(input int cycles);
      rst_noc_n = 1'b0;
      repeat (cycles) @(posedge clk_noc);
      #0.1;
      rst_noc_n = 1'b1;
      hbm.force_ready = 1;
      noc_cycles(4);
      hbm.force_ready = 0;
    endtask

    // TAP and BIST over JTAG
    task automatic tap_read(input logic [3:0] code, input int length, output logic [63:0] value);
      jtag.tap.instruction(code);
      jtag.tap.dr_scan(length, 64'd0, value);
    endtask

    task automatic check_bypass(input logic [3:0] code);
      logic [63:0] out;
      logic [63:0] pattern = {next_random(), next_random()};
      jtag.tap.instruction(code);
      jtag.tap.dr_scan(12, pattern, out);
      if (out[0] !== 1'b0 || out[11:1] !== pattern[10:0]) begin
        fail($sformatf("instruction %04b does not act as BYPASS: shifted %03h out for %03h in", code, out[11:0], pattern[11:0]));
      end
    endtask

    task automatic bist_start(input logic [1:0] background);
      logic [63:0] out;
      jtag.tap.instruction(IR_BIST_CTRL);
      jtag.tap.dr_scan(3, {61'd0, background, 1'b0}, out);
      jtag.tap.dr_scan(3, {61'd0, background, 1'b1}, out);
      if (out[2:0] !== {background, 1'b0}) begin
        fail($sformatf("BIST_CTRL read back %03b, expected %03b", out[2:0], {background, 1'b0}));
      end
    endtask

    task automatic bist_wait(input int polls, output logic [33:0] status);
      logic [63:0] out;
      automatic bit busy_seen = 0;
      jtag.tap.instruction(IR_BIST_STATUS);
      for (int i = 0; i < polls; i++) begin
        jtag.tap.dr_scan(34, 64'd0, out);
        status = out[33:0];
        if (status[0]) begin
          busy_seen = 1;
        end
        if (status[1]) begin
          if (status[0]) begin
            fail("BIST_STATUS shows busy and done together");
          end
          if (!busy_seen) begin
            fail("BIST_STATUS showed done without busy");
          end
          return;
        end
        jtag.tap.idle(2);
      end
      fail($sformatf("BIST did not finish within %0d polls, status %09h", polls, status));
    endtask

    // BIST run with the engines held
    task automatic bist_run(input logic [1:0] background, input logic [31:0] expected_fail, input bit reset_after);
      logic [33:0] status;
      realtime started;
      int pending;
      longint starts;
      engine_rst_n = '0;
      bist_start(background);
      started = $realtime;
      pending = hbm.pending_writes(0);
      starts = hbm.aw_starts;
      hbm.mark_stale();
      bist_hold = 1;
      // the start bit crosses in 3 cycles and the hold spreads in up to 5, and a core reset then has the
      // 16 cycles of its minimum length to stop the crossings; bist_start returns 10 ns after Update-DR
      fork
        begin
          core_cycles(13);
          credit_forbidden = 1;
          hbm.hold_requests();
          $display("bist started with %0d writes expected, %0d writes presented in its first 24 cycles", pending,
                   hbm.aw_starts - starts);
        end
      join_none
      bist_wait(60, status);
      $display("bist background %0d: status %09h after %0.1f ns", background, status, $realtime - started);
      if (hbm.aw_starts > starts) begin
        $display("last write presented %0.1f cycles after Update-DR",
                 (hbm.last_aw_time - (started - 10.0)) / (core_high + core_low));
      end
      if (status[33:2] !== expected_fail) begin
        fail($sformatf("BIST fail flags %08h, expected %08h", status[33:2], expected_fail));
      end

      // held until rst_core_n
      core_cycles(200);
      if (reset_after) begin
        core_reset(16);
        hbm.aw_forbidden = 0;
        hbm.ar_forbidden = 0;
        core_cycles(20);
        jtag.tap.instruction(IR_BIST_STATUS);
        jtag.tap.dr_scan(34, 64'd0, status);
        if (status[1:0] !== 2'b00) begin
          fail($sformatf("BIST_STATUS busy and done %02b after rst_core_n, expected 00", status[1:0]));
        end
      end
    endtask

    task automatic read_errors(output int write_count, output int read_count);
      logic [63:0] out;
      jtag.tap.idle(8);
      tap_read(IR_ERR_STATUS, 16, out);
      write_count = int'(out[7:0]);
      read_count = int'(out[15:8]);
    endtask

    task automatic check_errors(input int write_expected, input int read_expected, input string when);
      int write_count;
      int read_count;
      read_errors(write_count, read_count);
      $display("error counts %s: write %0d, read %0d", when, write_count, read_count);
      if (write_count != write_expected || read_count != read_expected) begin
        fail($sformatf("ERR_STATUS %s: write %0d read %0d, expected write %0d read %0d",
                       when, write_count, read_count, write_expected, read_expected));
      end
    endtask

    function automatic int saturate255(input int value);
      return (value > 255) ? 255 : value;
    endfunction

    // power-on reset
    task automatic power_on(input int noc_after_core = -2, input int engine_early = 2, input bit tap_first_cycle = 0);
      #1;
      rst_core_n = 1'b0;
      rst_noc_n = 1'b0;
      engine_rst_n = '0;
      jtag.tap.pulse_trst(1'b1, 30.0);
      noc_cycles(2);
      hbm.judge = 1;
      judge_core = 1;
      core_cycles(20);
      if (noc_after_core < 0) begin
        @(posedge clk_noc);
        #0.1;
        rst_noc_n = 1'b1;
        core_cycles(-noc_after_core);
      end
      engine_rst_n = '1;
      core_cycles(engine_early);
      #0.1;
      rst_core_n = 1'b1;
      if (noc_after_core >= 0) begin
        core_cycles(noc_after_core);
        #0.1;
        rst_noc_n = 1'b1;
      end

      // first TAP access, in its first cycle or after Test-Logic-Reset by TMS
      jtag.tap.start_clock();
      if (!tap_first_cycle) begin
        jtag.tap.tms_reset();
      end
      jtag.tap.step_quiet(1'b0);
      jtag.tap.instruction(IR_BYPASS);
      check_bypass(IR_BYPASS);
    endtask

    // runs
    task automatic run_virus();
      automatic longint w_valid_start;
      automatic longint noc_start;
      automatic real w_share;
      automatic real rate = 0.0;
      automatic real cycles_per_vector;
      automatic real toggles = 0.0;
      style = STYLE_VIRUS;
      hbm.b_latency_min = 2;
      hbm.b_latency_max = 6;
      for (int p = 0; p < PARTS; p++) begin
        automatic head_sequence s0 = new_sequence(p, 0);
        automatic head_sequence s1 = new_sequence(p, 1);
        plan_prefill(s0, 300 * LANES / 8, END_WITH_LAST);
        plan_prefill(s1, 300 * LANES / 8, END_WITH_LAST);
        flush_plan(p);
      end
      core_cycles(1500);
      w_valid_start = hbm.w_valid_cycles;
      noc_start = hbm.cycle;
      for (int p = 0; p < PARTS; p++) begin
        engine.record[p] = 1;
      end
      core_cycles(7500);
      for (int p = 0; p < PARTS; p++) begin
        engine.record[p] = 0;
      end
      w_share = real'(hbm.w_valid_cycles - w_valid_start) / real'(hbm.cycle - noc_start);
      drain(4000, "virus");

      for (int p = 0; p < PARTS; p++) begin
        automatic int n = engine.packet_done[p].size();
        if (n < 2) begin
          fail($sformatf("partition %0d took %0d vectors in the window", p, n));
        end else begin
          rate += real'(n - 1) / real'(engine.packet_done[p][n - 1] - engine.packet_done[p][0]);
        end
        toggles += activity[p].toggle_rate();
      end
      cycles_per_vector = (rate > 0.0) ? 1.0 / rate : 1.0e9;
      $display("virus: %0d cycles of clk_core, %0d writes, W valid in %0.1f%% of NoC cycles in the window", engine.cycle,
               hbm.writes, 100.0 * w_share);
      $display("model toggle rate at the rotation adder outputs (reference model, not measured): %0.3f", toggles / PARTS);
      $display("FIGURE cycles_per_vector %0.3f", cycles_per_vector);
      $display("FIGURE lanes %0d", LANES);
      if (cycles_per_vector > FULL_RATE_CYCLES * 1.01) begin
        fail($sformatf("unit takes %0.3f cycles per vector at full rate, expected %0.1f", cycles_per_vector,
                       FULL_RATE_CYCLES));
      end
    endtask

    task automatic back_pressure(input int ready_percent, input int b_max, input int r_max);
      hbm.aw_ready_percent = ready_percent;
      hbm.w_ready_percent = ready_percent;
      hbm.ar_ready_percent = ready_percent;
      hbm.b_latency_min = 1;
      hbm.b_latency_max = b_max;
      hbm.r_latency_min = 2;
      hbm.r_latency_max = r_max;
    endtask

    task automatic run_mixed();
      style = STYLE_WIDE;
      noise = 1;
      back_pressure(60, 40, 60);
      hbm.r_interleave = 1;
      hbm.r_gap_percent = 20;
      for (int p = 0; p < PARTS; p++) begin
        engine.idle_percent[p] = (p % 3 == 0) ? 15 : 0;
        plan_mixed_head(p, 0, 2);
        plan_mixed_head(p, 1, 2);
        flush_plan(p);
      end
      drain(30000, "mixed traffic");

      // quantizer rounding boundaries
      back_pressure(100, 4, 8);
      for (int p = 0; p < PARTS; p++) begin
        engine.idle_percent[p] = 0;
        plan_boundaries(p);
        flush_plan(p);
      end
      drain(20000, "rounding boundaries");

      fetch_round_robin();
      write_round_robin();
    endtask

    // a decode step on every head at once, behind a slow AR channel, so that the first fetches of all partitions
    // wait at the merge together and the second fetch of each follows SLOTS cycles later. Fetches are issued
    // round-robin, so no partition has its second fetch issued before every partition has had its first.
    task automatic fetch_round_robin();
      automatic bit issued [PARTS];
      back_pressure(100, 4, 8);
      hbm.ar_ready_percent = 10;
      hbm.ar_order.delete();
      for (int p = 0; p < PARTS; p++) begin
        for (int h = 0; h < 2; h++) begin
          automatic head_sequence s = new_sequence(p, h, 1 + pick(0, 6));
          plan_decode(s, 1);
        end
        flush_plan(p);
      end
      drain(20000, "fetch arbitration");
      if (hbm.ar_order.size() != 2 * PARTS) begin
        fail($sformatf("fetch arbitration: %0d fetches on AR, expected %0d", hbm.ar_order.size(), 2 * PARTS));
      end else begin
        for (int i = 0; i < PARTS; i++) begin
          automatic int p = int'(hbm.ar_order[i][3:1]);
          if (issued[p]) begin
            fail($sformatf("fetch arbitration: partition %0d has its second fetch issued as fetch %0d, before every partition had one",
                           p, i));
          end
          issued[p] = 1;
        end
      end
    endtask

    // Prefill writes of every partition behind an AW channel that takes 1 to 8 writes at a time and holds in
    // between. Each hold outlasts the refill of a port, so when AW opens again every partition with writes left has
    // one waiting at the merge, behind the WRITES_BUFFERED writes issued before the hold. Writes are issued
    // round-robin, so the next writes on AW come one from each waiting partition, and the partition issued last
    // before the hold comes after all the others.
    task automatic write_round_robin();
      automatic int total [PARTS];
      automatic int writes = 0;
      automatic int opened [$];
      automatic int budget [$];
      back_pressure(100, 4, 8);
      hbm.aw_ready_percent = 10;
      hbm.aw_budget = 0;
      hbm.aw_order.delete();
      for (int p = 0; p < PARTS; p++) begin
        automatic longint earlier = expected_writes;
        plan_prefill_groups(p, 0, 1);
        plan_prefill_groups(p, 1, 1 + p % 2);
        flush_plan(p);
        total[p] = int'(expected_writes - earlier);
        writes += total[p];
      end

      // rounds
      core_cycles(3000);
      while (hbm.aw_order.size() < writes) begin
        automatic int waited;
        waited = 0;
        opened.push_back(hbm.aw_order.size());
        budget.push_back(pick(1, PARTS));
        hbm.aw_budget = budget[budget.size() - 1];
        while (hbm.aw_budget > 0 && hbm.aw_order.size() < writes && waited < 2000) begin
          core_cycles(1);
          waited++;
        end
        if (waited >= 2000) begin
          fail($sformatf("write arbitration: AW took %0d writes in 2000 cycles", hbm.aw_order.size() - opened[opened.size() - 1]));
          break;
        end
        core_cycles(200);
      end
      hbm.aw_budget = -1;
      drain(20000, "write arbitration");

      // order after each hold
      foreach (opened[round]) begin
        automatic int left [PARTS];
        automatic bit seen [PARTS];
        automatic int waiting;
        automatic int first;
        automatic int last;
        waiting = 0;
        first = opened[round] + WRITES_BUFFERED;
        last = (first >= 1 && first <= hbm.aw_order.size()) ? int'(hbm.aw_order[first - 1][3:1]) : -1;
        for (int p = 0; p < PARTS; p++) begin
          left[p] = total[p];
          seen[p] = 0;
        end
        for (int i = 0; i < first && i < hbm.aw_order.size(); i++) begin
          left[int'(hbm.aw_order[i][3:1])]--;
        end
        for (int p = 0; p < PARTS; p++) begin
          waiting += (left[p] > 0) ? 1 : 0;
        end
        for (int i = first; i < first + waiting && i < first + budget[round] && i < hbm.aw_order.size(); i++) begin
          automatic int p = int'(hbm.aw_order[i][3:1]);
          if (seen[p]) begin
            fail($sformatf("write arbitration: write %0d on AW is a second one of partition %0d after hold %0d, before each of %0d waiting partitions had one",
                           i, p, round, waiting));
            break;
          end else if (p == last && i != first + waiting - 1) begin
            fail($sformatf("write arbitration: write %0d on AW is from partition %0d, which had the last write before hold %0d, ahead of other waiting partitions",
                           i, p, round));
            break;
          end
          seen[p] = 1;
        end
      end
      if (hbm.aw_order.size() != writes) begin
        fail($sformatf("write arbitration: %0d writes on AW, expected %0d", hbm.aw_order.size(), writes));
      end
      $display("write arbitration: %0d writes, %0d holds", writes, opened.size());
    endtask

    task automatic run_config();
      style = STYLE_RANDOM;
      back_pressure(80, 20, 30);

      // mid-stream on 0 and 1, mid-group on 2 and 3, behind a decode fetch on 4 and 5,
      // attributes from 6, a dropped index and a wrapping offset on 7
      announce_attributes(6, 64'h0a5b);
      for (int p = 0; p < PARTS; p++) begin
        automatic head_sequence s0 = new_sequence(p, 0);
        automatic head_sequence s1 = new_sequence(p, 1);
        case (p)
          0, 1: begin
            plan_prefill(s0, 8, KEEP_OPEN);
            plan_prefill(s1, 8, KEEP_OPEN);
            plan_config(p, 0, 8'd1, 64'(40'h20_0000_0000 * (p + 1)));
            plan_prefill(s0, 9, END_WITH_LAST);
            plan_prefill(s1, 8, END_WITH_BEAT);
          end
          2, 3: begin
            plan_prefill(s0, 3, KEEP_OPEN);
            plan_prefill(s1, 8, KEEP_OPEN);
            plan_config(p, 0, 8'd1, 64'(40'h20_0000_0000 * (p + 1)));
            plan_prefill(s0, 5 + 4, END_WITH_LAST);
            plan_prefill(s1, 3, END_WITH_BEAT);
          end
          4, 5: begin
            hbm.b_extra[2 * p] = 300;
            s0.token = 3;
            plan_decode(s0, 2);
            plan_config(p, 0, 8'd1, 64'(40'h20_0000_0000 * (p + 1)));
            plan_decode(s0, 2);
            plan_prefill(s1, 16, END_WITH_BEAT);
          end
          6: begin
            plan_prefill(s0, 8, KEEP_OPEN);
            plan_prefill(s1, 4, KEEP_OPEN);
            plan_config(p, 1, 8'd0, 64'h0a5b);
            plan_prefill(s0, 8, END_WITH_BEAT);
            plan_prefill(s1, 4, END_WITH_LAST);
          end
          default: begin
            plan_prefill(s0, 8, KEEP_OPEN);
            plan_config(p, 0, 8'd5, 64'hffff_ffff_ffff_ffff);
            plan_prefill(s0, 8, KEEP_OPEN);
            plan_prefill(s1, 6, KEEP_OPEN);
            plan_config(p, 1, 8'd1, 64'h00f8_0000_0000);
            plan_prefill(s0, 8, END_WITH_BEAT);
            plan_prefill(s1, 2, END_WITH_LAST);
          end
        endcase
        flush_plan(p);
      end
      drain(20000, "configuration round 1");
      for (int p = 0; p < PARTS; p++) begin
        hbm.b_extra[2 * p] = 0;
      end

      // second round, attributes from partition 3
      announce_attributes(3, 64'h0f7f);
      for (int p = 0; p < PARTS; p++) begin
        automatic head_sequence s0 = new_sequence(p, 0);
        automatic head_sequence s1 = new_sequence(p, 1);
        plan_prefill(s0, 5, KEEP_OPEN);
        plan_prefill(s1, 8, END_WITH_LAST);
        if (p % 2 == 0) begin
          plan_config(p, 1, 8'd1, 64'd0);
        end
        if (p == 3) begin
          plan_config(p, 0, 8'd0, 64'h0f7f);
        end
        plan_prefill(s0, 3 + 8, END_WITH_BEAT);
        plan_decode(s1, 2);
        flush_plan(p);
      end
      drain(20000, "configuration round 2");

      // rotation rounding edges, under the offsets left by the rounds
      for (int p = 0; p < PARTS; p++) begin
        plan_rotation_edges(p);
        flush_plan(p);
      end
      drain(20000, "rotation rounding edges");
    endtask

    task automatic run_axi_error();
      automatic int writes_before;
      automatic int reads_before;
      style = STYLE_RANDOM;
      back_pressure(85, 20, 30);
      hbm.r_interleave = 1;

      // chosen B and R errors, one failed fetch on every head followed at once by a step of its own
      b_error_period = 7;
      for (int p = 0; p < PARTS; p++) begin
        for (int h = 0; h < 2; h++) begin
          automatic head_sequence s = new_sequence(p, h);
          plan_prefill(s, pick(3, 5), END_WITH_LAST);
          plan_decode(s, 1, (p + h) % 2 == 0);
          plan_decode(s, 1, (p + h) % 2 == 1);
          plan_decode(s, 1);
        end
        flush_plan(p);
      end
      drain(20000, "error round");

      // R errors on the first beats of long bursts, whose other beats trail behind the next fetch of the head
      hbm.r_error_early = 1;
      hbm.r_gap_percent = 50;
      for (int p = 0; p < PARTS; p++) begin
        for (int h = 0; h < 2; h++) begin
          automatic head_sequence s = new_sequence(p, h, 5);
          plan_decode(s, 1, 1'b1);
          plan_decode(s, 1);
        end
        flush_plan(p);
      end
      drain(20000, "early error round");
      hbm.r_error_early = 0;
      hbm.r_gap_percent = 0;
      check_errors(saturate255(hbm.b_errors), saturate255(hbm.r_error_fetches), "after chosen errors");

      // write count saturation
      b_error_period = 1;
      for (int p = 0; p < PARTS; p++) begin
        plan_prefill_groups(p, 0, 2);
        plan_prefill_groups(p, 1, 2);
        flush_plan(p);
      end
      drain(20000, "saturation round");
      b_error_period = 0;
      $display("B errors given %0d, R error fetches %0d", hbm.b_errors, hbm.r_error_fetches);
      check_errors(saturate255(hbm.b_errors), saturate255(hbm.r_error_fetches), "after saturation");

      // rst_core_n clears the counts
      core_reset(16);
      writes_before = hbm.b_errors;
      reads_before = hbm.r_error_fetches;
      for (int p = 0; p < PARTS; p++) begin
        automatic head_sequence s = new_sequence(p, p % 2);
        plan_prefill(s, 3, END_WITH_LAST);
        plan_decode(s, 1);
        flush_plan(p);
      end
      drain(20000, "clean round");
      check_errors(hbm.b_errors - writes_before, hbm.r_error_fetches - reads_before, "after rst_core_n");
    endtask

    task automatic tap_checks();
      logic [63:0] out;
      logic [63:0] pattern;
      check_bypass(4'b0000);
      check_bypass(4'b0111);
      check_bypass(4'b1011);
      jtag.tap.instruction(IR_BIST_CTRL);
      jtag.tap.dr_scan(3, 64'b110, out);
      jtag.tap.dr_scan(3, 64'b000, out);
      if (out[2:0] !== 3'b110) begin
        fail($sformatf("BIST_CTRL read back %03b, expected 110", out[2:0]));
      end

      // scans that stop in Pause-IR and Pause-DR and go on
      for (int split = 0; split <= 4; split += 2) begin
        jtag.tap.paused_scan(1'b1, 4, split, {60'd0, IR_BIST_CTRL}, out);
        if (out[3:0] !== 4'b0001) begin
          fail($sformatf("IR captured %04b in a scan paused after %0d bits, expected 0001", out[3:0], split));
        end
      end
      jtag.tap.paused_scan(1'b0, 3, 1, 64'b100, out);
      jtag.tap.paused_scan(1'b0, 3, 3, 64'b010, out);
      if (out[2:0] !== 3'b100) begin
        fail($sformatf("BIST_CTRL read back %03b through a paused scan, expected 100", out[2:0]));
      end
      jtag.tap.paused_scan(1'b0, 3, 0, 64'b000, out);
      if (out[2:0] !== 3'b010) begin
        fail($sformatf("BIST_CTRL read back %03b through a paused scan, expected 010", out[2:0]));
      end
      jtag.tap.paused_scan(1'b1, 4, 1, {60'd0, IR_BYPASS}, out);
      pattern = {next_random(), next_random()};
      jtag.tap.paused_scan(1'b0, 12, 5, pattern, out);
      if (out[0] !== 1'b0 || out[11:1] !== pattern[10:0]) begin
        fail($sformatf("BYPASS through a paused scan shifted %03h out for %03h in", out[11:0], pattern[11:0]));
      end
      jtag.tap.tms_reset();
      jtag.tap.step_quiet(1'b0);
      check_bypass(IR_BYPASS);
    endtask

    task automatic fresh_traffic(input string what, input int groups = 1);
      for (int p = 0; p < PARTS; p++) begin
        automatic head_sequence s0 = new_sequence(p, 0);
        automatic head_sequence s1 = new_sequence(p, 1);
        plan_prefill(s0, 8 * groups + 3, END_WITH_LAST);
        plan_decode(s0, 1);
        plan_prefill(s1, 8 * groups, END_WITH_BEAT);
        flush_plan(p);
      end
      drain(20000, what);
    endtask

    // one stuck bit in every SRAM whose fail flag is set in mask, at a different word and bit in each, and
    // stuck at 0 in odd partitions
    function automatic void inject_faults(input logic [31:0] mask);
      automatic string names [4] = '{"u_tail0", "u_page0", "u_page1", "u_tail1"};
      for (int index = 0; index < 32; index++) begin
        automatic int p = index / 4;
        automatic int s = index % 4;
        automatic bit tail = (s == 0 || s == 3);
        if (mask[index]) begin
          bist_fault_pkg::add_fault($sformatf("u_part%0d.%s", p, names[s]), tail ? (5 + 7 * index) % 64 : 17 + 7 * index,
                                    tail ? (11 + 37 * index) % 256 : (3 + 5 * index) % 64, p % 2 == 0);
        end
      end
    endfunction

    task automatic run_bist_idle();
      style = STYLE_RANDOM;
      back_pressure(90, 8, 12);
      fresh_traffic("traffic before BIST", 0);
      inject_faults(FAULTS_IDLE);
      bist_run(2'b00, FAULTS_IDLE, 1'b0);
      bist_fault_pkg::clear_faults();
      bist_run(2'b10, 32'd0, 1'b1);
      fresh_traffic("traffic after BIST");
    endtask

    // BIST in mid-traffic
    task automatic run_bist_traffic();
      style = STYLE_RANDOM;
      back_pressure(70, 30, 30);
      phase_lossy = 1;
      b_error_period = 4;
      for (int p = 0; p < PARTS; p++) begin
        plan_mixed_head(p, 0, 3);
        plan_mixed_head(p, 1, 3);
        flush_plan(p);
      end
      core_cycles(700);
      if (hbm.pending_writes(0) == 0) begin
        fail("no traffic in flight when BIST starts");
      end
      if (hbm.b_errors == 0) begin
        fail("no B error counted before BIST");
      end
      bist_run(2'b01, 32'd0, 1'b0);
      wait_quiet(2000, "traffic cut by BIST");
      hbm.settle_expectations();
      phase_lossy = 0;
      b_error_period = 0;

      // the run cleared the error counts, and rst_core_n has not come yet
      check_errors(0, 0, "after BIST");
      core_reset(16);
      hbm.aw_forbidden = 0;
      hbm.ar_forbidden = 0;
      core_cycles(40);
      check_credits_home();
      fresh_traffic("traffic after BIST");
    endtask

    // BIST start with TCK stopped low right after the falling edge in Update-DR, while writes wait on AW
    task automatic run_bist_tck_stop();
      logic [63:0] out;
      realtime period = core_high + core_low;
      realtime update_fall;
      realtime capture;
      longint starts;
      longint starts_held;
      int expected;
      int polls;
      real done_cycles;
      style = STYLE_RANDOM;
      back_pressure(90, 8, 12);
      hbm.aw_ready_percent = 10;
      phase_lossy = 1;
      for (int p = 0; p < PARTS; p++) begin
        plan_mixed_head(p, 0, 2);
        plan_mixed_head(p, 1, 2);
        flush_plan(p);
      end
      core_cycles(600);
      if (!axi_awvalid || hbm.pending_writes(0) < 8) begin
        fail($sformatf("AW valid %0b with %0d writes expected when BIST starts, expected writes waiting", axi_awvalid,
                       hbm.pending_writes(0)));
      end

      // start 1, background 0, and TCK stopped for 2,000 clk_core cycles
      engine_rst_n = '0;
      jtag.tap.instruction(IR_BIST_CTRL);
      jtag.tap.dr_scan(3, 64'b000, out);
      jtag.tap.dr_shift_to_exit(3, 64'b001, out);
      jtag.tap.step_quiet(1'b1);
      jtag.tap.hold_low();
      update_fall = $realtime;
      starts = hbm.aw_starts;
      expected = hbm.pending_writes(0);
      hbm.mark_stale();
      bist_hold = 1;
      #(24.0 * period);
      hbm.hold_requests();
      credit_forbidden = 1;
      starts_held = hbm.aw_starts;
      #(1976.0 * period);
      $display("bist_tck_stop: %0d writes expected at the falling edge in Update-DR, %0d presented on AXI in the first 24 cycles after it, %0d later while TCK was stopped",
               expected, starts_held - starts, hbm.aw_starts - starts_held);
      jtag.tap.resume(1'b0);

      // done read by two-bit scans, each captured three TCK periods after it begins
      jtag.tap.instruction(IR_BIST_STATUS);
      for (polls = 0; polls < 80; polls++) begin
        capture = $realtime + 60.0;
        jtag.tap.dr_scan(2, 64'd0, out);
        if (out[1]) begin
          break;
        end
      end
      done_cycles = (capture - update_fall) / period;
      $display("bist_tck_stop: done read %0.0f clk_core cycles after the falling edge in Update-DR", done_cycles);
      if (!out[1] || done_cycles < 6400.0 || done_cycles > 6681.0) begin
        fail($sformatf("done read %0.0f clk_core cycles after the falling edge in Update-DR, expected 6400 to 6681",
                       done_cycles));
      end

      wait_quiet(2000, "traffic cut by BIST");
      hbm.settle_expectations();
      phase_lossy = 0;
      core_reset(16);
      hbm.aw_forbidden = 0;
      hbm.ar_forbidden = 0;
      back_pressure(90, 8, 12);

      // starts whose falling edge in Update-DR comes while rst_core_n is low
      jtag.tap.instruction(IR_BIST_CTRL);
      jtag.tap.dr_scan(3, 64'b000, out);
      start_in_reset(100.0 * period, 50);
      start_in_reset(3.0, 0);
    endtask

    // BIST_CTRL written with start 1, the falling edge in Update-DR coming the given time before the release of
    // rst_core_n, and TCK stopped low after it until some cycles after the release
    task automatic start_in_reset(input realtime ahead, input int linger);
      localparam int CYCLES = 200;
      logic [63:0] out;
      realtime period = core_high + core_low;
      realtime update_fall;
      realtime released;
      int lead = int'($ceil((ahead + 20.0) / period)) + 1;
      jtag.tap.dr_shift_to_exit(3, 64'b001, out);
      jtag.tap.hold_low();
      fork
        core_reset(CYCLES);
        begin
          repeat (CYCLES - lead) @(posedge clk_core);
          #(lead * period + 0.1 - ahead - 20.0);
          jtag.tap.resume(1'b1);
          jtag.tap.hold_low();
          update_fall = $realtime;
          wait (rst_core_n);
          released = $realtime;
          core_cycles(linger);
          jtag.tap.resume(1'b0);
        end
      join
      if (released - update_fall < ahead - 0.01 || released - update_fall > ahead + 0.01) begin
        fail($sformatf("falling edge in Update-DR %0.3f ns before the release, expected %0.3f ns", released - update_fall,
                       ahead));
      end

      jtag.tap.instruction(IR_BIST_STATUS);
      jtag.tap.dr_scan(2, 64'd0, out);
      if (out[1:0] !== 2'b00) begin
        fail($sformatf("a start whose falling edge in Update-DR came %0.1f ns before the release of rst_core_n gave busy and done %02b, expected 00",
                       ahead, out[1:0]));
        core_reset(16);
      end
      jtag.tap.instruction(IR_BIST_CTRL);
      jtag.tap.dr_scan(3, 64'b000, out);
    endtask

    task automatic run_startup();
      style = STYLE_RANDOM;
      back_pressure(90, 8, 12);
      fresh_traffic("traffic after power-on");
      tap_checks();

      // engine reset inside the core reset
      core_reset(16, 3, 1);
      fresh_traffic("traffic after an inner engine reset");

      // engine reset first, released early
      engine_rst_n = '0;
      core_cycles(5);
      rst_core_n = 1'b0;
      core_cycles(16);
      engine_rst_n = '1;
      core_cycles(150);
      rst_core_n = 1'b1;
      fresh_traffic("traffic after an early engine release");

      // NoC released last
      rst_core_n = 1'b0;
      rst_noc_n = 1'b0;
      engine_rst_n = '0;
      core_cycles(16);
      engine_rst_n = '1;
      core_cycles(2);
      rst_core_n = 1'b1;
      core_cycles(30);
      rst_noc_n = 1'b1;
      fresh_traffic("traffic after a late NoC release");
    endtask

    // three rounds of a decode step on every head, each cut by a core reset once its fetch is on AXI with the R
    // data held. The NoC side then has three stale fetches on every ID, and a fresh step must get its own data.
    task automatic stale_fetches();
      automatic longint fetches_before;
      automatic longint start;
      for (int round = 0; round < 3; round++) begin
        // set in every round, because Verilator 5.046 drops this assignment when it stands once before the loop
        phase_lossy = 1;
        fetches_before = hbm.fetches;
        start = engine.cycle;
        for (int p = 0; p < PARTS; p++) begin
          for (int h = 0; h < 2; h++) begin
            automatic head_sequence s = new_sequence(p, h, 1);
            hbm.r_hold[2 * p + h] = 1;
            plan_decode(s, 1);
          end
          flush_plan(p);
        end
        while (hbm.fetches < fetches_before + 2 * PARTS) begin
          core_cycles(1);
          if (engine.cycle - start > 2000) begin
            fail($sformatf("only %0d of %0d fetches reached AXI in round %0d", hbm.fetches - fetches_before, 2 * PARTS, round));
            break;
          end
        end
        core_cycles(pick(0, 6));
        core_reset(16);
      end
      hbm.settle_expectations();
      phase_lossy = 0;

      // the fresh fetches wait on the NoC side behind the stale ones
      for (int p = 0; p < PARTS; p++) begin
        for (int h = 0; h < 2; h++) begin
          automatic head_sequence s = new_sequence(p, h, 1);
          plan_decode(s, 1);
        end
        flush_plan(p);
      end
      core_cycles(200);
      for (int id = 0; id < 16; id++) begin
        hbm.r_hold[id] = 0;
      end
      drain(20000, "decode steps after stale fetches");
    endtask

    // core reset around write FIFO activity
    task automatic run_reset_core();
      automatic longint sent_at;
      automatic longint starts;
      automatic int latency;
      style = STYLE_RANDOM;
      back_pressure(80, 10, 20);
      stale_fetches();

      // calibration
      for (int p = 0; p < PARTS; p++) begin
        automatic head_sequence s = new_sequence(p, p % 2);
        plan_prefill(s, 2, END_WITH_LAST);
        flush_plan(p);
      end
      starts = hbm.aw_starts;
      wait_sent();
      sent_at = engine.cycle;
      while (hbm.aw_starts == starts && engine.cycle - sent_at < 2000) begin
        core_cycles(1);
      end
      latency = int'(engine.cycle - sent_at);
      $display("first write %0d cycles after the last beat", latency);
      drain(20000, "calibration");

      // reset start swept over the first writes
      for (int step = 0; step < 10; step++) begin
        automatic int delay = latency - 8 + step + ((step >= 8) ? 8 * (step - 7) : 0);
        phase_lossy = 1;
        for (int p = 0; p < PARTS; p++) begin
          automatic head_sequence s = new_sequence(p, (p + step) % 2);
          plan_prefill(s, 2, END_WITH_LAST);
          flush_plan(p);
        end
        wait_sent();
        core_cycles(delay);
        #(0.1 * (step % 4));
        core_reset(16);
        wait_quiet(4000, "cut traffic");
        hbm.settle_expectations();
        phase_lossy = 0;
        fresh_traffic($sformatf("traffic after core reset %0d", step), 0);
      end
    endtask

    // NoC reset with a decode fetch outstanding on every head
    task automatic run_reset_noc();
      automatic int tags [$];
      style = STYLE_RANDOM;
      back_pressure(70, 30, 30);
      fresh_traffic("warm-up");

      phase_lossy = 1;
      phase_loose_decode = 1;
      held_tags.delete();
      for (int p = 0; p < PARTS; p++) begin
        for (int h = 0; h < 2; h++) begin
          automatic head_sequence s = new_sequence(p, h);
          plan_prefill(s, 8 * pick(0, 2) + pick(1, 6), END_WITH_LAST);
          plan_decode(s, 2, 1'b0, 1'b1);
        end
        flush_plan(p);
      end

      // held fetches on the bus
      for (int i = 0; i < 4000; i++) begin
        automatic int held = 0;
        hbm.open_fetch_tags(tags);
        foreach (tags[j]) begin
          foreach (held_tags[k]) begin
            if (tags[j] == held_tags[k]) begin
              held++;
            end
          end
        end
        if (held == held_tags.size()) begin
          break;
        end
        if (i == 3999) begin
          fail($sformatf("only %0d of %0d held fetches reached AXI", held, held_tags.size()));
        end
        core_cycles(1);
      end
      core_cycles(20);
      foreach (held_tags[k]) begin
        hbm.forbid_tag(held_tags[k]);
      end
      #0.17;
      noc_reset(NOC_RESET_CYCLES);
      for (int p = 0; p < PARTS; p++) begin
        hold_packet[p] = -1;
      end
      wait_quiet(8000, "traffic cut by the NoC reset", 500);
      hbm.settle_expectations();
      phase_lossy = 0;
      phase_loose_decode = 0;

      // heads go on, barrier passes
      for (int p = 0; p < PARTS; p++) begin
        automatic head_sequence s0 = new_sequence(p, 0);
        automatic head_sequence s1 = new_sequence(p, 1);
        plan_prefill(s0, 4, END_WITH_LAST);
        plan_prefill(s1, 8, KEEP_OPEN);
        plan_config(p, 0, 8'd1, 64'(40'h20_0000_0000 * (p + 1)));
        plan_decode(s0, 2);
        plan_prefill(s1, 2, END_WITH_LAST);
        flush_plan(p);
      end
      drain(20000, "traffic after the NoC reset");

      // write cut on the bus
      phase_lossy = 1;
      phase_loose_decode = 1;
      for (int p = 0; p < PARTS; p++) begin
        plan_prefill_groups(p, 0, 1, 2);
        plan_prefill_groups(p, 1, 1);
        flush_plan(p);
      end
      hbm.aw_ready_percent = 0;
      hbm.w_ready_percent = 0;
      while (!axi_awvalid) begin
        core_cycles(1);
      end
      core_cycles(3);
      noc_reset(NOC_RESET_CYCLES);
      back_pressure(70, 30, 30);
      wait_quiet(8000, "writes cut by the NoC reset", 500);
      hbm.settle_expectations();
      phase_lossy = 0;
      phase_loose_decode = 0;
      fresh_traffic("traffic after the second NoC reset");
    endtask

    task automatic run_reset_jtag();
      logic [33:0] status;
      logic [63:0] out;
      style = STYLE_RANDOM;
      back_pressure(80, 10, 20);

      // TRST during traffic
      for (int p = 0; p < PARTS; p++) begin
        plan_mixed_head(p, 0, 1);
        plan_mixed_head(p, 1, 1);
        flush_plan(p);
      end
      core_cycles(300);
      jtag.tap.pulse_trst(1'b0, TRST_LENGTH);
      check_bypass(IR_BYPASS);
      core_cycles(200);
      jtag.tap.pulse_trst(1'b1, TRST_LENGTH);
      jtag.tap.step_quiet(1'b0);
      jtag.tap.instruction(IR_BIST_CTRL);
      jtag.tap.dr_scan(3, 64'd0, out);
      if (out[2:0] !== 3'b000) begin
        fail($sformatf("BIST_CTRL reads %03b after TRST, expected 000", out[2:0]));
      end
      drain(20000, "traffic across TRST");

      // BIST run across TRST
      inject_faults(~FAULTS_IDLE);
      engine_rst_n = '0;
      bist_start(2'b11);
      bist_hold = 1;
      hbm.mark_stale();
      jtag.tap.idle(40);
      jtag.tap.pulse_trst(1'b1, TRST_LENGTH);
      jtag.tap.step_quiet(1'b0);
      bist_wait(60, status);
      bist_fault_pkg::clear_faults();
      if (status[33:2] !== ~FAULTS_IDLE) begin
        fail($sformatf("BIST fail flags %08h after TRST, expected %08h", status[33:2], ~FAULTS_IDLE));
      end
      core_reset(16);
      fresh_traffic("traffic after BIST and TRST");
    endtask

    // reset sweep over one decode step
    task automatic sweep_one(input bit noc, input int delay, input realtime fraction, input int step);
      automatic head_sequence s [PARTS];
      phase_lossy = 1;
      for (int p = 0; p < PARTS; p++) begin
        s[p] = new_sequence(p, (p + step) % 2, 1);
        plan_decode(s[p], 1);
        flush_plan(p);
      end
      wait_sent();
      core_cycles(delay);
      #(fraction);
      // the partitions run on through a NoC reset, so the fresh step on the other head goes at once, beside what is
      // left of the cut one, and the lossy expectations are settled when both are done.
      if (noc) begin
        noc_reset(NOC_RESET_CYCLES);
      end else begin
        core_reset(16);
        wait_quiet(4000, $sformatf("step cut by core reset %0d", step), 120);
        hbm.settle_expectations();
      end
      phase_lossy = 0;

      for (int p = 0; p < PARTS; p++) begin
        s[p] = new_sequence(p, (p + step + 1) % 2, 1);
        plan_decode(s[p], 1);
        flush_plan(p);
      end
      wait_done(20000, $sformatf("step after %s reset %0d", noc ? "NoC" : "core", step));
      hbm.settle_expectations();
    endtask

    task automatic run_reset_sweep();
      automatic longint start;
      automatic int ar_at = 0;
      automatic int aw_at = 0;
      automatic int done_at = 0;
      automatic longint fetches_before;
      automatic longint writes_before;
      style = STYLE_RANDOM;
      back_pressure(100, 2, 2);

      // calibration
      for (int p = 0; p < PARTS; p++) begin
        automatic head_sequence s = new_sequence(p, p % 2, 1);
        plan_decode(s, 1);
        flush_plan(p);
      end
      fetches_before = hbm.fetches;
      writes_before = hbm.aw_starts;
      wait_sent();
      start = engine.cycle;
      while (!traffic_done()) begin
        core_cycles(1);
        if (ar_at == 0 && hbm.fetches > fetches_before) begin
          ar_at = int'(engine.cycle - start);
        end
        if (aw_at == 0 && hbm.aw_starts > writes_before) begin
          aw_at = int'(engine.cycle - start);
        end
        if (engine.cycle - start > 5000) begin
          fail("calibration step did not finish");
          break;
        end
      end
      done_at = int'(engine.cycle - start);
      $display("decode step: fetch at %0d, first write at %0d, done at %0d cycles after its last beat", ar_at, aw_at, done_at);
      wait_done(2000, "calibration");
      hbm.settle_expectations();

      for (int step = 0; step < 10; step++) begin
        sweep_one(0, ar_at - 5 + step, 0.13 * (step % 7), step);
      end
      for (int step = 0; step < 6; step++) begin
        sweep_one(0, aw_at - 4 + step, 0.11 * (step % 8), step);
      end
      for (int step = 0; step < 10; step++) begin
        sweep_one(1, ar_at - 5 + step, 0.09 * (step % 9), step);
      end
      for (int step = 0; step < 6; step++) begin
        sweep_one(1, aw_at - 4 + 2 * step, 0.07 * (step % 11), step);
      end
    endtask

    // a random delay that ends inside the present clk_core cycle and 20 ps or more from a clk_noc edge, where
    // the NoC side and the AXI checks would see the reset pin in either order
    function automatic realtime inside_core_cycle();
      automatic realtime delay = 0.01 * real'(pick(1, 79));
      automatic realtime phase = $realtime + delay - noc_edge_last;
      phase = phase - NOC_PERIOD * $floor(phase / NOC_PERIOD);
      if (phase < 0.02 || phase > NOC_PERIOD - 0.02) begin
        delay += 0.04;
      end
      return delay;
    endfunction

    // NoC resets at random points of the core cycle while the decode fetches of all partitions are granted at the
    // merge. Each cut step is followed by another on its head, which completes only if the cut fetch has ended at
    // its partition, in data or in error, exactly once.
    task automatic run_reset_stop();
      automatic int ar_at = 0;
      automatic int cut_steps = 0;
      automatic longint start;
      automatic longint fetches_before;
      automatic head_sequence s [PARTS];
      style = STYLE_RANDOM;
      back_pressure(100, 2, 2);

      // calibration
      for (int p = 0; p < PARTS; p++) begin
        s[p] = new_sequence(p, p % 2, 1);
        plan_decode(s[p], 1);
        flush_plan(p);
      end
      fetches_before = hbm.fetches;
      wait_sent();
      start = engine.cycle;
      while (hbm.fetches == fetches_before && engine.cycle - start < 2000) begin
        core_cycles(1);
      end
      ar_at = int'(engine.cycle - start);
      $display("reset_stop: first fetch on AR %0d cycles after the last beat of a decode step", ar_at);
      wait_done(4000, "calibration of the NoC resets");
      hbm.settle_expectations();

      for (int trial = 0; trial < STOP_TRIALS && total_errors() == 0; trial++) begin
        phase_lossy = 1;
        for (int p = 0; p < PARTS; p++) begin
          s[p] = new_sequence(p, (p + trial) % 2, 1);
          plan_decode(s[p], 1);
          flush_plan(p);
        end
        cut_steps += PARTS;
        wait_sent();
        core_cycles(ar_at + pick(STOP_EARLIEST, STOP_LATEST));
        #(inside_core_cycle());
        noc_reset(NOC_RESET_CYCLES);
        phase_lossy = 0;

        for (int p = 0; p < PARTS; p++) begin
          s[p] = new_sequence(p, (p + trial) % 2, 1);
          plan_decode(s[p], 1);
          flush_plan(p);
        end
        wait_done(4000, $sformatf("decode steps after NoC reset %0d", trial));
        hbm.settle_expectations();
      end
      $display("reset_stop: %0d decode steps cut by NoC resets, %0d fetches on AR in all", cut_steps, hbm.fetches);
    endtask

    // NoC resets inside the clk_noc cycle in which axi_rready is high for the first R beat of a decode fetch, at
    // RBEAT_TRIALS points of that cycle and as many phases of the two clocks, while every other head streams a
    // prefill group. At the assertion the subordinate drops RVALID and drives the ID of a prefill head, other
    // data and OKAY. No beat was transferred, so the fetch must end in error at its partition, with no write of
    // its step, the prefill results must stay exact, and a further step on the cut head must complete.
    task automatic run_reset_rbeat();
      style = STYLE_RANDOM;
      back_pressure(100, 2, 2);
      for (int trial = 0; trial < RBEAT_TRIALS; trial++) begin
        automatic realtime offset = (real'(trial) + 0.5) * NOC_PERIOD / RBEAT_TRIALS;
        automatic realtime phase = (real'((5 * trial + 2) % RBEAT_TRIALS) + 0.5) * NOC_PERIOD / RBEAT_TRIALS;
        rbeat_trial(trial, offset, phase);
      end
    endtask

    task automatic rbeat_trial(input int trial, input realtime offset, input realtime phase);
      automatic int cut_part = pick(0, PARTS - 1);
      automatic int cut_head = pick(0, 1);
      automatic int cut_id = 2 * cut_part + cut_head;
      automatic int victim_id;
      automatic int waited = 0;
      automatic longint start;
      automatic head_sequence s;
      do begin
        victim_id = pick(0, 2 * PARTS - 1);
      end while (victim_id / 2 == cut_part);

      core_cycles(1);
      align_clocks(phase);

      // a fetching decode step on the cut head, a prefill group on every other head
      hbm.r_hold[cut_id] = 1;
      fetch_cut_by_reset = 1;
      for (int p = 0; p < PARTS; p++) begin
        for (int h = 0; h < 2; h++) begin
          if (2 * p + h == cut_id) begin
            s = new_sequence(p, h, pick(1, 7));
            plan_decode(s, 1, 1'b1);
          end else begin
            plan_prefill(new_sequence(p, h), GROUP_TOKENS, END_WITH_LAST);
          end
        end
        flush_plan(p);
      end
      fetch_cut_by_reset = 0;
      start = engine.cycle;
      while (hbm.r_pending[cut_id].size() == 0 || engine.cycle - start < RBEAT_HOLD) begin
        core_cycles(1);
        if (engine.cycle - start > 2000) begin
          fail($sformatf("reset_rbeat %0d: fetch of queue %0d not on AXI", trial, cut_id));
          break;
        end
      end

      // the beat offered, and axi_rready high in the cycle after
      hbm.r_hold[cut_id] = 0;
      do begin
        @(posedge clk_noc);
        #0.01;
        waited++;
      end while (!(axi_rvalid && axi_rready && axi_rid == 4'(cut_id)) && waited < 100);
      if (waited >= 100) begin
        fail($sformatf("reset_rbeat %0d: no R beat of queue %0d taken up", trial, cut_id));
      end

      hbm.r_reset_id = 4'(victim_id);
      hbm.r_reset_data = {16{next_random()}};
      hbm.r_reset_last = 1'(next_random());
      hbm.r_reset_drive = 1;
      #(noc_edge_last + offset - $realtime);
      $display("reset_rbeat %0d: rst_noc_n %0.3f ns into the cycle with axi_rready high for queue %0d, clk_noc %0.3f ns ahead of clk_core at the start, R then shows queue %0d",
               trial, offset, cut_id, phase, victim_id);
      noc_reset(NOC_RESET_CYCLES);
      hbm.r_reset_drive = 0;

      // the cut head takes a further step
      s = new_sequence(cut_part, cut_head, pick(1, 7));
      plan_decode(s, 1);
      flush_plan(cut_part);
      drain(20000, $sformatf("prefill and decode after NoC reset %0d of reset_rbeat", trial));
    endtask

    // One prefill group of two tokens, whose 11 writes the partition sends one after another, from a given phase
    // of the clocks, with a NoC reset assert_at ns after the group is queued, or none if it is negative. Gives the
    // addresses of the writes in model order. Transfers on AW are in the AW log, and the trial waits for all of
    // them or until horizon ns after the start.
    task automatic assembly_trial(input int p, input int h, input realtime phase, input realtime assert_at,
                                  input realtime horizon, output logic [39:0] addresses [$], output realtime start,
                                  output realtime released);
      automatic int first = model[p].requests.size();
      automatic int waited = 0;
      core_cycles(1);
      align_clocks(phase);
      start = $realtime;
      released = start;
      aw_log_time.delete();
      aw_log_address.delete();
      aw_logging = 1;
      phase_lossy = assert_at >= 0.0;
      plan_prefill(new_sequence(p, h), 2, END_WITH_LAST);
      flush_plan(p);
      phase_lossy = 0;
      addresses.delete();
      for (int i = first; i < model[p].requests.size(); i++) begin
        if (model[p].requests[i].kind == REQUEST_WRITE) begin
          addresses.push_back(model[p].requests[i].address + offset[p]);
        end
      end

      if (assert_at >= 0.0) begin
        #(start + assert_at - $realtime);
        noc_reset(NOC_RESET_CYCLES);
        released = $realtime;
      end
      while (aw_log_address.size() < addresses.size() && $realtime < start + horizon) begin
        core_cycles(1);
      end

      // late and repeated transfers, then the B responses
      core_cycles(24);
      aw_logging = 0;
      while (!hbm.quiet() && waited < 200) begin
        core_cycles(1);
        waited++;
      end
      hbm.settle_expectations();
    endtask

    // NoC resets swept in 0.3 ns steps across the cycles in which the ninth write of a prefill group is assembled,
    // granted and pushed into the write FIFO, with AW always ready and B after 4 cycles. Every trial starts from
    // the same state and clock phase as an undisturbed one, which gives the time at which each write reaches AW
    // when nothing intervenes. A write that it transferred before the assertion must come at the same time, one
    // that it transferred within ASSEMBLY_LOSS_WINDOW after the assertion may be lost, and every other write must
    // be transferred exactly once after the reset, with its data checked by the subordinate.
    task automatic run_reset_assembly();
      automatic int part = pick(0, PARTS - 1);
      automatic int head = pick(0, 1);
      automatic realtime phase = 0.01 * real'(pick(2, 78));
      automatic logic [39:0] addresses [$];
      automatic realtime undisturbed [$];
      automatic realtime sorted [$];
      automatic realtime start;
      automatic realtime released;
      automatic realtime target;
      if ($test$plusargs("sync_late") || $test$plusargs("stop_skew")) begin
        fail("reset_assembly compares each trial with an undisturbed one, which the random timing of +sync_late and +stop_skew does not repeat");
        return;
      end
      style = STYLE_RANDOM;
      back_pressure(100, 4, 4);
      hbm.b_latency_min = 4;

      // undisturbed trial
      assembly_trial(part, head, phase, -1.0, 4000.0, addresses, start, released);
      foreach (addresses[i]) begin
        undisturbed.push_back(-1.0);
        foreach (aw_log_address[j]) begin
          if (aw_log_address[j] == addresses[i]) begin
            undisturbed[i] = aw_log_time[j] - start;
          end
        end
        if (undisturbed[i] < 0.0) begin
          fail($sformatf("reset_assembly: write %0d of the undisturbed group (%010h) not on AW", i, addresses[i]));
          return;
        end
      end
      sorted = undisturbed;
      sorted.sort();
      target = sorted[8];
      $display("reset_assembly: partition %0d head %0d, %0d writes on AW from %0.3f to %0.3f ns after the group was queued, the ninth at %0.3f ns",
               part, head, addresses.size(), sorted[0], sorted[sorted.size() - 1], target);

      for (int step = 0; step < ASSEMBLY_STEPS; step++) begin
        automatic realtime assert_at = target - ASSEMBLY_EARLIEST + ASSEMBLY_STEP * real'(step);
        automatic realtime noc_offset = assert_at + 0.05 + phase;
        automatic int lost = 0;
        automatic int late = 0;
        automatic bit diverged = 0;

        // 20 ps or more from a clk_noc edge, where the subordinate's checks would see the reset pin in either order
        noc_offset -= NOC_PERIOD * $floor(noc_offset / NOC_PERIOD);
        if (noc_offset < 0.02 || noc_offset > NOC_PERIOD - 0.02) begin
          assert_at += 0.04;
        end
        assembly_trial(part, head, phase, assert_at, sorted[sorted.size() - 1] + 2.0 * NOC_RESET_CYCLES * NOC_PERIOD + 20.0,
                       addresses, start, released);

        foreach (addresses[i]) begin
          automatic int seen = 0;
          automatic realtime at = -1.0;
          foreach (aw_log_address[j]) begin
            if (aw_log_address[j] == addresses[i]) begin
              seen++;
              at = aw_log_time[j] - start;
            end
          end
          if (seen > 1) begin
            fail($sformatf("reset_assembly: write %0d of the group (%010h) transferred %0d times with a NoC reset %0.3f ns after the group was queued",
                           i, addresses[i], seen, assert_at));
          end else if (undisturbed[i] < assert_at) begin
            if (seen == 0 || at < undisturbed[i] - 0.002 || at > undisturbed[i] + 0.002) begin
              diverged = 1;
            end
          end else if (seen == 0) begin
            lost++;
            if (undisturbed[i] > assert_at + ASSEMBLY_LOSS_WINDOW) begin
              fail($sformatf("reset_assembly: write %0d of the group (%010h) lost to a NoC reset %0.3f ns after the group was queued, though undisturbed it reached AW %0.3f ns after the assertion",
                             i, addresses[i], assert_at, undisturbed[i] - assert_at));
            end
          end else if (at < released - start) begin
            diverged = 1;
          end else begin
            late++;
          end
        end
        if (diverged) begin
          fail($sformatf("reset_assembly: the trial with a NoC reset %0.3f ns after the group was queued left the undisturbed timing before the reset",
                         assert_at));
        end
        $display("reset_assembly: NoC reset %0.3f ns after the group was queued, %0d writes lost, %0d after the reset", assert_at,
                 lost, late);
      end
    endtask

    // all resets together
    task automatic run_reset_all();
      style = STYLE_RANDOM;
      back_pressure(80, 10, 20);
      fresh_traffic("traffic after a random start");
      for (int round = 0; round < 3; round++) begin
        phase_lossy = 1;
        phase_loose_decode = 1;
        for (int p = 0; p < PARTS; p++) begin
          plan_mixed_head(p, 0, 1);
          plan_mixed_head(p, 1, 1);
          flush_plan(p);
        end
        core_cycles(250 + 37 * round);
        if (round != 1) begin
          jtag.tap.stop_clock();
        end
        #(0.21 * round);
        hbm.mark_stale();
        rst_core_n = 1'b0;
        rst_noc_n = 1'b0;
        engine_rst_n = '0;
        jtag.tap.trst_assert();
        if (round == 0) begin
          noc_cycles(NOC_RESET_CYCLES);
          #0.1;
          rst_noc_n = 1'b1;
          jtag.tap.trst_release();
          core_cycles(16);
          engine_rst_n = '1;
          core_cycles(1);
          rst_core_n = 1'b1;
        end else if (round == 1) begin
          core_cycles(16);
          engine_rst_n = '1;
          jtag.tap.trst_release();
          core_cycles(1);
          rst_core_n = 1'b1;
          core_cycles(3);
          rst_noc_n = 1'b1;
        end else begin
          core_cycles(16);
          engine_rst_n = '1;
          core_cycles(1);
          jtag.tap.trst_release();
          rst_noc_n = 1'b1;
          rst_core_n = 1'b1;
        end
        hbm.force_ready = 1;
        jtag.tap.start_clock();
        noc_cycles(4);
        hbm.force_ready = 0;
        jtag.tap.step_quiet(1'b0);
        check_bypass(IR_BYPASS);
        wait_quiet(4000, $sformatf("traffic cut in reset round %0d", round), 300);
        hbm.settle_expectations();
        phase_lossy = 0;
        phase_loose_decode = 0;
        fresh_traffic($sformatf("traffic after reset round %0d", round), 0);
      end
    endtask

    // time from the last clk_noc edge to the clk_core edge that core_cycles last waited for
    function automatic realtime noc_phase_now();
      automatic realtime core_edge = $realtime - 0.05;
      return core_edge - ((noc_edge_last <= core_edge) ? noc_edge_last : noc_edge_before);
    endfunction

    // a NoC reset holds a prefill group of writes of every partition at the merge. clk_noc is shifted during
    // the reset so that a clk_core edge follows a clk_noc edge by phase ns, rst_noc_n is released just after
    // that clk_core edge, and rst_core_n asserts delay cycles later, while the link resumes. The writes from
    // before the core reset may be lost or completed, but none may reach AXI after the reset has ended.
    // clk_noc is shifted so that at the ninth clk_core edge from here a clk_noc edge comes phase ns before it. The
    // shift is taken at the next falling edge of clk_noc, well before that clk_core edge.
    task automatic align_clocks(input realtime phase);
      automatic realtime shift = noc_phase_now() + 9.0 * (core_high + core_low) - phase;
      noc_shift = shift - NOC_PERIOD * $floor(shift / NOC_PERIOD);
      core_cycles(9);
      if (noc_phase_now() < phase - 0.002 || noc_phase_now() > phase + 0.002) begin
        fail($sformatf("clk_noc edge %0.3f ns before the clk_core edge, expected %0.3f ns", noc_phase_now(), phase));
      end
    endtask

    task automatic release_trial(input realtime phase, input int delay, input int trial);
      automatic int waited = 0;
      phase_lossy = 1;
      for (int p = 0; p < PARTS; p++) begin
        automatic head_sequence s = new_sequence(p, (p + trial) % 2);
        plan_prefill(s, 2, END_WITH_LAST);
        flush_plan(p);
      end
      wait_sent();
      core_cycles(40);
      rst_noc_n = 1'b0;
      core_cycles(80);
      align_clocks(phase);
      #0.05;
      rst_noc_n = 1'b1;
      core_cycles(delay);
      core_reset(16);

      while (axi_awvalid || axi_wvalid || hbm.aw_q.size() > 0 || hbm.w_q.size() > 0) begin
        core_cycles(1);
        waited++;
        if (waited > 20) begin
          fail($sformatf("AXI write still open 20 cycles after core reset %0d ended", trial));
          break;
        end
      end
      hbm.settle_expectations();
      phase_lossy = 0;
      wait_quiet(4000, $sformatf("link after core reset %0d", trial), 120);
    endtask

    task automatic run_reset_release();
      automatic int trial = 0;
      style = STYLE_RANDOM;
      back_pressure(100, 2, 2);
      for (int bin = 0; bin < 9; bin++) begin
        automatic realtime phase = (real'(bin) + 0.5) * NOC_PERIOD / 9.0;
        for (int delay = 4; delay <= 13; delay++) begin
          release_trial(phase, delay, trial);
          trial++;
        end
        $display("release sweep: trials %0d to %0d with clk_noc %0.3f ns ahead of clk_core", trial - 10, trial - 1, phase);
        fresh_traffic($sformatf("traffic after the core resets at phase %0.3f ns", phase), 0);
      end
    endtask

    // decode step of one head queue, with a tail fetch
    function automatic int decode_step(input int id, input int most = 7);
      automatic int p = id / 2;
      automatic head_sequence s = new_sequence(p, id % 2, pick(1, most));
      automatic int tag = make_tag(p, sent_packets[p]);
      plan_decode(s, 1);
      flush_plan(p);
      return tag;
    endfunction

    task automatic decode_steps(input int ids [$], input string what);
      foreach (ids[i]) begin
        void'(decode_step(ids[i], 3));
      end
      drain(20000, what);
    endtask

    task automatic wait_presented(input bit write, input int id, input string what, output int cycles);
      cycles = 0;
      while (!(write ? axi_awvalid : (axi_arvalid && axi_arid == 4'(id)))) begin
        core_cycles(1);
        cycles++;
        if (cycles > 3000) begin
          fail($sformatf("%s: no %s presented on AXI", what, write ? "write" : "fetch"));
          return;
        end
      end
    endtask

    function automatic void forbid_requests(input string reason);
      hbm.forbidden_reason = reason;
      hbm.forbidden_since = hbm.cycle;
      hbm.late_writes = 0;
      hbm.aw_forbidden = 1;
      hbm.ar_forbidden = 1;
    endfunction

    function automatic void allow_requests();
      hbm.aw_forbidden = 0;
      hbm.ar_forbidden = 0;
      hbm.forbidden_reason = "while the core logic is held in reset";
    endfunction

    // the NoC side stops within 6.0 ns of rst_core_n, and from the cycle after only the presented request may be
    // accepted. Its readies rise at random until a few cycles after the reset. The B of a presented write is
    // delayed to make fresh writes wait for it.
    task automatic stop_core(input string what, input bit write, input int id);
      fork
        core_reset(16);
        begin
          noc_cycles(9);
          forbid_requests($sformatf("after the link stopped (%s)", what));
          if (write) begin
            hbm.writes_before_stop = hbm.writes_unanswered();
            hbm.b_extra[id] = pick(200, 500);
            fork
              begin
                noc_cycles(pick(0, 26));
                hbm.aw_ready_percent = 100;
              end
              begin
                noc_cycles(pick(0, 26));
                hbm.w_ready_percent = 100;
              end
            join
          end else begin
            noc_cycles(pick(0, 26));
            hbm.ar_ready_percent = 100;
          end

          // the presented write is one of the stale ones for the fence check
          hbm.stale_until = hbm.cycle + 40;
        end
      join
    endtask

    task automatic stop_noc();
      noc_reset(NOC_RESET_CYCLES);
      back_pressure(100, 4, 8);
    endtask

    // fetches held behind one presented on AR. The fetch next to it is of the same ID in every round, because
    // a count not taken back at its drop blocks the ID only after three rounds. It is stepped alone, well ahead
    // of the others, so that it is the one in the second output entry when the stop comes. In the NoC round the
    // others fill the fetch FIFO and wait in the request ports, and every one of them must be presented after
    // the reset.
    task automatic waiting_fetches(input bit noc, input int waiting_id, input int round, output int ids [$]);
      automatic string reset_name = noc ? "NoC" : "core";
      automatic string what = $sformatf("fetches held at a %s reset, round %0d", reset_name, round);
      automatic int presented_id;
      automatic int tags [$];
      automatic int latency;
      automatic int waiting;
      automatic longint fetches_before;
      automatic int accepted_from;
      automatic int accepted [16];

      do begin
        presented_id = pick(0, 2 * PARTS - 1);
      end while (presented_id / 2 == waiting_id / 2);
      ids.delete();
      ids.push_back(presented_id);
      ids.push_back(waiting_id);
      for (int id = 0; id < 2 * PARTS; id++) begin
        if (id != presented_id && id != waiting_id && pick(0, 3) == 0 && ids.size() < 6) begin
          ids.push_back(id);
        end
      end
      if (ids.size() == 2) begin
        ids.push_back(presented_id ^ 1);
      end
      while (noc && ids.size() < 6) begin
        automatic int id = pick(0, 2 * PARTS - 1);
        if (!(id inside {ids})) begin
          ids.push_back(id);
        end
      end

      // presented fetch
      phase_lossy = 1;
      hbm.ar_ready_percent = 0;
      fetches_before = hbm.fetches;
      tags.push_back(decode_step(presented_id));
      wait_sent();
      wait_presented(0, presented_id, what, latency);

      // the fetch behind it, then the others
      tags.push_back(decode_step(waiting_id));
      wait_sent();
      core_cycles(latency + pick(8, 120));
      phase_lossy = !noc;
      for (int i = 2; i < ids.size(); i++) begin
        tags.push_back(decode_step(ids[i]));
      end
      wait_sent();
      core_cycles(latency + pick(8, 60));

      waiting = hbm.pending_fetches(0) - 1;
      $display("reset_waiting: %s, fetch of id %0d presented %0d cycles after its step, %0d fetches waiting behind it (id %0d first)",
               what, presented_id, latency, waiting, waiting_id);
      if (!axi_arvalid || axi_arid != 4'(presented_id) || hbm.fetches != fetches_before) begin
        fail($sformatf("%s: fetch of id %0d not held on AR at the stop", what, presented_id));
      end
      if (waiting < 1) begin
        fail($sformatf("%s: no fetch waiting behind the presented one", what));
      end

      if (noc) begin
        // The presented fetch and the one behind it are lost, and their steps may not write. The others are
        // strict expectations, so each must be accepted once and its step must write the model's words.
        for (int i = 0; i < 2; i++) begin
          hbm.forbid_fetch(tags[i]);
          hbm.forbid_tag(tags[i]);
        end
        accepted_from = hbm.ar_order.size();
        stop_noc();
        drain(20000, what);
        for (int i = accepted_from; i < hbm.ar_order.size(); i++) begin
          accepted[int'(hbm.ar_order[i])]++;
        end
        foreach (ids[i]) begin
          automatic int expected = (i < 2) ? 0 : 1;
          if (accepted[ids[i]] != expected) begin
            fail($sformatf("%s: fetch of id %0d accepted %0d times after the NoC reset, expected %0d", what, ids[i],
                           accepted[ids[i]], expected));
          end
        end
        $display("reset_waiting: %s, %0d fetches accepted after the NoC reset", what,
                 hbm.ar_order.size() - accepted_from);
        check_errors(0, 0, $sformatf("after %s", what));
      end else begin
        stop_core(what, 0, presented_id);
        while (hbm.fetches == fetches_before && hbm.cycle - hbm.forbidden_since < 200) begin
          noc_cycles(1);
        end
        core_cycles(20);
        if (hbm.fetches != fetches_before + 1 || hbm.ar_order[hbm.ar_order.size() - 1] != 4'(presented_id)) begin
          fail($sformatf("%s: %0d fetches accepted after the stop, expected only the presented one of id %0d", what,
                         hbm.fetches - fetches_before, presented_id));
        end
      end
      wait_quiet(4000, what, 120);
      hbm.settle_expectations();
      allow_requests();
      phase_lossy = 0;
    endtask

    // writes held behind one presented on AW and W. In the NoC round one head has a two-token group, whose 11
    // writes fill both output entries and the write FIFO and leave five in the request ports, and a decode step
    // behind it. An identical group written first with the readies high gives the order of the group's writes in
    // the head queue, and the time the partition takes to issue them all. The first two of that order are the
    // presented write and the one in the second output entry. The others must be accepted after the reset in
    // that order, and the step's fetch only after every one of them has its B.
    task automatic waiting_writes(input bit noc, input int round);
      automatic string reset_name = noc ? "NoC" : "core";
      automatic string what = $sformatf("writes held at a %s reset, round %0d", reset_name, round);
      automatic int latency;
      automatic int waiting;
      automatic int presented_id;
      automatic logic [39:0] presented_address;
      automatic longint writes_before;
      automatic int part = pick(0, PARTS - 1);
      automatic int spread = 0;
      automatic longint starts;
      automatic realtime fresh_time = 0;
      automatic int head;
      automatic int id;
      automatic int tokens = 2;
      automatic int group_writes = 1 + 5 * tokens;
      automatic int kept = group_writes - 2;
      automatic head_sequence calibration;
      automatic head_sequence group;
      automatic int calibration_from;
      automatic int accepted_from;
      automatic logic [39:0] order [$];
      automatic logic [39:0] accepted [$];
      automatic int answered = 0;
      automatic int waited = 0;

      // order and spread of the group's writes, with the readies high
      if (noc) begin
        head = pick(0, 1);
        id = 2 * part + head;
        calibration = new_sequence(part, head);
        starts = hbm.aw_starts;
        calibration_from = hbm.aw_addresses.size();
        plan_prefill(calibration, tokens, END_WITH_LAST);
        flush_plan(part);
        wait_sent();
        while (hbm.aw_starts < starts + group_writes && spread < 3000) begin
          core_cycles(1);
          if (hbm.aw_starts > starts) begin
            spread++;
          end
        end
        drain(20000, $sformatf("%s, calibration", what));
      end

      phase_lossy = !noc;
      hbm.aw_ready_percent = 0;
      hbm.w_ready_percent = 0;
      writes_before = hbm.writes;
      if (noc) begin
        group = new_sequence(part, head);
        plan_prefill(group, tokens, END_WITH_LAST);
        plan_decode(new_sequence(part, head, pick(1, 7)), 1);
        flush_plan(part);
      end else begin
        for (int p = 0; p < PARTS; p++) begin
          if (pick(0, 1) == 1 || p == PARTS - 1) begin
            automatic head_sequence s = new_sequence(p, pick(0, 1));
            plan_prefill(s, pick(1, 3), END_WITH_LAST);
            flush_plan(p);
          end
        end
      end
      wait_sent();
      wait_presented(1, 0, what, latency);
      core_cycles(noc ? spread + pick(20, 200) : pick(40, 200));

      // W of the presented write may be accepted ahead of the stop
      presented_id = int'(axi_awid);
      presented_address = axi_awaddr;
      if (!noc && pick(0, 1) == 1) begin
        hbm.w_ready_percent = 100;
        core_cycles(3);
        hbm.w_ready_percent = 0;
      end
      waiting = hbm.pending_writes(0) - 1;
      $display("reset_waiting: %s, write %010h of id %0d presented, %0d writes waiting behind it%s", what,
               presented_address, presented_id, waiting,
               noc ? $sformatf(" (the group's writes %0d cycles apart with the readies high)", spread) : "");
      if (!axi_awvalid || hbm.writes != writes_before) begin
        fail($sformatf("%s: write %010h not held on AW at the stop", what, presented_address));
      end
      if (waiting < 1) begin
        fail($sformatf("%s: no write waiting behind the presented one", what));
      end

      if (noc) begin
        // the round's group in the calibration group's order
        for (int i = calibration_from; i < calibration_from + group_writes && i < hbm.aw_addresses.size(); i++) begin
          automatic logic [39:0] address = hbm.aw_addresses[i];
          if (address >= calibration.pages[0] && address < calibration.pages[0] + 40'd1024) begin
            order.push_back(group.pages[0] + (address - calibration.pages[0]));
          end else if (address >= calibration.scales[0] && address < calibration.scales[0] + 40'd32) begin
            order.push_back(group.scales[0] + (address - calibration.scales[0]));
          end else if (address >= calibration.tail && address < calibration.tail + 40'd2048) begin
            order.push_back(group.tail + (address - calibration.tail));
          end
        end
        if (order.size() != group_writes) begin
          fail($sformatf("%s: %0d writes of the calibration group on AW, expected %0d", what, order.size(), group_writes));
          return;
        end
        if (presented_id != id || presented_address != order[0]) begin
          fail($sformatf("%s: write %010h of id %0d presented first, expected %010h of id %0d", what, presented_address,
                         presented_id, order[0], id));
        end

        // the first two are lost, and the B responses of the others come late
        for (int i = 0; i < 2; i++) begin
          automatic int bytes = hbm.forbid_write(order[i]);
          for (int word = 0; word < bytes / 8; word++) begin
            strict_words.delete(order[i][39:3] + 37'(word));
          end
        end
        hbm.b_extra[id] = pick(100, 300);
        accepted_from = hbm.aw_addresses.size();
        stop_noc();

        // write fence of the kept writes
        while (!(axi_arvalid && axi_arid == 4'(id)) && waited < 4000) begin
          noc_cycles(1);
          waited++;
          if (axi_bvalid && axi_bready && axi_bid == 4'(id)) begin
            answered++;
          end
        end
        hbm.b_extra[id] = 0;
        if (waited >= 4000) begin
          fail($sformatf("%s: no fetch of id %0d presented after the NoC reset", what, id));
        end else if (answered != kept || hbm.writes != writes_before + kept) begin
          fail($sformatf("%s: fetch of id %0d presented after %0d writes of the group were accepted and %0d answered, expected %0d",
                         what, id, hbm.writes - writes_before, answered, kept));
        end
        drain(20000, what);

        // order of the kept writes
        for (int i = accepted_from; i < hbm.aw_addresses.size(); i++) begin
          if (hbm.aw_addresses[i] inside {order}) begin
            accepted.push_back(hbm.aw_addresses[i]);
          end
        end
        if (accepted.size() != kept) begin
          fail($sformatf("%s: %0d writes of the group accepted after the NoC reset, expected %0d", what, accepted.size(), kept));
        end
        foreach (accepted[i]) begin
          if (i + 2 < order.size() && accepted[i] != order[i + 2]) begin
            fail($sformatf("%s: write %0d after the NoC reset is %010h, expected %010h", what, i, accepted[i], order[i + 2]));
          end
        end
        $display("reset_waiting: %s, %0d writes of the group accepted after the NoC reset, the step's fetch %0d NoC cycles after it",
                 what, accepted.size(), waited);
        return;
      end

      stop_core(what, 1, presented_id);
      while (hbm.writes == writes_before && hbm.cycle - hbm.forbidden_since < 200) begin
        noc_cycles(1);
      end
      hbm.b_extra[presented_id] = 0;
      core_cycles(20);
      if (hbm.writes != writes_before + 1 || hbm.writes_before_stop == 0) begin
        fail($sformatf("%s: %0d writes accepted after the stop and %0d without B, expected the presented one alone",
                       what, hbm.writes - writes_before, hbm.writes_before_stop));
      end
      hbm.settle_expectations();
      allow_requests();
      phase_lossy = 0;

      // fresh groups at once, whose writes are ready before that B is due
      starts = hbm.aw_starts;
      for (int p = 0; p < PARTS; p++) begin
        if (p % 4 == round % 4) begin
          automatic head_sequence s = new_sequence(p, pick(0, 1));
          plan_prefill(s, 1, END_WITH_LAST);
          flush_plan(p);
        end
      end
      fork
        begin
          while (hbm.aw_starts == starts) begin
            noc_cycles(1);
          end
          fresh_time = $realtime;
        end
      join_none
      drain(20000, $sformatf("writes after %s", what));
      if (hbm.writes_before_stop != 0) begin
        fail($sformatf("%s: %0d writes from before the stop still without B", what, hbm.writes_before_stop));
      end
      $display("reset_waiting: %s, first fresh write presented %0.1f ns after the last B of the writes from before the stop",
               what, fresh_time - hbm.stop_answered_time);
    endtask

    task automatic run_reset_waiting();
      automatic int waiting_id;
      automatic int ids [$];
      automatic int every_id [$];
      style = STYLE_RANDOM;
      back_pressure(100, 4, 8);
      for (int id = 0; id < 2 * PARTS; id++) begin
        every_id.push_back(id);
      end

      waiting_id = pick(0, 2 * PARTS - 1);
      for (int round = 0; round < 3; round++) begin
        waiting_fetches(0, waiting_id, round, ids);
      end
      decode_steps(every_id, "decode steps after the core resets");
      waiting_fetches(1, waiting_id, 3, ids);
      decode_steps(ids, "decode steps after the NoC reset");
      for (int round = 0; round < 2; round++) begin
        waiting_writes(0, round);
      end
      waiting_writes(1, 2);
      decode_steps(every_id, "decode steps after the write stops");
    endtask

    // HBM image against the model
    function automatic void compare_image();
      automatic int differ = 0;
      foreach (strict_words[word]) begin
        automatic logic [39:0] addr = {word, 3'd0};
        if (hbm.read_word(addr) !== axi_image.read(addr)) begin
          differ++;
          if (differ <= 4) begin
            fail($sformatf("HBM word %010h is %016h, the model has %016h", addr, hbm.read_word(addr), axi_image.read(addr)));
          end
        end
      end
      $display("HBM image compared with the model over %0d words, %0d differ", strict_words.size(), differ);
    endfunction

    function automatic void finish();
      hbm.settle_expectations();
      if (!hbm.quiet()) begin
        fail("AXI transactions still open at the end");
      end
      compare_image();
      $display("%s: %0d writes and %0d fetches on AXI of %0d and %0d expected, %0d writes lost to resets, %0d B errors, %0d R error fetches",
               test_name, hbm.writes, hbm.fetches, expected_writes, expected_fetches, hbm.lost_writes, hbm.b_errors,
               hbm.r_error_fetches);
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", total_errors());
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

  endclass

  // watchdog
  realtime   watchdog_ns = 100000.0;
  unit_bench bench;

  initial begin
    #1;
    #(watchdog_ns);
    $display("BENCH ERROR watchdog: %s still running at %0t", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    automatic int seed_arg;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed_arg)) begin
      seed_value = seed_arg;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
      core_low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - core_high;
    end
    rng = {seed_value, 32'h7f4a_7c15} ^ 64'h9e37_79b9_0000_0001;
    void'(next_random());
    engine.seed(next_random());
    hbm.seed(next_random());
    noc_phase = 0.01 * real'(pick(0, 79));
    image = new();
    axi_image = new();
    for (int p = 0; p < PARTS; p++) begin
      model[p] = new(image);
      activity[p] = new();
      consumed[p] = 0;
      sent_packets[p] = 0;
      offset[p] = '0;
      attr_of[p] = '0;
      fetch_packet[p] = -1;
      hold_packet[p] = -1;
      virus_sign[p] = 0;
      engine_reset_seen[p] = 0;
      engine_release_time[p] = 0;
      for (int h = 0; h < 2; h++) begin
        page_next[p][h] = 0;
        scale_next[p][h] = 0;
        tail_next[p][h] = 0;
      end
    end
    $timeformat(-9, 3, " ns", 0);
    $display("vcq_unit_tb %s seed %0d, clk_core %0.3f ns, clk_noc %0.3f ns, TCK 20 ns", test_name, seed_value,
             core_high + core_low, NOC_PERIOD);

    // a run may name several tests joined by "+", which follow one power-on
    split_tests(test_name, tests);
    bench = new();
    case (tests[0])
      "startup": bench.power_on(30, 200, 1);
      "reset_jtag": bench.power_on(-2, 2, 1);
      "reset_all": bench.power_on(0, 1, 1);
      default: bench.power_on();
    endcase
    foreach (tests[i]) begin
      case (tests[i])
        "virus": bench.run_virus();
        "mixed": bench.run_mixed();
        "config": bench.run_config();
        "axi_error": bench.run_axi_error();
        "bist_idle": bench.run_bist_idle();
        "bist_traffic": bench.run_bist_traffic();
        "bist_tck_stop": bench.run_bist_tck_stop();
        "startup": bench.run_startup();
        "reset_core": bench.run_reset_core();
        "reset_noc": bench.run_reset_noc();
        "reset_jtag": bench.run_reset_jtag();
        "reset_sweep": bench.run_reset_sweep();
        "reset_all": bench.run_reset_all();
        "reset_release": bench.run_reset_release();
        "reset_waiting": bench.run_reset_waiting();
        "reset_stop": bench.run_reset_stop();
        "reset_rbeat": bench.run_reset_rbeat();
        "reset_assembly": bench.run_reset_assembly();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    bench.finish();
  end

endmodule
