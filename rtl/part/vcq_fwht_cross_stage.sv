module vcq_fwht_cross_stage #(
  parameter int LANES  = 8,
  parameter int WIDTH  = 16,
  parameter int STRIDE = 8,
  parameter int TAG_W  = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic [LANES*WIDTH-1:0]     in_values,
  input  logic [TAG_W-1:0]           in_tag,
  output logic                       out_valid,
  output logic [LANES*(WIDTH+1)-1:0] out_values,
  output logic [TAG_W-1:0]           out_tag
);

  localparam int COUNT_W = $clog2(STRIDE) + 1;
  localparam int INDEX_W = (STRIDE > 1) ? $clog2(STRIDE) : 1;
  localparam int VALUE_W = LANES * (WIDTH + 1);

  // in_count and out_count run over the 2*STRIDE slots of one butterfly block. The upper half of in_count
  // marks the partner of a stored slot, and the upper half of out_count a stored difference still to send.
  logic [COUNT_W-1:0] in_count;
  logic [COUNT_W-1:0] out_count;
  logic               in_partner;
  logic               out_difference;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic               pair;
  logic               advance;

  assign in_partner     = in_count[COUNT_W-1];
  assign out_difference = out_count[COUNT_W-1];
  assign write_index    = INDEX_W'(in_count & COUNT_W'(STRIDE - 1));
  assign read_index     = INDEX_W'(out_count & COUNT_W'(STRIDE - 1));
  assign pair           = in_valid && in_partner;
  assign advance        = pair || out_difference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count  <= '0;
      out_count <= '0;
      out_valid <= 1'b0;
    end else begin
      in_count  <= in_count + COUNT_W'(in_valid);
      out_count <= out_count + COUNT_W'(advance);
      out_valid <= advance;
    end
  end

  // delay storage
  logic [VALUE_W-1:0] stored_values [STRIDE];
  logic [TAG_W-1:0]   stored_tag [STRIDE];
  logic [VALUE_W-1:0] read_values;
  logic [TAG_W-1:0]   read_tag;
  logic [VALUE_W-1:0] sum;
  logic [VALUE_W-1:0] write_values;

  // The entry to be read is fetched a cycle early, which keeps the entry multiplexer and its select fanout
  // out of the adder path. The entry written in a cycle is never the one read in the next, because a slot
  // meets its partner STRIDE slots later and the differences drain in the order they were written.
  if (STRIDE > 1) begin : g_prefetch
    logic [STRIDE-1:0]  read_select;
    logic [STRIDE-1:0]  next_select;
    logic [VALUE_W-1:0] next_values;
    logic [TAG_W-1:0]   next_tag;
    logic [VALUE_W-1:0] fetched_values;
    logic [TAG_W-1:0]   fetched_tag;

    // one-hot read index, which keeps an adder out of the entry select
    assign next_select = advance ? {read_select[STRIDE-2:0], read_select[STRIDE-1]} : read_select;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select <= STRIDE'(1);
      end else begin
        read_select <= next_select;
      end
    end

    always_comb begin
      next_values = '0;
      next_tag    = '0;
      for (int i = 0; i < STRIDE; i++) begin
        if (next_select[i]) begin
          next_values = next_values | stored_values[i];
          next_tag    = next_tag | stored_tag[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      fetched_values <= next_values;
      fetched_tag    <= next_tag;
    end

    assign read_values = fetched_values;
    assign read_tag    = fetched_tag;
  end else begin : g_single
    assign read_values = stored_values[0];
    assign read_tag    = stored_tag[0];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [WIDTH:0]   early;
    logic signed [WIDTH-1:0] late;

    assign early = read_values[(WIDTH+1)*l +: WIDTH+1];
    assign late  = in_values[WIDTH*l +: WIDTH];

    assign sum[(WIDTH+1)*l +: WIDTH+1]          = early + late;
    assign write_values[(WIDTH+1)*l +: WIDTH+1] = in_partner ? early - late : (WIDTH+1)'(late);
  end

  // The stride-16 stage writes its storage one cycle late, from a register, because the subtractor cannot
  // also drive 16 entries in the same cycle. Every slot is read at least three cycles after its write,
  // which leaves room for the late write ahead of the prefetch.
  logic               store_valid;
  logic [INDEX_W-1:0] store_index;
  logic [VALUE_W-1:0] store_values;
  logic [TAG_W-1:0]   store_tag;

  if (STRIDE >= 16) begin : g_late_write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_valid <= 1'b0;
      end else begin
        store_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      store_index  <= write_index;
      store_values <= write_values;
      store_tag    <= in_tag;
    end
  end else begin : g_direct_write
    assign store_valid  = in_valid;
    assign store_index  = write_index;
    assign store_values = write_values;
    assign store_tag    = in_tag;
  end

  for (genvar i = 0; i < STRIDE; i++) begin : g_entry
    logic               entry_clk;
    logic               entry_enable;
    logic [VALUE_W-1:0] entry_values;
    logic [TAG_W-1:0]   entry_tag;

    assign entry_enable = store_valid && store_index == INDEX_W'(i);

    vcq_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_values <= store_values;
      entry_tag    <= store_tag;
    end

    assign stored_values[i] = entry_values;
    assign stored_tag[i]    = entry_tag;
  end

  always_ff @(posedge clk) begin
    out_values <= pair ? sum : read_values;
    out_tag    <= read_tag;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && pair) begin
      assert (!out_difference && read_index == write_index)
        else $error("vcq_fwht_cross_stage: partner slot out of step with its stored slot");
    end
    if (rst_n && advance) begin
      assert (read_values == stored_values[read_index] && read_tag == stored_tag[read_index])
        else $error("vcq_fwht_cross_stage: fetched entry is stale");
    end
  end
`endif

endmodule
