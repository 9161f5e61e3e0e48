`timescale 1ns / 1ps

module vcq_tb_jtag (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;
  bit         running = 0;
  int         errors = 0;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    forever begin
      wait (running);
      #10 tck = 1'b1;
      #10 tck = 1'b0;
    end
  end

  function automatic tap_state_t next_state(input tap_state_t now, input bit mode);
    case (now)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      default:          return TEST_LOGIC_RESET;
    endcase
  endfunction

  // class methods, because verilator inlines module tasks at every call
  class tap_driver;

    task automatic step(input bit mode, input bit data, output bit out);
      @(negedge tck);
      tms = mode;
      tdi = data;
      @(posedge tck);
      out = tdo;
      state = next_state(state, mode);
    endtask

    task automatic step_quiet(input bit mode);
      bit ignored;
      step(mode, 1'b0, ignored);
    endtask

    task automatic idle(input int cycles);
      for (int i = 0; i < cycles; i++) begin
        step_quiet(1'b0);
      end
    endtask

    task automatic start_clock();
      running = 1;
    endtask

    task automatic stop_clock();
      if (running) begin
        @(negedge tck);
        running = 0;
      end
    endtask

    // trst pulse
    task automatic pulse_trst(input bit clock_stopped, input realtime length);
      bit was_running = running;
      tms = 1'b1;
      if (clock_stopped) begin
        stop_clock();
        #3;
      end
      trst_n = 1'b0;
      #(length);
      trst_n = 1'b1;
      state = TEST_LOGIC_RESET;
      if (clock_stopped) begin
        #3;
        if (was_running) begin
          start_clock();
        end
      end
    endtask

    function automatic void trst_assert();
      tms = 1'b1;
      trst_n = 1'b0;
      state = TEST_LOGIC_RESET;
    endfunction

    function automatic void trst_release();
      trst_n = 1'b1;
      state = TEST_LOGIC_RESET;
    endfunction

    task automatic tms_reset();
      for (int i = 0; i < 5; i++) begin
        step_quiet(1'b1);
      end
      state = TEST_LOGIC_RESET;
    endtask

    task automatic go_idle();
      if (state != RUN_TEST_IDLE) begin
        if (state != TEST_LOGIC_RESET) begin
          tms_reset();
        end
        step_quiet(1'b0);
      end
    endtask

    task automatic shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
      bit out;
      data_out = '0;
      for (int i = 0; i < length; i++) begin
        step(i == length - 1, data_in[i], out);
        data_out[i] = out;
      end
    endtask

    task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
      logic [63:0] out;
      go_idle();
      step_quiet(1'b1);
      step_quiet(1'b1);
      step_quiet(1'b0);
      step_quiet(1'b0);
      shift(4, {60'd0, code}, out);
      step_quiet(1'b1);
      step_quiet(1'b0);
      captured = out[3:0];
    endtask

    task automatic dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
      dr_shift_to_exit(length, data_in, data_out);
      step_quiet(1'b1);
      step_quiet(1'b0);
    endtask

    // a DR scan that stops in Exit1-DR
    task automatic dr_shift_to_exit(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
      go_idle();
      step_quiet(1'b1);
      step_quiet(1'b0);
      step_quiet(1'b0);
      shift(length, data_in, data_out);
    endtask

    // After a step, which ends at a rising edge, TCK stops low right after the next falling edge. The clock is
    // marked stopped before that edge, so that the generator does not start another period.
    task automatic hold_low();
      running = 0;
      @(negedge tck);
    endtask

    // TCK runs again, and TMS is already set for its first rising edge, 10 ns later
    task automatic resume(input bit mode);
      tms = mode;
      running = 1;
      @(posedge tck);
      state = next_state(state, mode);
    endtask

    // from Exit1 through Pause to Exit2, then on to Shift or, with no bits left, to Update
    task automatic pause_and_resume(input bit bits_left);
      idle(3);
      step_quiet(1'b1);
      step_quiet(!bits_left);
    endtask

    // a scan that waits in Pause after split bits, and with split 0 goes from Capture straight to Exit1
    task automatic paused_scan(input bit ir, input int length, input int split, input logic [63:0] data_in,
                               output logic [63:0] data_out);
      logic [63:0] first;
      logic [63:0] second;
      go_idle();
      step_quiet(1'b1);
      if (ir) begin
        step_quiet(1'b1);
      end
      step_quiet(1'b0);
      first = '0;
      second = '0;
      if (split == 0) begin
        step_quiet(1'b1);
      end else begin
        step_quiet(1'b0);
        shift(split, data_in, first);
      end
      pause_and_resume(split < length);
      if (split < length) begin
        shift(length - split, data_in >> split, second);
        step_quiet(1'b1);
      end
      step_quiet(1'b0);
      data_out = first | (second << split);
    endtask

    task automatic instruction(input logic [3:0] code);
      logic [3:0] captured;
      ir_scan(code, captured);
      if (captured !== 4'b0001) begin
        errors++;
        $display("BENCH ERROR t=%0t jtag: IR captured %04b, expected 0001", $realtime, captured);
      end
    endtask

  endclass

  tap_driver tap = new();

endmodule
