module scan_part_tb;

  logic       clock;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // functional inputs held low and the partition in reset
  vcq_part u_part (
    .clk          (clock),
    .rst_n        (1'b0),
    .rx_valid     (1'b0),
    .rx_data      ('0),
    .rx_hdr       ('0),
    .rx_credit    (),
    .rq_valid     (),
    .rq_ready     (1'b0),
    .rq_head      (),
    .rq_data      (),
    .rq_kind      (),
    .rq_last      (),
    .rr_valid     (1'b0),
    .rr_head      (1'b0),
    .rr_data      ('0),
    .rr_last      (1'b0),
    .bist_en      (1'b0),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_sel     ('0),
    .bist_addr    ('0),
    .bist_pattern ('0),
    .bist_check   (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_bench #(
    .CHAINS (4)
  ) u_bench (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
