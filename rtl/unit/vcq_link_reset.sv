module vcq_link_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic noc_reset_seen_n,
  output logic core_run,
  output logic core_clear,
  output logic core_flush,

  input  logic noc_clk,
  input  logic noc_rst_n,
  output logic noc_run,
  output logic noc_clear,
  output logic noc_flush
);

  typedef enum logic [1:0] {
    IDLE    = 2'b00,
    REQUEST = 2'b01,
    RELEASE = 2'b10
  } core_state_t;

  core_state_t state;
  logic        trigger;
  logic        core_run_q;
  logic        request;
  logic        ack_sync;
  logic        ack_seen;
  logic        request_sync;
  logic        ack;
  logic        noc_need;
  logic        need_sync;
  logic        noc_seen_sync_n;
  logic        noc_run_q;
  logic        owed;
  logic        drop;
  logic        drop_sync;

  // The core side asks for a stop, clears once the NoC side has stopped, and runs again only once it sees the
  // acknowledge fall. Running earlier in the release let a core reset there clear the write pointers on the
  // acknowledge of the last round while the NoC side was already running (Mombasa-VCQ protocol models,
  // Counterexamples, C8). By the time the acknowledge is seen low, the cleared NoC pointers, which changed before
  // it through synchronizers of the same depth, have settled too.
  assign trigger = ~core_rst_n | ~noc_seen_sync_n | need_sync;
  // the request crosses straight from its state bit, so it never glitches
  assign request = state[0];

  // A reset in the release waits there for the acknowledge to fall, so that no clear follows an acknowledge
  // of the round before, when the NoC side may already run again. The request is held for one edge after the
  // acknowledge is seen, so that the clear lasts two edges, the second of them with the NoC side's last read
  // pointer settled through its synchronizers even when one bit of it was late.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= (state == RELEASE && ack_sync) ? RELEASE : REQUEST;
    end else begin
      case (state)
        IDLE:    if (trigger || owed) state <= REQUEST;
        REQUEST: if (ack_sync && ack_seen && !trigger) state <= RELEASE;
        RELEASE: if (!ack_sync) state <= IDLE;
        default: state <= REQUEST;
      endcase
    end

    core_run_q <= !trigger && !owed && state == IDLE;
    ack_seen   <= ack_sync;
  end

  // Requests still in the write and fetch FIFOs are dropped only by a round that follows a core reset. After a
  // NoC reset alone both sides keep those pointers, and the NoC side presents what it had not yet taken. The
  // drop flag crosses like the request, so it changes only outside the release, while the NoC side is
  // stopped or the request is low, and a reset in the release is owed to the next round.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      owed <= 1'b1;
    end else if (state == RELEASE && !ack_sync && drop) begin
      owed <= 1'b0;
    end

    if (state == RELEASE) begin
      if (!ack_sync) begin
        drop <= 1'b0;
      end
    end else if (owed || !core_rst_n) begin
      drop <= 1'b1;
    end
  end

  // Every user of the stop takes it from the one flop, so that all of them see it at the same edge. The core
  // reset comes synchronized, and the NoC reset as seen on the core side, which asserts at once, passes a
  // synchronizer here, so that neither this flop nor the state samples an asynchronous change.
  assign core_run   = core_run_q;
  assign core_clear = request & ack_sync;
  assign core_flush = core_clear & drop;

  vcq_sync u_noc_seen_sync (
    .clk      (core_clk),
    .async_in (noc_reset_seen_n),
    .sync_out (noc_seen_sync_n)
  );

  vcq_sync u_ack_sync (
    .clk      (core_clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // the NoC side asks for a round after every reset of its own, and the request holds until it has one
  vcq_sync u_need_sync (
    .clk      (core_clk),
    .async_in (noc_need),
    .sync_out (need_sync)
  );

  // NoC side
  vcq_sync u_drop_sync (
    .clk      (noc_clk),
    .async_in (drop),
    .sync_out (drop_sync)
  );

  vcq_sync u_request_sync (
    .clk      (noc_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge noc_clk) begin
    ack <= request_sync;

    if (!noc_rst_n) begin
      noc_need <= 1'b1;
    end else if (ack && request_sync) begin
      noc_need <= 1'b0;
    end

    noc_run_q <= noc_rst_n && !ack && !request_sync && !noc_need;
  end

  assign noc_run   = noc_run_q & ~request_sync;
  assign noc_clear = ack;
  assign noc_flush = ack & drop_sync;

endmodule
