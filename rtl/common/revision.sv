// ============================================================================
// revision.sv  Revision byte of the ID register
// ============================================================================
// A constant given by a parameter. Synthesis keeps this module whole and
// drives each bit from a tie cell of its own; the layout sets the opposite
// tie beside each one as a spare, so that a metal-only change can move a
// bit's net to the other tie of its pair and set a new revision.
module revision #(
  parameter logic [7:0] VALUE = 8'h02
) (
  output logic [7:0] rev
);

  assign rev = VALUE;

endmodule
