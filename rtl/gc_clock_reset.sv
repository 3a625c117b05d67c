// Core reset pipeline and the divide-by-2 AXI4-Lite clock
module gc_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic lite_phase,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_lite,
  output logic lite_enable,
  output logic core_rst_n
);

  logic synced_rst_n;
  logic reset_stage;
  logic reset_final;
  logic phase;
  logic toggle;

  // core reset
  reset_sync u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (synced_rst_n)
  );

  // The two plain stages make the assertion synchronous as well, so every
  // register sees the reset change on a clock edge and the paths are timed.
  always_ff @(posedge clk) begin
    reset_stage <= synced_rst_n;
    reset_final <= reset_stage;
  end

  assign core_rst_n = reset_final;

  // divider
  // Neither register is reset, so clk_lite keeps its phase through a core
  // reset. A high registered phase forces the toggle to 1.
  always_ff @(posedge clk) begin
    phase <= lite_phase;
    toggle <= phase | !toggle;
  end

  assign lite_enable = toggle;

  clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (scan_en),
    .gated_clk   (clk_lite)
  );

endmodule
