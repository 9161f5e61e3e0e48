module vcq_tb_sync_late (
  input  logic clk,
  input  logic async_in,
  output logic late
);

  // A change that comes less than the crossings' maximum delay (0.8 ns) before an edge may not have settled
  // there. With +sync_late such a change is missed by that edge one time in two and taken at the next. The
  // window stops just short of 0.8 ns, so that a change one NoC period before an edge is never late, and it is
  // shorter than both clock periods, so at most one bit of a Gray pointer is late at an edge.
  localparam realtime WINDOW = 0.79;

  bit enabled;
  int changes;

  initial begin
    enabled = $test$plusargs("sync_late");
    changes = 0;
    late = 1'b0;
  end

  always @(async_in) begin
    changes++;
    late = enabled && $urandom_range(1) == 0;
    fork
      begin
        automatic int change = changes;
        #(WINDOW);
        if (changes == change) begin
          late = 1'b0;
        end
      end
    join_none
  end

endmodule
