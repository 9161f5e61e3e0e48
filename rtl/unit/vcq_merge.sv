module vcq_merge (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 link_run,

  input  logic [7:0]           in_valid,
  output logic [7:0]           in_ready,
  input  logic [7:0]           in_head,
  input  logic [7:0][1:0]      in_kind,
  input  logic [7:0][63:0]     in_data,
  input  logic [7:0]           in_last,

  input  logic [10:0]          attributes,
  input  logic [7:0][39:6]     offsets,
  output logic                 attribute_write,
  output logic [10:0]          attribute_value,
  output logic [7:0]           offset_write,
  output logic [7:0][39:6]     offset_value,

  output logic                 w_push,
  output logic [574:0]         w_entry,
  input  logic                 w_full_next,

  output logic                 b_pop,
  input  logic                 b_empty,
  input  logic [4:0]           b_entry,
  output logic                 write_error,

  output logic                 ar_push,
  output logic [62:0]          ar_entry,
  input  logic                 ar_full_next,
  input  logic                 fence_load,
  input  logic                 fence_drop,
  input  logic [3:0]           w_held,
  input  logic [3:0][3:0]      w_held_queue,
  input  logic [15:0]          fetch_busy
);

  localparam logic [1:0] KIND_WRITE  = 2'd0;
  localparam logic [1:0] KIND_FETCH  = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // one copy of the write select per 64-bit lane, one for the attributes and strobes, and one per address slice
  localparam int FIELDS = 8;
  localparam int ADDRESS_COPIES = 4;

  logic [7:0]         full;
  logic [7:0]         full_next;
  logic [7:0]         fetch_valid;
  logic [7:0]         header_head;
  logic [7:0][39:0]   header_address;
  logic [7:0][39:0]   target_address;
  logic [7:0]         queue_head;
  logic [7:0][7:0]    header_length;
  logic [7:0][7:0]    beat_lanes;
  logic [7:0][511:0]  beat_data;
  logic [7:0]         attribute_take;
  logic [7:0]         attribute_taken;
  logic [7:0]         attribute_waiting;
  logic [7:0]         attribute_owner;
  logic [7:0]         attribute_owner_next;
  logic [7:0]         attribute_grant;
  logic               attribute_written;
  logic               epoch;
  logic [7:0]         epoch_old;
  logic [10:0]        attributes_previous;
  logic               w_old;
  logic               ar_old;
  logic [7:0]         old_work;
  logic [7:0]         old_work_q;
  logic               old_pending;
  logic               old_pending_q;

  logic [7:0]         w_request;
  logic [7:0]         w_grant;
  logic [7:0][FIELDS+ADDRESS_COPIES:0] w_select;
  logic [7:0]         w_sent;
  logic [7:0]         ar_request;
  logic [7:0]         ar_grant;
  logic [7:0][ADDRESS_COPIES:0] ar_select;
  logic [7:0]         ar_sent;

  logic               load;
  logic               load_empty;
  logic [15:0][4:0]   fence;
  logic [15:0]        fence_open;
  logic [15:0]        fence_clear;
  logic [15:0]        queue_push;
  logic [15:0]        queue_answer;

  logic [2:0]         w_port;
  logic               w_head;
  logic [39:0]        w_address;
  logic [7:0]         w_lanes;
  logic [511:0]       w_data;
  logic [2:0]         ar_port;
  logic               ar_head;
  logic [39:0]        ar_address;
  logic [7:0]         ar_beats;

  // request ports
  for (genvar part = 0; part < 8; part++) begin : g_port
    logic       take;
    logic       ready;
    logic       busy;
    logic       busy_next;
    logic [1:0] request_kind;
    logic       header;
    logic       write_header;
    logic       write_data;
    logic       fetch_header;
    logic       config_header;
    logic       config_value;
    logic       config_attribute;
    logic       config_offset;
    logic       fetch_valid_next;
    logic       request_epoch;
    logic       attribute_wait;
    logic       attribute_wait_next;
    logic       attribute_hold;
    logic       header_open;
    logic [39:6] target_high;

    assign take          = in_valid[part] & ready;
    assign header        = take & ~busy;
    assign write_header  = header & (in_kind[part] == KIND_WRITE);
    assign fetch_header  = header & (in_kind[part] == KIND_FETCH);
    assign config_header = header & (in_kind[part] == KIND_CONFIG);
    assign write_data    = take & busy & (request_kind == KIND_WRITE);
    assign config_value  = take & busy & (request_kind == KIND_CONFIG);

    assign busy_next     = take ? ~in_last[part] : busy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
      end else begin
        busy <= busy_next;
      end

      // queue_head is a copy of header_head for the fence and fetch-busy lookups alone
      if (header) begin
        request_kind     <= in_kind[part];
        queue_head[part] <= in_head[part];
        request_epoch    <= epoch;
      end

      if (config_header) begin
        config_attribute <= in_data[part][7:0] == 8'd0;
        config_offset    <= in_data[part][7:0] == 8'd1;
      end
    end

    // Configuration is applied as its value word is taken, except that an attribute value is first held in
    // the header registers and applied in the next cycle, because it comes too late to pass the partition
    // order in the same cycle. The port takes no header in that cycle, so that its own next request
    // already sees the new values.
    assign attribute_take[part] = config_value & config_attribute;
    assign offset_write[part]   = config_value & config_offset;
    assign offset_value[part]   = in_data[part][39:6];

    // A beat or fetch is sent in the cycle after its grant, unless the link stopped in between, in which case
    // it stays here and is arbitrated again.
    assign w_sent[part]  = w_select[part][FIELDS] & link_run;
    assign ar_sent[part] = ar_select[part][ADDRESS_COPIES] & link_run;

    // work taken in under the attribute values before the last change
    assign epoch_old[part] = request_epoch != epoch;

    // The target address is registered, which takes the adder and the offset wires off the path from a grant to
    // the FIFO entry. It is read at a select, two cycles after the header at the earliest, and neither the
    // header registers nor the port's own offset change while a beat or a fetch waits.
    always_ff @(posedge clk) begin
      target_high <= header_address[part][39:6] + offsets[part];
    end

    assign target_address[part] = {target_high, header_address[part][5:0]};
    assign old_work[part]  = (full[part] | fetch_valid[part] | (busy & request_kind == KIND_WRITE)) &
                             epoch_old[part];

    // a write also waits behind a fetch of its queue, so that the queue reaches AXI in order
    assign w_request[part] = full[part] & ~w_select[part][FIELDS] & fence_open[{3'(part), queue_head[part]}] &
                             ~fetch_busy[{3'(part), queue_head[part]}] & (old_work_q[part] | ~old_pending_q);

    // a fetch waits here for its fence, holding the port
    assign fetch_valid_next = (fetch_valid[part] & ~ar_sent[part]) | fetch_header;
    assign ar_request[part] = fetch_valid[part] & ~ar_select[part][ADDRESS_COPIES] &
                              fence_clear[{3'(part), queue_head[part]}] & ~fetch_busy[{3'(part), queue_head[part]}] &
                              (old_work_q[part] | ~old_pending_q);

    // attribute values, taken by one owning port at a time
    assign attribute_wait          = busy & (request_kind == KIND_CONFIG) & config_attribute;
    assign attribute_waiting[part] = attribute_wait;
    assign attribute_wait_next     = (config_header & (in_data[part][7:0] == 8'd0)) | (attribute_wait & ~config_value);
    assign attribute_hold          = (attribute_wait_next & ~attribute_owner_next[part]) | attribute_take[part];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_valid[part] <= 1'b0;
      end else begin
        fetch_valid[part] <= fetch_valid_next;
      end
    end

    // The ready is a flop, so it can only look at state: the port holds while a fetch waits and while a
    // beat waits for the FIFO, so no configuration of this partition is applied under a waiting beat. The
    // port's take logic reads a copy of its own, so that the flop driving the spine drives nothing else.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_ready[part] <= 1'b0;
      end else begin
        in_ready[part] <= ~fetch_valid_next & ~full_next[part] & ~attribute_hold;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready <= 1'b0;
      end else begin
        ready <= ~fetch_valid_next & ~full_next[part] & ~attribute_hold;
      end
    end

    // header registers free for the next header or attribute value, as they are in reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        header_open <= 1'b1;
      end else begin
        header_open <= (~busy_next & ~full_next[part] & ~fetch_valid_next & ~attribute_take[part]) |
                       attribute_wait_next;
      end
    end

    // Registered grants: the write's in one copy per lane, one for the fields and one per slice of the address,
    // and the fetch's in one per slice and one for the rest. A copy that fed a whole address and its offset took
    // a 170 ps buffer tree ahead of the mux. These flops and the two below need no reset, because
    // their inputs are low in reset and the link is down, which stops any request, in the first cycle of it;
    // this keeps them off the reset net.
    for (genvar copy = 0; copy <= FIELDS + ADDRESS_COPIES; copy++) begin : g_select
      (* keep *)
      always_ff @(posedge clk) begin
        w_select[part][copy] <= w_grant[part];
      end
    end

    for (genvar copy = 0; copy <= ADDRESS_COPIES; copy++) begin : g_fetch_select
      (* keep *)
      always_ff @(posedge clk) begin
        ar_select[part][copy] <= ar_grant[part];
      end
    end

    always_ff @(posedge clk) begin
      attribute_taken[part] <= attribute_take[part];
      old_work_q[part]      <= old_work[part];
    end

    // request framing, once the reset has acted, because the flops start at random in simulation and the
    // reset reaches this logic some edges after rst_core_n
`ifndef SYNTHESIS
    bit checking = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        checking <= 1'b1;
      end
      if (checking && rst_n && take) begin
        assert (in_kind[part] != 2'd3)
          else $error("vcq_merge: partition %0d sent request kind 3", part);
        assert (!busy || (in_kind[part] == request_kind && in_head[part] == queue_head[part]))
          else $error("vcq_merge: partition %0d interleaved two requests", part);
        assert (!(fetch_header && !in_last[part]))
          else $error("vcq_merge: partition %0d sent a fetch with data words", part);
        assert (!(fetch_header && in_data[part][63:56] == 8'd0))
          else $error("vcq_merge: partition %0d sent a fetch of no beats", part);
        assert (!(header && in_kind[part] != KIND_FETCH && in_last[part]))
          else $error("vcq_merge: partition %0d sent a request without data words", part);
        assert (!(config_value && !in_last[part]))
          else $error("vcq_merge: partition %0d sent a configuration of more than one value", part);
      end
      if (checking && rst_n) begin
        assert (!(fetch_valid[part] && full[part]))
          else $error("vcq_merge: partition %0d holds a fetch and a beat at once", part);
        assert (header_open == ((!busy && !full[part] && !fetch_valid[part] && !attribute_taken[part]) ||
                                attribute_wait))
          else $error("vcq_merge: partition %0d header gate open out of turn", part);
        assert (!(busy && request_kind == KIND_WRITE && !ready))
          else $error("vcq_merge: partition %0d not ready inside a write", part);
        assert (!((fetch_valid[part] || full[part]) && queue_head[part] != header_head[part]))
          else $error("vcq_merge: partition %0d queue head differs from its header", part);
      end
      if (checking && rst_n && (w_select[part][FIELDS] || ar_select[part][ADDRESS_COPIES])) begin
        assert (target_high == header_address[part][39:6] + offsets[part])
          else $error("vcq_merge: partition %0d target address does not follow its header and offset", part);
      end
    end
`endif

    // beat assembler, which also holds a waiting fetch
    vcq_assembler u_assembler (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_enable       (test_enable),
      .header_open       (header_open),
      .write_header      (write_header),
      .fetch_header      (fetch_header),
      .value_take        (attribute_take[part]),
      .data_take         (write_data),
      .word              (in_data[part]),
      .head              (in_head[part]),
      .last              (in_last[part]),
      .push              (w_sent[part]),
      .full              (full[part]),
      .full_next         (full_next[part]),
      .header_head       (header_head[part]),
      .header_address    (header_address[part]),
      .header_length     (header_length[part]),
      .beat_lanes        (beat_lanes[part]),
      .beat_data         (beat_data[part])
    );
  end

  // A waiting port becomes the owner of the next attribute change once no other change is in progress and
  // no work under the previous values is left, lowest port first. It stays the owner until its value has
  // been applied, so that a second change cannot overtake work of the first. old_pending is seen a cycle
  // late, and no grant follows in the cycle after a change, when it is not yet counted.
  always_comb begin
    attribute_grant = '0;
    for (int part = 7; part >= 0; part--) begin
      if (attribute_waiting[part]) begin
        attribute_grant = 8'(1) << part;
      end
    end
    if (|attribute_owner || old_pending_q || attribute_written) begin
      attribute_grant = '0;
    end
  end

  assign attribute_owner_next = (attribute_owner & ~attribute_taken) | attribute_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attribute_owner <= '0;
    end else begin
      attribute_owner <= attribute_owner_next;
    end
  end

  always_comb begin
    logic [39:0] value;
    value = '0;
    for (int part = 0; part < 8; part++) begin
      value |= {40{attribute_taken[part]}} & header_address[part];
    end
    attribute_write = |attribute_taken;
    attribute_value = {value[11:8], value[6:4], value[3:0]};
  end

  // Requests of different partitions reach AXI in grant order, not header order. While work taken in before
  // the last attribute change is left, only that work is granted, under attributes_previous, so that the
  // attributes on AW and AR never go back. The grants may see old_pending a cycle late, because no later
  // request can be complete by then.
  assign old_pending = |old_work;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch             <= 1'b0;
      old_pending_q     <= 1'b0;
      attribute_written <= 1'b0;
    end else begin
      epoch             <= epoch ^ attribute_write;
      old_pending_q     <= old_pending;
      attribute_written <= attribute_write;
    end

    if (attribute_write) begin
      attributes_previous <= attributes;
    end
  end

  // complete beats into the write FIFO, granted one cycle ahead
  vcq_arbiter #(.N(8)) u_w_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (w_request),
    .enable  (link_run & ~w_full_next),
    .grant   (w_grant)
  );

  always_comb begin
    logic [FIELDS+ADDRESS_COPIES:0] select;
    logic [511:0]                   beat;
    logic [39:0]                    address;

    w_port    = '0;
    w_head    = 1'b0;
    w_address = '0;
    w_lanes   = '0;
    w_old     = 1'b0;
    w_data    = '0;
    for (int part = 0; part < 8; part++) begin
      select     = w_select[part];
      beat       = beat_data[part];
      address    = target_address[part];
      w_old     |= select[FIELDS] & epoch_old[part];
      w_port    |= {3{select[FIELDS]}} & 3'(part);
      w_head    |= select[FIELDS] & header_head[part];
      for (int index = 0; index < 40; index++) begin
        w_address[index] |= select[FIELDS+1+index * ADDRESS_COPIES / 40] & address[index];
      end
      w_lanes   |= {8{select[FIELDS]}} & beat_lanes[part];
      for (int lane = 0; lane < 8; lane++) begin
        w_data[64*lane +: 64] |= {64{select[lane]}} & beat[64*lane +: 64];
      end
    end
  end

  assign w_push  = |w_sent;
  assign w_entry = {w_port, w_head, w_address,
                    w_old ? attributes_previous : attributes, w_lanes, w_data};

  // fetches into the read FIFO, granted one cycle ahead
  vcq_arbiter #(.N(8)) u_ar_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ar_request),
    .enable  (link_run & ~ar_full_next),
    .grant   (ar_grant)
  );

  always_comb begin
    logic [ADDRESS_COPIES:0] select;
    logic [39:0]             address;

    ar_port    = '0;
    ar_head    = 1'b0;
    ar_address = '0;
    ar_beats   = '0;
    ar_old     = 1'b0;
    for (int part = 0; part < 8; part++) begin
      select      = ar_select[part];
      address     = target_address[part];
      ar_old     |= select[ADDRESS_COPIES] & epoch_old[part];
      ar_port    |= {3{select[ADDRESS_COPIES]}} & 3'(part);
      ar_head    |= select[ADDRESS_COPIES] & header_head[part];
      for (int index = 0; index < 40; index++) begin
        ar_address[index] |= select[index * ADDRESS_COPIES / 40] & address[index];
      end
      ar_beats   |= {8{select[ADDRESS_COPIES]}} & header_length[part];
    end
  end

  assign ar_push  = |ar_sent;
  assign ar_entry = {ar_port, ar_head, ar_address, ar_beats - 8'd1,
                     ar_old ? attributes_previous : attributes};

  // write responses
  assign b_pop       = link_run & ~b_empty;
  assign write_error = b_pop & b_entry[0];

  // Write fence per head queue, counting writes pushed and not yet answered. A link stop loses those that the
  // NoC side has taken, and the writes still in the write FIFO are presented after it, so each fence is loaded
  // with the writes of its queue that the FIFO holds, at the clear of the round, when the NoC side is stopped
  // and its read pointer has settled. A round that drops the FIFO's contents loads zero. The load follows the
  // clear a cycle late, from a copy near the fences.
  always_ff @(posedge clk) begin
    load       <= fence_load;
    load_empty <= fence_drop;
  end

  for (genvar queue = 0; queue < 16; queue++) begin : g_fence
    logic [4:0] held;

    assign queue_push[queue]   = w_sent[queue / 2] & (header_head[queue / 2] == queue[0]);
    assign queue_answer[queue] = b_pop & (b_entry[4:1] == 4'(queue));
    assign fence_open[queue]   = fence[queue] != 5'd31;
    assign fence_clear[queue]  = fence[queue] == 5'd0;

    always_comb begin
      held = '0;
      for (int slot = 0; slot < 4; slot++) begin
        held += 5'(w_held[slot] && w_held_queue[slot] == 4'(queue));
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        fence[queue] <= load_empty ? 5'd0 : held;
      end else if (queue_push[queue] != queue_answer[queue]) begin
        fence[queue] <= queue_push[queue] ? fence[queue] + 5'd1 : fence[queue] - 5'd1;
      end
    end
  end

`ifndef SYNTHESIS
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
    if (checking && rst_n && link_run) begin
      assert (!(b_pop && fence[b_entry[4:1]] == 5'd0))
        else $error("vcq_merge: write response for queue %0d with no write outstanding", b_entry[4:1]);
      assert (!(ar_push && (fence[{ar_port, ar_head}] != 5'd0 || full[ar_port])))
        else $error("vcq_merge: fetch of queue %0d issued through its write fence", {ar_port, ar_head});
      assert (!(w_push && $countones(w_sent) != 1))
        else $error("vcq_merge: more than one beat pushed");
    end
  end
`endif

endmodule
