// Scan shift through every chain of the final netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  mysid_gc dut (
    .clk(clk), .rst_n(1'b1), .lite_phase(1'b0), .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .tck(tck), .tms(1'b1), .tdi(1'b0), .tdo(), .trst_n(1'b1),
    .rd_tdata('0), .rd_tvalid(1'b0), .rd_tready(), .rd_tlast(1'b0), .rd_tuser('0),
    .pg_tdata(), .pg_tvalid(), .pg_tready(1'b0), .pg_tlast(), .pg_tuser(),
    .idx_req_data(), .idx_req_valid(), .idx_req_ready(1'b0),
    .idx_rsp_data('0), .idx_rsp_valid(1'b0), .idx_rsp_ready(),
    .ovw_valid(1'b0), .ovw_hash('0), .pgm_valid(1'b0), .pgm_tag('0), .pgm_page('0),
    .axil_awaddr('0), .axil_awvalid(1'b0), .axil_awready(),
    .axil_wdata('0), .axil_wstrb('0), .axil_wvalid(1'b0), .axil_wready(),
    .axil_bresp(), .axil_bvalid(), .axil_bready(1'b0),
    .axil_araddr('0), .axil_arvalid(1'b0), .axil_arready(),
    .axil_rdata(), .axil_rresp(), .axil_rvalid(), .axil_rready(1'b0)
  );

  // Shift clocks at 100 MHz, clk and tck in step
  always #5 clk = ~clk;
  always #5 tck = ~tck;

  // Chain lengths and the cycles a bit takes from scan_in to scan_out
  int length [CHAINS];
  int delay [CHAINS];
  int cycles;

  // Pattern of each chain: a 16-bit LFSR seeded by the chain number
  logic [15:0] lfsr [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH * 2];

  int errors;
  int checked [CHAINS];

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("delay_%0d=%%d", chain), delay[chain])) begin
        $fatal(1, "SCAN FAIL: no length or delay for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
      end
      cycles = (delay[chain] + 65 > cycles) ? delay[chain] + 65 : cycles;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 977);
    end

    errors = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // sample just before the edge: what the chain put out after the last edge
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - 1 - delay[chain];
        if (source < 0) continue;
        expected = pattern[chain][source] ^ length[chain][0];
        if (scan_out[chain] !== expected) begin
          if (errors < 20) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          errors++;
        end
        checked[chain]++;
      end
      // edge, then the next bit of each pattern
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
      if (checked[chain] < 64) begin
        errors++;
      end
    end
    if (errors) begin
      $display("SCAN FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
