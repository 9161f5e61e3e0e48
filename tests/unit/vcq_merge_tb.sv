`timescale 1ns / 1ps

module vcq_merge_tb;

  // clocks and resets
  logic    core_clk = 1'b0;
  logic    noc_clk = 1'b0;
  realtime core_half = 0.444445;
  realtime noc_half = 0.4;
  logic    rst_core_n = 1'b0;
  logic    rst_noc_n = 1'b0;

  always #(core_half) core_clk = ~core_clk;
  always #(noc_half) noc_clk = ~noc_clk;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic note_error(string text);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $realtime, text);
    end
    errors++;
  endtask

  // the unit's request and response path, wired as in vcq_unit
  logic               core_rst_n;
  logic               func_rst_n;
  logic               noc_rst_n;
  logic               noc_reset_seen_n;
  logic               core_run;
  logic               core_clear;
  logic               core_flush;
  logic               noc_run;
  logic               noc_clear;
  logic               noc_flush;

  logic [7:0]         rq_valid = '0;
  logic [7:0]         rq_ready;
  logic [7:0]         rq_head = '0;
  logic [7:0][1:0]    rq_kind = '0;
  logic [7:0][63:0]   rq_data = '0;
  logic [7:0]         rq_last = '0;
  logic [7:0]         spine_valid;
  logic [7:0]         spine_ready;
  logic [7:0]         spine_head;
  logic [7:0][1:0]    spine_kind;
  logic [7:0][63:0]   spine_data;
  logic [7:0]         spine_last;

  logic [10:0]        attributes;
  logic [7:0][39:6]   offsets;
  logic               attribute_write;
  logic [10:0]        attribute_value;
  logic [7:0]         offset_write;
  logic [7:0][39:6]   offset_value;
  logic               write_error;
  logic               read_error;
  logic [7:0]         write_error_gray;
  logic [7:0]         read_error_gray;

  logic               w_push;
  logic [574:0]       w_push_entry;
  logic               w_full_next;
  logic               w_pop;
  logic [574:0]       w_pop_entry;
  logic               w_empty;
  logic [3:0]         w_held;
  logic [3:0][574:0]  w_held_entry;
  logic [3:0][3:0]    w_held_queue;
  logic               b_push;
  logic [4:0]         b_push_entry;
  logic               b_full_next;
  logic               b_pop;
  logic [4:0]         b_pop_entry;
  logic               b_empty;
  logic               ar_push;
  logic [62:0]        ar_push_entry;
  logic               ar_full_next;
  logic               ar_pop;
  logic [62:0]        ar_pop_entry;
  logic               ar_empty;
  logic [1:0]         ar_held;
  logic [1:0][62:0]   ar_held_entry;
  logic [1:0][3:0]    ar_held_queue;
  logic               r_write;
  logic               r_commit;
  logic [517:0]       r_push_entry;
  logic               r_full_next;
  logic               r_pop;
  logic [517:0]       r_pop_entry;
  logic               r_empty;
  logic [15:0]        fetch_busy;
  logic [7:0]         rr_valid_raw;
  logic [7:0]         rr_last_raw;
  logic               rr_head_raw;
  logic [255:0]       rr_data_raw;
  logic [3:0]         rr_west_valid;
  logic [3:0]         rr_west_last;
  logic               rr_west_head;
  logic [255:0]       rr_west_data;
  logic [3:0]         rr_east_valid;
  logic [3:0]         rr_east_last;
  logic               rr_east_head;
  logic [255:0]       rr_east_data;

  logic [3:0]         axi_awid;
  logic [39:0]        axi_awaddr;
  logic [7:0]         axi_awlen;
  logic [2:0]         axi_awsize;
  logic [1:0]         axi_awburst;
  logic               axi_awlock;
  logic [3:0]         axi_awcache;
  logic [2:0]         axi_awprot;
  logic [3:0]         axi_awqos;
  logic               axi_awvalid;
  logic               axi_awready = 1'b0;
  logic [511:0]       axi_wdata;
  logic [63:0]        axi_wstrb;
  logic               axi_wlast;
  logic               axi_wvalid;
  logic               axi_wready = 1'b0;
  logic [3:0]         axi_bid = '0;
  logic [1:0]         axi_bresp = '0;
  logic               axi_bvalid = 1'b0;
  logic               axi_bready;
  logic [3:0]         axi_arid;
  logic [39:0]        axi_araddr;
  logic [7:0]         axi_arlen;
  logic [2:0]         axi_arsize;
  logic [1:0]         axi_arburst;
  logic               axi_arlock;
  logic [3:0]         axi_arcache;
  logic [2:0]         axi_arprot;
  logic [3:0]         axi_arqos;
  logic               axi_arvalid;
  logic               axi_arready = 1'b0;
  logic [3:0]         axi_rid = '0;
  logic [511:0]       axi_rdata = '0;
  logic [1:0]         axi_rresp = '0;
  logic               axi_rlast = 1'b0;
  logic               axi_rvalid = 1'b0;
  logic               axi_rready;

  vcq_reset_sync u_core_reset (.clk(core_clk), .arst_n(rst_core_n), .test_mode(1'b0), .rst_n(core_rst_n));
  vcq_reset_sync u_noc_reset (.clk(noc_clk), .arst_n(rst_noc_n), .test_mode(1'b0), .rst_n(noc_rst_n));
  vcq_reset_sync u_noc_seen (.clk(core_clk), .arst_n(rst_noc_n), .test_mode(1'b0), .rst_n(noc_reset_seen_n));
  vcq_sync u_func_reset (.clk(core_clk), .async_in(core_rst_n), .sync_out(func_rst_n));

  vcq_link_reset u_link (
    .core_clk (core_clk), .core_rst_n (func_rst_n), .noc_reset_seen_n (noc_reset_seen_n),
    .core_run (core_run), .core_clear (core_clear), .core_flush (core_flush),
    .noc_clk (noc_clk), .noc_rst_n (noc_rst_n), .noc_run (noc_run), .noc_clear (noc_clear), .noc_flush (noc_flush)
  );

  for (genvar part = 0; part < 8; part++) begin : g_stage
    vcq_rq_stage u_rq_stage (
      .clk (core_clk), .rst_n (core_rst_n), .test_enable (1'b0),
      .rq_valid (rq_valid[part]), .rq_ready (rq_ready[part]), .rq_head (rq_head[part]),
      .rq_kind (rq_kind[part]), .rq_data (rq_data[part]), .rq_last (rq_last[part]),
      .out_valid (spine_valid[part]), .out_ready (spine_ready[part]), .out_head (spine_head[part]),
      .out_kind (spine_kind[part]), .out_data (spine_data[part]), .out_last (spine_last[part])
    );
  end

  vcq_merge u_merge (
    .clk (core_clk), .rst_n (func_rst_n), .test_enable (1'b0), .link_run (core_run),
    .in_valid (spine_valid), .in_ready (spine_ready), .in_head (spine_head), .in_kind (spine_kind),
    .in_data (spine_data), .in_last (spine_last),
    .attributes (attributes), .offsets (offsets), .attribute_write (attribute_write),
    .attribute_value (attribute_value), .offset_write (offset_write), .offset_value (offset_value),
    .w_push (w_push), .w_entry (w_push_entry), .w_full_next (w_full_next),
    .b_pop (b_pop), .b_empty (b_empty), .b_entry (b_pop_entry), .write_error (write_error),
    .ar_push (ar_push), .ar_entry (ar_push_entry), .ar_full_next (ar_full_next),
    .fence_load (core_clear), .fence_drop (core_flush), .w_held (w_held), .w_held_queue (w_held_queue),
    .fetch_busy (fetch_busy)
  );

  vcq_cfg u_cfg (
    .clk (core_clk), .rst_n (func_rst_n), .test_enable (1'b0),
    .attribute_write (attribute_write), .attribute_value (attribute_value),
    .offset_write (offset_write), .offset_value (offset_value),
    .attributes (attributes), .offsets (offsets), .write_error (write_error), .read_error (read_error),
    .write_error_gray (write_error_gray), .read_error_gray (read_error_gray)
  );

  vcq_async_fifo #(.WIDTH(575), .ADDR_BITS(2)) u_w_fifo (
    .test_enable (1'b0), .wr_clk (core_clk), .wr_clear (core_flush), .wr_write (1'b0), .wr_push (w_push),
    .wr_commit (1'b0), .wr_data (w_push_entry), .wr_full (), .wr_full_next (w_full_next), .wr_held (w_held),
    .wr_entries (w_held_entry), .rd_clk (noc_clk), .rd_clear (noc_flush), .rd_pop (w_pop),
    .rd_data (w_pop_entry), .rd_empty (w_empty)
  );

  vcq_async_fifo #(.WIDTH(5), .ADDR_BITS(3), .SPARE(2)) u_b_fifo (
    .test_enable (1'b0), .wr_clk (noc_clk), .wr_clear (noc_clear), .wr_write (1'b0), .wr_push (b_push),
    .wr_commit (1'b0), .wr_data (b_push_entry), .wr_full (), .wr_full_next (b_full_next), .wr_held (),
    .wr_entries (), .rd_clk (core_clk), .rd_clear (core_clear), .rd_pop (b_pop), .rd_data (b_pop_entry),
    .rd_empty (b_empty)
  );

  vcq_async_fifo #(.WIDTH(63), .ADDR_BITS(1)) u_ar_fifo (
    .test_enable (1'b0), .wr_clk (core_clk), .wr_clear (core_flush), .wr_write (1'b0), .wr_push (ar_push),
    .wr_commit (1'b0), .wr_data (ar_push_entry), .wr_full (), .wr_full_next (ar_full_next), .wr_held (ar_held),
    .wr_entries (ar_held_entry), .rd_clk (noc_clk), .rd_clear (noc_flush), .rd_pop (ar_pop),
    .rd_data (ar_pop_entry), .rd_empty (ar_empty)
  );

  vcq_async_fifo #(.WIDTH(518), .ADDR_BITS(1), .SLICE(64)) u_r_fifo (
    .test_enable (1'b0), .wr_clk (noc_clk), .wr_clear (noc_clear), .wr_write (r_write), .wr_push (1'b0),
    .wr_commit (r_commit), .wr_data (r_push_entry), .wr_full (), .wr_full_next (r_full_next), .wr_held (),
    .wr_entries (), .rd_clk (core_clk), .rd_clear (core_clear), .rd_pop (r_pop), .rd_data (r_pop_entry),
    .rd_empty (r_empty)
  );

  for (genvar slot = 0; slot < 4; slot++) begin : g_w_held
    assign w_held_queue[slot] = w_held_entry[slot][574:571];
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_ar_held
    assign ar_held_queue[slot] = ar_held_entry[slot][62:59];
  end

  vcq_axi_write u_axi_write (
    .clk (noc_clk), .rst_n (noc_rst_n), .test_enable (1'b0), .link_run (noc_run),
    .w_empty (w_empty), .w_entry (w_pop_entry), .w_pop (w_pop),
    .b_push (b_push), .b_entry (b_push_entry), .b_full_next (b_full_next),
    .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst, .axi_awlock, .axi_awcache, .axi_awprot,
    .axi_awqos, .axi_awvalid, .axi_awready, .axi_wdata, .axi_wstrb, .axi_wlast, .axi_wvalid, .axi_wready,
    .axi_bid, .axi_bresp, .axi_bvalid, .axi_bready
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

  vcq_rr_stage u_rr_west (
    .clk (core_clk), .rst_n (func_rst_n), .test_enable (1'b0),
    .valid_in (rr_valid_raw[3:0]), .last_in (rr_last_raw[3:0]), .head_in (rr_head_raw), .data_in (rr_data_raw),
    .valid_out (rr_west_valid), .last_out (rr_west_last), .head_out (rr_west_head), .data_out (rr_west_data)
  );

  vcq_rr_stage u_rr_east (
    .clk (core_clk), .rst_n (func_rst_n), .test_enable (1'b0),
    .valid_in (rr_valid_raw[7:4]), .last_in (rr_last_raw[7:4]), .head_in (rr_head_raw), .data_in (rr_data_raw),
    .valid_out (rr_east_valid), .last_out (rr_east_last), .head_out (rr_east_head), .data_out (rr_east_data)
  );

  // requests of the partitions, as the model expects them on AXI
  class request_t;
    int           part;
    bit           head;
    int           kind;
    logic [63:0]  words[$];
    logic [39:0]  address;
    int           length;
    logic [39:0]  expected_address;
    logic [10:0]  attributes;
    bit           taken;
    realtime      taken_time;
    int           serial;
    int           tag;
    int           core_epoch;
    bit           issued;
    int           error_beat;
  endclass

  request_t sent[8][$];
  request_t queue_expect[16][$];
  request_t fetch_open[16];
  logic [39:6] model_offset[8];

  int      core_epoch = 0;
  realtime core_reset_time = -1.0;
  int      request_serial = 0;
  int      writes_sent = 0;
  int      writes_seen = 0;
  int      fetches_sent = 0;
  int      fetches_ended = 0;
  int      fetch_errors = 0;
  int      configs_sent = 0;

  // traffic settings
  bit traffic_on = 1'b0;
  int gap_percent = 30;
  int write_percent = 75;
  int fetch_percent = 12;
  int aw_ready_percent = 70;
  int w_ready_percent = 70;
  int ar_ready_percent = 70;
  int b_error_percent = 5;
  int r_error_percent = 10;
  int b_latency = 30;
  int r_gap_percent = 20;
  bit full_rate = 1'b0;

  function automatic request_t new_request(int part);
    request_t request;
    int       choice;
    int       lane;
    request = new();
    request.part       = part;
    request.head       = 1'($urandom_range(1));
    request.serial     = request_serial;
    request.tag        = request_serial++;
    request.core_epoch = core_epoch;
    choice = $urandom_range(99);
    if (full_rate) choice = 0;
    if (choice < write_percent) begin
      request.kind    = 0;
      request.length  = full_rate ? 8 : 1 + $urandom_range(7);
      lane            = $urandom_range(8 - request.length);
      request.address = {$urandom(), $urandom()} & 40'hff_ffff_ffc0;
      request.address[5:3] = 3'(lane);
      request.words.push_back({8'(request.length), 16'd0, request.address});
      for (int index = 0; index < request.length; index++) begin
        request.words.push_back({$urandom(), $urandom()});
      end
    end else if (choice < write_percent + fetch_percent && fetch_open[2 * part + request.head] == null) begin
      request.kind    = 1;
      request.length  = 4 * (1 + $urandom_range(6));
      request.address = {$urandom(), $urandom()} & 40'hff_ffff_f800;
      request.words.push_back({8'(request.length), 16'd0, request.address});
    end else begin
      logic [63:0] value;
      int          index;
      request.kind = 2;
      value        = {$urandom(), $urandom()};
      index        = ($urandom_range(9) < 5) ? 1 : ($urandom_range(3) == 0) ? 2 + $urandom_range(250) : 0;
      request.words.push_back({56'($urandom()), 8'(index)});
      request.words.push_back(value);
      if (index == 1) model_offset[part] = value[39:6];
    end
    request.expected_address = {request.address[39:6] + model_offset[part], request.address[5:0]};
    return request;
  endfunction

  // one request source for each partition port
  int   word_index[8];
  bit   have_request[8];
  int   merge_request[8];
  int   merge_word[8];

  for (genvar part = 0; part < 8; part++) begin : g_source
    always @(posedge core_clk) begin
      request_t request;
      if (!core_rst_n) begin
        have_request[part] = 1'b0;
        word_index[part]   = 0;
        model_offset[part] = '0;
        sent[part].delete();
      end else if (rq_valid[part] && rq_ready[part]) begin
        request = sent[part][$];
        word_index[part]++;
        if (word_index[part] == request.words.size()) begin
          have_request[part] = 1'b0;
          word_index[part]   = 0;
        end
      end
    end

    always @(negedge core_clk) begin
      request_t request;
      if (!core_rst_n || (!traffic_on && !have_request[part])) begin
        rq_valid[part] <= 1'b0;
      end else begin
        if (!have_request[part]) begin
          request = new_request(part);
          sent[part].push_back(request);
          if (request.kind != 2) begin
            queue_expect[2 * part + request.head].push_back(request);
          end
          if (request.kind == 1) begin
            fetch_open[2 * part + request.head] = request;
            fetches_sent++;
          end else if (request.kind == 0) begin
            writes_sent++;
          end else begin
            configs_sent++;
          end
          have_request[part] = 1'b1;
        end
        request = sent[part][$];
        if (full_rate || $urandom_range(99) >= gap_percent) begin
          rq_valid[part] <= 1'b1;
          rq_head[part]  <= request.head;
          rq_kind[part]  <= 2'(request.kind);
          rq_data[part]  <= request.words[word_index[part]];
          rq_last[part]  <= word_index[part] == request.words.size() - 1;
        end else begin
          rq_valid[part] <= 1'b0;
        end
      end
    end

    // the merge takes the header word: the request's attributes are those of this cycle
    always @(posedge core_clk) begin
      request_t request;
      if (!core_rst_n) begin
        merge_request[part] = 0;
        merge_word[part]    = 0;
      end else if (spine_valid[part] && spine_ready[part]) begin
        // member writes through a local handle are lost by the simulator here, so they go through the queue
        request = sent[part][merge_request[part]];
        if (merge_word[part] == 0) begin
          sent[part][merge_request[part]].taken      = 1'b1;
          sent[part][merge_request[part]].taken_time = $realtime;
          sent[part][merge_request[part]].attributes = attributes;
        end
        merge_word[part]++;
        if (merge_word[part] == request.words.size()) begin
          merge_request[part]++;
          merge_word[part] = 0;
        end
      end
    end
  end

  // A request is lost by a core reset, or by a NoC stop after the NoC side took it from its FIFO. One still
  // in the write or fetch FIFO when the NoC side stops is presented after the round.
  realtime noc_down_time = -1.0;
  realtime w_pop_time[int];
  realtime ar_pop_time[int];
  bit      w_seen[int];

  function automatic bit may_be_lost(request_t request);
    if (request.core_epoch != core_epoch) return 1'b1;
    if (request.kind == 0) return w_pop_time.exists(request.tag) && w_pop_time[request.tag] <= noc_down_time;
    return ar_pop_time.exists(request.tag) && ar_pop_time[request.tag] <= noc_down_time;
  endfunction


  always @(negedge noc_run) begin
    noc_down_time = $realtime;
  end

  // The write and fetch FIFOs hold their requests in order. A push is matched to the next request of its
  // queue, which must be the one that it carries.
  int w_fifo_tags[$];
  int ar_fifo_tags[$];
  bit w_pushed[int];
  bit ar_pushed[int];
  int merge_epoch = 0;

  // The merge takes the core reset two edges after rst_core_n and may take or push requests of the ending
  // epoch until then. Those pushed after rst_core_n are not matched, because the round drops them.
  always @(posedge core_clk) begin
    if (!func_rst_n) merge_epoch <= core_epoch;
  end

  task automatic next_pushed(input int queue, input int kind, input logic [39:0] address, output int tag);
    foreach (queue_expect[queue][index]) begin
      request_t request;
      bit       pushed;
      request = queue_expect[queue][index];
      pushed  = kind == 0 ? w_pushed.exists(request.tag) : ar_pushed.exists(request.tag);
      if (request.kind == kind && request.core_epoch == merge_epoch && request.taken && !pushed) begin
        if (request.expected_address != address) begin
          note_error($sformatf("%s FIFO entry to %h on queue %0d, the next request goes to %h",
                               kind == 0 ? "write" : "fetch", address, queue, request.expected_address));
        end
        if (kind == 0) w_pushed[request.tag] = 1'b1; else ar_pushed[request.tag] = 1'b1;
        tag = request.tag;
        return;
      end
    end
    note_error($sformatf("%s FIFO entry to %h on queue %0d matches no request", kind == 0 ? "write" : "fetch", address,
                         queue));
    tag = -1;
  endtask

  always @(posedge core_clk) begin
    if (core_flush) begin
      w_fifo_tags.delete();
      ar_fifo_tags.delete();
    end else if (!core_rst_n) begin
      if (w_push) w_fifo_tags.push_back(-1);
      if (ar_push) ar_fifo_tags.push_back(-1);
    end else begin
      int tag;
      if (w_push) begin
        next_pushed(int'(w_push_entry[574:571]), 0, w_push_entry[570:531], tag);
        w_fifo_tags.push_back(tag);
      end
      if (ar_push) begin
        next_pushed(int'(ar_push_entry[62:59]), 1, ar_push_entry[58:19], tag);
        ar_fifo_tags.push_back(tag);
      end
    end
  end

  always @(posedge noc_clk) begin
    if (w_pop) w_pop_time[w_fifo_tags.pop_front()] = $realtime;
    if (ar_pop) ar_pop_time[ar_fifo_tags.pop_front()] = $realtime;
  end

  // Writes outstanding per queue: in the write FIFO, or taken by the NoC side since the last round and not yet
  // answered. While the link runs every fence must equal this count.
  int w_in_fifo[16];
  int w_taken_out[16];
  int fence_checks = 0;
  int fence_loads = 0;
  bit core_clear_before = 1'b0;

  always @(posedge core_clk) begin
    if (core_run) begin
      for (int queue = 0; queue < 16; queue++) begin
        if (int'(u_merge.fence[queue]) != w_in_fifo[queue] + w_taken_out[queue]) begin
          note_error($sformatf("fence of queue %0d is %0d, %0d writes in the FIFO and %0d taken", queue,
                               u_merge.fence[queue], w_in_fifo[queue], w_taken_out[queue]));
        end
      end
      fence_checks++;
    end

    if (core_clear) begin
      int held;
      held = 0;
      for (int queue = 0; queue < 16; queue++) begin
        if (core_flush) w_in_fifo[queue] = 0;
        held += w_in_fifo[queue];
        w_taken_out[queue] = 0;
      end
      if (held != 0 && !core_clear_before) fence_loads++;
    end
    core_clear_before = core_clear;
    if (w_push) w_in_fifo[int'(w_push_entry[574:571])]++;
    if (b_pop) w_taken_out[int'(b_pop_entry[4:1])]--;
  end

  always @(posedge noc_clk) begin
    if (w_pop) begin
      w_in_fifo[int'(w_pop_entry[574:571])]--;
      w_taken_out[int'(w_pop_entry[574:571])]++;
    end
  end

  // AXI subordinate: write channels
  typedef struct {
    logic [3:0]   id;
    logic [39:0]  address;
    logic [10:0]  attributes;
    realtime      presented;
  } aw_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobes;
  } w_t;

  aw_t     aw_queue[$];
  w_t      w_queue[$];
  typedef struct {
    int due;
    bit fail;
    int epoch;
  } b_plan_t;

  b_plan_t b_due[16][$];
  bit      b_taken = 1'b0;
  bit      r_taken = 1'b0;
  int      b_answered[16];
  realtime aw_present_time;
  bit      aw_was_valid = 1'b0;
  int      noc_cycle = 0;
  int      b_errors_sent = 0;

  task automatic check_write(aw_t aw, w_t w);
    request_t     request;
    logic [63:0]  strobes;
    logic [511:0] data;
    bit           matched;
    int           queue;
    queue   = int'(aw.id);
    matched = 1'b0;
    while (queue_expect[queue].size() > 0 && !matched) begin
      request = queue_expect[queue][0];
      if (request.kind == 0) begin
        strobes = '0;
        data    = w.data;
        for (int index = 0; index < request.length; index++) begin
          strobes[8 * (int'(request.address[5:3]) + index) +: 8] = 8'hff;
          data[64 * (int'(request.address[5:3]) + index) +: 64]  = request.words[1 + index];
        end
        matched = aw.address == request.expected_address && w.strobes == strobes && w.data == data &&
                  aw.attributes == request.attributes && request.taken;
      end
      if (!matched) begin
        if (!may_be_lost(request)) break;
        void'(queue_expect[queue].pop_front());
      end
    end
    if (!matched) begin
      note_error($sformatf("write %h to %h on queue %0d is not the next one expected", w.data[63:0], aw.address,
                           queue));
      if (queue_expect[queue].size() > 0) begin
        request = queue_expect[queue][0];
        $display("  expected kind %0d address %h length %0d attributes %h taken %0b; seen strobes %h attributes %h",
                 request.kind, request.expected_address, request.length, request.attributes, request.taken,
                 w.strobes, aw.attributes);
      end
      return;
    end
    void'(queue_expect[queue].pop_front());
    w_seen[request.tag] = 1'b1;
    // an entry from before a core reset may only have been popped before the NoC side stopped; the bench
    // sees it valid one cycle after the pop
    if (request.core_epoch != core_epoch && aw.presented > noc_down_time + 2.0 * noc_half + 0.01 &&
        noc_down_time > core_reset_time) begin
      note_error($sformatf("stale write to %h issued after a core reset", aw.address));
    end
    writes_seen++;
    b_due[queue].push_back('{noc_cycle + $urandom_range(b_latency), $urandom_range(99) < b_error_percent,
                            request.core_epoch});
  endtask

  always @(posedge noc_clk) begin
    noc_cycle++;
    if (!rst_noc_n) begin
      aw_queue.delete();
      w_queue.delete();
      for (int id = 0; id < 16; id++) begin
        b_due[id].delete();
      end
      aw_was_valid = 1'b0;
    end else begin
      if (axi_awvalid && !aw_was_valid) begin
        aw_present_time = $realtime;
      end
      aw_was_valid = axi_awvalid && !axi_awready;
      if (axi_awvalid && axi_awready) begin
        if (axi_awlen != 8'd0 || axi_awsize != 3'd6 || axi_awburst != 2'b01 || axi_awlock != 1'b0) begin
          note_error("write is not one INCR beat of 64 bytes");
        end
        aw_queue.push_back('{axi_awid, axi_awaddr, {axi_awqos, axi_awprot, axi_awcache}, aw_present_time});
      end
      if (axi_wvalid && axi_wready) begin
        if (!axi_wlast) note_error("WLAST low");
        w_queue.push_back('{axi_wdata, axi_wstrb});
      end
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        check_write(aw_queue.pop_front(), w_queue.pop_front());
      end
      b_taken = axi_bvalid && axi_bready;
      if (b_taken) begin
        b_answered[axi_bid]++;
        void'(b_due[axi_bid].pop_front());
      end
    end
  end

  always @(negedge noc_clk) begin
    axi_awready <= $urandom_range(99) < aw_ready_percent;
    axi_wready  <= $urandom_range(99) < w_ready_percent;
    if (!rst_noc_n) begin
      axi_bvalid <= 1'b0;
    end else if (!axi_bvalid || b_taken) begin
      int start;
      axi_bvalid <= 1'b0;
      start = $urandom_range(15);
      for (int offset = 0; offset < 16; offset++) begin
        int id;
        id = (start + offset) % 16;
        if (b_due[id].size() > 0 && b_due[id][0].due <= noc_cycle) begin
          axi_bvalid <= 1'b1;
          axi_bid    <= 4'(id);
          axi_bresp  <= b_due[id][0].fail ? (($urandom_range(1) == 0) ? 2'b10 : 2'b11) : 2'b00;
          break;
        end
      end
    end
  end

  always @(posedge noc_clk) begin
    if (rst_noc_n && axi_bvalid && axi_bready && axi_bresp[1]) b_errors_sent++;
  end

  // AXI subordinate: reads
  typedef struct {
    logic [3:0]  id;
    int          beats;
    int          sent;
    int          error_beat;
    int          serial;
  } burst_t;

  burst_t  r_bursts[16][$];
  int      ar_serial = 0;

  function automatic logic [511:0] beat_data(int serial, int beat);
    logic [511:0] data;
    for (int index = 0; index < 16; index++) begin
      data[32 * index +: 32] = 32'(serial * 7919 + beat * 104729 + index * 31337) ^ 32'h5bd1e995;
    end
    return data;
  endfunction

  always @(posedge noc_clk) begin
    if (!rst_noc_n) begin
      for (int id = 0; id < 16; id++) r_bursts[id].delete();
    end else begin
      if (axi_arvalid && axi_arready) begin
        request_t request;
        bit       matched;
        int       queue;
        queue   = int'(axi_arid);
        matched = 1'b0;
        while (queue_expect[queue].size() > 0 && !matched) begin
          request = queue_expect[queue][0];
          matched = request.kind == 1 && request.taken && axi_araddr == request.expected_address &&
                    int'(axi_arlen) == request.length - 1 &&
                    {axi_arqos, axi_arprot, axi_arcache} == request.attributes;
          if (!matched) begin
            if (!may_be_lost(request)) break;
            void'(queue_expect[queue].pop_front());
          end
        end
        if (!matched) begin
          note_error($sformatf("fetch from %h on queue %0d is not the next one expected", axi_araddr, queue));
        end else begin
          if (axi_arsize != 3'd6 || axi_arburst != 2'b01 || axi_arlock != 1'b0) note_error("fetch burst type");
          // the write fence: every earlier write of the queue has had its response
          foreach (b_due[queue][index]) begin
            if (b_due[queue][index].epoch == request.core_epoch) begin
              note_error($sformatf("fetch on queue %0d passed its write fence", queue));
            end
          end
          queue_expect[queue][0].issued     = 1'b1;
          queue_expect[queue][0].serial     = ar_serial;
          queue_expect[queue][0].error_beat = ($urandom_range(99) < r_error_percent) ?
                                              $urandom_range(int'(axi_arlen)) : -1;
          r_bursts[queue].push_back('{axi_arid, int'(axi_arlen) + 1, 0, queue_expect[queue][0].error_beat,
                                     ar_serial});
          void'(queue_expect[queue].pop_front());
          ar_serial++;
        end
      end
      r_taken = axi_rvalid && axi_rready;
      if (r_taken) begin
        burst_t burst;
        burst = r_bursts[axi_rid][0];
        burst.sent++;
        if (burst.sent == burst.beats) begin
          void'(r_bursts[axi_rid].pop_front());
        end else begin
          r_bursts[axi_rid][0] = burst;
        end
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
      if ($urandom_range(99) >= r_gap_percent) begin
        for (int offset = 0; offset < 16; offset++) begin
          int     id;
          burst_t burst;
          id = (start + offset) % 16;
          if (r_bursts[id].size() > 0) begin
            burst = r_bursts[id][0];
            axi_rvalid <= 1'b1;
            axi_rid    <= 4'(id);
            axi_rdata  <= beat_data(burst.serial, burst.sent);
            axi_rlast  <= burst.sent == burst.beats - 1;
            axi_rresp  <= (burst.sent == burst.error_beat) ? 2'b10 : 2'b00;
            break;
          end
        end
      end
    end
  end

  // read return at the partitions
  int rr_words[16];

  task automatic read_return(int part, bit valid, bit last, bit head, logic [255:0] data);
    int       queue;
    request_t request;
    int       beat;
    queue   = 2 * part + int'(head);
    request = fetch_open[queue];
    if (!valid && !last) return;
    if (request == null) begin
      note_error($sformatf("read return on queue %0d with no fetch open", queue));
      return;
    end
    if (valid) begin
      logic [511:0] expected;
      beat     = rr_words[queue] / 2;
      expected = beat_data(request.serial, beat);
      if (!request.issued || (request.error_beat >= 0 && beat >= request.error_beat)) begin
        note_error($sformatf("read return word %0d of queue %0d was never fetched", rr_words[queue], queue));
      end else if (data != expected[256 * (rr_words[queue] % 2) +: 256]) begin
        note_error($sformatf("read return word %0d of queue %0d is wrong", rr_words[queue], queue));
      end
      rr_words[queue]++;
      if (last && rr_words[queue] != 2 * request.length) begin
        note_error($sformatf("fetch on queue %0d ended after %0d words", queue, rr_words[queue]));
      end
    end
    if (last && !valid) begin
      if (!(request.issued && request.error_beat >= 0 && rr_words[queue] == 2 * request.error_beat) &&
          !may_be_lost(request)) begin
        note_error($sformatf("fetch on queue %0d ended in error after %0d words", queue, rr_words[queue]));
      end
    end
    if (last) begin
      if (!valid) fetch_errors++;
      fetch_open[queue] = null;
      rr_words[queue]   = 0;
      fetches_ended++;
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int queue = 0; queue < 16; queue++) begin
        fetch_open[queue] = null;
        rr_words[queue]   = 0;
      end
    end else begin
      for (int part = 0; part < 4; part++) begin
        read_return(part, rr_west_valid[part], rr_west_last[part], rr_west_head, rr_west_data);
        read_return(part + 4, rr_east_valid[part], rr_east_last[part], rr_east_head, rr_east_data);
      end
    end
  end

  // AXI rules at the ports
  logic [3:0]  aw_hold_id;
  logic [39:0] aw_hold_address;
  logic [63:0] w_hold_strobes;
  logic        aw_pending = 1'b0;
  logic        w_pending = 1'b0;

  always @(posedge noc_clk) begin
    if (!noc_rst_n && (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready)) begin
      note_error("AXI valid or ready high in reset");
    end
    if (noc_rst_n && aw_pending && (!axi_awvalid || axi_awid != aw_hold_id || axi_awaddr != aw_hold_address)) begin
      note_error("AW changed before it was taken");
    end
    if (noc_rst_n && w_pending && (!axi_wvalid || axi_wstrb != w_hold_strobes)) begin
      note_error("W changed before it was taken");
    end
    aw_pending      = axi_awvalid && !axi_awready && noc_rst_n;
    w_pending       = axi_wvalid && !axi_wready && noc_rst_n;
    aw_hold_id      = axi_awid;
    aw_hold_address = axi_awaddr;
    w_hold_strobes  = axi_wstrb;
  end

  // phases
  task automatic settle(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain(int limit);
    int cycles;
    traffic_on = 1'b0;
    cycles     = 0;
    while (cycles < limit) begin
      bit busy;
      @(posedge core_clk);
      cycles++;
      busy = 1'b0;
      for (int queue = 0; queue < 16; queue++) begin
        if (fetch_open[queue] != null || b_due[queue].size() > 0 || r_bursts[queue].size() > 0) busy = 1'b1;
      end
      if (!busy && w_empty && ar_empty && rq_valid == '0 && spine_valid == '0) begin
        settle(50);
        break;
      end
    end
  endtask

  task automatic check_drained(string phase);
    for (int queue = 0; queue < 16; queue++) begin
      while (queue_expect[queue].size() > 0 && may_be_lost(queue_expect[queue][0])) begin
        void'(queue_expect[queue].pop_front());
      end
      if (queue_expect[queue].size() > 0) begin
        note_error($sformatf("%s: queue %0d still expects %0d requests", phase, queue, queue_expect[queue].size()));
      end
      if (fetch_open[queue] != null) note_error($sformatf("%s: fetch on queue %0d never ended", phase, queue));
    end
  endtask

  task automatic finish_phase(string phase);
    $display("%s: %0d writes, %0d fetches (%0d in error), %0d configurations", phase, writes_seen,
             fetches_ended, fetch_errors, configs_sent);
    if (errors == 0) passed++; else failed++;
    errors = 0;
  endtask

  task automatic core_reset(int cycles);
    rst_core_n      = 1'b0;
    core_reset_time = $realtime;
    core_epoch++;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    rst_core_n = 1'b1;
  endtask

  task automatic noc_reset(int cycles);
    rst_noc_n = 1'b0;
    repeat (cycles) @(posedge noc_clk);
    #0.1;
    rst_noc_n = 1'b1;
  endtask

  initial begin
    int seed;
    int cycles;
    int beats;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int part = 0; part < 8; part++) model_offset[part] = '0;

    #5.3 rst_noc_n = 1'b1;
    #3.1 rst_core_n = 1'b1;
    settle(40);

    // random traffic with back-pressure and error responses
    traffic_on = 1'b1;
    settle(6000);
    drain(4000);
    check_drained("random");
    if (u_cfg.write_errors != 8'(b_errors_sent > 255 ? 255 : b_errors_sent)) begin
      note_error($sformatf("write error count %0d, %0d sent", u_cfg.write_errors, b_errors_sent));
    end
    if (u_cfg.read_errors != 8'(fetch_errors > 255 ? 255 : fetch_errors)) begin
      note_error($sformatf("read error count %0d, %0d fetches in error", u_cfg.read_errors, fetch_errors));
    end
    if (fetch_errors == 0 || b_errors_sent == 0 || writes_seen < 500 || fetches_ended < 40) begin
      note_error("too little traffic or no errors");
    end
    finish_phase("random");

    // throughput: back-to-back full-beat writes from every port, no back-pressure
    full_rate        = 1'b1;
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    b_error_percent  = 0;
    traffic_on       = 1'b1;
    settle(200);
    beats = writes_seen;
    settle(2000);
    beats = writes_seen - beats;
    $display("FIGURE merge_beats_per_core_cycle %0.3f", beats / 2000.0);
    if (beats < 0.5625 * 2000) begin
      note_error($sformatf("the merge sustains %0d beats in 2000 cycles, under 72 per 128", beats));
    end
    drain(4000);
    check_drained("throughput");
    finish_phase("throughput");
    full_rate        = 1'b0;
    aw_ready_percent = 60;
    w_ready_percent  = 60;
    b_error_percent  = 5;

    // slow write responses: the per-queue limit of 31 writes in flight holds the merge
    b_latency     = 4000;
    write_percent = 100;
    traffic_on    = 1'b1;
    settle(3000);
    begin
      int limited;
      limited = 0;
      for (int queue = 0; queue < 16; queue++) begin
        if (u_merge.fence[queue] == 5'd31) limited++;
      end
      if (limited == 0) note_error("no queue reached the limit of 31 writes in flight");
    end
    drain(12000);
    check_drained("write limit");
    finish_phase("write limit");
    b_latency     = 30;
    write_percent = 75;

    // NoC resets in mid-traffic: lost requests are allowed, wrong or partial ones are not
    for (int round = 0; round < 12; round++) begin
      traffic_on = 1'b1;
      settle(300 + $urandom_range(300));
      #($urandom_range(100) * 0.01);
      noc_reset(16 + ((round % 3 == 0) ? 0 : $urandom_range(30)));
    end
    settle(500);
    drain(4000);
    check_drained("noc reset");
    finish_phase("noc reset");

    // writes held in the write FIFO through a NoC reset: every one is presented after it, and the fences count
    // them, so that a later fetch of their queue waits for their responses
    begin
      int loads;
      loads = fence_loads;
      for (int round = 0; round < 8; round++) begin
        int held[$];
        aw_ready_percent = 0;
        w_ready_percent  = 0;
        traffic_on       = 1'b1;
        settle(150 + 20 * round);
        held = w_fifo_tags;
        if (held.size() != 4) note_error($sformatf("write FIFO holds %0d writes at the NoC reset", held.size()));
        #($urandom_range(100) * 0.01);
        noc_reset(20 + round % 3);
        aw_ready_percent = (round % 2 == 0) ? 100 : 40;
        w_ready_percent  = (round % 2 == 0) ? 100 : 40;
        settle(300);
        drain(4000);
        foreach (held[index]) begin
          if (!w_seen.exists(held[index])) note_error($sformatf("write %0d held through a NoC reset was never presented", held[index]));
        end
      end
      if (fence_loads - loads < 8) note_error($sformatf("%0d rounds loaded fences with held writes", fence_loads - loads));
      $display("held writes: %0d rounds loaded fences with held writes, fences checked at %0d edges", fence_loads - loads,
               fence_checks);
    end
    aw_ready_percent = 60;
    w_ready_percent  = 60;
    check_drained("held writes");
    finish_phase("held writes");

    // core resets in mid-traffic: no stale request and no stale response may follow
    for (int round = 0; round < 12; round++) begin
      traffic_on = 1'b1;
      settle(300 + $urandom_range(300));
      #($urandom_range(100) * 0.01);
      core_reset(16 + ((round % 3 == 0) ? 0 : $urandom_range(30)));
    end
    settle(500);
    drain(4000);
    check_drained("core reset");
    finish_phase("core reset");

    // both, in random order and overlap
    for (int round = 0; round < 12; round++) begin
      traffic_on = 1'b1;
      settle(300 + $urandom_range(300));
      fork
        core_reset(16 + $urandom_range(20));
        begin #($urandom_range(300) * 0.1); noc_reset(16 + $urandom_range(20)); end
      join
    end
    settle(500);
    drain(4000);
    check_drained("both resets");
    finish_phase("both resets");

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
