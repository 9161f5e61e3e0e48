module seq_alloc_env (
  input  logic         clk,
  input  logic         free_rx_valid,
  input  logic [127:0] free_rx_data,
  input  logic [63:0]  free_rx_hdr,
  input  logic         free_rq_ready,
  input  logic         free_rr_valid,
  input  logic         free_rr_head,
  input  logic [255:0] free_rr_data,
  input  logic         free_rr_last
);

  logic         started = 1'b0;
  logic         rst_n;
  logic [3:0]   credits;
  logic         rx_offer;
  logic         rx_valid;
  logic [127:0] rx_data;
  logic [63:0]  rx_hdr;
  logic         rx_credit;
  logic         rq_ready;
  logic         rr_valid;
  logic         rr_head;
  logic [255:0] rr_data;
  logic         rr_last;
  logic         rq_valid;
  logic         rq_head;
  logic [63:0]  rq_data;
  logic [1:0]   rq_kind;
  logic         rq_last;
  logic [3:0]   bist_fail;
  logic [3:0]   scan_out;

  // one reset cycle at the start
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started;

  // inputs change only at the clock edge
  always_ff @(posedge clk) begin
    rx_offer <= free_rx_valid;
    rx_data  <= free_rx_data;
    rx_hdr   <= free_rx_hdr;
    rq_ready <= free_rq_ready;
    rr_valid <= free_rr_valid;
    rr_head  <= free_rr_head;
    rr_data  <= free_rr_data;
    rr_last  <= free_rr_last;
  end

  // The engine starts a reset with no credit and sends a beat only while it holds one (interface manual,
  // Credits). The read return is left free, because the sequencer drops words and ends that arrive for a
  // head with no fetch open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + 4'(rx_credit) - 4'(rx_valid);
    end
  end

  assign rx_valid = rx_offer && credits != 4'd0;

  vcq_part dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_hdr       (rx_hdr),
    .rx_credit    (rx_credit),
    .rq_valid     (rq_valid),
    .rq_ready     (rq_ready),
    .rq_head      (rq_head),
    .rq_data      (rq_data),
    .rq_kind      (rq_kind),
    .rq_last      (rq_last),
    .rr_valid     (rr_valid),
    .rr_head      (rr_head),
    .rr_data      (rr_data),
    .rr_last      (rr_last),
    .bist_en      (1'b0),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_sel     (2'd0),
    .bist_addr    (8'd0),
    .bist_pattern (2'd0),
    .bist_check   (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

endmodule

module seq_alloc_check (
  input logic clk,
  input logic rst_n,
  input logic forced_alloc [2],
  input logic alloc_ready  [2]
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!forced_alloc[0] || alloc_ready[0]);
      assert (!forced_alloc[1] || alloc_ready[1]);
    end
  end

endmodule

bind vcq_seq seq_alloc_check u_alloc_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .forced_alloc (forced_alloc),
  .alloc_ready  (alloc_ready)
);
