module vcq_rx #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 rx_valid,
  input  logic [127:0]         rx_data,
  input  logic [63:0]          rx_hdr,
  output logic                 rx_credit,

  output logic                 pkt_valid,
  output logic [1:0]           pkt_kind,
  output logic                 pkt_head,
  output logic                 pkt_mode,
  output logic                 pkt_last,
  output logic [3:0]           pkt_pos,
  output logic [39:0]          pkt_addr,
  output logic [63:0]          pkt_value,
  input  logic                 pkt_take,

  output logic                 vec_valid,
  output logic [4:0]           vec_slot,
  output logic                 vec_head,
  output logic [LANES*16-1:0]  vec_values,
  output logic [39:0]          vec_addr
);

  localparam int SLOTS = 128 / LANES;
  localparam int DEPTH = 8;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("vcq_rx: LANES must be 8 or 4, not %0d", LANES);
  end

  typedef struct packed {
    logic         start;
    logic [1:0]   kind;
    logic         head;
    logic         mode;
    logic         last;
    logic [3:0]   pos;
    logic [39:0]  addr;
    logic [127:0] data;
  } beat_t;

  typedef struct packed {
    logic       sign;
    logic [6:0] fraction;
    logic [3:0] shift;
    logic       zero;
    logic       saturate;
  } lane_t;

  // input registers
  logic         in_valid;
  logic [127:0] in_data;
  logic [63:0]  in_hdr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rx_data;
    in_hdr  <= rx_hdr;
  end

  // framing
  logic [3:0] wr_beat;
  logic [2:0] wr_ptr;
  logic       in_start;

  assign in_start = (wr_beat == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_beat <= 4'd0;
      wr_ptr  <= 3'd0;
    end else if (in_valid) begin
      wr_ptr <= wr_ptr + 3'd1;
      if (in_start) begin
        wr_beat <= (in_hdr[63:62] == 2'd0) ? 4'd1 : 4'd0;
      end else begin
        wr_beat <= wr_beat + 4'd1;
      end
    end
  end

  // receive buffer
  beat_t            slot [DEPTH];
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] write_mask;
  logic [DEPTH-1:0] free_mask;
  logic [DEPTH-1:0] rd_select;
  logic             free;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic  slot_clk;
    beat_t entry;

    assign write_mask[i] = in_valid && (wr_ptr == i);
    assign free_mask[i]  = free && rd_select[i];

    vcq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_mask[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry.start    <= in_start;
      entry.kind     <= in_hdr[63:62];
      entry.head     <= in_hdr[61];
      entry.mode     <= in_hdr[60];
      entry.last     <= in_hdr[59];
      entry.pos      <= in_hdr[58:55];
      entry.addr     <= in_hdr[39:0];
      entry.data     <= in_data;
    end

    assign slot[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid | write_mask) & ~free_mask;
    end
  end

  // Packet at the head. The read pointer is one-hot, so each select bit drives only its own slot.
  beat_t front;
  logic  streaming;

  always_comb begin
    front = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (rd_select[i]) begin
        front = front | slot[i];
      end
    end
  end

  // The header fields of the head slot are kept in registers, because the sequencer decides pkt_take from
  // them in the same cycle as the slot is freed. They load what the head slot will hold after this cycle,
  // which is the next slot when the head is freed.
  typedef struct packed {
    logic       start;
    logic [1:0] kind;
    logic       head;
    logic       mode;
    logic       last;
    logic [3:0] pos;
  } header_t;

  function automatic header_t header_of(input beat_t beat);
    return {beat.start, beat.kind, beat.head, beat.mode, beat.last, beat.pos};
  endfunction

  header_t          incoming;
  header_t          front_header;
  header_t          keep_header;
  header_t          next_header;
  logic             front_valid;
  logic             keep_valid;
  logic             next_valid;
  logic [DEPTH-1:0] next_select;
  logic [DEPTH-1:0] filled;

  assign incoming    = {in_start, in_hdr[63:55]};
  assign next_select = {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
  assign filled      = slot_valid | write_mask;
  assign keep_valid  = |(filled & rd_select);
  assign next_valid  = |(filled & next_select);

  // the head slot only changes when it is written, so the fields kept for it need no multiplexer
  assign keep_header = |(write_mask & rd_select) ? incoming : front_header;

  always_comb begin
    next_header = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (next_select[i]) begin
        next_header = next_header | (write_mask[i] ? incoming : header_of(slot[i]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
    end else begin
      front_valid <= free ? next_valid : keep_valid;
    end
  end

  always_ff @(posedge clk) begin
    front_header <= free ? next_header : keep_header;
  end

  assign pkt_valid = front_valid && front_header.start && !streaming;
  assign pkt_kind  = front_header.kind;
  assign pkt_head  = front_header.head;
  assign pkt_mode  = front_header.mode;
  assign pkt_last  = front_header.last;
  assign pkt_pos   = front_header.pos;
  assign pkt_addr  = front.addr;
  assign pkt_value = front.data[63:0];

  // Conversion bounds of the next vector, taken from its beat 0 as it arrives. The receive buffer holds
  // at most one beat 0 of a vector not yet taken, because a vector is longer than the buffer.
  // With a = e - 126 + F (k + 8, the 8 extra bits keeping the rounding position), a value is zero for
  // a < 0 and saturates for a > 15. Comparing e with these bounds leaves only a 4-bit add per lane.
  // The zero bound lies in -1 to 254 and the saturation bound in 14 to 269. Bit 0 of both follows from
  // bit 0 of the bias, so only bits 8:1 are kept.
  logic signed [9:0] zero_bound;
  logic signed [9:0] saturate_bound;
  logic [3:0]        next_bias;
  logic [8:1]        next_zero_below;
  logic [8:1]        next_saturate_above;

  assign zero_bound     = 10'sd126 - 10'($signed(in_hdr[54:47]));
  assign saturate_bound = 10'sd141 - 10'($signed(in_hdr[54:47]));

  always_ff @(posedge clk) begin
    if (in_valid && in_start && in_hdr[63:62] == 2'd0) begin
      next_bias           <= in_hdr[50:47] + 4'd2;
      next_zero_below     <= zero_bound[8:1];
      next_saturate_above <= saturate_bound[8:1];
    end
  end

  // slot streaming, with slot 0 sent in the cycle the vector is taken
  logic [4:0]        stream_slot;
  logic              stream_head;
  logic [3:0]        stream_bias;
  logic [8:1]        stream_zero_below;
  logic [8:1]        stream_saturate_above;
  logic              take_vector;
  logic              emit;
  logic              beat_done;
  logic [4:0]        emit_slot;
  logic              emit_head;
  logic [3:0]        bias;
  logic signed [8:0] zero_below;
  logic [8:0]        saturate_above;

  assign take_vector = pkt_take && pkt_kind == 2'd0;
  assign emit        = (streaming && front_valid) || take_vector;
  assign emit_slot   = streaming ? stream_slot : 5'd0;
  assign emit_head   = streaming ? stream_head : front_header.head;

  assign bias           = streaming ? stream_bias : next_bias;
  assign zero_below     = {streaming ? stream_zero_below : next_zero_below, bias[0]};
  assign saturate_above = {streaming ? stream_saturate_above : next_saturate_above, !bias[0]};

  if (LANES == 8) begin : g_beat_done_full
    assign beat_done = emit;
  end else begin : g_beat_done_half
    assign beat_done = streaming && front_valid && stream_slot[0];
  end

  assign free = (pkt_take && pkt_kind != 2'd0) || beat_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_select <= DEPTH'(1);
      streaming <= 1'b0;
    end else begin
      if (free) begin
        rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
      end
      if (take_vector) begin
        streaming <= 1'b1;
      end else if (emit && stream_slot == 5'(SLOTS - 1)) begin
        streaming <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_vector) begin
      stream_slot           <= 5'd1;
      stream_head           <= front_header.head;
      stream_bias           <= next_bias;
      stream_zero_below     <= next_zero_below;
      stream_saturate_above <= next_saturate_above;
    end else if (emit) begin
      stream_slot <= stream_slot + 5'd1;
    end
  end

  // exponent and range of each lane
  logic [LANES*16-1:0] raw;
  lane_t [0:LANES-1]   lane_next;
  lane_t [0:LANES-1]   lane_q;
  logic                conv_valid;
  logic [4:0]          conv_slot;
  logic                conv_head;
  logic [39:0]         conv_addr;

  if (LANES == 8) begin : g_raw_full
    assign raw = front.data;
  end else begin : g_raw_half
    assign raw = emit_slot[0] ? front.data[127:64] : front.data[63:0];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_range
    logic [7:0] biased;

    assign biased = raw[16*l+7 +: 8];

    assign lane_next[l].sign     = raw[16*l+15];
    assign lane_next[l].fraction = raw[16*l +: 7];
    assign lane_next[l].shift    = biased[3:0] + bias;
    assign lane_next[l].zero     = (biased == 8'd0) || ($signed({2'b00, biased}) < zero_below);
    assign lane_next[l].saturate = (biased == 8'hff) || ({1'b0, biased} > saturate_above);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conv_valid <= 1'b0;
    end else begin
      conv_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    conv_slot <= emit_slot;
    conv_head <= emit_head;
    conv_addr <= front.addr;
    lane_q    <= lane_next;
  end

  // shift, round half away from zero, saturate
  logic [LANES*16-1:0] fixed;

  for (genvar l = 0; l < LANES; l++) begin : g_fixed
    logic [22:0] wide;
    logic [16:0] folded;
    logic [16:0] rounded;

    // negating before the increment gives -((w + 1) >> 1) for a negative sign
    assign wide    = 23'({1'b1, lane_q[l].fraction}) << lane_q[l].shift;
    assign folded  = lane_q[l].sign ? ~{1'b0, wide[22:7]} : {1'b0, wide[22:7]};
    assign rounded = folded + 17'd1;

    always_comb begin
      if (lane_q[l].zero) begin
        fixed[16*l +: 16] = 16'd0;
      end else if (lane_q[l].saturate) begin
        fixed[16*l +: 16] = lane_q[l].sign ? 16'h8000 : 16'h7fff;
      end else begin
        fixed[16*l +: 16] = rounded[16:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
    end else begin
      vec_valid <= conv_valid;
    end
  end

  always_ff @(posedge clk) begin
    vec_slot   <= conv_slot;
    vec_head   <= conv_head;
    vec_addr   <= conv_addr;
    vec_values <= fixed;
  end

  // credit return, with the whole depth given back after reset
  logic [3:0] initial_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= 4'(DEPTH);
      rx_credit       <= 1'b0;
    end else begin
      rx_credit <= free || (initial_credits != 4'd0);
      if (!free && initial_credits != 4'd0) begin
        initial_credits <= initial_credits - 4'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // credit loop checks
  logic [3:0]        unpaid;
  logic [3:0]        unpaid_after;
  logic signed [5:0] credits_out;

  // a pulse pays the oldest freed slot first
  always_comb begin
    unpaid_after = unpaid;
    if (rx_credit) begin
      if (unpaid[3]) begin
        unpaid_after[3] = 1'b0;
      end else if (unpaid[2]) begin
        unpaid_after[2] = 1'b0;
      end else if (unpaid[1]) begin
        unpaid_after[1] = 1'b0;
      end else begin
        unpaid_after[0] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpaid      <= 4'd0;
      credits_out <= 6'sd0;
    end else begin
      assert (!unpaid_after[3])
        else $error("vcq_rx: a freed slot was not credited within 4 cycles");
      assert (credits_out <= 6'sd8)
        else $error("vcq_rx: %0d credits outstanding", credits_out);
      assert (credits_out >= 6'sd0)
        else $error("vcq_rx: beat received without a credit");
      assert (!(in_valid && slot_valid[wr_ptr]))
        else $error("vcq_rx: beat written over an occupied slot");
      assert (!pkt_take || pkt_valid)
        else $error("vcq_rx: pkt_take without pkt_valid");
      assert (front_valid == |(slot_valid & rd_select) && (!front_valid || front_header == header_of(front)))
        else $error("vcq_rx: head registers differ from the head slot");
      unpaid      <= {unpaid_after[2:0], free};
      credits_out <= credits_out + 6'(rx_credit) - 6'(in_valid);
    end
  end
`endif

endmodule
