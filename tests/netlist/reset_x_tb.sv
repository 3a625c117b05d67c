// Four-state run of the final netlist: no control output is unknown after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam real TCK_PERIOD = 10.0;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic lite_phase = 1'b0;
  logic tms = 1'b1;

  wire         rd_tready;
  wire         pg_tvalid;
  wire         pg_tlast;
  wire         idx_req_valid;
  wire         idx_rsp_ready;
  wire         axil_awready;
  wire         axil_wready;
  wire         axil_bvalid;
  wire         axil_arready;
  wire         axil_rvalid;
  wire         tdo;

  mysid_gc dut (
    .clk(clk), .rst_n(rst_n), .lite_phase(lite_phase), .scan_en(1'b0), .test_mode(1'b0),
    .scan_in('0), .scan_out(),
    .tck(tck), .tms(tms), .tdi(1'b0), .tdo(tdo), .trst_n(trst_n),
    .rd_tdata('0), .rd_tvalid(1'b0), .rd_tready(rd_tready), .rd_tlast(1'b0), .rd_tuser('0),
    .pg_tdata(), .pg_tvalid(pg_tvalid), .pg_tready(1'b1), .pg_tlast(pg_tlast), .pg_tuser(),
    .idx_req_data(), .idx_req_valid(idx_req_valid), .idx_req_ready(1'b1),
    .idx_rsp_data('0), .idx_rsp_valid(1'b0), .idx_rsp_ready(idx_rsp_ready),
    .ovw_valid(1'b0), .ovw_hash('0), .pgm_valid(1'b0), .pgm_tag('0), .pgm_page('0),
    .axil_awaddr('0), .axil_awvalid(1'b0), .axil_awready(axil_awready),
    .axil_wdata('0), .axil_wstrb('0), .axil_wvalid(1'b0), .axil_wready(axil_wready),
    .axil_bresp(), .axil_bvalid(axil_bvalid), .axil_bready(1'b1),
    .axil_araddr('0), .axil_arvalid(1'b0), .axil_arready(axil_arready),
    .axil_rdata(), .axil_rresp(), .axil_rvalid(axil_rvalid), .axil_rready(1'b1)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // lite_phase is high in every second clk cycle, as the controller's divider gives it
  always @(posedge clk) lite_phase <= ~lite_phase;

  int errors = 0;

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("unknown after reset: %s", name);
      errors++;
    end
  endtask

  initial begin
    // both resets at their minimum lengths and more: 16 clk cycles and 5 tck cycles
    repeat (6) @(posedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // every control output, in each of 64 cycles after the release
    repeat (64) begin
      @(negedge clk);
      check("rd_tready", rd_tready);
      check("pg_tvalid", pg_tvalid);
      check("pg_tlast", pg_tlast);
      check("idx_req_valid", idx_req_valid);
      check("idx_rsp_ready", idx_rsp_ready);
      check("axil_awready", axil_awready);
      check("axil_wready", axil_wready);
      check("axil_bvalid", axil_bvalid);
      check("axil_arready", axil_arready);
      check("axil_rvalid", axil_rvalid);
      check("tdo", tdo);
    end
    if (errors) begin
      $display("RESET FAIL: %0d unknown control outputs", errors);
      $fatal(1);
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
