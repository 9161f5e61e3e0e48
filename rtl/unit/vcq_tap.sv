module vcq_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic [2:0]  control,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [31:0] bist_fail,
  input  logic [7:0]  write_error_gray,
  input  logic [7:0]  read_error_gray
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0] BIST_CTRL   = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] ERR_STATUS  = 4'b1010;
  localparam logic [3:0] BYPASS      = 4'b1111;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [33:0] dr_shift;
  logic [5:0]  dr_top;
  logic [33:0] status;
  logic [33:0] status_sync;
  logic [15:0] errors;
  logic [15:0] errors_sync;
  logic [7:0]  write_errors;
  logic [7:0]  read_errors;

  // status from clk_core, one synchronizer per bit, with the error counts in Gray code
  assign status = {bist_fail, bist_done, bist_busy};
  assign errors = {read_error_gray, write_error_gray};

  for (genvar index = 0; index < 34; index++) begin : g_status_sync
    vcq_sync u_sync (
      .clk      (tck),
      .async_in (status[index]),
      .sync_out (status_sync[index])
    );
  end

  for (genvar index = 0; index < 16; index++) begin : g_error_sync
    vcq_sync u_sync (
      .clk      (tck),
      .async_in (errors[index]),
      .sync_out (errors_sync[index])
    );
  end

  function automatic logic [7:0] binary(logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int index = 6; index >= 0; index--) begin
      value[index] = value[index + 1] ^ gray[index];
    end
    return value;
  endfunction

  assign write_errors = binary(errors_sync[7:0]);
  assign read_errors  = binary(errors_sync[15:8]);

  // TAP controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // data register length, as the index of the bit that TDI enters
  always_comb begin
    case (instruction)
      BIST_CTRL:   dr_top = 6'd2;
      BIST_STATUS: dr_top = 6'd33;
      ERR_STATUS:  dr_top = 6'd15;
      default:     dr_top = 6'd0;
    endcase
  end

  // the TAP resets with TCK stopped, so its flops take jtag_trst_n asynchronously
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state    <= TEST_LOGIC_RESET;
      ir_shift <= '0;
      dr_shift <= '0;
    end else begin
      state <= state_next;

      case (state)
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        CAPTURE_DR: begin
          case (instruction)
            BIST_CTRL:   dr_shift <= {31'd0, control};
            BIST_STATUS: dr_shift <= status_sync;
            ERR_STATUS:  dr_shift <= {18'd0, read_errors, write_errors};
            default:     dr_shift <= '0;
          endcase
        end
        SHIFT_DR: begin
          for (int index = 0; index < 34; index++) begin
            dr_shift[index] <= (6'(index) == dr_top) ? tdi : (index < 33) ? dr_shift[(index + 1) % 34] : 1'b0;
          end
        end
        default:          ;
      endcase
    end
  end

  // instruction and BIST_CTRL load on the falling edge in their Update state (IEEE 1149.1)
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= BYPASS;
      control     <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= BYPASS;
        UPDATE_IR:        instruction <= ir_shift;
        UPDATE_DR:        if (instruction == BIST_CTRL) control <= dr_shift[2:0];
        default:          ;
      endcase
    end
  end

  // TDO changes on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
    end
  end

endmodule
