`timescale 1ns / 1ps

module vcq_rdret_tb;

  logic core_clk = 1'b0;
  logic noc_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n = 1'b0;

  always #0.444445 core_clk = ~core_clk;
  always #0.4 noc_clk = ~noc_clk;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic note_error(string text);
    if (errors < 20) $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endtask

  task automatic finish_test(string name);
    if (errors == 0) begin
      passed++;
      $display("pass: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
    errors = 0;
  endtask

  // fetch issue, the read FIFOs, the AXI read side and the read return
  logic         core_rst_n;
  logic         func_rst_n;
  logic         noc_rst_n;
  logic         noc_reset_seen_n;
  logic         core_run;
  logic         core_clear;
  logic         core_flush;
  logic         noc_run;
  logic         noc_clear;
  logic         noc_flush;
  logic         ar_push = 1'b0;
  logic [62:0]  ar_push_entry = '0;
  logic         ar_full;
  logic         ar_pop;
  logic [62:0]  ar_pop_entry;
  logic         ar_empty;
  logic [1:0]   ar_held;
  logic [1:0][62:0] ar_held_entry;
  logic [1:0][3:0]  ar_held_queue;
  logic         r_write;
  logic         r_commit;
  logic [517:0] r_push_entry;
  logic         r_full_next;
  logic         r_pop;
  logic [517:0] r_pop_entry;
  logic         r_empty;
  logic [15:0]  fetch_busy;
  logic [7:0]   rr_valid_raw;
  logic [7:0]   rr_last_raw;
  logic         rr_head_raw;
  logic [255:0] rr_data_raw;
  logic [3:0]   rr_valid [2];
  logic [3:0]   rr_last [2];
  logic         rr_head [2];
  logic [255:0] rr_data [2];
  logic         read_error;

  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  int           ar_ready_percent = 100;
  logic [3:0]   axi_rid = '0;
  logic [511:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;

  vcq_reset_sync u_core_reset (.clk(core_clk), .arst_n(rst_core_n), .test_mode(1'b0), .rst_n(core_rst_n));
  vcq_reset_sync u_noc_reset (.clk(noc_clk), .arst_n(rst_noc_n), .test_mode(1'b0), .rst_n(noc_rst_n));
  vcq_reset_sync u_noc_seen (.clk(core_clk), .arst_n(rst_noc_n), .test_mode(1'b0), .rst_n(noc_reset_seen_n));
  vcq_sync u_func_reset (.clk(core_clk), .async_in(core_rst_n), .sync_out(func_rst_n));

  vcq_link_reset u_link (
    .core_clk (core_clk), .core_rst_n (func_rst_n), .noc_reset_seen_n (noc_reset_seen_n),
    .core_run (core_run), .core_clear (core_clear), .core_flush (core_flush),
    .noc_clk (noc_clk), .noc_rst_n (noc_rst_n), .noc_run (noc_run), .noc_clear (noc_clear), .noc_flush (noc_flush)
  );

  vcq_async_fifo #(.WIDTH(63), .ADDR_BITS(1)) u_ar_fifo (
    .test_enable (1'b0), .wr_clk (core_clk), .wr_clear (core_flush), .wr_write (1'b0), .wr_push (ar_push),
    .wr_commit (1'b0), .wr_data (ar_push_entry), .wr_full (ar_full), .wr_full_next (), .wr_held (ar_held),
    .wr_entries (ar_held_entry), .rd_clk (noc_clk), .rd_clear (noc_flush), .rd_pop (ar_pop),
    .rd_data (ar_pop_entry), .rd_empty (ar_empty)
  );

  for (genvar slot = 0; slot < 2; slot++) begin : g_held
    assign ar_held_queue[slot] = ar_held_entry[slot][62:59];
  end

  vcq_async_fifo #(.WIDTH(518), .ADDR_BITS(1), .SLICE(64)) u_r_fifo (
    .test_enable (1'b0), .wr_clk (noc_clk), .wr_clear (noc_clear), .wr_write (r_write), .wr_push (1'b0),
    .wr_commit (r_commit), .wr_data (r_push_entry), .wr_full (), .wr_full_next (r_full_next), .wr_held (),
    .wr_entries (), .rd_clk (core_clk), .rd_clear (core_clear), .rd_pop (r_pop), .rd_data (r_pop_entry),
    .rd_empty (r_empty)
  );

  vcq_axi_read u_axi_read (
    .clk (noc_clk), .rst_n (noc_rst_n), .test_enable (1'b0), .link_run (noc_run),
    .ar_empty (ar_empty), .ar_entry (ar_pop_entry), .ar_pop (ar_pop),
    .r_write (r_write), .r_commit (r_commit), .r_entry (r_push_entry), .r_full_next (r_full_next),
    .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst, .axi_arlock, .axi_arcache, .axi_arprot,
    .axi_arqos, .axi_arvalid, .axi_arready, .axi_rid, .axi_rdata, .axi_rresp, .axi_rlast, .axi_rvalid,
    .axi_rready
  );

  vcq_rdret u_rdret (
    .clk (core_clk), .rst_n (func_rst_n), .link_run (core_run),
    .fetch_issue (ar_push), .fetch_id (ar_push_entry[62:59]), .fetch_busy (fetch_busy),
    .fetch_load (core_clear), .fetch_drop (core_flush), .fetch_held (ar_held), .fetch_held_queue (ar_held_queue),
    .r_empty (r_empty), .r_entry (r_pop_entry), .r_pop (r_pop),
    .rr_valid (rr_valid_raw), .rr_last (rr_last_raw), .rr_head (rr_head_raw), .rr_data (rr_data_raw),
    .read_error (read_error)
  );

  for (genvar side = 0; side < 2; side++) begin : g_side
    vcq_rr_stage u_stage (
      .clk (core_clk), .rst_n (func_rst_n), .test_enable (1'b0),
      .valid_in (rr_valid_raw[4 * side +: 4]), .last_in (rr_last_raw[4 * side +: 4]), .head_in (rr_head_raw),
      .data_in (rr_data_raw), .valid_out (rr_valid[side]), .last_out (rr_last[side]), .head_out (rr_head[side]),
      .data_out (rr_data[side])
    );
  end

  // fetches as the merge issues them: one at a time per queue
  typedef struct {
    bit open;
    int beats;
    int error_beat;
    int serial;
    int words;
    bit lost;
  } fetch_t;

  fetch_t  fetch[16];
  int      serial = 0;
  int      error_ends = 0;
  int      read_errors = 0;
  int      data_words = 0;

  function automatic logic [511:0] beat_data(int number, int beat);
    logic [511:0] data;
    for (int index = 0; index < 16; index++) begin
      data[32 * index +: 32] = 32'(number * 7919 + beat * 104729 + index * 31337) ^ 32'h1b873593;
    end
    return data;
  endfunction

  // the merge grants a fetch in the first cycle of the link and pushes it at the next edge at the earliest
  logic core_run_before = 1'b0;

  always @(posedge core_clk) begin
    core_run_before <= core_run;
  end

  task automatic issue(int queue, int beats, int error_beat);
    @(negedge core_clk);
    while (!core_run || !core_run_before || ar_full || fetch_busy[queue] || fetch[queue].open) @(negedge core_clk);
    fetch[queue]  = '{1'b1, beats, error_beat, serial, 0, 1'b0};
    ar_push       = 1'b1;
    ar_push_entry = {4'(queue), 40'(serial) << 11, 8'(beats - 1), 11'd0};
    serial++;
    @(negedge core_clk);
    ar_push = 1'b0;
  endtask

  // AXI subordinate: bursts of one ID in order, IDs interleaved at random
  typedef struct {
    int id;
    int beats;
    int sent;
    int error_beat;
    int number;
  } burst_t;

  burst_t bursts[16][$];
  bit     r_taken = 1'b0;
  int     r_stall = 0;
  int     plan_error[int];

  always @(posedge noc_clk) begin
    if (!rst_noc_n) begin
      for (int id = 0; id < 16; id++) bursts[id].delete();
    end else begin
      if (axi_arvalid && axi_arready) begin
        int number;
        number = int'(axi_araddr >> 11);
        bursts[axi_arid].push_back('{int'(axi_arid), int'(axi_arlen) + 1, 0, plan_error[number], number});
      end
      r_taken = axi_rvalid && axi_rready;
      if (r_taken) begin
        bursts[axi_rid][0].sent++;
        if (bursts[axi_rid][0].sent == bursts[axi_rid][0].beats) void'(bursts[axi_rid].pop_front());
      end
    end
  end

  always @(negedge noc_clk) begin
    axi_arready <= $urandom_range(99) < ar_ready_percent;
    if (!rst_noc_n) begin
      axi_rvalid <= 1'b0;
    end else if (!axi_rvalid || r_taken) begin
      int start;
      axi_rvalid <= 1'b0;
      start = $urandom_range(15);
      if ($urandom_range(99) >= r_stall) begin
        for (int offset = 0; offset < 16; offset++) begin
          int id;
          id = (start + offset) % 16;
          if (bursts[id].size() > 0) begin
            axi_rvalid <= 1'b1;
            axi_rid    <= 4'(id);
            axi_rdata  <= beat_data(bursts[id][0].number, bursts[id][0].sent);
            axi_rlast  <= bursts[id][0].sent == bursts[id][0].beats - 1;
            axi_rresp  <= (bursts[id][0].sent == bursts[id][0].error_beat) ? 2'b11 : 2'b00;
            break;
          end
        end
      end
    end
  end

  // the partitions' side of the read return
  always @(posedge core_clk) begin
    if (read_error) read_errors++;
    if (!func_rst_n) begin
      for (int queue = 0; queue < 16; queue++) fetch[queue].open = 1'b0;
    end else begin
      for (int part = 0; part < 8; part++) begin
        int queue;
        bit valid;
        bit last;
        valid = rr_valid[part / 4][part % 4];
        last  = rr_last[part / 4][part % 4];
        queue = 2 * part + int'(rr_head[part / 4]);
        if (valid || last) begin
          if (!fetch[queue].open) begin
            note_error($sformatf("read return on queue %0d with no fetch open", queue));
          end else if (valid) begin
            logic [511:0] beat;
            beat = beat_data(fetch[queue].serial, fetch[queue].words / 2);
            if (rr_data[part / 4] != beat[256 * (fetch[queue].words % 2) +: 256]) begin
              note_error($sformatf("word %0d of queue %0d is wrong", fetch[queue].words, queue));
            end
            if (fetch[queue].error_beat >= 0 && fetch[queue].words / 2 >= fetch[queue].error_beat) begin
              note_error($sformatf("word %0d of queue %0d follows its error", fetch[queue].words, queue));
            end
            fetch[queue].words++;
            data_words++;
            if (last) begin
              if (fetch[queue].words != 2 * fetch[queue].beats) note_error("fetch ended early");
              fetch[queue].open = 1'b0;
            end
          end else begin
            if (!fetch[queue].lost && fetch[queue].words != 2 * fetch[queue].error_beat) begin
              note_error($sformatf("queue %0d ended in error after %0d words", queue, fetch[queue].words));
            end
            fetch[queue].open = 1'b0;
            error_ends++;
          end
        end
      end
      if ($countones(rr_valid_raw | rr_last_raw) > 1) note_error("two partitions on the read return in one cycle");
    end
  end

  // Fetch FIFO contents by queue. A fetch that the NoC side has taken from it when it stops may end in
  // error; one still in it is issued after the round and must return its data.
  int ar_model[$];
  int kept_fetches = 0;

  always @(posedge core_clk) begin
    if (core_flush) begin
      ar_model.delete();
    end else if (ar_push) begin
      ar_model.push_back(int'(ar_push_entry[62:59]));
    end
  end

  always @(posedge noc_clk) begin
    if (ar_pop) void'(ar_model.pop_front());
  end

  always @(negedge noc_run) begin
    for (int queue = 0; queue < 16; queue++) begin
      int found[$];
      found = ar_model.find_first_index(item) with (item == queue);
      if (found.size() == 0) begin
        fetch[queue].lost = fetch[queue].open;
      end else if (fetch[queue].open) begin
        kept_fetches++;
      end
    end
  end

  // A fetch from before a core reset that the NoC side has not presented by the cycle after it stops must never
  // be presented. Fetches numbered below reset_serial were issued before the reset.
  int   reset_serial = 0;
  bit   stopped = 1'b0;
  int   stopped_cycles = 0;
  logic ar_valid_before = 1'b0;
  logic ar_ready_before = 1'b0;

  always @(posedge noc_clk) begin
    if (axi_arvalid && (!ar_valid_before || ar_ready_before) && stopped && int'(axi_araddr >> 11) < reset_serial) begin
      note_error($sformatf("fetch %0d of ID %0d presented after the NoC side stopped for a core reset",
                           int'(axi_araddr >> 11), axi_arid));
    end
    stopped_cycles  = noc_run ? 0 : stopped_cycles + 1;
    stopped        |= stopped_cycles >= 2;
    ar_valid_before = axi_arvalid;
    ar_ready_before = axi_arready;
  end

  task automatic wait_quiet(int limit);
    int cycles;
    cycles = 0;
    while (cycles < limit) begin
      bit open;
      open = 1'b0;
      for (int queue = 0; queue < 16; queue++) open |= fetch[queue].open;
      if (!open) break;
      @(posedge core_clk);
      cycles++;
    end
    for (int queue = 0; queue < 16; queue++) begin
      if (fetch[queue].open) note_error($sformatf("fetch on queue %0d never ended", queue));
    end
    repeat (20) @(posedge core_clk);
  endtask

  task automatic fetch_many(int count, int error_percent);
    for (int index = 0; index < count; index++) begin
      int queue;
      int beats;
      int error_beat;
      queue      = $urandom_range(15);
      beats      = 4 * (1 + $urandom_range(6));
      error_beat = ($urandom_range(99) < error_percent) ? $urandom_range(beats - 1) : -1;
      plan_error[serial] = error_beat;
      issue(queue, beats, error_beat);
    end
  endtask

  initial begin
    int seed;
    int errors_before;
    int kept_before_random;
    bit resets_done;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #4.1 rst_noc_n = 1'b1;
    #3.3 rst_core_n = 1'b1;
    repeat (40) @(posedge core_clk);

    // clean fetches on every queue, R interleaved across IDs
    fetch_many(120, 0);
    wait_quiet(20000);
    if (error_ends != 0 || read_errors != 0) note_error("error ends without errors");
    finish_test("clean fetches");

    // an error on the first, a middle and the last beat; one count per fetch
    errors_before = read_errors;
    for (int queue = 0; queue < 16; queue++) begin
      int beats;
      beats = 8 + 4 * (queue % 3);
      plan_error[serial] = (queue % 3 == 0) ? 0 : (queue % 3 == 1) ? beats / 2 : beats - 1;
      issue(queue, beats, plan_error[serial]);
    end
    wait_quiet(20000);
    if (read_errors - errors_before != 16) note_error($sformatf("%0d read errors counted", read_errors - errors_before));
    finish_test("error on first, middle and last beat");

    // a new fetch of a queue while the rest of its failed burst is still arriving
    r_stall = 90;
    for (int round = 0; round < 8; round++) begin
      plan_error[serial] = 0;
      issue(3, 28, 0);
      plan_error[serial] = -1;
      issue(3, 4, -1);
    end
    r_stall = 0;
    wait_quiet(20000);
    finish_test("fetch behind a failed burst");

    // random errors with R back-pressure
    r_stall = 40;
    fetch_many(150, 25);
    wait_quiet(40000);
    r_stall = 0;
    finish_test("random errors");

    // a NoC reset with all 16 queues waiting: each fetch ends in error, one a cycle
    r_stall = 100;
    for (int queue = 0; queue < 16; queue++) begin
      plan_error[serial] = -1;
      issue(queue, 28, -1);
    end
    repeat (30) @(posedge core_clk);
    for (int queue = 0; queue < 16; queue++) fetch[queue].lost = 1'b1;
    errors_before = error_ends;
    #0.17 rst_noc_n = 1'b0;
    repeat (16) @(posedge noc_clk);
    #0.1 rst_noc_n = 1'b1;
    r_stall = 0;
    wait_quiet(2000);
    if (error_ends - errors_before != 16) note_error($sformatf("%0d fetches ended in error", error_ends - errors_before));
    if (fetch_busy != '0) note_error("queues still busy after the NoC reset");
    fetch_many(40, 10);
    wait_quiet(20000);
    finish_test("NoC reset with 16 fetches outstanding");

    // a core reset with fetches in flight: their data never reaches the partitions
    r_stall = 95;
    for (int queue = 0; queue < 16; queue += 3) begin
      plan_error[serial] = -1;
      issue(queue, 28, -1);
    end
    repeat (60) @(posedge core_clk);
    #0.21 rst_core_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #0.1 rst_core_n = 1'b1;
    repeat (200) @(posedge core_clk);
    r_stall = 0;
    fetch_many(60, 10);
    wait_quiet(30000);
    finish_test("core reset with fetches in flight");

    // a core reset while AR is held: the fetch waiting behind the presented one is dropped with its count, so
    // later fetches of both IDs return their data
    ar_ready_percent = 0;
    @(negedge noc_clk);
    plan_error[serial] = -1;
    issue(5, 4, -1);
    plan_error[serial] = -1;
    issue(9, 4, -1);
    repeat (30) @(posedge core_clk);
    if (!axi_arvalid || axi_arid != 4'd5 || !ar_empty) note_error("fetches not both taken from the FIFO with AR held");
    reset_serial = serial;
    stopped      = 1'b0;
    #0.21 rst_core_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #0.1 rst_core_n = 1'b1;
    repeat (100) @(posedge core_clk);
    ar_ready_percent = 100;
    repeat (100) @(posedge core_clk);
    for (int round = 0; round < 4; round++) begin
      plan_error[serial] = -1;
      issue(5, 4, -1);
      plan_error[serial] = -1;
      issue(9, 4, -1);
    end
    wait_quiet(20000);
    finish_test("core reset with a fetch waiting behind a held AR");

    // a NoC reset with two fetches in the AR buffer and two in the fetch FIFO: the first two end in error,
    // the others stay outstanding through the round and return their data, whenever AR is ready after it
    for (int round = 0; round < 8; round++) begin
      int kept_before;
      ar_ready_percent = 0;
      for (int queue = 2; queue <= 8; queue += 2) begin
        plan_error[serial] = -1;
        issue(queue + round % 2, 4 + 4 * (queue % 3), -1);
      end
      repeat (30) @(posedge core_clk);
      if (ar_held != 2'b11 || ar_model.size() != 2) note_error($sformatf("fetch FIFO holds %b", ar_held));
      errors_before = error_ends;
      kept_before   = kept_fetches;
      #(0.17 + 0.05 * round) rst_noc_n = 1'b0;
      repeat (20) @(posedge noc_clk);
      if (fetch_busy[6 + round % 2] != 1'b1 || fetch_busy[8 + round % 2] != 1'b1) begin
        note_error("kept fetches not outstanding in the round");
      end
      #0.1 rst_noc_n = 1'b1;
      if (round % 4 != 3) ar_ready_percent = (round % 4 == 0) ? 100 : 50;
      repeat (40 * (round % 4)) @(posedge core_clk);
      ar_ready_percent = 100;
      wait_quiet(4000);
      if (error_ends - errors_before != 2 || kept_fetches - kept_before != 2) begin
        note_error($sformatf("%0d fetches ended in error, %0d kept", error_ends - errors_before,
                             kept_fetches - kept_before));
      end
    end
    fetch_many(20, 0);
    wait_quiet(20000);
    finish_test("NoC reset with fetches kept in the fetch FIFO");

    // NoC resets among random fetches with AR back-pressure, which leaves fetches in the fetch FIFO
    ar_ready_percent = 2;
    r_stall          = 30;
    kept_before_random = kept_fetches;
    resets_done = 1'b0;
    fork
      while (!resets_done) begin
        int free[$];
        int queue;
        int beats;
        @(negedge core_clk);
        free.delete();
        for (int candidate = 0; candidate < 16; candidate++) begin
          if (!fetch[candidate].open && !fetch_busy[candidate]) free.push_back(candidate);
        end
        if (free.size() > 0) begin
          queue = free[$urandom_range(free.size() - 1)];
          beats = 4 * (1 + $urandom_range(6));
          plan_error[serial] = ($urandom_range(99) < 10) ? $urandom_range(beats - 1) : -1;
          issue(queue, beats, plan_error[serial]);
        end
      end
      begin
        for (int reset = 0; reset < 20; reset++) begin
          repeat (100 + $urandom_range(200)) @(posedge core_clk);
          #($urandom_range(100) * 0.01) rst_noc_n = 1'b0;
          repeat (20 + $urandom_range(10)) @(posedge noc_clk);
          #0.1 rst_noc_n = 1'b1;
        end
        resets_done = 1'b1;
      end
    join
    ar_ready_percent = 100;
    r_stall          = 0;
    wait_quiet(40000);
    if (kept_fetches - kept_before_random < 10) note_error($sformatf("%0d fetches kept", kept_fetches - kept_before_random));
    $display("%0d fetches kept through NoC resets among random fetches", kept_fetches - kept_before_random);
    finish_test("NoC resets among random fetches");

    $display("%0d words returned, %0d error ends", data_words, error_ends);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
