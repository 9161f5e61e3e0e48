module seq_alloc_env (
  input  logic         clk,
  input  logic         free_pkt_valid,
  input  logic [1:0]   free_pkt_kind,
  input  logic         free_pkt_head,
  input  logic         free_pkt_mode,
  input  logic         free_pkt_last,
  input  logic [3:0]   free_pkt_pos,
  input  logic [39:0]  free_pkt_addr,
  input  logic [63:0]  free_pkt_value,
  input  logic         free_emit,
  input  logic [39:0]  free_vec_addr,
  input  logic [63:0]  free_scale_word0,
  input  logic [63:0]  free_scale_word1,
  input  logic [1:0][255:0] free_tail_rdata,
  input  logic [1:0][63:0]  free_page_rdata,
  input  logic         free_rq_ready,
  input  logic         free_rr_valid,
  input  logic         free_rr_head,
  input  logic [255:0] free_rr_data,
  input  logic         free_rr_last,
  input  logic         free_rot_step
);

  localparam int LANES = 4;
  localparam int SLOTS = 128 / LANES;

  logic         started = 1'b0;
  logic         rst_n;

  logic         pkt_valid;
  logic         pkt_take;
  logic         vec_valid;
  logic [4:0]   vec_slot;
  logic         vec_head;
  logic         rot_valid;
  logic [LANES*16-1:0] rot_values;
  logic         rot_head;
  logic         rot_allowed;
  logic         rot_due;

  logic         clr_valid;
  logic         clr_head;
  logic         acc_a_valid;
  logic         acc_a_head;
  logic [1:0]   acc_a_group;
  logic         acc_b_valid;
  logic         acc_b_head;
  logic [1:0]   acc_b_group;
  logic         fin_valid;
  logic         fin_head;
  logic [1:0]   fin_group;
  logic         fin_done;
  logic         fin_done_head;
  logic [1:0]   fin_done_group;

  logic         quant_valid;
  logic [6:0]   quant_tag;
  logic         codes_valid;
  logic [6:0]   codes_tag;
  logic         code_valid;
  logic [63:0]  code_word;
  logic [5:0]   code_tag;

  logic         rr_valid;
  logic         rq_valid;
  logic         rq_head;
  logic [1:0]   rq_kind;
  logic         rq_last;

  // The sequencer is proved with the statistics unit, quantizer and packer as their RTL, data tied off. The
  // rotation is replaced by the window that the separate rotation proof holds it to, because the tail schedule
  // rests only on when its slots leave and the window carries none of its delay storage. The receiver, the SRAMs
  // and the partition ports are replaced by these rules:
  //   rst_n is low in the first cycle only. One cycle clears every control register (Mombasa-VCQ
  //     specification, Resets), and registers with no reset start free.
  //   Beat 0 of a packet is offered only while no vector streams out of the receive buffer. Slot 0 of a
  //     vector leaves in the cycle that the vector is taken, the later slots at most one a cycle, and each
  //     reaches the rotation two cycles after it leaves (Mombasa-VCQ specification, Datapath).
  //   Packet fields, slot addresses, SRAM read data, scale words and rq_ready are free in every cycle.
  //   A read-return word arrives only while its head waits for a fetch and never after the fetch's last
  //     beat, and rr_last is free (Mombasa-VCQ specification, Tail SRAM schedule, and Mombasa-VCQ interface,
  //     Partition request and read-return ports).

  // one reset cycle at the start
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started;

  // receiver stream
  logic       take_vector;
  logic       streaming;
  logic [4:0] stream_slot;
  logic       stream_head;
  logic       emit;
  logic [4:0] emit_slot;
  logic       emit_head;
  logic       conv_valid;
  logic [4:0] conv_slot;
  logic       conv_head;

  assign pkt_valid   = free_pkt_valid && !streaming;
  assign take_vector = pkt_take && free_pkt_kind == 2'd0;
  assign emit        = (streaming && free_emit) || take_vector;
  assign emit_slot   = streaming ? stream_slot : 5'd0;
  assign emit_head   = streaming ? stream_head : free_pkt_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming  <= 1'b0;
      conv_valid <= 1'b0;
      vec_valid  <= 1'b0;
    end else begin
      if (take_vector) begin
        streaming <= 1'b1;
      end else if (emit && stream_slot == 5'(SLOTS - 1)) begin
        streaming <= 1'b0;
      end
      conv_valid <= emit;
      vec_valid  <= conv_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_vector) begin
      stream_slot <= 5'd1;
      stream_head <= free_pkt_head;
    end else if (emit) begin
      stream_slot <= stream_slot + 5'd1;
    end
    conv_slot <= emit_slot;
    conv_head <= emit_head;
    vec_slot  <= conv_slot;
    vec_head  <= conv_head;
  end

  assign rr_valid = free_rr_valid;

  vcq_seq #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pkt_valid     (pkt_valid),
    .pkt_kind      (free_pkt_kind),
    .pkt_head      (free_pkt_head),
    .pkt_mode      (free_pkt_mode),
    .pkt_last      (free_pkt_last),
    .pkt_pos       (free_pkt_pos),
    .pkt_addr      (free_pkt_addr),
    .pkt_value     (free_pkt_value),
    .pkt_take      (pkt_take),
    .vec_valid     (vec_valid),
    .vec_slot      (vec_slot),
    .vec_head      (vec_head),
    .vec_addr      (free_vec_addr),
    .rot_valid     (rot_valid),
    .rot_values    (rot_values),
    .rot_head      (rot_head),
    .clr_valid     (clr_valid),
    .clr_head      (clr_head),
    .acc_a_valid   (acc_a_valid),
    .acc_a_head    (acc_a_head),
    .acc_a_group   (acc_a_group),
    .acc_a_values  (),
    .acc_b_valid   (acc_b_valid),
    .acc_b_head    (acc_b_head),
    .acc_b_group   (acc_b_group),
    .acc_b_values  (),
    .fin_valid     (fin_valid),
    .fin_head      (fin_head),
    .fin_group     (fin_group),
    .fin_done      (fin_done),
    .fin_done_head (fin_done_head),
    .rd_head       (),
    .rd_group      (),
    .sw_head       (),
    .scale_word0   (free_scale_word0),
    .scale_word1   (free_scale_word1),
    .quant_valid   (quant_valid),
    .quant_values  (),
    .quant_tag     (quant_tag),
    .code_valid    (code_valid),
    .code_word     (code_word),
    .code_tag      (code_tag),
    .tail_ce       (),
    .tail_we       (),
    .tail_addr     (),
    .tail_wdata    (),
    .tail_rdata    (free_tail_rdata),
    .page_ce       (),
    .page_we       (),
    .page_addr     (),
    .page_wdata    (),
    .page_rdata    (free_page_rdata),
    .rq_valid      (rq_valid),
    .rq_ready      (free_rq_ready),
    .rq_head       (rq_head),
    .rq_data       (),
    .rq_kind       (rq_kind),
    .rq_last       (rq_last),
    .rr_valid      (rr_valid),
    .rr_head       (free_rr_head),
    .rr_data       (free_rr_data),
    .rr_last       (free_rr_last)
  );

  // rotation slots leave in order, each between 8 and 39 cycles after the last slot of its vector went in
  seq_rotation_window #(
    .SLOTS (SLOTS)
  ) u_rotation (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (vec_valid),
    .out_valid (rot_valid),
    .allowed   (rot_allowed),
    .due       (rot_due)
  );

  assign rot_valid  = rot_allowed && (free_rot_step || rot_due);
  assign rot_values = '0;
  assign rot_head   = 1'b0;

  vcq_stats #(
    .LANES (LANES)
  ) u_stats (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .clr_valid      (clr_valid),
    .clr_head       (clr_head),
    .acc_a_valid    (acc_a_valid),
    .acc_a_head     (acc_a_head),
    .acc_a_group    (acc_a_group),
    .acc_a_values   ('0),
    .acc_b_valid    (acc_b_valid),
    .acc_b_head     (acc_b_head),
    .acc_b_group    (acc_b_group),
    .acc_b_values   ('0),
    .fin_valid      (fin_valid),
    .fin_head       (fin_head),
    .fin_group      (fin_group),
    .fin_done       (fin_done),
    .fin_done_head  (fin_done_head),
    .fin_done_group (fin_done_group),
    .rd_head        (1'b0),
    .rd_group       (2'd0),
    .rd_min         (),
    .rd_recip       (),
    .rd_shift       (),
    .rd_zero        (),
    .sw_head        (1'b0),
    .scale_word0    (),
    .scale_word1    ()
  );

  vcq_quant #(
    .LANES (LANES),
    .TAG_W (7)
  ) u_quant (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (quant_valid),
    .in_values ('0),
    .in_min    ('0),
    .in_recip  ('0),
    .in_shift  ('0),
    .in_zero   (1'b0),
    .in_tag    (quant_tag),
    .out_valid (codes_valid),
    .out_codes (),
    .out_tag   (codes_tag)
  );

  vcq_pack #(
    .LANES (LANES),
    .TAG_W (6)
  ) u_pack (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (codes_valid),
    .in_codes  ('0),
    .in_last   (codes_tag[0]),
    .in_tag    (codes_tag[6:1]),
    .out_valid (code_valid),
    .out_word  (code_word),
    .out_tag   (code_tag)
  );

`ifdef SEQ_ALLOC_INVARIANTS
  seq_alloc_invariants u_invariants (
    .clk   (clk),
    .rst_n (rst_n)
  );
`endif

endmodule

module seq_alloc_check (
  input logic clk,
  input logic rst_n,
  input logic rr_valid,
  input logic rr_head,
  input logic rr_ended     [2],
  input logic decode_wait  [2],
  input logic forced_alloc [2],
  input logic alloc_ready  [2]
);

  // read return only for a head that waits for its fetch, and none after its last beat
  always_comb begin
    if (rst_n) begin
      assume (!rr_valid || (decode_wait[rr_head] && !rr_ended[rr_head]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!forced_alloc[0] || alloc_ready[0]);
      assert (!forced_alloc[1] || alloc_ready[1]);
    end
  end

endmodule

bind vcq_seq seq_alloc_check u_alloc_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .rr_valid     (rr_valid),
  .rr_head      (rr_head),
  .rr_ended     (rr_end),
  .decode_wait  (decode_wait),
  .forced_alloc (forced_alloc),
  .alloc_ready  (alloc_ready)
);
