module rotation_window_env #(
  parameter int LMIN = 8,
  parameter int LMAX = 39
) (
  input logic clk,
  input logic free_valid,
  input logic free_tag
);

  localparam int LANES  = 4;
  localparam int SLOTS  = 128 / LANES;
  localparam int STAGES = 5;

  logic started = 1'b0;
  logic rst_n;
  logic out_valid;
  logic allowed;
  logic due;

  // one reset cycle at the start
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started;

  // slots enter in any pattern, at most one a cycle
  vcq_fwht #(
    .LANES (LANES),
    .TAG_W (1)
  ) u_fwht (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (free_valid),
    .in_values  ('0),
    .in_tag     (free_tag),
    .out_valid  (out_valid),
    .out_values (),
    .out_tag    ()
  );

  seq_rotation_window #(
    .SLOTS (SLOTS),
    .LMIN  (LMIN),
    .LMAX  (LMAX)
  ) window (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (free_valid),
    .out_valid (out_valid),
    .allowed   (allowed),
    .due       (due)
  );

  // the rotation stays inside the window
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (window.done_count != 2'd3);
      assert (!out_valid || allowed);
      assert (window.done_count == 2'd0 || window.finish_age <= 8'(LMAX));
    end
  end

  // counters of the cross-slot stages
  logic [6:0] held [STAGES];
  logic [6:0] in_flight;

  for (genvar c = 0; c < STAGES; c++) begin : g_stage
    localparam int STRIDE  = SLOTS >> (c + 1);
    localparam int COUNT_W = $clog2(STRIDE) + 1;

    logic [COUNT_W-1:0] in_count;
    logic [COUNT_W-1:0] out_count;

    assign in_count  = u_fwht.g_cross[c].u_stage.in_count;
    assign out_count = u_fwht.g_cross[c].u_stage.out_count;

    always_comb begin
      if (in_count >= COUNT_W'(STRIDE)) begin
        held[c] = 7'(STRIDE);
      end else if (out_count == '0) begin
        held[c] = 7'(in_count);
      end else begin
        held[c] = 7'(in_count) + 7'(2 * STRIDE) - 7'(out_count);
      end
    end

    // A stage stores the first half of a block, sends a sum for each slot of the second half and then
    // drains the differences one a cycle, never slower than new slots arrive.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((in_count >= COUNT_W'(STRIDE) && out_count == in_count - COUNT_W'(STRIDE)) ||
                (in_count < COUNT_W'(STRIDE) &&
                 (out_count == '0 || (out_count >= COUNT_W'(STRIDE) && out_count - COUNT_W'(STRIDE) >= in_count))));
      end
    end

    if (STRIDE > 1) begin : g_select
      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (u_fwht.g_cross[c].u_stage.g_prefetch.read_select == STRIDE'(1) << (out_count & COUNT_W'(STRIDE - 1)));
        end
      end
    end

    if (c > 0) begin : g_link
      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (in_count == COUNT_W'(g_stage[c-1].out_count - 1'(u_fwht.g_cross[c-1].u_stage.out_valid)));
        end
      end
    end
  end

  assign in_flight = held[0] + held[1] + held[2] + held[3] + held[4] +
                     7'(u_fwht.g_cross[0].u_stage.out_valid) + 7'(u_fwht.g_cross[1].u_stage.out_valid) +
                     7'(u_fwht.g_cross[2].u_stage.out_valid) + 7'(u_fwht.g_cross[3].u_stage.out_valid) +
                     7'(u_fwht.g_cross[4].u_stage.out_valid) + 7'(u_fwht.g_lane[0].u_stage.out_valid) +
                     7'(u_fwht.g_lane[1].u_stage.out_valid) + 7'(out_valid);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (g_stage[0].in_count == window.in_slot);
      assert (in_flight == 7'd32 * 7'(window.done_count) + 7'(window.in_slot) - 7'(window.out_slot));
    end
  end

endmodule
