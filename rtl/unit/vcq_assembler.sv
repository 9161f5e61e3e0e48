module vcq_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         header_open,
  input  logic         write_header,
  input  logic         fetch_header,
  input  logic         value_take,
  input  logic         data_take,
  input  logic [63:0]  word,
  input  logic         head,
  input  logic         last,

  input  logic         push,
  output logic         full,
  output logic         full_next,
  output logic         header_head,
  output logic [39:0]  header_address,
  output logic [7:0]   header_length,
  output logic [7:0]   beat_lanes,
  output logic [511:0] beat_data
);

  logic       active;
  logic       active_next;
  logic       ends;
  logic       header_take;
  logic       header_clk;
  logic [2:0] lane;
  logic [2:0] lane_next;
  logic [7:0] lane_open;
  logic [7:0] count;

  assign ends        = data_take & last;
  assign full_next   = (full & ~push) | ends;
  assign header_take = write_header | fetch_header | value_take;
  assign active_next = (active & ~ends) | write_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      full   <= 1'b0;
    end else begin
      active <= active_next;
      full   <= full_next;
    end
  end

  // A fetch header, or an attribute value on its way to the unit registers, is held in the same registers as
  // a write header, because the port takes nothing else while any of them waits. The gate is opened by a flop
  // that is high whenever these registers hold nothing, so they also load idle bus words, and no wire from the
  // request stage under the partition reaches its enable.
  vcq_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_open),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_address <= word[39:0];
    header_head    <= head;
    header_length  <= word[63:56];
  end

  always_comb begin
    lane_next = lane;
    if (write_header) begin
      lane_next = word[5:3];
    end else if (data_take) begin
      lane_next = lane + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    lane <= lane_next;
    if (write_header) begin
      count <= 8'd0;
    end else if (data_take) begin
      count <= count + 8'd1;
    end
  end

  // Each lane gate has a flop of its own, holding active && lane == index, so that no flop fans out across the
  // gates and no far wire reaches them. A gate is then open while its word is awaited, valid or not, and a word
  // loaded without valid is overwritten by the real one before the lane moves on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_open <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        lane_open[index] <= active_next && lane_next == 3'(index);
      end
    end
  end

  // lanes, one clock gate per 64-bit word
  always_ff @(posedge clk) begin
    if (!rst_n || push) begin
      beat_lanes <= '0;
    end else if (data_take) begin
      beat_lanes[lane] <= 1'b1;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_lane
    logic        lane_clk;
    logic        lane_enable;
    logic [63:0] lane_word;

    assign beat_data[64*index +: 64] = lane_word;
    assign lane_enable = lane_open[index];

    vcq_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_word <= word;
    end
  end

  // request framing, once the reset has acted, because the flops start at random in simulation
`ifndef SYNTHESIS
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
    if (checking && rst_n) begin
      assert (!(header_take && (active || full)))
        else $error("vcq_assembler: header while a write is held");
      assert (!(write_header && (word[63:56] == 8'd0 || word[63:56] > 8'd8 ||
                                 4'(word[5:3]) + 4'(word[59:56]) > 4'd8)))
        else $error("vcq_assembler: write length %0d at lane %0d leaves the beat", word[63:56], word[5:3]);
      assert (!(data_take && (!active || full)))
        else $error("vcq_assembler: write data outside a request");
      assert (!(data_take && (last != (count + 8'd1 == header_length))))
        else $error("vcq_assembler: write of length %0d ends after %0d words", header_length, count + 8'd1);
      assert (!(push && !full))
        else $error("vcq_assembler: push without a beat");
      assert (!(header_take && !header_open))
        else $error("vcq_assembler: header taken with the header gate shut");
      assert (lane_open == (active ? 8'(1) << lane : 8'd0))
        else $error("vcq_assembler: lane gates %b open at lane %0d", lane_open, lane);
    end
  end
`endif

endmodule
