module vcq_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic [STAGES-1:0] stage;

  // The testbench may set this macro to let the first stage take a late change one edge later, at random.
  // Synthesis and sign-off never set it.
`ifdef VCQ_SYNC_LATE
  logic late;

  vcq_tb_sync_late u_late (
    .clk      (clk),
    .async_in (async_in),
    .late     (late)
  );

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], late ? stage[0] : async_in};
  end
`else
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], async_in};
  end
`endif

  assign sync_out = stage[STAGES-1];

endmodule
