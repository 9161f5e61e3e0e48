module vcq_quant #(
  parameter int LANES = 8,
  parameter int TAG_W = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [LANES*16-1:0]  in_values,
  input  logic [16:0]          in_min,
  input  logic [13:0]          in_recip,
  input  logic [4:0]           in_shift,
  input  logic                 in_zero,
  input  logic [TAG_W-1:0]     in_tag,
  output logic                 out_valid,
  output logic [LANES*4-1:0]   out_codes,
  output logic [TAG_W-1:0]     out_tag
);

  // d x r stays below 2^29 because d < 2^16 and r <= 2^13
  localparam int ROWS      = 8;
  localparam int PRODUCT_W = 29;

  // The carry row of the tree is 0 in bits 5:0, so bits 5:0 of the sum row give no carry and neither row
  // keeps them.
  localparam int KEPT_LOW = 6;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("vcq_quant: LANES must be 8 or 4, not %0d", LANES);
  end

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // d = z - m, forced to 0 when the code must be 0 (d <= 0 or a zero scale)
  logic             diff_valid;
  logic [15:0]      diff [LANES];
  logic [13:0]      diff_recip;
  logic [14:1]      diff_recip3;
  logic [4:0]       diff_shift;
  logic [TAG_W-1:0] diff_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [17:0] d;
      d = 18'($signed(in_values[16*l +: 16])) - 18'($signed(in_min));
      diff[l] <= (!in_zero && !d[17]) ? d[15:0] : 16'd0;
    end
    diff_recip  <= in_recip;
    // bit 0 of 3r is that of r
    diff_recip3 <= 14'((15'(in_recip) + 15'({in_recip, 1'b0})) >> 1);
    diff_shift  <= in_shift;
    diff_tag    <= in_tag;
  end

  // d x r from radix-4 digits of d, each picking 0, r, 2r or 3r, reduced to carry-save form
  logic                 product_valid;
  logic [PRODUCT_W-1:KEPT_LOW] product_sum [LANES];
  logic [PRODUCT_W-1:KEPT_LOW] product_carry [LANES];
  logic [4:0]           product_shift;
  logic [TAG_W-1:0]     product_tag;

  for (genvar l = 0; l < LANES; l++) begin : g_multiply
    logic [PRODUCT_W-1:0] partial [ROWS];

    for (genvar r = 0; r < ROWS; r++) begin : g_partial
      logic [1:0]  digit;
      logic [14:0] multiple;

      assign digit = diff[l][2*r +: 2];

      always_comb begin
        case (digit)
          2'd1:    multiple = 15'(diff_recip);
          2'd2:    multiple = {diff_recip, 1'b0};
          2'd3:    multiple = {diff_recip3, diff_recip[0]};
          default: multiple = 15'd0;
        endcase
      end

      assign partial[r] = PRODUCT_W'(multiple) << (2 * r);
    end

    // three rows into two at each level until two are left
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT  = rows_at(level);
      localparam int GROUPS = COUNT / 3;

      logic [PRODUCT_W-1:0] rows_in [ROWS];
      logic [PRODUCT_W-1:0] rows_out [ROWS];

      if (level == 0) begin : g_first
        assign rows_in = partial;
      end else begin : g_next
        assign rows_in = g_level[level-1].rows_out;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_compress
        logic [PRODUCT_W-1:0] a;
        logic [PRODUCT_W-1:0] b;
        logic [PRODUCT_W-1:0] c;
        assign a = rows_in[3*g];
        assign b = rows_in[3*g+1];
        assign c = rows_in[3*g+2];
        assign rows_out[2*g]   = a ^ b ^ c;
        assign rows_out[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar k = 3 * GROUPS; k < COUNT; k++) begin : g_pass
        assign rows_out[k - GROUPS] = rows_in[k];
      end

      for (genvar k = COUNT - GROUPS; k < ROWS; k++) begin : g_unused
        assign rows_out[k] = '0;
      end
    end

    always_ff @(posedge clk) begin
      product_sum[l]   <= g_level[LEVELS-1].rows_out[0][PRODUCT_W-1:KEPT_LOW];
      product_carry[l] <= g_level[LEVELS-1].rows_out[1][PRODUCT_W-1:KEPT_LOW];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= diff_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_shift <= diff_shift;
    product_tag   <= diff_tag;
  end

  // Bits 7:6 of the kept sum only give their carry, because n is at least 9.
  logic             total_valid;
  logic [20:0]      total [LANES];
  logic [4:0]       total_shift;
  logic [TAG_W-1:0] total_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [PRODUCT_W-1:KEPT_LOW] sum;
      sum = product_sum[l] + product_carry[l];
      total[l] <= sum[PRODUCT_W-1:8];
    end
    total_shift <= product_shift - 5'd9;
    total_tag   <= product_tag;
  end

  // The rounding is done after the shift. With t = (d x r) >> (n - 1) the code is min(15, (t + 1) >> 1),
  // which is 15 from t = 29 upwards.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [20:0] shifted;
      shifted = total[l] >> total_shift;
      if (shifted[20:5] != 16'd0 || shifted[4:0] >= 5'd29) begin
        out_codes[4*l +: 4] <= 4'd15;
      end else begin
        out_codes[4*l +: 4] <= shifted[4:1] + 4'(shifted[0]);
      end
    end
    out_tag <= total_tag;
  end

endmodule
