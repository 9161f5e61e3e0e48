module vcq_axi_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         link_run,

  input  logic         w_empty,
  input  logic [574:0] w_entry,
  output logic         w_pop,

  output logic         b_push,
  output logic [4:0]   b_entry,
  input  logic         b_full_next,

  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  logic [1:0]        aw_full;
  logic [1:0]        w_full;
  logic [1:0]        busy;
  logic [1:0][574:0] entry;
  logic [574:512]    fields;
  logic [8:0]        select;
  logic              read_index;
  logic              write_index;
  logic              room;
  logic              aw_taken;
  logic              w_taken;
  logic              done;
  logic              dropped;
  logic              b_ready;
  logic              b_taken;
  logic [3:0]        b_id;
  logic              b_error;
  logic              b_held;
  logic [3:0]        b_held_id;
  logic              b_held_error;
  logic              b_drop;
  logic              popped;
  logic [8:0]        outstanding;
  logic [8:0]        outstanding_next;
  logic              none_out;
  logic              answered;
  logic              stale;

  // every write is one beat of 64 bytes
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd6;
  assign axi_awburst = 2'b01;
  assign axi_awlock  = 1'b0;
  assign axi_wlast   = 1'b1;

  // Writes are popped into two entries ahead of the handshakes, so that the pop and the entry gates depend on
  // flops only and never on axi_awready or axi_wready, which arrive too late for a clock gate's enable.
  assign busy        = aw_full | w_full;
  assign room        = ~(busy[0] & busy[1]);
  assign write_index = read_index ^ busy[read_index];
  assign w_pop       = link_run & ~stale & ~w_empty & room;

  // AW and W of one entry are presented together, and the next entry waits for both
  assign aw_taken = axi_awvalid & axi_awready;
  assign w_taken  = axi_wvalid & axi_wready;
  assign done     = busy[read_index] & (~aw_full[read_index] | aw_taken) & (~w_full[read_index] | w_taken);

  // A write still waiting behind the presented one is dropped when the link stops, as if it had stayed in the
  // FIFO, and its count is taken back at once.
  assign dropped = ~link_run & busy[~read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 1'b0;
    end else begin
      read_index <= read_index ^ done;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic         entry_clk;
    logic         entry_enable;
    logic         presented;
    logic         aw_valid;
    logic         w_valid;
    logic [574:0] word;

    assign aw_full[index] = aw_valid;
    assign w_full[index]  = w_valid;
    assign entry[index]   = word;
    assign entry_enable   = w_pop && write_index == index;
    assign presented      = read_index == index;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        aw_valid <= 1'b0;
        w_valid  <= 1'b0;
      end else begin
        aw_valid <= entry_enable | (aw_valid & ~(presented ? aw_taken : dropped));
        w_valid  <= entry_enable | (w_valid & ~(presented ? w_taken : dropped));
      end
    end

    vcq_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= ~w_entry;
    end
  end

  // Each 64-bit slice of W data, and the AW fields with the strobes, has its own copy of the read index, so that
  // no select net spans the whole width on the way to the ports. Synthesis must keep the copies apart for the
  // same reason.
  for (genvar copy = 0; copy < 9; copy++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select[copy] <= 1'b0;
      end else begin
        select[copy] <= select[copy] ^ done;
      end
    end
  end

  // the entries are held inverted, which maps to fewer cells than holding them as they are
  for (genvar slice = 0; slice < 8; slice++) begin : g_data
    assign axi_wdata[64*slice +: 64] = select[slice] ? ~entry[1][64*slice +: 64] : ~entry[0][64*slice +: 64];
  end

  assign fields      = select[8] ? ~entry[1][574:512] : ~entry[0][574:512];
  assign axi_awid    = fields[574:571];
  assign axi_awaddr  = fields[570:531];
  assign axi_awqos   = fields[530:527];
  assign axi_awprot  = fields[526:524];
  assign axi_awcache = fields[523:520];

  // strobes cover whole 8-byte words, so each lane bit drives its eight strobe bits
  for (genvar lane = 0; lane < 8; lane++) begin : g_strobe
    assign axi_wstrb[8*lane +: 8] = {8{fields[512 + lane]}};
  end

  // valid and ready fall as soon as the reset asserts
  assign axi_awvalid = aw_full[read_index] & rst_n;
  assign axi_wvalid  = w_full[read_index] & rst_n;
  assign axi_bready  = b_ready & rst_n;

  // Responses are registered as they arrive, judged in the next cycle and pushed in the one after, from a
  // second register that the reset clears. A reset that asserts before the edge that takes a response has
  // reached that register by the next edge, since the reset input is bounded to one NoC period, so a response
  // that the subordinate withdrew in reset is never pushed. The B FIFO keeps two spare slots for them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_taken <= 1'b0;
      b_held  <= 1'b0;
      b_ready <= 1'b0;
    end else begin
      b_taken <= axi_bvalid & axi_bready;
      b_held  <= b_taken & ~b_drop;
      b_ready <= ~b_full_next;
    end
    b_id         <= axi_bid;
    b_error      <= axi_bresp[1];
    b_held_id    <= b_id;
    b_held_error <= b_error;
  end

  assign b_drop  = ~link_run | stale | none_out;
  assign b_push  = b_held & link_run;
  assign b_entry = {b_held_id, b_held_error};

  // Writes popped and not yet answered, in one count for all IDs, which takes each pop a cycle late. A link
  // stop marks them all stale: their responses are dropped, and no new write is issued until the last of them
  // is answered, so that every response while the mark stands is a stale one. The fences in the core side
  // bound the count to 16 x 31.
  assign none_out         = outstanding == 9'd0;
  assign answered         = b_taken & ~none_out;
  assign outstanding_next = outstanding + 9'(popped) - 9'(answered) - 9'(dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped      <= 1'b0;
      outstanding <= '0;
      stale       <= 1'b0;
    end else begin
      popped      <= w_pop;
      outstanding <= outstanding_next;
      stale       <= (stale | ~link_run) & (outstanding_next != 9'd0);
    end
  end

  // write channel order
  logic signed [2:0] aw_lead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_lead <= '0;
    end else begin
      aw_lead <= aw_lead + 3'(axi_awvalid && axi_awready) - 3'(axi_wvalid && axi_wready);
    end
    if (rst_n) begin
      assert (aw_lead >= -3'sd1 && aw_lead <= 3'sd1)
        else $error("vcq_axi_write: AW and W are %0d transfers apart", aw_lead);
      assert (!(popped && outstanding == 9'h1ff))
        else $error("vcq_axi_write: more writes outstanding than the fences allow");
      assert (busy[read_index] || !busy[~read_index])
        else $error("vcq_axi_write: write waiting behind an empty entry");
    end
  end

endmodule
