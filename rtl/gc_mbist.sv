// Memory BIST controller for the 11 SRAM wrappers
// One sequencer runs March C- on every macro at once over the common BIST
// bus, one operation a cycle, and delays each read's check by the two cycles
// that the wrappers' read registers take. A rise of start while the select
// register is set begins a test and clears done and the sticky fail bits, a
// fall of either level stops it, and done is set once the last read has been
// checked.
module gc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        select_request,
  input  logic        start_request,
  output logic        bist_select,
  output logic        bist_enable,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [10:0] bist_fail,
  output logic        mbist_done,
  output logic [10:0] mbist_fail
);

  logic       select_synced;
  logic       start_synced;
  logic       run_request;
  logic       run_request_delayed;
  logic       begin_test;
  logic       controller_enable;
  logic       controller_clk;
  logic       running;
  logic [2:0] element;
  logic       second_operation;
  logic [7:0] address;
  logic       pair_element;
  logic       down_element;
  logic       pass_end;
  logic       last_operation;
  logic [2:0] next_element;
  logic       next_second_operation;
  logic [7:0] next_address;
  logic       next_write;
  logic       next_data;
  logic       read_stage;
  logic       expect_stage;
  logic [2:0] finish_stage;

  // requests from tck
  sync_cell u_select_sync (
    .clk      (clk),
    .data_in  (select_request),
    .data_out (select_synced)
  );

  sync_cell u_start_sync (
    .clk      (clk),
    .data_in  (start_request),
    .data_out (start_synced)
  );

  // BIST select, the case-analysis point of the modes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
    end else begin
      bist_select <= select_synced;
    end
  end

  // start edge
  assign run_request = start_synced && bist_select;
  assign begin_test = run_request && !run_request_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_request_delayed <= 1'b0;
    end else begin
      run_request_delayed <= run_request;
    end
  end

  // controller clock gate
  assign controller_enable = !rst_n || begin_test || running || read_stage || bist_check || (finish_stage != 3'd0);

  clock_gate u_controller_gate (
    .clk         (clk),
    .enable      (controller_enable),
    .test_enable (scan_en),
    .gated_clk   (controller_clk)
  );

  // March C- order
  // Elements 0 to 5: up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
  // down (r1, w0), down (r0). The address stays at 255 from element 2 to 3
  // and wraps at every other change of element.
  always_comb begin
    pair_element = (element != 3'd0) && (element != 3'd5);
    down_element = (element >= 3'd3);
    pass_end = down_element ? (address == 8'd0) : (address == 8'd255);
    last_operation = (element == 3'd5) && (address == 8'd0);
    next_element = element;
    next_second_operation = pair_element && !second_operation;
    next_address = address;
    if (!next_second_operation) begin
      if (pass_end) begin
        next_element = element + 3'd1;
      end
      if (!(pass_end && element == 3'd2)) begin
        next_address = down_element ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // A read carries its expected value on bist_data, so the same bit becomes
  // bist_expect two cycles later.
  always_comb begin
    next_write = (next_element == 3'd0) || next_second_operation;
    if (next_second_operation) begin
      next_data = (next_element == 3'd1) || (next_element == 3'd3);
    end else begin
      next_data = (next_element == 3'd2) || (next_element == 3'd4);
    end
  end

  // sequencer
  always_ff @(posedge controller_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 8'd0;
      bist_write <= 1'b0;
      bist_data <= 1'b0;
    end else if (begin_test) begin
      running <= 1'b1;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 8'd0;
      bist_write <= 1'b1;
      bist_data <= 1'b0;
    end else if (running) begin
      running <= run_request && !last_operation;
      element <= next_element;
      second_operation <= next_second_operation;
      address <= next_address;
      bist_write <= next_write;
      bist_data <= next_data;
    end
  end

  assign bist_enable = running;
  assign bist_address = address;

  // read check pipeline
  // Only operations presented while the select register is set reach the
  // macros, so only their reads are checked.
  always_ff @(posedge controller_clk) begin
    if (!rst_n || begin_test) begin
      read_stage <= 1'b0;
      expect_stage <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
      finish_stage <= 3'd0;
    end else begin
      read_stage <= running && !bist_write && bist_select;
      expect_stage <= bist_data;
      bist_check <= read_stage;
      bist_expect <= expect_stage;
      finish_stage <= {finish_stage[1:0], running && last_operation && bist_select};
    end
  end

  // Done follows the last check by one cycle, so that the fail bits are
  // settled before done and the two cross to tck consistently.
  always_ff @(posedge controller_clk) begin
    if (!rst_n || begin_test) begin
      mbist_done <= 1'b0;
      mbist_fail <= 11'd0;
    end else begin
      mbist_done <= mbist_done || finish_stage[2];
      mbist_fail <= mbist_fail | bist_fail;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) mbist_done |-> !running);

endmodule
