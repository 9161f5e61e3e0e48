module vcq_tb_stop_skew (
  input  logic clk,
  input  logic run,
  output logic merge_run,
  output logic rdret_run
);

  // A change of the stop between two clock edges may reach the merge and the read return at different edges.
  // With +stop_skew such a change reaches one of the two, at random, only after the next edge, and a change at
  // an edge, which comes from a flop, reaches both at once.

  bit      enabled;
  realtime edge_time;
  bit      merge_late;
  bit      rdret_late;

  initial begin
    enabled = $test$plusargs("stop_skew");
    edge_time = -1.0;
    merge_late = 0;
    rdret_late = 0;
  end

  // the late copy takes the stop once the edge has sampled it
  always @(posedge clk) begin
    edge_time = $realtime;
    if (merge_late || merge_run != run) begin
      merge_run <= run;
    end
    if (rdret_late || rdret_run != run) begin
      rdret_run <= run;
    end
    merge_late = 0;
    rdret_late = 0;
  end

  always @(run) begin
    if (enabled && $realtime != edge_time && !merge_late && !rdret_late) begin
      if ($urandom_range(1) == 0) begin
        merge_late = 1;
      end else begin
        rdret_late = 1;
      end
    end
    if (!merge_late) begin
      merge_run = run;
    end
    if (!rdret_late) begin
      rdret_run = run;
    end
  end

endmodule
