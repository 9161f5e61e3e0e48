module seq_rotation_window #(
  parameter int SLOTS = 32,
  parameter int LMIN  = 8,
  parameter int LMAX  = 39
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic out_valid,
  output logic allowed,
  output logic due
);

  localparam int SLOT_W = $clog2(SLOTS);

  logic [SLOT_W-1:0] in_slot;
  logic [SLOT_W-1:0] out_slot;
  logic [6:0]        done_age [3];
  logic [1:0]        done_count;
  logic              push;
  logic              pop;
  logic [7:0]        finish_age;

  // Ages count from the cycle after the last slot of a vector went in. A slot may leave once the age of its
  // vector has reached LMIN, and it must leave when its vector could otherwise not finish by LMAX.
  assign push       = in_valid && in_slot == SLOT_W'(SLOTS - 1);
  assign pop        = out_valid && out_slot == SLOT_W'(SLOTS - 1);
  assign finish_age = 8'(done_age[0]) + 8'(SLOT_W'(SLOTS - 1) - out_slot);
  assign allowed    = done_count != 2'd0 && done_age[0] >= 7'(LMIN);
  assign due        = done_count != 2'd0 && finish_age >= 8'(LMAX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_slot    <= '0;
      out_slot   <= '0;
      done_count <= '0;
    end else begin
      if (in_valid) begin
        in_slot <= in_slot + SLOT_W'(1);
      end
      if (out_valid) begin
        out_slot <= out_slot + SLOT_W'(1);
      end
      done_count <= done_count + 2'(push) - 2'(pop);
      for (int index = 0; index < 3; index++) begin
        logic [6:0] age;
        age = pop ? (index < 2 ? done_age[index + 1] : 7'd0) : done_age[index];
        if (push && 2'(index) == done_count - 2'(pop)) begin
          done_age[index] <= 7'd1;
        end else if (index + int'(pop) < 3) begin
          done_age[index] <= age == 7'd127 ? 7'd127 : age + 7'd1;
        end
      end
    end
  end

endmodule
