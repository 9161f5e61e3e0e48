module vcq_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         enable,
  output logic [N-1:0] grant
);

  logic [N-1:0] above;
  logic [N-1:0] request_above;
  logic [N-1:0] winner;

  function automatic logic [N-1:0] any_below(logic [N-1:0] bits);
    logic [N-1:0] below;
    below = '0;
    for (int index = 1; index < N; index++) begin
      below[index] = below[index-1] | bits[index-1];
    end
    return below;
  endfunction

  // Round robin from the entry after the last winner. The pointer is held as a mask of the entries above the
  // last winner, so that the grant comes from two searches for the lowest request side by side and no index is
  // decoded on the way.
  assign request_above = request & above;
  assign winner        = |request_above ? request_above & ~any_below(request_above) : request & ~any_below(request);
  assign grant         = enable ? winner : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '1;
    end else if (enable && |request) begin
      above <= any_below(winner);
    end
  end

endmodule
