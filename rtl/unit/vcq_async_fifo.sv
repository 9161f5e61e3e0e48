module vcq_async_fifo #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 2,
  parameter int SLICE     = WIDTH,
  parameter int SPARE     = 0
) (
  input  logic             test_enable,

  input  logic             wr_clk,
  input  logic             wr_clear,
  input  logic             wr_write,
  input  logic             wr_push,
  input  logic             wr_commit,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_full_next,
  output logic [(1 << ADDR_BITS)-1:0] wr_held,
  output logic [(1 << ADDR_BITS)-1:0][WIDTH-1:0] wr_entries,

  input  logic             rd_clk,
  input  logic             rd_clear,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int COPIES = (WIDTH + SLICE - 1) / SLICE;
  localparam logic [ADDR_BITS:0] FULL_MASK = (ADDR_BITS + 1)'(3) << (ADDR_BITS - 1);
  localparam logic [ADDR_BITS:0] LIMIT = (ADDR_BITS + 1)'(DEPTH - 1 - SPARE);

  function automatic logic [ADDR_BITS:0] gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] binary(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int index = ADDR_BITS - 1; index >= 0; index--) begin
      result[index] = result[index + 1] ^ value[index];
    end
    return result;
  endfunction

  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_step;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_step;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic [ADDR_BITS:0] rd_bin_sync;
  logic               full_after_push;
  logic               full_after_idle;
  logic               advance;
  logic [ADDR_BITS:0] held_count;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_step;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_step;
  logic [ADDR_BITS:0] rd_gray_sync;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // Both outcomes of a push or pop are prepared from the pointers, so that the push and pop inputs, which
  // come late, only select between them.

  // write pointer. wr_full_next is set when fewer than SPARE + 1 slots will be free after this cycle. A commit
  // makes the slot at the write pointer visible without writing it, after an earlier write without a push.
  assign advance         = wr_push | wr_commit;
  assign wr_bin_step     = wr_bin + 1'b1;
  assign wr_gray_step    = gray(wr_bin_step);
  assign rd_bin_sync     = binary(rd_gray_sync);
  assign wr_full         = (wr_gray ^ rd_gray_sync) == FULL_MASK;
  assign full_after_push = (wr_bin_step - rd_bin_sync) > LIMIT;
  assign full_after_idle = (wr_bin - rd_bin_sync) > LIMIT;
  assign wr_full_next    = ~wr_clear & (advance ? full_after_push : full_after_idle);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (advance) begin
      wr_bin  <= wr_bin_step;
      wr_gray <= wr_gray_step;
    end
  end

  // slots pushed and not yet popped, as the write side sees them
  assign held_count = wr_bin - rd_bin_sync;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_held
    logic [ADDR_BITS-1:0] offset;

    assign offset         = ADDR_BITS'(entry) - rd_bin_sync[ADDR_BITS-1:0];
    assign wr_held[entry] = (ADDR_BITS + 1)'(offset) < held_count;
  end

  assign wr_entries = storage;

  // read pointer
  assign rd_bin_step  = rd_bin + 1'b1;
  assign rd_gray_step = gray(rd_bin_step);
  assign rd_empty     = rd_gray == wr_gray_sync;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_step;
      rd_gray <= rd_gray_step;
    end
  end

  // pointer synchronizers
  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : g_sync
    vcq_sync u_wr_sync (
      .clk      (rd_clk),
      .async_in (wr_gray[bit_index]),
      .sync_out (wr_gray_sync[bit_index])
    );

    vcq_sync u_rd_sync (
      .clk      (wr_clk),
      .async_in (rd_gray[bit_index]),
      .sync_out (rd_gray_sync[bit_index])
    );
  end

  // storage, one clock gate per entry. A write without a push fills the slot at the write pointer without
  // making it visible, and a later push of the same slot makes it so.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic             entry_enable;
    logic [WIDTH-1:0] word;

    assign storage[entry] = word;
    assign entry_enable   = (wr_write || wr_push) && wr_bin[ADDR_BITS-1:0] == entry;

    vcq_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end
  end

  // Each slice of the read data has its own one-hot copy of the read address, so that no select net fans out
  // to the whole width. The copies are kept apart in synthesis for the same reason.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_read
    localparam int LOW  = copy * SLICE;
    localparam int HIGH = (LOW + SLICE < WIDTH ? LOW + SLICE : WIDTH) - 1;

    logic [DEPTH-1:0] select;
    logic [HIGH:LOW]  slice_data;

    (* keep *)
    always_ff @(posedge rd_clk) begin
      if (rd_clear) begin
        select <= DEPTH'(1);
      end else if (rd_pop) begin
        select <= {select[DEPTH-2:0], select[DEPTH-1]};
      end
    end

    always_comb begin
      logic [WIDTH-1:0] entry_data;

      slice_data = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_data  = storage[entry];
        slice_data |= {(HIGH - LOW + 1){select[entry]}} & entry_data[HIGH:LOW];
      end
    end

    assign rd_data[HIGH:LOW] = slice_data;
  end

  // occupancy checks, from the first clear of each side, because the pointers start at random in simulation
`ifndef SYNTHESIS
  bit wr_checking = 1'b0;
  bit rd_checking = 1'b0;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_checking <= 1'b1;
    end
    if (wr_checking && (wr_push || wr_write || wr_commit)) begin
      assert (!wr_full)
        else $error("vcq_async_fifo: write while full");
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_checking <= 1'b1;
    end
    if (rd_checking && rd_pop) begin
      assert (!rd_empty)
        else $error("vcq_async_fifo: pop while empty");
    end
  end
`endif

endmodule
