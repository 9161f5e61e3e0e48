module vcq_axi_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         link_run,

  input  logic         ar_empty,
  input  logic [62:0]  ar_entry,
  output logic         ar_pop,

  output logic         r_write,
  output logic         r_commit,
  output logic [517:0] r_entry,
  input  logic         r_full_next,

  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  logic [3:0]       entry_id;
  logic [1:0]       full;
  logic [1:0][62:0] entry;
  logic [62:0]      fields;
  logic             read_index;
  logic             write_index;
  logic             room;
  logic             accepted;
  logic             dropped;
  logic [3:0]       dropped_id;
  logic             r_ready;
  logic             r_taken;
  logic             r_offered;
  logic [3:0]       r_id;
  logic             r_last;
  logic             r_drop;
  logic             popped;
  logic [3:0]       popped_id;
  logic             finished;
  logic [15:0][1:0] outstanding;
  logic [15:0][1:0] stale;
  logic [15:0]      at_limit;

  assign axi_arsize  = 3'd6;
  assign axi_arburst = 2'b01;
  assign axi_arlock  = 1'b0;

  // Fetches are popped into two entries ahead of the handshake, so that the pop and the entry gates depend on
  // flops only and never on axi_arready, which arrives too late for a clock gate's enable.
  assign entry_id    = ar_entry[62:59];
  assign room        = ~(full[0] & full[1]);
  assign write_index = read_index ^ full[read_index];
  assign ar_pop      = link_run & ~ar_empty & room & ~at_limit[entry_id];
  assign accepted    = axi_arvalid & axi_arready;

  // A fetch still waiting behind the presented one is dropped when the link stops, as if it had stayed in the
  // FIFO, and its count is taken back at once.
  assign dropped    = ~link_run & full[~read_index];
  assign dropped_id = read_index ? ~entry[0][62:59] : ~entry[1][62:59];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 1'b0;
    end else begin
      read_index <= read_index ^ accepted;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic        entry_clk;
    logic        entry_enable;
    logic        presented;
    logic        valid;
    logic [62:0] word;

    assign full[index]  = valid;
    assign entry[index] = word;
    assign entry_enable = ar_pop && write_index == index;
    assign presented    = read_index == index;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= entry_enable | (valid & ~(presented ? accepted : dropped));
      end
    end

    vcq_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= ~ar_entry;
    end
  end

  // the entries are held inverted, which maps to fewer cells than holding them as they are
  assign fields      = read_index ? ~entry[1] : ~entry[0];
  assign axi_arid    = fields[62:59];
  assign axi_araddr  = fields[58:19];
  assign axi_arlen   = fields[18:11];
  assign axi_arqos   = fields[10:7];
  assign axi_arprot  = fields[6:4];
  assign axi_arcache = fields[3:0];

  assign axi_arvalid = full[read_index] & rst_n;
  assign axi_rready  = r_ready & rst_n;

  // The ready rises in the cycle after a beat is first offered, when the subordinate still holds it. The beat
  // is written into the read FIFO, or dropped, in that cycle from the registered ready and fields, so that no
  // path runs from the R inputs to the entry gates or through the drop decision. It is made visible to the core
  // side two cycles later, through two flops that the reset clears. A reset that asserts before the write edge
  // has reached the second of them by then, since the reset input is bounded to one NoC period, so a beat that
  // the subordinate withdrew in reset is never committed. R takes a beat that it keeps every third cycle at most,
  // which is still faster than the read return hands them on; a dropped beat does not hold the ready, so dropped
  // beats can be taken every second cycle.
  assign r_offered = axi_rvalid & ~axi_rready;
  assign r_drop    = ~link_run | (stale[r_id] != 2'd0) | (outstanding[r_id] == 2'd0);
  assign r_write   = r_ready & ~r_drop;
  assign r_entry   = {axi_rid, axi_rresp[1], axi_rlast, axi_rdata};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_ready  <= 1'b0;
      r_taken  <= 1'b0;
      r_commit <= 1'b0;
    end else begin
      r_ready  <= r_offered & ~r_full_next & ~r_taken;
      r_taken  <= r_write;
      r_commit <= r_taken;
    end
    r_id   <= axi_rid;
    r_last <= axi_rlast;
  end

  // Bursts outstanding per ID, and those of them issued before the last link stop, whose beats are dropped.
  // The bursts of one ID end in order, so the stale ones are counted off first, while new bursts of the ID
  // may already be issued behind them. A pop is counted a cycle late, and the limit allows for it.
  assign finished = axi_rready & r_last & (outstanding[r_id] != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= ar_pop;
    end
    popped_id <= entry_id;
  end

  for (genvar id = 0; id < 16; id++) begin : g_id
    logic       issued;
    logic       ended;
    logic       cancelled;
    logic [1:0] outstanding_next;

    assign issued           = popped && popped_id == 4'(id);
    assign ended            = finished && r_id == 4'(id);
    assign cancelled        = dropped && dropped_id == 4'(id);
    assign at_limit[id]     = outstanding[id] == 2'd3 || (outstanding[id] == 2'd2 && issued);
    assign outstanding_next = outstanding[id] + 2'(issued) - 2'(ended) - 2'(cancelled);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[id] <= '0;
        stale[id]       <= '0;
      end else begin
        outstanding[id] <= outstanding_next;
        if (!link_run) begin
          stale[id] <= outstanding_next;
        end else if (ended && stale[id] != 2'd0) begin
          stale[id] <= stale[id] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(axi_rready && !axi_rvalid))
        else $error("vcq_axi_read: R beat withdrawn while offered");
      assert (!(popped && outstanding[popped_id] == 2'd3 && !(finished && r_id == popped_id)))
        else $error("vcq_axi_read: more than 3 fetches outstanding on ID %0d", popped_id);
      assert (full[read_index] || !full[~read_index])
        else $error("vcq_axi_read: fetch waiting behind an empty entry");
    end
  end

endmodule
