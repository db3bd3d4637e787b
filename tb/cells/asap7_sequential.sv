// Zero-delay models of the kit's sequential and physical cells, free of the UDP races of the kit's own models.

// SCAN FLOPS
`define ATTNBWD_SCAN_FLOP(name) \
  module name (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN); \
    always_ff @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`ATTNBWD_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`ATTNBWD_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`ATTNBWD_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`ATTNBWD_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`ATTNBWD_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`ATTNBWD_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`ATTNBWD_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`ATTNBWD_SCAN_FLOP(SDFHx4_ASAP7_75t_L)

// PLAIN FLOPS
`define ATTNBWD_FLOP(name) \
  module name (input logic CLK, input logic D, output logic QN); \
    always_ff @(posedge CLK) QN <= ~D; \
  endmodule

`ATTNBWD_FLOP(DFFHQNx1_ASAP7_75t_R)
`ATTNBWD_FLOP(DFFHQNx2_ASAP7_75t_R)
`ATTNBWD_FLOP(DFFHQNx3_ASAP7_75t_R)
`ATTNBWD_FLOP(DFFHQNx1_ASAP7_75t_L)
`ATTNBWD_FLOP(DFFHQNx2_ASAP7_75t_L)
`ATTNBWD_FLOP(DFFHQNx3_ASAP7_75t_L)

// CLOCK GATES
// The latch is written with a blocking assignment so that the gated edge falls in the same
// step as the clock edge, ahead of every flop update.
`define ATTNBWD_CLOCK_GATE(name) \
  module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
    logic enabled; \
    always_latch if (!CLK) enabled = ENA | SE; \
    assign GCLK = CLK & enabled; \
  endmodule

`ATTNBWD_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ATTNBWD_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ATTNBWD_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ATTNBWD_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ATTNBWD_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`ATTNBWD_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`ATTNBWD_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`ATTNBWD_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`ATTNBWD_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`ATTNBWD_CLOCK_GATE(ICGx5_ASAP7_75t_L)

// PHYSICAL CELLS
module TAPCELL_ASAP7_75t_R;
endmodule

module TAPCELL_ASAP7_75t_L;
endmodule
