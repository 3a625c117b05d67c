// IEEE 1149.1 test access port with the MBIST control and status registers
// The controller walks the standard's 16 states on tck. One 32-bit shift
// register serves every data register, and tdi enters it at the top bit of
// the length that the instruction selects. MBIST_CTRL drives the select and
// start levels that gc_mbist takes into clk, and MBIST_STATUS captures done
// and the fail bits after their own synchronizers on tck.
module gc_tap (
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tap_tdo,
  input  logic        trst_n,
  input  logic        test_mode,
  output logic        select_request,
  output logic        start_request,
  input  logic        mbist_done,
  input  logic [10:0] mbist_fail
);

  // state codes of IEEE 1149.1
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  // instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b0100;
  localparam logic [3:0] MBIST_STATUS = 4'b0101;

  // IDCODE: version, part 0xD47C, manufacturer 0x000 with the mandatory 1
  localparam logic [27:0] IDCODE_PART = 28'hD47_C001;

  logic [3:0]  idcode_version;

  logic        tap_sync_n;
  logic        tap_reset_stage;
  logic        tap_rst_n;
  logic        tap_ready;
  logic        tdo;
  logic        status_done;
  logic [10:0] status_fail;
  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;
  logic [31:0] next_data_shift;
  logic [1:0]  control;
  logic        next_tdo;

  // IDCODE version in tie cells, changed by metal
  revision_field #(
    .WIDTH (4),
    .VALUE (4'h4)
  ) u_idcode_version (
    .value (idcode_version)
  );

  // trst_n synchronizer
  reset_sync u_trst_sync (
    .clk         (tck),
    .reset_in_n  (trst_n),
    .test_mode   (test_mode),
    .reset_out_n (tap_sync_n)
  );

  // The synchronizer clears at once, in the middle of a cycle. Two plain
  // flip-flops bring the assertion to the TAP registers on a tck edge too, as
  // for the core reset, so no register sees it untimed.
  always_ff @(posedge tck) begin
    tap_reset_stage <= tap_sync_n;
    tap_rst_n <= tap_reset_stage;
  end

  // status from clk
  sync_cell u_done_sync (
    .clk      (tck),
    .data_in  (mbist_done),
    .data_out (status_done)
  );

  for (genvar index = 0; index < 11; index++) begin : g_fail_sync
    sync_cell u_fail_sync (
      .clk      (tck),
      .data_in  (mbist_fail[index]),
      .data_out (status_fail[index])
    );
  end

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      instruction_shift <= 4'b0000;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n || state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // data registers
  always_comb begin
    next_data_shift = data_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       next_data_shift = {idcode_version, IDCODE_PART};
        MBIST_CTRL:   next_data_shift = {30'd0, control};
        MBIST_STATUS: next_data_shift = {20'd0, status_fail, status_done};
        default:      next_data_shift = 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      next_data_shift = {1'b0, data_shift[31:1]};
      case (instruction)
        IDCODE:       next_data_shift[31] = tdi;
        MBIST_CTRL:   next_data_shift[1] = tdi;
        MBIST_STATUS: next_data_shift[11] = tdi;
        default:      next_data_shift[0] = tdi;
      endcase
    end
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      data_shift <= 32'd0;
    end else begin
      data_shift <= next_data_shift;
    end
  end

  // MBIST_CTRL keeps its value through Test-Logic-Reset; only trst_n clears it
  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      control <= 2'b00;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      control <= data_shift[1:0];
    end
  end

  // The synchronizer output clears the levels at once, so trst_n held low
  // drops the BIST select even while tck is stopped. The two plain stages
  // hold them low until the registers have cleared, since a TAP reset with
  // tck stopped leaves control as it was. The levels cross into clk, so at
  // every tck edge of the release at least one of the four terms must stay
  // low: the second stage is low when the synchronizer rises and tap_rst_n
  // falls, and tap_rst_n is low when the second stage rises and control clears.
  assign tap_ready = tap_reset_stage && tap_rst_n;
  assign select_request = control[0] && tap_sync_n && tap_ready;
  assign start_request = control[1] && tap_sync_n && tap_ready;

  // tdo on the falling edge
  always_comb begin
    case (state)
      SHIFT_IR: next_tdo = instruction_shift[0];
      SHIFT_DR: next_tdo = data_shift[0];
      default:  next_tdo = 1'b0;
    endcase
  end

  always_ff @(negedge tck) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= next_tdo;
    end
  end

  // tdo stays low until the registers have cleared
  assign tap_tdo = tdo && tap_sync_n && tap_ready;

endmodule
