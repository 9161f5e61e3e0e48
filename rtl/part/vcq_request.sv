module vcq_request (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      rd_avail,
  output logic [1:0]      rd_req,
  input  logic [1:0]      rd_grant,
  input  logic [1:0][63:0] rd_data,

  output logic            rq_valid,
  input  logic            rq_ready,
  output logic            rq_head,
  output logic [63:0]     rq_data,
  output logic [1:0]      rq_kind,
  output logic            rq_last
);

  localparam logic [1:0] KIND_WRITE  = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam logic [1:0] FLIGHT_NONE   = 2'd0;
  localparam logic [1:0] FLIGHT_HEADER = 2'd1;
  localparam logic [1:0] FLIGHT_DATA   = 2'd2;
  localparam logic [1:0] FLIGHT_DROP   = 2'd3;

  logic [1:0]       front_valid;
  logic [63:0]      front_word [2];
  logic [1:0]       front_kind [2];
  logic [3:0]       front_count [2];
  logic [1:0]       flight [2];
  logic             flight_last;
  logic             drop_left;
  logic             send_active;
  logic             send_head;
  logic [1:0]       send_kind;
  logic [3:0]       send_left;
  logic             next_head;

  logic [2:0]       out_valid;
  logic [63:0]      out_data [3];
  logic [2:0]       out_head;
  logic [1:0]       out_kind [3];
  logic [2:0]       out_last;
  logic [1:0]       out_count;
  logic             out_pending;
  logic             take;

  logic [1:0]       header_need;
  logic [1:0]       data_need;
  logic [1:0]       drop_need;
  logic             config_both;
  logic [1:0]       eligible;
  logic             start;
  logic             pick;
  logic             arrival;
  logic             arrival_head;
  logic             push;
  logic [63:0]      push_data;
  logic             push_head;
  logic [1:0]       push_kind;
  logic             push_last;
  logic [1:0]       push_slot;

  // front headers
  always_comb begin
    for (int head = 0; head < 2; head++) begin
      front_kind[head] = front_word[head][41:40];
      case (front_word[head][41:40])
        KIND_WRITE:  front_count[head] = front_word[head][59:56];
        KIND_CONFIG: front_count[head] = 4'd1;
        default:     front_count[head] = 4'd0;
      endcase
    end
  end

  assign out_count   = 2'(out_valid[0]) + 2'(out_valid[1]) + 2'(out_valid[2]);
  assign out_pending = flight[0] == FLIGHT_DATA || flight[1] == FLIGHT_DATA;
  assign take        = out_valid[0] & rq_ready;

  // reads from the page queues
  always_comb begin
    for (int head = 0; head < 2; head++) begin
      header_need[head] = !front_valid[head] && flight[head] != FLIGHT_HEADER && !drop_need[head] &&
                          !(send_active && send_head == 1'(head)) && rd_avail[head];
      data_need[head]   = send_active && send_head == 1'(head) && send_left != 4'd0 &&
                          3'(out_count) + 3'(out_pending) <= 3'd2;
    end
  end

  // only the barrier copy in queue 1 is dropped
  assign drop_need = {drop_left, 1'b0};

  assign rd_req = header_need | data_need | drop_need;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight[0] <= FLIGHT_NONE;
      flight[1] <= FLIGHT_NONE;
    end else begin
      for (int head = 0; head < 2; head++) begin
        if (!rd_grant[head]) begin
          flight[head] <= FLIGHT_NONE;
        end else if (data_need[head]) begin
          flight[head] <= FLIGHT_DATA;
        end else if (drop_need[head]) begin
          flight[head] <= FLIGHT_DROP;
        end else begin
          flight[head] <= FLIGHT_HEADER;
        end
      end
    end
  end

  // A request starts at a front header. A configuration barrier goes out once, from head 0, when the copies
  // in both queues are in front.
  assign config_both = front_valid[0] && front_valid[1] &&
                       front_kind[0] == KIND_CONFIG && front_kind[1] == KIND_CONFIG;
  assign eligible[0] = front_valid[0] && front_kind[0] != KIND_CONFIG;
  assign eligible[1] = front_valid[1] && front_kind[1] != KIND_CONFIG;
  assign start       = (config_both || eligible != 2'b00) && !send_active && !out_pending && out_count != 2'd3;

  always_comb begin
    if (config_both) begin
      pick = 1'b0;
    end else if (eligible == 2'b11) begin
      pick = next_head;
    end else begin
      pick = eligible[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= '0;
      drop_left   <= 1'b0;
      send_active <= 1'b0;
      send_head   <= 1'b0;
      send_kind   <= KIND_WRITE;
      send_left   <= '0;
      next_head   <= 1'b0;
      flight_last <= 1'b0;
    end else begin
      for (int head = 0; head < 2; head++) begin
        if (flight[head] == FLIGHT_HEADER) begin
          front_valid[head] <= 1'b1;
        end
      end
      if (rd_grant[1] && drop_left) begin
        drop_left <= 1'b0;
      end
      if (start) begin
        front_valid[pick] <= 1'b0;
        send_active       <= front_count[pick] != 4'd0;
        send_head         <= pick;
        send_kind         <= front_kind[pick];
        send_left         <= front_count[pick];
        next_head         <= ~pick;
        if (config_both) begin
          front_valid[1] <= 1'b0;
          drop_left      <= 1'b1;
        end
      end else if (send_active && rd_grant[send_head] && data_need[send_head]) begin
        send_left   <= send_left - 4'd1;
        send_active <= send_left != 4'd1;
      end
      if (send_active && rd_grant[send_head] && data_need[send_head]) begin
        flight_last <= send_left == 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int head = 0; head < 2; head++) begin
      if (flight[head] == FLIGHT_HEADER) begin
        front_word[head] <= rd_data[head];
      end
    end
  end

  // output buffer, entry 0 drives the port
  assign arrival      = out_pending;
  assign arrival_head = flight[1] == FLIGHT_DATA;
  assign push         = start | arrival;
  assign push_slot    = out_count - 2'(take);

  always_comb begin
    if (start) begin
      push_data = {front_word[pick][63:56], 16'd0, front_word[pick][39:0]};
      push_head = pick;
      push_kind = front_kind[pick];
      push_last = front_count[pick] == 4'd0;
    end else begin
      push_data = rd_data[arrival_head];
      push_head = arrival_head;
      push_kind = send_kind;
      push_last = flight_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        out_valid[slot] <= 2'(slot) < out_count - 2'(take) + 2'(push);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (push && push_slot == 2'(slot)) begin
        out_data[slot] <= push_data;
      end else if (take && slot < 2) begin
        out_data[slot] <= out_data[slot + 1];
      end
    end
  end

  // the control fields are reset so that the port shows no unknown value after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head <= '0;
      out_last <= '0;
      for (int slot = 0; slot < 3; slot++) begin
        out_kind[slot] <= KIND_WRITE;
      end
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (push && push_slot == 2'(slot)) begin
          out_head[slot] <= push_head;
          out_kind[slot] <= push_kind;
          out_last[slot] <= push_last;
        end else if (take && slot < 2) begin
          out_head[slot] <= out_head[slot + 1];
          out_kind[slot] <= out_kind[slot + 1];
          out_last[slot] <= out_last[slot + 1];
        end
      end
    end
  end

  assign rq_valid = out_valid[0];
  assign rq_head  = out_head[0];
  assign rq_data  = out_data[0];
  assign rq_kind  = out_kind[0];
  assign rq_last  = out_last[0];

  // words of one request leave together on the port
  logic       port_open;
  logic       port_head;
  logic [1:0] port_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else if (take) begin
      port_open <= !rq_last;
      port_head <= rq_head;
      port_kind <= rq_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (take && port_open) begin
        assert (rq_head == port_head && rq_kind == port_kind);
      end
      assert (!(push && out_count == 2'd3 && !take));
      assert (!(start && arrival));
      assert (!(flight[0] == FLIGHT_DATA && flight[1] == FLIGHT_DATA));
    end
  end

endmodule
