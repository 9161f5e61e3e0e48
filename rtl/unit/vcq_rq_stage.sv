module vcq_rq_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        rq_valid,
  output logic        rq_ready,
  input  logic        rq_head,
  input  logic [1:0]  rq_kind,
  input  logic [63:0] rq_data,
  input  logic        rq_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_head,
  output logic [1:0]  out_kind,
  output logic [63:0] out_data,
  output logic        out_last
);

  logic       take;
  logic       give;
  logic       ready_n;
  logic       port_ready_n;
  logic       write_index;
  logic       read_index;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [1:0][67:0] entry;

  // Two entries written in turn and read in turn, so that both readies are flops. The output is a select
  // between the two entries, which also spares an inverter per bit behind each flop.
  assign take      = rq_valid & ~ready_n;
  assign give      = out_valid & out_ready;
  assign out_valid = count != 2'd0;

  always_comb begin
    count_next = count;
    if (take && !give) begin
      count_next = count + 2'd1;
    end else if (give && !take) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
    end else begin
      count       <= count_next;
      write_index <= write_index ^ take;
      read_index  <= read_index ^ give;
    end
  end

  // The partition takes rq_ready from a copy of the ready flop that drives nothing else, so that placement can
  // move it towards the partition, and synthesis must keep the copies apart. Both are held inverted, so that
  // the inverting output of the flop drives the long wire without an inverter.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_n <= 1'b1;
    end else begin
      ready_n <= count_next == 2'd2;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready_n <= 1'b1;
    end else begin
      port_ready_n <= count_next == 2'd2;
    end
  end

  assign rq_ready = ~port_ready_n;

  // entries
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic        entry_clk;
    logic        entry_enable;
    logic [67:0] word;

    assign entry[index] = word;
    assign entry_enable = take && write_index == index;

    vcq_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {rq_head, rq_kind, rq_last, rq_data};
    end
  end

  assign {out_head, out_kind, out_last, out_data} = entry[read_index];

endmodule
