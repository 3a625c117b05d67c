// Simulation model of the kit's TIELO cell, for the project's own runs
module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
