// The value of a signal at the step before, for harnesses that the slang frontend reads: it
// keeps no global clock, so this module is read with the built-in frontend, which does.
module step_past (
  input  logic now,
  output logic past
);

  always @($global_clock) begin
    past <= now;
  end

endmodule
