module vcq_rdret (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_run,

  input  logic         fetch_issue,
  input  logic [3:0]   fetch_id,
  output logic [15:0]  fetch_busy,
  input  logic         fetch_load,
  input  logic         fetch_drop,
  input  logic [1:0]   fetch_held,
  input  logic [1:0][3:0] fetch_held_queue,

  input  logic         r_empty,
  input  logic [517:0] r_entry,
  output logic         r_pop,

  output logic [7:0]   rr_valid,
  output logic [7:0]   rr_last,
  output logic         rr_head,
  output logic [255:0] rr_data,
  output logic         read_error
);

  logic [3:0]  entry_id;
  logic        entry_error;
  logic        entry_last;
  logic        upper;
  logic [3:0]  upper_copy;
  logic        present;
  logic        plan_drop;
  logic        plan_error;
  logic        plan_data;
  logic        plan_abort;
  logic [3:0]  abort_id;
  logic        planned;
  logic        planned_drop;
  logic        planned_error;
  logic        planned_data;
  logic        planned_abort;
  logic [3:0]  planned_abort_id;
  logic [7:0]  planned_valid;
  logic [7:0]  planned_last;
  logic        planned_head;
  logic        drop_beat;
  logic        error_end;
  logic        data_word;
  logic        abort_end;
  logic        run;
  logic [15:0] pending;
  logic [15:0] failed;
  logic [15:0] aborted;
  logic [15:0] kept;
  logic        load;
  logic        load_empty;

  assign entry_id    = r_entry[517:514];
  assign entry_error = r_entry[513];
  assign entry_last  = r_entry[512];

  // Each R beat gives two words, bits 255:0 first. An error ends the fetch at once, and the rest of its
  // burst is dropped. A word or end is planned from the head of the read FIFO in one cycle and sent in the
  // next, so that its valid and last leave from flops. The partitions take these through one more flop than
  // the data, and the data then holds for the two cycles that the alternation gives it.
  assign present    = run & ~r_empty;
  assign plan_drop  = present & failed[entry_id];
  assign plan_error = present & ~failed[entry_id] & entry_error;
  assign plan_data  = present & ~failed[entry_id] & ~entry_error;

  // fetches lost to a link reset end in error one at a time, when the bus is free
  always_comb begin
    abort_id = '0;
    for (int id = 15; id >= 0; id--) begin
      if (aborted[id]) begin
        abort_id = 4'(id);
      end
    end
  end

  assign plan_abort = |aborted & ~plan_error & ~plan_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planned <= 1'b0;
    end else begin
      planned <= ~planned & (plan_drop | plan_error | plan_data | plan_abort);
    end

    if (!planned) begin
      planned_drop     <= plan_drop;
      planned_error    <= plan_error;
      planned_data     <= plan_data;
      planned_abort    <= plan_abort;
      planned_abort_id <= abort_id;
      planned_valid    <= '0;
      planned_last     <= '0;
      planned_head     <= abort_id[0];
      if (plan_data) begin
        planned_head                 <= entry_id[0];
        planned_valid[entry_id[3:1]] <= 1'b1;
        planned_last[entry_id[3:1]]  <= upper & entry_last;
      end else if (plan_error) begin
        planned_head                <= entry_id[0];
        planned_last[entry_id[3:1]] <= 1'b1;
      end else if (plan_abort) begin
        planned_last[abort_id[3:1]] <= 1'b1;
      end
    end
  end

  // The plan is carried out unless the link stopped in between; an abort needs no link. The read return
  // follows the link a cycle late, from a copy of its state near it, which is safe because a fetch is issued
  // a cycle after the link starts and the read FIFO is cleared several cycles after it stops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= link_run;
    end
  end

  assign drop_beat = planned & planned_drop & run;
  assign error_end = planned & planned_error & run;
  assign data_word = planned & planned_data & run;
  assign abort_end = planned & planned_abort;
  assign r_pop     = drop_beat | error_end | (data_word & upper);

  assign rr_valid   = {8{data_word}} & planned_valid;
  assign rr_last    = {8{data_word | error_end | abort_end}} & planned_last;
  assign rr_head    = planned_head;
  assign read_error = error_end;
  assign fetch_busy = pending | aborted;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_word
    assign rr_data[64*quarter +: 64] = upper_copy[quarter] ? r_entry[256 + 64*quarter +: 64] : r_entry[64*quarter +: 64];
  end

  // one copy of the word select per 64 bits of the bus, kept apart in synthesis to limit its fanout
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_upper
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        upper_copy[quarter] <= 1'b0;
      end else if (data_word) begin
        upper_copy[quarter] <= ~upper;
      end
    end
  end

  // A fetch still in the fetch FIFO at the clear of a round is issued after it, so it stays outstanding,
  // unless the round drops the FIFO's contents. The others end in error. The clear is taken a cycle late, as
  // in the fences.
  always_comb begin
    kept = '0;
    for (int slot = 0; slot < 2; slot++) begin
      kept |= 16'(fetch_held[slot]) << fetch_held_queue[slot];
    end
  end

  always_ff @(posedge clk) begin
    load       <= fetch_load;
    load_empty <= fetch_drop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper   <= 1'b0;
      pending <= '0;
      failed  <= '0;
      aborted <= '0;
    end else if (!run) begin
      upper   <= 1'b0;
      failed  <= '0;
      if (load) begin
        pending <= load_empty ? '0 : pending & kept;
        aborted <= (aborted | (load_empty ? pending : pending & ~kept)) & ~(16'(abort_end) << planned_abort_id);
      end else begin
        aborted <= aborted & ~(16'(abort_end) << planned_abort_id);
      end
    end else begin
      upper <= data_word ? ~upper : upper;
      for (int id = 0; id < 16; id++) begin
        logic here;
        here = entry_id == 4'(id);
        if ((data_word && upper && entry_last && here) || (error_end && here)) begin
          pending[id] <= 1'b0;
        end else if (fetch_issue && fetch_id == 4'(id)) begin
          pending[id] <= 1'b1;
        end
        if (error_end && here && !entry_last) begin
          failed[id] <= 1'b1;
        end else if (drop_beat && here && entry_last) begin
          failed[id] <= 1'b0;
        end
        if (abort_end && planned_abort_id == 4'(id)) begin
          aborted[id] <= 1'b0;
        end
      end
    end
  end

  // checks, once the reset has acted, because the flops start at random in simulation
`ifndef SYNTHESIS
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
    if (checking && rst_n) begin
      assert (!((data_word || error_end) && !pending[entry_id]))
        else $error("vcq_rdret: read data for queue %0d with no fetch outstanding", entry_id);
      assert (!(fetch_issue && (pending[fetch_id] || aborted[fetch_id])))
        else $error("vcq_rdret: second fetch issued for queue %0d", fetch_id);
      assert (!(abort_end && !aborted[planned_abort_id]))
        else $error("vcq_rdret: abort of queue %0d planned twice", planned_abort_id);
    end
  end
`endif

endmodule
