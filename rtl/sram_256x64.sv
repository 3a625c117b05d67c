// 256x64 single-port SRAM with BIST multiplexers and read register
module sram_256x64 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  // port select
  assign macro_enable = bist_select ? bist_enable : enable;
  assign macro_write = bist_select ? bist_write : write;
  assign macro_address = bist_select ? bist_address : address;
  assign macro_write_data = bist_select ? {64{bist_data}} : write_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // The read register loads every cycle. A read issued in cycle c is valid
  // here in cycle c+2 only, and the user samples it then.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  assign bist_fail = bist_check && (read_data != {64{bist_expect}});

endmodule
