module vcq_stats #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                clr_valid,
  input  logic                clr_head,

  input  logic                acc_a_valid,
  input  logic                acc_a_head,
  input  logic [1:0]          acc_a_group,
  input  logic [LANES*16-1:0] acc_a_values,
  input  logic                acc_b_valid,
  input  logic                acc_b_head,
  input  logic [1:0]          acc_b_group,
  input  logic [255:0]        acc_b_values,

  input  logic                fin_valid,
  input  logic                fin_head,
  input  logic [1:0]          fin_group,
  output logic                fin_done,
  output logic                fin_done_head,
  output logic [1:0]          fin_done_group,

  input  logic                rd_head,
  input  logic [1:0]          rd_group,
  output logic [16:0]         rd_min,
  output logic [13:0]         rd_recip,
  output logic [4:0]          rd_shift,
  output logic                rd_zero,

  input  logic                sw_head,
  output logic [63:0]         scale_word0,
  output logic [63:0]         scale_word1
);

  localparam int QUADS_A = LANES / 4;
  localparam int ENTRIES = 8;
  localparam int STAGES  = 9;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("vcq_stats: LANES must be 8 or 4, not %0d", LANES);
  end

  typedef logic signed [15:0] value_t;

  typedef struct packed {
    value_t high;
    value_t low;
  } range_t;

  // Largest and smallest of four values from the six pairwise compares. Ties may pick either value,
  // which gives the same result.
  function automatic range_t extremes4(input value_t v0, input value_t v1, input value_t v2, input value_t v3);
    logic   ge10;
    logic   ge20;
    logic   ge30;
    logic   ge21;
    logic   ge31;
    logic   ge32;
    range_t result;
    ge10 = v1 >= v0;
    ge20 = v2 >= v0;
    ge30 = v3 >= v0;
    ge21 = v2 >= v1;
    ge31 = v3 >= v1;
    ge32 = v3 >= v2;
    if (!ge10 && !ge20 && !ge30) begin
      result.high = v0;
    end else if (!ge21 && !ge31) begin
      result.high = v1;
    end else begin
      result.high = ge32 ? v3 : v2;
    end
    if (ge10 && ge20 && ge30) begin
      result.low = v0;
    end else if (ge21 && ge31) begin
      result.low = v1;
    end else begin
      result.low = ge32 ? v2 : v3;
    end
    return result;
  endfunction

  function automatic value_t largest4(input value_t v0, input value_t v1, input value_t v2, input value_t v3);
    if (!(v1 > v0) && !(v2 > v0) && !(v3 > v0)) begin
      return v0;
    end
    if (!(v2 > v1) && !(v3 > v1)) begin
      return v1;
    end
    return (v3 > v2) ? v3 : v2;
  endfunction

  function automatic value_t smallest4(input value_t v0, input value_t v1, input value_t v2, input value_t v3);
    if (!(v1 < v0) && !(v2 < v0) && !(v3 < v0)) begin
      return v0;
    end
    if (!(v2 < v1) && !(v3 < v1)) begin
      return v1;
    end
    return (v3 < v2) ? v3 : v2;
  endfunction

  function automatic logic [3:0] mod15(input logic [5:0] sum);
    logic [4:0] folded;
    folded = 5'(sum[5:4]) + 5'(sum[3:0]);
    return (folded >= 5'd15) ? 4'(folded - 5'd15) : folded[3:0];
  endfunction

  // Two non-restoring steps are done at once. Both outcomes of the second step are formed beside the
  // first one from 4P and the divisor multiples, which keeps the step one add and a select deep. Every
  // partial remainder lies in [-D, D) with D < 2048, which 12 bits hold.
  typedef struct packed {
    logic signed [11:0] partial;
    logic [1:0]         bits;
  } step_t;

  function automatic step_t double_step(input logic signed [11:0] partial, input logic [10:0] divisor,
                                        input logic [11:0] divisor3);
    logic               negative;
    logic signed [11:0] twice;
    logic signed [11:0] four;
    logic signed [11:0] single;
    logic signed [11:0] triple;
    logic signed [11:0] first;
    logic signed [11:0] after_negative;
    logic signed [11:0] after_positive;
    logic signed [11:0] second;
    negative       = partial[11];
    twice          = partial <<< 1;
    four           = partial <<< 2;
    single         = $signed({1'b0, divisor});
    triple         = $signed(divisor3);
    first          = negative ? twice + single : twice - single;
    after_negative = negative ? four + triple : four - single;
    after_positive = negative ? four + single : four - triple;
    second         = first[11] ? after_negative : after_positive;
    return {second, !first[11], !second[11]};
  endfunction

  // largest and smallest of every four values
  logic       a1_valid;
  logic       a1_head;
  logic [1:0] a1_group;
  range_t [0:QUADS_A-1] a1_range;
  logic       b1_valid;
  logic       b1_head;
  logic [1:0] b1_group;
  range_t [0:3] b1_range;
  logic       c1_valid;
  logic       c1_head;
  logic       f1_valid;
  logic       f1_head;
  logic [1:0] f1_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      b1_valid <= 1'b0;
      c1_valid <= 1'b0;
      f1_valid <= 1'b0;
    end else begin
      a1_valid <= acc_a_valid;
      b1_valid <= acc_b_valid;
      c1_valid <= clr_valid;
      f1_valid <= fin_valid;
    end
  end

  always_ff @(posedge clk) begin
    a1_head  <= acc_a_head;
    a1_group <= acc_a_group;
    b1_head  <= acc_b_head;
    b1_group <= acc_b_group;
    c1_head  <= clr_head;
    f1_head  <= fin_head;
    f1_group <= fin_group;
    for (int i = 0; i < QUADS_A; i++) begin
      a1_range[i] <= extremes4(acc_a_values[64*i +: 16], acc_a_values[64*i+16 +: 16],
                               acc_a_values[64*i+32 +: 16], acc_a_values[64*i+48 +: 16]);
    end
    for (int i = 0; i < 4; i++) begin
      b1_range[i] <= extremes4(acc_b_values[64*i +: 16], acc_b_values[64*i+16 +: 16],
                               acc_b_values[64*i+32 +: 16], acc_b_values[64*i+48 +: 16]);
    end
  end

  // one candidate per port
  logic       a2_valid;
  logic       a2_head;
  logic [1:0] a2_group;
  range_t     a2_range;
  logic       b2_valid;
  logic       b2_head;
  logic [1:0] b2_group;
  range_t     b2_range;
  logic       c2_valid;
  logic       c2_head;
  logic       f2_valid;
  logic       f2_head;
  logic [1:0] f2_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
      b2_valid <= 1'b0;
      c2_valid <= 1'b0;
      f2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
      b2_valid <= b1_valid;
      c2_valid <= c1_valid;
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    a2_head  <= a1_head;
    a2_group <= a1_group;
    b2_head  <= b1_head;
    b2_group <= b1_group;
    c2_head  <= c1_head;
    f2_head  <= f1_head;
    f2_group <= f1_group;
    b2_range.high <= largest4(b1_range[0].high, b1_range[1].high, b1_range[2].high, b1_range[3].high);
    b2_range.low  <= smallest4(b1_range[0].low, b1_range[1].low, b1_range[2].low, b1_range[3].low);
  end

  if (LANES == 8) begin : g_pair_a
    always_ff @(posedge clk) begin
      a2_range.high <= (a1_range[1].high > a1_range[0].high) ? a1_range[1].high : a1_range[0].high;
      a2_range.low  <= (a1_range[1].low < a1_range[0].low) ? a1_range[1].low : a1_range[0].low;
    end
  end else begin : g_quad_a
    always_ff @(posedge clk) begin
      a2_range <= a1_range[0];
    end
  end

  // Accumulators, one entry per head and channel group. Each port fetches its entry a cycle ahead,
  // which keeps the entry multiplexer out of the compare. The fetch takes the contents that the entry
  // will hold after this cycle, which covers a write or a clear in the same cycle.
  range_t [0:ENTRIES-1] entry_range;
  logic [ENTRIES-1:0] entry_empty;
  logic [ENTRIES-1:0] hit_a;
  logic [ENTRIES-1:0] hit_b;
  logic [ENTRIES-1:0] cleared;
  logic [2:0]         a1_index;
  logic [2:0]         b1_index;
  logic [2:0]         a2_index;
  logic [2:0]         b2_index;
  range_t             a_old;
  range_t             b_old;
  logic               a_old_empty;
  logic               b_old_empty;
  logic               a_fresh;
  logic               b_fresh;
  range_t             a_result;
  range_t             b_result;

  assign a1_index = {a1_head, a1_group};
  assign b1_index = {b1_head, b1_group};
  assign a2_index = {a2_head, a2_group};
  assign b2_index = {b2_head, b2_group};

  function automatic range_t next_range(input logic [2:0] index, input range_t stored);
    if (hit_a[index]) begin
      return a_result;
    end
    if (hit_b[index]) begin
      return b_result;
    end
    return stored;
  endfunction

  function automatic logic next_empty(input logic [2:0] index, input logic stored);
    return !hit_a[index] && !hit_b[index] && (cleared[index] || stored);
  endfunction

  always_ff @(posedge clk) begin
    a_old       <= next_range(a1_index, entry_range[a1_index]);
    b_old       <= next_range(b1_index, entry_range[b1_index]);
    a_old_empty <= next_empty(a1_index, entry_empty[a1_index]);
    b_old_empty <= next_empty(b1_index, entry_empty[b1_index]);
  end

  // an empty entry, or a clear of the head in this cycle, takes the new values as they are
  assign a_fresh = a_old_empty || (c2_valid && c2_head == a2_head);
  assign b_fresh = b_old_empty || (c2_valid && c2_head == b2_head);

  always_comb begin
    a_result.high = (a_fresh || a2_range.high > a_old.high) ? a2_range.high : a_old.high;
    a_result.low  = (a_fresh || a2_range.low < a_old.low) ? a2_range.low : a_old.low;
    b_result.high = (b_fresh || b2_range.high > b_old.high) ? b2_range.high : b_old.high;
    b_result.low  = (b_fresh || b2_range.low < b_old.low) ? b2_range.low : b_old.low;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_accumulator
    logic   entry_clk;
    range_t entry;

    assign hit_a[i]   = a2_valid && a2_index == 3'(i);
    assign hit_b[i]   = b2_valid && b2_index == 3'(i);
    assign cleared[i] = c2_valid && c2_head == 1'(i / 4);

    vcq_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit_a[i] || hit_b[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= hit_a[i] ? a_result : b_result;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_empty[i] <= 1'b1;
      end else begin
        entry_empty[i] <= next_empty(3'(i), entry_empty[i]);
      end
    end

    assign entry_range[i] = entry;
  end

  // Finish pipeline. The group is read two cycles after fin_valid, which every earlier accumulation has
  // reached. The minimum is carried unchanged until the last four stages convert it. Bit 0 of 3D and of
  // every partial remainder equals bit 0 of the fraction, and bit 0 of the magnitude of the minimum equals
  // bit 0 of the minimum, so these fields do not keep it.
  typedef struct packed {
    logic               head;
    logic [1:0]         group;
    logic               zero;
    logic signed [15:0] high;
    logic [15:0]        range;
    logic [12:0]        quotient;
    logic [3:0]         remainder;
    logic [4:0]         align;
    logic [4:0]         scale_exponent;
    logic [9:0]         fraction;
    logic [11:1]        divisor3;
    logic signed [11:1] partial;
    logic [9:0]         recip_bits;
    logic signed [15:0] low;
    logic [15:1]        min_magnitude;
    logic [3:0]         min_lead;
    logic [14:0]        min_normal;
    logic               min_nonzero;
    logic [15:0]        min_half;
    logic [16:0]        min_rounded;
  } finish_t;

  finish_t [0:STAGES-1] stage;
  finish_t [0:STAGES-1] stage_next;
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], f2_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage <= stage_next;
  end

  // snapshot of the finished group
  always_comb begin
    range_t group_range;
    group_range = entry_range[{f2_head, f2_group}];
    stage_next[0]       = '0;
    stage_next[0].head  = f2_head;
    stage_next[0].group = f2_group;
    stage_next[0].high  = group_range.high;
    stage_next[0].low   = group_range.low;
  end

  always_comb begin
    stage_next[1]       = '0;
    stage_next[1].head  = stage[0].head;
    stage_next[1].group = stage[0].group;
    stage_next[1].range = 16'(stage[0].high - stage[0].low);
    stage_next[1].low   = stage[0].low;
  end

  // Range / 15 as quotient and remainder. Because 16 is 1 mod 15, every prefix of the hex digits gives
  // the running remainder as a digit sum, and all four quotient digits come out in parallel.
  always_comb begin
    logic [3:0]  digit [4];
    logic [3:0]  partial_remainder [4];
    logic [3:0]  quotient_digit [4];
    logic [15:0] lead_hot;
    logic [15:0] run;
    logic [3:0]  lead;
    logic        four_ones;
    logic [15:0] range;

    range = stage[1].range;
    for (int d = 0; d < 4; d++) begin
      digit[d] = range[4*d +: 4];
    end

    partial_remainder[3] = 4'd0;
    partial_remainder[2] = mod15(6'(digit[3]));
    partial_remainder[1] = mod15(6'(digit[3]) + 6'(digit[2]));
    partial_remainder[0] = mod15(6'(digit[3]) + 6'(digit[2]) + 6'(digit[1]));
    for (int d = 0; d < 4; d++) begin
      quotient_digit[d] = partial_remainder[d] + 4'(5'(partial_remainder[d]) + 5'(digit[d]) >= 5'd15);
    end

    // E = lead - 4, plus 1 when the four leading bits are all ones (range >= 15 * 2^(lead-3))
    lead_hot = '0;
    lead = 4'd0;
    for (int b = 0; b < 16; b++) begin
      if (range[b]) begin
        lead_hot = 16'(1) << b;
        lead = 4'(b);
      end
    end
    run = '0;
    for (int b = 3; b < 16; b++) begin
      run[b] = range[b] && range[b-1] && range[b-2] && range[b-3];
    end
    four_ones = |(lead_hot & run);

    stage_next[2]           = '0;
    stage_next[2].head      = stage[1].head;
    stage_next[2].group     = stage[1].group;
    stage_next[2].low       = stage[1].low;
    stage_next[2].zero      = (range == 16'd0);
    stage_next[2].quotient  = 13'({quotient_digit[3], quotient_digit[2], quotient_digit[1], quotient_digit[0]});
    stage_next[2].remainder = mod15(6'(digit[3]) + 6'(digit[2]) + 6'(digit[1]) + 6'(digit[0]));
    stage_next[2].align     = 5'd16 - 5'(lead) - 5'(four_ones);
  end

  // Round to 11 bits, nearest even. The value is quotient.rrrr... in hex with r the remainder
  // repeating, so any bit beyond the kept ones is sticky when the remainder is not zero.
  always_comb begin
    logic [28:0] expansion;
    logic [28:0] aligned;
    logic [10:0] kept;
    logic        guard;
    logic        sticky;
    logic        increment;
    logic [11:0] significand;

    expansion   = {stage[2].quotient, {4{stage[2].remainder}}};
    aligned     = expansion << stage[2].align;
    kept        = aligned[28:18];
    guard       = aligned[17];
    sticky      = (stage[2].remainder != 4'd0) || (stage[2].align == 5'd0 && stage[2].quotient[0]);
    increment   = guard && (sticky || kept[0]);
    significand = 12'(kept) + 12'(increment);

    stage_next[3]       = '0;
    stage_next[3].head  = stage[2].head;
    stage_next[3].group = stage[2].group;
    stage_next[3].low   = stage[2].low;
    stage_next[3].zero  = stage[2].zero;

    // exponent field E + 15 is 27 - align before the carry of the rounding
    stage_next[3].scale_exponent = 5'd27 - stage[2].align + 5'(significand[11]);
    stage_next[3].fraction       = significand[9:0];
  end

  // Reciprocal 2^23 / D with D = 1024 + f, non-restoring. The leading quotient bit is always 1 and leaves
  // 1024 - f. The next two steps give 1024 - 3f, then 1024 - 7f or 3072 - 5f, and their quotient bits
  // reduce to compares of f against 341, 146 and 614.
  always_comb begin
    logic [9:0]  f;
    logic        bit1;
    logic        bit2;
    logic [11:0] divisor3;
    logic [11:0] partial;
    f    = stage[3].fraction;
    bit1 = f <= 10'd341;
    bit2 = bit1 ? f <= 10'd146 : f <= 10'd614;
    stage_next[4]            = stage[3];
    divisor3                 = 12'd3072 + 12'(f) + 12'({f, 1'b0});
    stage_next[4].divisor3   = divisor3[11:1];
    partial                  = bit1 ? 12'({1'b1, f}) - 12'({f, 3'b000}) : 12'd3072 - 12'({f, 2'b00}) - 12'(f);
    stage_next[4].partial    = partial[11:1];
    stage_next[4].recip_bits = {8'd0, bit1, bit2};
  end

  // minimum to fp16 and back to an integer, over three stages
  logic [15:0] min_magnitude;
  logic [3:0]  min_lead;
  logic [14:0] min_normal;
  logic        min_nonzero;
  logic [15:0] min_half;
  logic [16:0] min_rounded;

  always_comb begin
    logic signed [15:0] low;
    low           = stage[5].low;
    min_magnitude = low[15] ? 16'(-low) : 16'(low);
  end

  always_comb begin
    logic [15:0] magnitude;
    logic [15:0] shifted;
    magnitude = {stage[6].min_magnitude, stage[6].low[0]};
    min_lead  = 4'd0;
    shifted   = 16'd0;
    for (int b = 0; b < 16; b++) begin
      if (magnitude[b]) begin
        min_lead = 4'(b);
        shifted  = magnitude << (15 - b);
      end
    end
    min_normal  = shifted[14:0];
    min_nonzero = magnitude != 16'd0;
  end

  // below 2^10 the minimum is exact, above it the rounded significand is shifted back by lead - 10
  always_comb begin
    logic [10:0] kept;
    logic        increment;
    logic [11:0] significand;
    logic [4:0]  exponent_field;
    kept           = {stage[7].min_nonzero, stage[7].min_normal[14:5]};
    increment      = stage[7].min_normal[4] && (stage[7].min_normal[3:0] != 4'd0 || kept[0]);
    significand    = 12'(kept) + 12'(increment);
    exponent_field = 5'(stage[7].min_lead) + 5'd15 + 5'(significand[11]);
    min_half       = stage[7].min_nonzero ? {stage[7].low[15], exponent_field, significand[9:0]} : 16'h0000;
    if (stage[7].min_lead < 4'd10) begin
      min_rounded = 17'({stage[7].min_magnitude, stage[7].low[0]});
    end else begin
      min_rounded = 17'(significand) << (stage[7].min_lead - 4'd10);
    end
  end

  for (genvar s = 5; s < STAGES; s++) begin : g_divide
    always_comb begin
      step_t step;
      step = double_step({stage[s-1].partial, stage[s-1].fraction[0]}, {1'b1, stage[s-1].fraction},
                         {stage[s-1].divisor3, stage[s-1].fraction[0]});
      stage_next[s]            = stage[s-1];
      stage_next[s].partial    = step.partial[11:1];
      stage_next[s].recip_bits = {stage[s-1].recip_bits[7:0], step.bits};
      if (s == 6) begin
        stage_next[s].min_magnitude = min_magnitude[15:1];
      end
      if (s == 7) begin
        stage_next[s].min_lead    = min_lead;
        stage_next[s].min_normal  = min_normal;
        stage_next[s].min_nonzero = min_nonzero;
      end
      if (s == 8) begin
        stage_next[s].min_half    = min_half;
        stage_next[s].min_rounded = min_rounded;
      end
    end
  end

  // the last divider stage writes the finished parameters
  logic [15:0] done_scale;
  logic [15:0] done_min_half;
  logic [16:0] done_min;
  logic [13:0] done_recip;

  always_comb begin
    step_t       step;
    logic [11:0] bits;
    finish_t     last;

    last = stage[STAGES-1];
    step = double_step({last.partial, last.fraction[0]}, {1'b1, last.fraction}, {last.divisor3, last.fraction[0]});
    bits = {last.recip_bits[9:0], step.bits};

    if (last.zero) begin
      done_scale = 16'h0000;
      done_recip = 14'd0;
    end else begin
      done_scale = {1'b0, last.scale_exponent, last.fraction};
      done_recip = (last.fraction == 10'd0) ? 14'd8192 : {2'b01, bits};
    end

    done_min      = last.low[15] ? 17'(-last.min_rounded) : last.min_rounded;
    done_min_half = last.min_half;
  end

  logic [15:0] scales [ENTRIES];
  logic [15:0] min_halves [ENTRIES];
  logic [16:0] min_values [ENTRIES];
  logic [13:0] recips [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_result
    logic        result_clk;
    logic        result_enable;
    logic [14:0] result_scale;
    logic [15:0] result_min_half;
    logic [16:0] result_min;
    logic [13:0] result_recip;

    assign result_enable = rst_n && stage_valid[STAGES-1] && {stage[STAGES-1].head, stage[STAGES-1].group} == 3'(i);

    vcq_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_enable),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_scale    <= done_scale[14:0];
      result_min_half <= done_min_half;
      result_min      <= done_min;
      result_recip    <= done_recip;
    end

    assign scales[i]     = {1'b0, result_scale};
    assign min_halves[i] = result_min_half;
    assign min_values[i] = result_min;
    assign recips[i]     = result_recip;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_done <= 1'b0;
    end else begin
      fin_done <= stage_valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    fin_done_head  <= stage[STAGES-1].head;
    fin_done_group <= stage[STAGES-1].group;
  end

  // parameter reads
  logic [2:0]  rd_index;
  logic [15:0] rd_scale;

  assign rd_index = {rd_head, rd_group};
  assign rd_scale = scales[rd_index];
  assign rd_min   = min_values[rd_index];
  assign rd_recip = recips[rd_index];
  assign rd_zero  = (rd_scale[14:10] == 5'd0);
  assign rd_shift = rd_scale[14:10] - 5'd2;

  assign scale_word0 = {min_halves[{sw_head, 2'd1}], scales[{sw_head, 2'd1}], min_halves[{sw_head, 2'd0}], scales[{sw_head, 2'd0}]};
  assign scale_word1 = {min_halves[{sw_head, 2'd3}], scales[{sw_head, 2'd3}], min_halves[{sw_head, 2'd2}], scales[{sw_head, 2'd2}]};

endmodule
