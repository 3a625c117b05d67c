// Metal-programmable constant, one tie cell of the kit a bit
// Each bit is driven by the tie cell of its present value, which synthesis keeps. The layout places the
// opposite tie cell beside it, so a later revision changes the bit by moving one connection in metal.
module revision_field #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    if (VALUE[index]) begin : g_high
      TIEHIx1_ASAP7_75t_L u_tie (
        .H (value[index])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_L u_tie (
        .L (value[index])
      );
    end
  end

endmodule
