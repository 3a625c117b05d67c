// Simulation model of the 256x64 SRAM macro
// The kit's model ORs each write into the old word. This one writes plainly
// and reads the old word on a write. The plusarg +mbist_fault=NAME sticks
// bit 5 of word 17 at 0 in every macro whose instance path contains NAME.
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];
  logic         faulty;
  string        fault_name;
  string        path;

  initial begin
    faulty = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("mbist_fault=%s", fault_name)) begin
      for (int start = 0; start + fault_name.len() <= path.len(); start++) begin
        if (path.substr(start, start + fault_name.len() - 1) == fault_name) begin
          faulty = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (faulty && addr_in == 8'd17) begin
          memory[addr_in][5] <= 1'b0;
        end
      end
    end
  end

endmodule
