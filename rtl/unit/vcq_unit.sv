module vcq_unit (
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         jtag_tck,
  input  logic         clk_test,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  input  logic         jtag_trst_n,

  input  logic         ss0_valid,
  input  logic [127:0] ss0_data,
  input  logic [63:0]  ss0_hdr,
  output logic         ss0_credit,
  input  logic         ss1_valid,
  input  logic [127:0] ss1_data,
  input  logic [63:0]  ss1_hdr,
  output logic         ss1_credit,
  input  logic         ss2_valid,
  input  logic [127:0] ss2_data,
  input  logic [63:0]  ss2_hdr,
  output logic         ss2_credit,
  input  logic         ss3_valid,
  input  logic [127:0] ss3_data,
  input  logic [63:0]  ss3_hdr,
  output logic         ss3_credit,
  input  logic         ss4_valid,
  input  logic [127:0] ss4_data,
  input  logic [63:0]  ss4_hdr,
  output logic         ss4_credit,
  input  logic         ss5_valid,
  input  logic [127:0] ss5_data,
  input  logic [63:0]  ss5_hdr,
  output logic         ss5_credit,
  input  logic         ss6_valid,
  input  logic [127:0] ss6_data,
  input  logic [63:0]  ss6_hdr,
  output logic         ss6_credit,
  input  logic         ss7_valid,
  input  logic [127:0] ss7_data,
  input  logic [63:0]  ss7_hdr,
  output logic         ss7_credit,

  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  localparam logic [7:0] RELAY_PARTS = 8'b1100_0011;

  logic               core_clk;
  logic               noc_clk;
  logic               tck;
  logic               core_rst_n;
  logic               noc_rst_n;
  logic               noc_reset_seen_n;
  logic               bist_hold;
  logic               func_rst_n;
  logic [7:0]         part_rst_n;
  logic               core_run;
  logic               core_clear;
  logic               core_flush;
  logic               merge_run;
  logic               rdret_run;
  logic               fetch_issue;
  logic               noc_run;
  logic               noc_clear;
  logic               noc_flush;

  logic [7:0]         ss_valid;
  logic [7:0][127:0]  ss_data;
  logic [7:0][63:0]   ss_hdr;
  logic [7:0]         ss_credit;
  logic [7:0]         rx_valid;
  logic [7:0][127:0]  rx_data;
  logic [7:0][63:0]   rx_hdr;
  logic [7:0]         rx_credit;

  logic [7:0]         rq_valid;
  logic [7:0]         rq_ready;
  logic [7:0]         rq_head;
  logic [7:0][1:0]    rq_kind;
  logic [7:0][63:0]   rq_data;
  logic [7:0]         rq_last;
  logic [7:0]         stage_valid;
  logic [7:0]         stage_ready;
  logic [7:0]         stage_head;
  logic [7:0][1:0]    stage_kind;
  logic [7:0][63:0]   stage_data;
  logic [7:0]         stage_last;
  logic [7:0]         spine_valid;
  logic [7:0]         spine_ready;
  logic [7:0]         spine_head;
  logic [7:0][1:0]    spine_kind;
  logic [7:0][63:0]   spine_data;
  logic [7:0]         spine_last;

  logic [10:0]        attributes;
  logic [7:0][39:6]   offsets;
  logic               attribute_write;
  logic [10:0]        attribute_value;
  logic [7:0]         offset_write;
  logic [7:0][39:6]   offset_value;
  logic               write_error;
  logic               read_error;
  logic [7:0]         write_error_gray;
  logic [7:0]         read_error_gray;

  logic               w_push;
  logic [574:0]       w_push_entry;
  logic               w_full_next;
  logic               w_pop;
  logic [574:0]       w_pop_entry;
  logic               w_empty;
  logic               b_push;
  logic [4:0]         b_push_entry;
  logic               b_full_next;
  logic               b_pop;
  logic [4:0]         b_pop_entry;
  logic               b_empty;
  logic               ar_push;
  logic [62:0]        ar_push_entry;
  logic               ar_full_next;
  logic               ar_pop;
  logic [62:0]        ar_pop_entry;
  logic [3:0]         w_held;
  logic [3:0][574:0]  w_held_entry;
  logic [1:0]         ar_held;
  logic [1:0][62:0]   ar_held_entry;
  logic [3:0][3:0]    w_held_queue;
  logic [1:0][3:0]    ar_held_queue;
  logic               ar_empty;
  logic               r_write;
  logic               r_commit;
  logic [517:0]       r_push_entry;
  logic               r_full_next;
  logic               r_pop;
  logic [517:0]       r_pop_entry;
  logic               r_empty;
  logic [15:0]        fetch_busy;

  logic [7:0]         rr_valid;
  logic [7:0]         rr_last;
  logic               rr_head;
  logic [255:0]       rr_data;
  logic [3:0]         rr_west_valid;
  logic [3:0]         rr_west_last;
  logic               rr_west_head;
  logic [255:0]       rr_west_data;
  logic [3:0]         rr_east_valid;
  logic [3:0]         rr_east_last;
  logic               rr_east_head;
  logic [255:0]       rr_east_data;
  logic [7:0]         spine_rr_valid;
  logic [7:0]         spine_rr_last;
  logic [7:0]         spine_rr_head;
  logic [7:0]         part_rr_valid;
  logic [7:0]         part_rr_last;
  logic [7:0]         part_rr_head;

  logic [2:0]         bist_control;
  logic               bist_busy;
  logic               bist_done;
  logic [31:0]        bist_result;
  logic               bist_en;
  logic               bist_ce;
  logic               bist_we;
  logic [1:0]         bist_sel;
  logic [7:0]         bist_addr;
  logic [1:0]         bist_pattern;
  logic               bist_check;
  logic               bist_clear;
  logic [7:0][3:0]    bist_fail;
  logic [7:0][3:0]    bist_fail_q;
  logic [7:0]         part_bist_en;
  logic [7:0]         part_bist_ce;
  logic [7:0]         part_bist_we;
  logic [7:0][1:0]    part_bist_sel;
  logic [7:0][7:0]    part_bist_addr;
  logic [7:0][1:0]    part_bist_pattern;
  logic [7:0]         part_bist_check;
  logic [7:0]         part_bist_clear;

  // clock roots, with clk_test in test mode
  vcq_clock_mux u_core_clock_mux (
    .clk_func    (clk_core),
    .clk_test    (clk_test),
    .select_test (test_mode),
    .clk_out     (core_clk)
  );

  vcq_clock_mux u_noc_clock_mux (
    .clk_func    (clk_noc),
    .clk_test    (clk_test),
    .select_test (test_mode),
    .clk_out     (noc_clk)
  );

  vcq_clock_mux u_tck_clock_mux (
    .clk_func    (jtag_tck),
    .clk_test    (clk_test),
    .select_test (test_mode),
    .clk_out     (tck)
  );

  // resets
  vcq_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  vcq_reset_sync u_noc_reset_sync (
    .clk       (noc_clk),
    .arst_n    (rst_noc_n),
    .test_mode (test_mode),
    .rst_n     (noc_rst_n)
  );

  vcq_reset_sync u_noc_seen_sync (
    .clk       (core_clk),
    .arst_n    (rst_noc_n),
    .test_mode (test_mode),
    .rst_n     (noc_reset_seen_n)
  );

  // The core logic at the crossings takes its reset through two flops, so that it enters reset at one clock edge,
  // the edge at which the link stops, and none of its flops samples the asynchronous assertion. A BIST run holds
  // it in reset until the next rst_core_n.
  vcq_sync u_func_reset_sync (
    .clk      (core_clk),
    .async_in (core_rst_n & ~bist_hold),
    .sync_out (func_rst_n)
  );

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

  // The testbench may set this macro to let a stop that comes between two clock edges reach the merge and the
  // read return at different edges, at random. The read return then takes a fetch from the merge only while its
  // own copy of the stop runs. Synthesis and sign-off never set it.
`ifdef VCQ_SYNC_LATE
  vcq_tb_stop_skew u_stop_skew (
    .clk       (core_clk),
    .run       (core_run),
    .merge_run (merge_run),
    .rdret_run (rdret_run)
  );

  assign fetch_issue = ar_push & rdret_run;
`else
  assign merge_run   = core_run;
  assign rdret_run   = core_run;
  assign fetch_issue = ar_push;
`endif

  // sub-streams
  assign ss_valid[0] = ss0_valid;
  assign ss_data[0]  = ss0_data;
  assign ss_hdr[0]   = ss0_hdr;
  assign ss0_credit  = ss_credit[0];

  assign ss_valid[1] = ss1_valid;
  assign ss_data[1]  = ss1_data;
  assign ss_hdr[1]   = ss1_hdr;
  assign ss1_credit  = ss_credit[1];

  assign ss_valid[2] = ss2_valid;
  assign ss_data[2]  = ss2_data;
  assign ss_hdr[2]   = ss2_hdr;
  assign ss2_credit  = ss_credit[2];

  assign ss_valid[3] = ss3_valid;
  assign ss_data[3]  = ss3_data;
  assign ss_hdr[3]   = ss3_hdr;
  assign ss3_credit  = ss_credit[3];

  assign ss_valid[4] = ss4_valid;
  assign ss_data[4]  = ss4_data;
  assign ss_hdr[4]   = ss4_hdr;
  assign ss4_credit  = ss_credit[4];

  assign ss_valid[5] = ss5_valid;
  assign ss_data[5]  = ss5_data;
  assign ss_hdr[5]   = ss5_hdr;
  assign ss5_credit  = ss_credit[5];

  assign ss_valid[6] = ss6_valid;
  assign ss_data[6]  = ss6_data;
  assign ss_hdr[6]   = ss6_hdr;
  assign ss6_credit  = ss_credit[6];

  assign ss_valid[7] = ss7_valid;
  assign ss_data[7]  = ss7_data;
  assign ss_hdr[7]   = ss7_hdr;
  assign ss7_credit  = ss_credit[7];

  // edge registers, request stages and each partition's own stage, in the spine under each partition
  for (genvar part = 0; part < 8; part++) begin : g_spine
    // Each partition synchronizes rst_core_n under itself and takes the BIST hold, the collar bus and the
    // read-return controls from flops there, because it leaves only 40% of the period for a path from the
    // centre of the spine. The eight stages are alike, so synthesis must keep them apart to stop them from
    // being merged into one.
    (* keep_hierarchy *)
    vcq_part_stage u_part_stage (
      .clk             (core_clk),
      .arst_n          (rst_core_n),
      .test_mode       (test_mode),
      .hold            (bist_hold),
      .rst_n           (part_rst_n[part]),
      .rr_valid_in     (spine_rr_valid[part]),
      .rr_last_in      (spine_rr_last[part]),
      .rr_head_in      (spine_rr_head[part]),
      .rr_valid        (part_rr_valid[part]),
      .rr_last         (part_rr_last[part]),
      .rr_head         (part_rr_head[part]),
      .bist_en_in      (bist_en),
      .bist_ce_in      (bist_ce),
      .bist_we_in      (bist_we),
      .bist_sel_in     (bist_sel),
      .bist_addr_in    (bist_addr),
      .bist_pattern_in (bist_pattern),
      .bist_check_in   (bist_check),
      .bist_clear_in   (bist_clear),
      .bist_en         (part_bist_en[part]),
      .bist_ce         (part_bist_ce[part]),
      .bist_we         (part_bist_we[part]),
      .bist_sel        (part_bist_sel[part]),
      .bist_addr       (part_bist_addr[part]),
      .bist_pattern    (part_bist_pattern[part]),
      .bist_check      (part_bist_check[part]),
      .bist_clear      (part_bist_clear[part]),
      .bist_fail_in    (bist_fail[part]),
      .bist_fail       (bist_fail_q[part])
    );

    vcq_edge u_edge (
      .clk       (core_clk),
      .rst_n     (part_rst_n[part]),
      .ss_valid  (ss_valid[part]),
      .ss_data   (ss_data[part]),
      .ss_hdr    (ss_hdr[part]),
      .ss_credit (ss_credit[part]),
      .rx_valid  (rx_valid[part]),
      .rx_data   (rx_data[part]),
      .rx_hdr    (rx_hdr[part]),
      .rx_credit (rx_credit[part])
    );

    vcq_rq_stage u_rq_stage (
      .clk         (core_clk),
      .rst_n       (part_rst_n[part]),
      .test_enable (scan_en),
      .rq_valid    (rq_valid[part]),
      .rq_ready    (rq_ready[part]),
      .rq_head     (rq_head[part]),
      .rq_kind     (rq_kind[part]),
      .rq_data     (rq_data[part]),
      .rq_last     (rq_last[part]),
      .out_valid   (stage_valid[part]),
      .out_ready   (stage_ready[part]),
      .out_head    (stage_head[part]),
      .out_kind    (stage_kind[part]),
      .out_data    (stage_data[part]),
      .out_last    (stage_last[part])
    );

    // The requests of the four outer partitions pass a second stage on their way to the merge. From u_part0 or
    // u_part7 the spine is about 650 um long, too far for the partition's 355.6 ps outside and one period to the
    // merge, so the request stage stays under its partition and this one sits between.
    if (RELAY_PARTS[part]) begin : g_relay
      vcq_rq_stage u_rq_relay (
        .clk         (core_clk),
        .rst_n       (part_rst_n[part]),
        .test_enable (scan_en),
        .rq_valid    (stage_valid[part]),
        .rq_ready    (stage_ready[part]),
        .rq_head     (stage_head[part]),
        .rq_kind     (stage_kind[part]),
        .rq_data     (stage_data[part]),
        .rq_last     (stage_last[part]),
        .out_valid   (spine_valid[part]),
        .out_ready   (spine_ready[part]),
        .out_head    (spine_head[part]),
        .out_kind    (spine_kind[part]),
        .out_data    (spine_data[part]),
        .out_last    (spine_last[part])
      );
    end else begin : g_direct
      assign spine_valid[part] = stage_valid[part];
      assign stage_ready[part] = spine_ready[part];
      assign spine_head[part]  = stage_head[part];
      assign spine_kind[part]  = stage_kind[part];
      assign spine_data[part]  = stage_data[part];
      assign spine_last[part]  = stage_last[part];
    end
  end

  assign spine_rr_valid = {rr_east_valid, rr_west_valid};
  assign spine_rr_last  = {rr_east_last, rr_west_last};
  assign spine_rr_head  = {{4{rr_east_head}}, {4{rr_west_head}}};

  // partitions
  vcq_part u_part0 (
    .clk          (core_clk),
    .rst_n        (part_rst_n[0]),
    .rx_valid     (rx_valid[0]),
    .rx_data      (rx_data[0]),
    .rx_hdr       (rx_hdr[0]),
    .rx_credit    (rx_credit[0]),
    .rq_valid     (rq_valid[0]),
    .rq_ready     (rq_ready[0]),
    .rq_head      (rq_head[0]),
    .rq_data      (rq_data[0]),
    .rq_kind      (rq_kind[0]),
    .rq_last      (rq_last[0]),
    .rr_valid     (part_rr_valid[0]),
    .rr_head      (part_rr_head[0]),
    .rr_data      (rr_west_data),
    .rr_last      (part_rr_last[0]),
    .bist_en      (part_bist_en[0]),
    .bist_ce      (part_bist_ce[0]),
    .bist_we      (part_bist_we[0]),
    .bist_sel     (part_bist_sel[0]),
    .bist_addr    (part_bist_addr[0]),
    .bist_pattern (part_bist_pattern[0]),
    .bist_check   (part_bist_check[0]),
    .bist_clear   (part_bist_clear[0]),
    .bist_fail    (bist_fail[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  vcq_part u_part1 (
    .clk          (core_clk),
    .rst_n        (part_rst_n[1]),
    .rx_valid     (rx_valid[1]),
    .rx_data      (rx_data[1]),
    .rx_hdr       (rx_hdr[1]),
    .rx_credit    (rx_credit[1]),
    .rq_valid     (rq_valid[1]),
    .rq_ready     (rq_ready[1]),
    .rq_head      (rq_head[1]),
    .rq_data      (rq_data[1]),
    .rq_kind      (rq_kind[1]),
    .rq_last      (rq_last[1]),
    .rr_valid     (part_rr_valid[1]),
    .rr_head      (part_rr_head[1]),
    .rr_data      (rr_west_data),
    .rr_last      (part_rr_last[1]),
    .bist_en      (part_bist_en[1]),
    .bist_ce      (part_bist_ce[1]),
    .bist_we      (part_bist_we[1]),
    .bist_sel     (part_bist_sel[1]),
    .bist_addr    (part_bist_addr[1]),
    .bist_pattern (part_bist_pattern[1]),
    .bist_check   (part_bist_check[1]),
    .bist_clear   (part_bist_clear[1]),
    .bist_fail    (bist_fail[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  vcq_part u_part2 (
    .clk          (core_clk),
    .rst_n        (part_rst_n[2]),
    .rx_valid     (rx_valid[2]),
    .rx_data      (rx_data[2]),
    .rx_hdr       (rx_hdr[2]),
    .rx_credit    (rx_credit[2]),
    .rq_valid     (rq_valid[2]),
    .rq_ready     (rq_ready[2]),
    .rq_head      (rq_head[2]),
    .rq_data      (rq_data[2]),
    .rq_kind      (rq_kind[2]),
    .rq_last      (rq_last[2]),
    .rr_valid     (part_rr_valid[2]),
    .rr_head      (part_rr_head[2]),
    .rr_data      (rr_west_data),
    .rr_last      (part_rr_last[2]),
    .bist_en      (part_bist_en[2]),
    .bist_ce      (part_bist_ce[2]),
    .bist_we      (part_bist_we[2]),
    .bist_sel     (part_bist_sel[2]),
    .bist_addr    (part_bist_addr[2]),
    .bist_pattern (part_bist_pattern[2]),
    .bist_check   (part_bist_check[2]),
    .bist_clear   (part_bist_clear[2]),
    .bist_fail    (bist_fail[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  vcq_part u_part3 (
    .clk          (core_clk),
    .rst_n        (part_rst_n[3]),
    .rx_valid     (rx_valid[3]),
    .rx_data      (rx_data[3]),
    .rx_hdr       (rx_hdr[3]),
    .rx_credit    (rx_credit[3]),
    .rq_valid     (rq_valid[3]),
    .rq_ready     (rq_ready[3]),
    .rq_head      (rq_head[3]),
    .rq_data      (rq_data[3]),
    .rq_kind      (rq_kind[3]),
    .rq_last      (rq_last[3]),
    .rr_valid     (part_rr_valid[3]),
    .rr_head      (part_rr_head[3]),
    .rr_data      (rr_west_data),
    .rr_last      (part_rr_last[3]),
    .bist_en      (part_bist_en[3]),
    .bist_ce      (part_bist_ce[3]),
    .bist_we      (part_bist_we[3]),
    .bist_sel     (part_bist_sel[3]),
    .bist_addr    (part_bist_addr[3]),
    .bist_pattern (part_bist_pattern[3]),
    .bist_check   (part_bist_check[3]),
    .bist_clear   (part_bist_clear[3]),
    .bist_fail    (bist_fail[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  vcq_part u_part4 (
    .clk          (core_clk),
    .rst_n        (part_rst_n[4]),
    .rx_valid     (rx_valid[4]),
    .rx_data      (rx_data[4]),
    .rx_hdr       (rx_hdr[4]),
    .rx_credit    (rx_credit[4]),
    .rq_valid     (rq_valid[4]),
    .rq_ready     (rq_ready[4]),
    .rq_head      (rq_head[4]),
    .rq_data      (rq_data[4]),
    .rq_kind      (rq_kind[4]),
    .rq_last      (rq_last[4]),
    .rr_valid     (part_rr_valid[4]),
    .rr_head      (part_rr_head[4]),
    .rr_data      (rr_east_data),
    .rr_last      (part_rr_last[4]),
    .bist_en      (part_bist_en[4]),
    .bist_ce      (part_bist_ce[4]),
    .bist_we      (part_bist_we[4]),
    .bist_sel     (part_bist_sel[4]),
    .bist_addr    (part_bist_addr[4]),
    .bist_pattern (part_bist_pattern[4]),
    .bist_check   (part_bist_check[4]),
    .bist_clear   (part_bist_clear[4]),
    .bist_fail    (bist_fail[4]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  vcq_part u_part5 (
    .clk          (core_clk),
    .rst_n        (part_rst_n[5]),
    .rx_valid     (rx_valid[5]),
    .rx_data      (rx_data[5]),
    .rx_hdr       (rx_hdr[5]),
    .rx_credit    (rx_credit[5]),
    .rq_valid     (rq_valid[5]),
    .rq_ready     (rq_ready[5]),
    .rq_head      (rq_head[5]),
    .rq_data      (rq_data[5]),
    .rq_kind      (rq_kind[5]),
    .rq_last      (rq_last[5]),
    .rr_valid     (part_rr_valid[5]),
    .rr_head      (part_rr_head[5]),
    .rr_data      (rr_east_data),
    .rr_last      (part_rr_last[5]),
    .bist_en      (part_bist_en[5]),
    .bist_ce      (part_bist_ce[5]),
    .bist_we      (part_bist_we[5]),
    .bist_sel     (part_bist_sel[5]),
    .bist_addr    (part_bist_addr[5]),
    .bist_pattern (part_bist_pattern[5]),
    .bist_check   (part_bist_check[5]),
    .bist_clear   (part_bist_clear[5]),
    .bist_fail    (bist_fail[5]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  vcq_part u_part6 (
    .clk          (core_clk),
    .rst_n        (part_rst_n[6]),
    .rx_valid     (rx_valid[6]),
    .rx_data      (rx_data[6]),
    .rx_hdr       (rx_hdr[6]),
    .rx_credit    (rx_credit[6]),
    .rq_valid     (rq_valid[6]),
    .rq_ready     (rq_ready[6]),
    .rq_head      (rq_head[6]),
    .rq_data      (rq_data[6]),
    .rq_kind      (rq_kind[6]),
    .rq_last      (rq_last[6]),
    .rr_valid     (part_rr_valid[6]),
    .rr_head      (part_rr_head[6]),
    .rr_data      (rr_east_data),
    .rr_last      (part_rr_last[6]),
    .bist_en      (part_bist_en[6]),
    .bist_ce      (part_bist_ce[6]),
    .bist_we      (part_bist_we[6]),
    .bist_sel     (part_bist_sel[6]),
    .bist_addr    (part_bist_addr[6]),
    .bist_pattern (part_bist_pattern[6]),
    .bist_check   (part_bist_check[6]),
    .bist_clear   (part_bist_clear[6]),
    .bist_fail    (bist_fail[6]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  vcq_part u_part7 (
    .clk          (core_clk),
    .rst_n        (part_rst_n[7]),
    .rx_valid     (rx_valid[7]),
    .rx_data      (rx_data[7]),
    .rx_hdr       (rx_hdr[7]),
    .rx_credit    (rx_credit[7]),
    .rq_valid     (rq_valid[7]),
    .rq_ready     (rq_ready[7]),
    .rq_head      (rq_head[7]),
    .rq_data      (rq_data[7]),
    .rq_kind      (rq_kind[7]),
    .rq_last      (rq_last[7]),
    .rr_valid     (part_rr_valid[7]),
    .rr_head      (part_rr_head[7]),
    .rr_data      (rr_east_data),
    .rr_last      (part_rr_last[7]),
    .bist_en      (part_bist_en[7]),
    .bist_ce      (part_bist_ce[7]),
    .bist_we      (part_bist_we[7]),
    .bist_sel     (part_bist_sel[7]),
    .bist_addr    (part_bist_addr[7]),
    .bist_pattern (part_bist_pattern[7]),
    .bist_check   (part_bist_check[7]),
    .bist_clear   (part_bist_clear[7]),
    .bist_fail    (bist_fail[7]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

  assign scan_out[35:32] = '0;

  // write merge and configuration
  vcq_merge u_merge (
    .clk             (core_clk),
    .rst_n           (func_rst_n),
    .test_enable     (scan_en),
    .link_run        (merge_run),
    .in_valid        (spine_valid),
    .in_ready        (spine_ready),
    .in_head         (spine_head),
    .in_kind         (spine_kind),
    .in_data         (spine_data),
    .in_last         (spine_last),
    .attributes      (attributes),
    .offsets         (offsets),
    .attribute_write (attribute_write),
    .attribute_value (attribute_value),
    .offset_write    (offset_write),
    .offset_value    (offset_value),
    .w_push          (w_push),
    .w_entry         (w_push_entry),
    .w_full_next     (w_full_next),
    .b_pop           (b_pop),
    .b_empty         (b_empty),
    .b_entry         (b_pop_entry),
    .write_error     (write_error),
    .ar_push         (ar_push),
    .ar_entry        (ar_push_entry),
    .ar_full_next    (ar_full_next),
    .fence_load      (core_clear),
    .fence_drop      (core_flush),
    .w_held          (w_held),
    .w_held_queue    (w_held_queue),
    .fetch_busy      (fetch_busy)
  );

  vcq_cfg u_cfg (
    .clk              (core_clk),
    .rst_n            (func_rst_n),
    .test_enable      (scan_en),
    .attribute_write  (attribute_write),
    .attribute_value  (attribute_value),
    .offset_write     (offset_write),
    .offset_value     (offset_value),
    .attributes       (attributes),
    .offsets          (offsets),
    .write_error      (write_error),
    .read_error       (read_error),
    .write_error_gray (write_error_gray),
    .read_error_gray  (read_error_gray)
  );

  // crossings to clk_noc, with the queues of the requests that they still hold
  for (genvar slot = 0; slot < 4; slot++) begin : g_w_held
    assign w_held_queue[slot] = w_held_entry[slot][574:571];
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_ar_held
    assign ar_held_queue[slot] = ar_held_entry[slot][62:59];
  end

  vcq_async_fifo #(.WIDTH(575), .ADDR_BITS(2)) u_w_fifo (
    .test_enable  (scan_en),
    .wr_clk       (core_clk),
    .wr_clear     (core_flush),
    .wr_write     (1'b0),
    .wr_push      (w_push),
    .wr_commit    (1'b0),
    .wr_data      (w_push_entry),
    .wr_full      (),
    .wr_full_next (w_full_next),
    .wr_held      (w_held),
    .wr_entries   (w_held_entry),
    .rd_clk       (noc_clk),
    .rd_clear     (noc_flush),
    .rd_pop       (w_pop),
    .rd_data      (w_pop_entry),
    .rd_empty     (w_empty)
  );

  vcq_async_fifo #(.WIDTH(5), .ADDR_BITS(3), .SPARE(2)) u_b_fifo (
    .test_enable  (scan_en),
    .wr_clk       (noc_clk),
    .wr_clear     (noc_clear),
    .wr_write     (1'b0),
    .wr_push      (b_push),
    .wr_commit    (1'b0),
    .wr_data      (b_push_entry),
    .wr_full      (),
    .wr_full_next (b_full_next),
    .wr_held      (),
    .wr_entries   (),
    .rd_clk       (core_clk),
    .rd_clear     (core_clear),
    .rd_pop       (b_pop),
    .rd_data      (b_pop_entry),
    .rd_empty     (b_empty)
  );

  vcq_async_fifo #(.WIDTH(63), .ADDR_BITS(1)) u_ar_fifo (
    .test_enable  (scan_en),
    .wr_clk       (core_clk),
    .wr_clear     (core_flush),
    .wr_write     (1'b0),
    .wr_push      (ar_push),
    .wr_commit    (1'b0),
    .wr_data      (ar_push_entry),
    .wr_full      (),
    .wr_full_next (ar_full_next),
    .wr_held      (ar_held),
    .wr_entries   (ar_held_entry),
    .rd_clk       (noc_clk),
    .rd_clear     (noc_flush),
    .rd_pop       (ar_pop),
    .rd_data      (ar_pop_entry),
    .rd_empty     (ar_empty)
  );

  vcq_async_fifo #(.WIDTH(518), .ADDR_BITS(1), .SLICE(64)) u_r_fifo (
    .test_enable  (scan_en),
    .wr_clk       (noc_clk),
    .wr_clear     (noc_clear),
    .wr_write     (r_write),
    .wr_push      (1'b0),
    .wr_commit    (r_commit),
    .wr_data      (r_push_entry),
    .wr_full      (),
    .wr_full_next (r_full_next),
    .wr_held      (),
    .wr_entries   (),
    .rd_clk       (core_clk),
    .rd_clear     (core_clear),
    .rd_pop       (r_pop),
    .rd_data      (r_pop_entry),
    .rd_empty     (r_empty)
  );

  // AXI manager on clk_noc
  vcq_axi_write u_axi_write (
    .clk         (noc_clk),
    .rst_n       (noc_rst_n),
    .test_enable (scan_en),
    .link_run    (noc_run),
    .w_empty     (w_empty),
    .w_entry     (w_pop_entry),
    .w_pop       (w_pop),
    .b_push      (b_push),
    .b_entry     (b_push_entry),
    .b_full_next (b_full_next),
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
    .axi_bready  (axi_bready)
  );

  vcq_axi_read u_axi_read (
    .clk         (noc_clk),
    .rst_n       (noc_rst_n),
    .test_enable (scan_en),
    .link_run    (noc_run),
    .ar_empty    (ar_empty),
    .ar_entry    (ar_pop_entry),
    .ar_pop      (ar_pop),
    .r_write     (r_write),
    .r_commit    (r_commit),
    .r_entry     (r_push_entry),
    .r_full_next (r_full_next),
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
    .axi_rready  (axi_rready)
  );

  // read return, broadcast through one stage in each half of the spine, with its controls taken once more
  // under each partition
  vcq_rdret u_rdret (
    .clk         (core_clk),
    .rst_n       (func_rst_n),
    .link_run    (rdret_run),
    .fetch_issue (fetch_issue),
    .fetch_id    (ar_push_entry[62:59]),
    .fetch_busy  (fetch_busy),
    .fetch_load  (core_clear),
    .fetch_drop  (core_flush),
    .fetch_held  (ar_held),
    .fetch_held_queue (ar_held_queue),
    .r_empty     (r_empty),
    .r_entry     (r_pop_entry),
    .r_pop       (r_pop),
    .rr_valid    (rr_valid),
    .rr_last     (rr_last),
    .rr_head     (rr_head),
    .rr_data     (rr_data),
    .read_error  (read_error)
  );

  vcq_rr_stage u_rr_west (
    .clk         (core_clk),
    .rst_n       (func_rst_n),
    .test_enable (scan_en),
    .valid_in    (rr_valid[3:0]),
    .last_in     (rr_last[3:0]),
    .head_in     (rr_head),
    .data_in     (rr_data),
    .valid_out   (rr_west_valid),
    .last_out    (rr_west_last),
    .head_out    (rr_west_head),
    .data_out    (rr_west_data)
  );

  vcq_rr_stage u_rr_east (
    .clk         (core_clk),
    .rst_n       (func_rst_n),
    .test_enable (scan_en),
    .valid_in    (rr_valid[7:4]),
    .last_in     (rr_last[7:4]),
    .head_in     (rr_head),
    .data_in     (rr_data),
    .valid_out   (rr_east_valid),
    .last_out    (rr_east_last),
    .head_out    (rr_east_head),
    .data_out    (rr_east_data)
  );

`ifndef SYNTHESIS
  // The constraints time the read-return data from the data flops of the two stages to the partitions as a
  // multicycle path of two cycles. That holds only while a partition's rr_valid is high in no cycle in which the
  // data on its half of the bus has just changed.
  logic [255:0] rr_west_data_q;
  logic [255:0] rr_east_data_q;

  always_ff @(posedge core_clk) begin
    rr_west_data_q <= rr_west_data;
    rr_east_data_q <= rr_east_data;
    for (int part = 0; part < 8; part++) begin
      if (part_rr_valid[part]) begin
        assert (part < 4 ? rr_west_data == rr_west_data_q : rr_east_data == rr_east_data_q)
          else $error("vcq_unit: read-return data to partition %0d changed in the cycle of its rr_valid", part);
      end
    end
  end
`endif

  // JTAG and BIST
  // jtag_trst_n resets the TAP directly. A JTAG controller expects the TAP to act on the first TCK edge after
  // the release, and a synchronizer would delay that by two edges.
  vcq_tap u_tap (
    .tck              (tck),
    .rst_n            (jtag_trst_n),
    .tms              (jtag_tms),
    .tdi              (jtag_tdi),
    .tdo              (jtag_tdo),
    .control          (bist_control),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_result),
    .write_error_gray (write_error_gray),
    .read_error_gray  (read_error_gray)
  );

  vcq_bist u_bist (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .start        (bist_control[0]),
    .background   (bist_control[2:1]),
    .hold         (bist_hold),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_sel     (bist_sel),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_q),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_result)
  );

endmodule
