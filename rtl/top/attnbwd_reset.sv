// Reset synchroniser, port gate and reset pipeline of one clock domain.
module attnbwd_reset #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset_pin_n,
  output logic port_open_next,
  output logic early_rst_n,           // two stages ahead of rst_n, for the reset tree
  output logic rst_n
);

  logic synced_n;
  logic [DEPTH-1:0] pipeline;

  // Assertion and release both pass the synchroniser, since the flops behind it
  // reset synchronously.
  attnbwd_sync u_sync (
    .clk(clk),
    .in(reset_pin_n),
    .out(synced_n)
  );

  // RESET PIPELINE
  always_ff @(posedge clk) begin
    pipeline[0] <= synced_n;
    for (int stage = 1; stage < DEPTH; stage++) begin
      pipeline[stage] <= pipeline[stage-1];
    end
  end

  assign rst_n = pipeline[DEPTH-1];

  if (DEPTH >= 3) begin : g_early
    assign early_rst_n = pipeline[DEPTH-3];
  end else begin : g_late
    assign early_rst_n = pipeline[DEPTH-1];
  end

  // PORT GATE
  // Each port interface registers port_open_next in a gate flop of its own beside its pins.
  // The gate closes in the cycle after the synchroniser output falls, before the logic
  // enters reset, and opens one cycle after the logic has left it.
  assign port_open_next = synced_n & pipeline[DEPTH-1];

endmodule
