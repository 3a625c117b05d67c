// Simulation model of the kit's TIEHI cell, for the project's own runs
module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule
