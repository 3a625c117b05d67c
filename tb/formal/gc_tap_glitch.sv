// Formal harness of gc_tap around TAP resets: clearing, release and glitch-free levels
// Each step of the proof is one change of the inputs, so a tck edge and trst_n are separate steps, and every
// register of the block starts from any value.
module gc_tap_glitch (
  input logic        tck,
  input logic        tms,
  input logic        tdi,
  input logic        trst_n,
  input logic        test_mode,
  input logic        mbist_done,
  input logic [10:0] mbist_fail,
  input logic [51:0] late  // per register bit: the gates still see the value before the step
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic        select_request;
  logic        start_request;
  logic        tap_tdo;
  logic        first_stage;
  logic        second_stage;
  logic        tap_reset_stage;
  logic        tap_rst_n;
  logic [1:0]  control;
  logic        tdo;
  logic [3:0]  state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;

  // The script makes every register output of the block a port of the same name
  gc_tap dut (
    .tck                          (tck),
    .tms                          (tms),
    .tdi                          (tdi),
    .tap_tdo                      (tap_tdo),
    .trst_n                       (trst_n),
    .test_mode                    (test_mode),
    .select_request               (select_request),
    .start_request                (start_request),
    .mbist_done                   (mbist_done),
    .mbist_fail                   (mbist_fail),
    .\u_trst_sync.first_stage     (first_stage),
    .\u_trst_sync.second_stage    (second_stage),
    .tap_reset_stage              (tap_reset_stage),
    .tap_rst_n                    (tap_rst_n),
    .control                      (control),
    .tdo                          (tdo),
    .state                        (state),
    .instruction                  (instruction),
    .instruction_shift            (instruction_shift),
    .data_shift                   (data_shift)
  );

  // Every register and trst_n as the gates see them after a step: each bit, by its own delay, old or new
  logic [51:0] now;
  logic [51:0] before;
  logic [51:0] seen;

  assign now = {trst_n, first_stage, second_stage, tap_reset_stage, tap_rst_n, control, tdo, state, instruction,
                instruction_shift, data_shift};
  assign seen = (late & before) | (~late & now);

  logic        seen_trst_n;
  logic        seen_first_stage;
  logic        seen_second_stage;
  logic        seen_reset_stage;
  logic        seen_rst_n;
  logic [1:0]  seen_control;
  logic        seen_tdo_register;
  logic [3:0]  seen_state;
  logic [3:0]  seen_instruction;
  logic [3:0]  seen_instruction_shift;
  logic [31:0] seen_data_shift;

  assign {seen_trst_n, seen_first_stage, seen_second_stage, seen_reset_stage, seen_rst_n, seen_control,
          seen_tdo_register, seen_state, seen_instruction, seen_instruction_shift, seen_data_shift} = seen;

  logic        seen_select;
  logic        seen_start;
  logic        seen_tdo;

  // The copy holds only the gates, with its registers cut open. A register that is not mixed here is free,
  // so a level that depended on one would fail.
  gc_tap_gates gates (
    .tck                          (tck),
    .tms                          (tms),
    .tdi                          (tdi),
    .tap_tdo                      (seen_tdo),
    .trst_n                       (seen_trst_n),
    .test_mode                    (test_mode),
    .select_request               (seen_select),
    .start_request                (seen_start),
    .mbist_done                   (mbist_done),
    .mbist_fail                   (mbist_fail),
    .\u_trst_sync.first_stage     (seen_first_stage),
    .\u_trst_sync.second_stage    (seen_second_stage),
    .tap_reset_stage              (seen_reset_stage),
    .tap_rst_n                    (seen_rst_n),
    .control                      (seen_control),
    .tdo                          (seen_tdo_register),
    .state                        (seen_state),
    .instruction                  (seen_instruction),
    .instruction_shift            (seen_instruction_shift),
    .data_shift                   (seen_data_shift)
  );

  // history
  logic       started;
  logic       tck_before;
  logic       trst_n_before;
  logic       test_mode_before;
  logic [2:0] levels_before;
  logic [1:0] control_before;
  logic [2:0] edges_since_fall;
  logic [2:0] edges_since_rise;

  initial begin
    started = 1'b0;
    trst_n_before = 1'b1;
    edges_since_fall = 3'd7;
    edges_since_rise = 3'd7;
  end

  // rising edges of tck since trst_n fell and since it rose, this step's included
  logic       rising;
  logic [2:0] fall_count;
  logic [2:0] rise_count;

  assign rising = tck && !tck_before;
  assign fall_count = !trst_n && trst_n_before ? 3'd0 :
                      rising && edges_since_fall != 3'd7 ? edges_since_fall + 3'd1 : edges_since_fall;
  assign rise_count = !trst_n ? 3'd0 : rising && edges_since_rise != 3'd7 ? edges_since_rise + 3'd1 : edges_since_rise;

  logic [2:0] levels;
  logic [2:0] seen_levels;

  assign levels = {tap_tdo, start_request, select_request};
  assign seen_levels = {seen_tdo, seen_start, seen_select};

  always @($global_clock) begin
    before <= now;
    tck_before <= tck;
    trst_n_before <= trst_n;
    test_mode_before <= test_mode;
    levels_before <= levels;
    control_before <= control;
    edges_since_fall <= fall_count;
    edges_since_rise <= rise_count;
    if (!trst_n) begin
      started <= 1'b1;
    end
  end

  always @(*) begin
    if (started) begin
      // test_mode is static, and trst_n changes between tck edges
      assume (test_mode == test_mode_before);
      assume (tck == tck_before || trst_n == trst_n_before);

      // in test_mode trst_n is low over three rising edges
      if (test_mode && trst_n && !trst_n_before) begin
        assume (edges_since_fall >= 3'd3);
      end

      // A level that is 0 before and after a step stays 0 in every order of arrival
      select_glitch: assert (levels_before[0] || levels[0] || !seen_levels[0]);
      start_glitch: assert (levels_before[1] || levels[1] || !seen_levels[1]);
      tdo_glitch: assert (levels_before[2] || levels[2] || !seen_levels[2]);

      // tdo changes on the falling edge of tck or with trst_n only
      tdo_on_rising_edge: assert (!rising || levels[2] == levels_before[2]);

      // select, start and tdo stay 0 from the fall of trst_n until the registers clear, on the third
      // rising edge after it
      if (!trst_n || fall_count < 3'd3) begin
        levels_low: assert (levels == 3'b000);
      end
      if (rising && fall_count == 3'd3) begin
        registers_clear: assert (control == 2'b00 && state == TEST_LOGIC_RESET && tdo == 1'b0);
      end

      // The TAP leaves reset on the fourth rising edge after trst_n rises, on the second in test_mode
      if (trst_n && rise_count != 3'd0) begin
        if (test_mode) begin
          release_test_mode: assert (tap_rst_n == (rise_count >= 3'd2));
        end else if (rise_count >= 3'd2) begin
          release_functional: assert (tap_rst_n == (rise_count >= 3'd4));
        end
      end
    end
  end

  // A reset with tck stopped and one in test_mode each clear MBIST_CTRL = 0b11, and tdo is 1 again later
  always @(*) begin
    if (started) begin
      cover (!test_mode && rising && fall_count == 3'd3 && rise_count == 3'd3 && control_before == 2'b11);
      cover (test_mode && rising && fall_count == 3'd3 && !trst_n && control_before == 2'b11);
      cover (tap_tdo);
    end
  end

endmodule
