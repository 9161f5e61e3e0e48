module vcq_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  background,
  output logic        hold,

  output logic        bist_en,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [1:0]  bist_sel,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_pattern,
  output logic        bist_check,
  output logic        bist_clear,
  input  logic [31:0] bist_fail,

  output logic        busy,
  output logic        done,
  output logic [31:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    CLEAR,
    MARCH,
    DRAIN,
    FINISHED
  } state_t;

  state_t      state;
  logic        start_sync;
  logic        start_seen;
  logic        begin_run;
  logic [1:0]  pattern;
  logic [3:0]  timer;
  logic [2:0]  element;
  logic        second;
  logic [1:0]  sram;
  logic [7:0]  address;
  logic [7:0]  last_address;
  logic        two_ops;
  logic        down;
  logic        write_op;
  logic        inverse;
  logic [7:0]  final_address;

  // a run starts on a 0-to-1 change of the synchronized start bit. The TAP writes the background with it,
  // so the background is stable long before it is sampled here.
  vcq_sync u_start_sync (
    .clk      (clk),
    .async_in (start),
    .sync_out (start_sync)
  );

  always_ff @(posedge clk) begin
    start_seen <= start_sync;
  end

  assign begin_run = start_sync && !start_seen && (state == IDLE || state == FINISHED);

  // March C-: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), up r0
  assign two_ops       = element != 3'd0 && element != 3'd5;
  assign down          = element == 3'd3 || element == 3'd4;
  assign write_op      = element == 3'd0 || second;
  assign inverse       = second ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign last_address  = (sram == 2'd0 || sram == 2'd3) ? 8'd63 : 8'd255;
  assign final_address = down ? 8'd0 : last_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hold  <= 1'b0;
      busy  <= 1'b0;
      done  <= 1'b0;
    end else if (begin_run) begin
      state <= ENTER;
      hold  <= 1'b1;
      busy  <= 1'b1;
      done  <= 1'b0;
    end else begin
      case (state)
        // the partitions take the hold through a flop under them, so the collars are enabled two cycles later
        ENTER:    if (timer == 4'd2) state <= CLEAR;
        CLEAR:    if (timer == 4'd10) state <= MARCH;
        MARCH:    if (sram == 2'd3 && element == 3'd5 && address == final_address) state <= DRAIN;
        DRAIN:    if (timer == 4'd15) state <= FINISHED;
        FINISHED: begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        default:  state <= IDLE;
      endcase
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (begin_run) begin
      pattern <= background;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || begin_run) begin
      timer   <= '0;
      sram    <= '0;
      element <= '0;
      second  <= 1'b0;
      address <= '0;
    end else if (state == ENTER || state == CLEAR || state == DRAIN) begin
      timer <= timer + 4'd1;
    end else if (state == MARCH) begin
      timer <= '0;
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (address != final_address) begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;
        end else begin
          element <= '0;
          sram    <= sram + 2'd1;
          address <= '0;
        end
      end
    end
  end

  // The collar bus leaves from flops, because it runs the length of the spine to a flop under each partition.
  // The fail flags come back through that flop, and the drain covers both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_ce    <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en    <= state == CLEAR || state == MARCH || state == DRAIN;
      bist_ce    <= state == MARCH;
      bist_check <= state == MARCH && !write_op;
      bist_clear <= state == CLEAR;
    end
    bist_we      <= write_op;
    bist_sel     <= sram;
    bist_addr    <= address;
    bist_pattern <= {pattern[1], pattern[0] ^ inverse};
  end

  // fail flags of the run, kept until the next one
  always_ff @(posedge clk) begin
    if (!rst_n || begin_run) begin
      fail <= '0;
    end else if (state == MARCH || state == DRAIN) begin
      fail <= fail | bist_fail;
    end
  end

endmodule
