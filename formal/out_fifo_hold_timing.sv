// Output FIFO: fed the same pushes and the same stream_out_ready as the reference, the RTL has
// delivered at least as many beats and holds no more beats in its entries, so its hold is never
// high while the reference's is low.
module out_fifo_hold_timing (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         port_open_next,
  input logic         push,
  input logic [255:0] push_data,
  input logic         stream_out_ready
);

  logic hold_reference;
  logic hold_rtl;
  logic empty_reference;
  logic empty_rtl;
  logic valid_reference;
  logic valid_rtl;
  logic [255:0] data_reference;
  logic [255:0] data_rtl;

  attnbwd_out_fifo_reference reference (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(1'b0),
    .scan_en(scan_en),
    .port_open_next(port_open_next),
    .push(push),
    .push_data(push_data),
    .hold(hold_reference),
    .empty(empty_reference),
    .stream_out_valid(valid_reference),
    .stream_out_ready(stream_out_ready),
    .stream_out_data(data_reference)
  );

  attnbwd_out_fifo rtl (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(1'b0),
    .scan_en(scan_en),
    .port_open_next(port_open_next),
    .push(push),
    .push_data(push_data),
    .hold(hold_rtl),
    .empty(empty_rtl),
    .stream_out_valid(valid_rtl),
    .stream_out_ready(stream_out_ready),
    .stream_out_data(data_rtl)
  );

  // Slang reads the instance's depth in a constant only with --allow-hierarchical-const.
  localparam int ENTRIES = rtl.ENTRIES;

  // The lead stays within the ENTRIES + 3 beats that a FIFO can hold, with a sign bit above.
  localparam int LEAD_BITS = $clog2(ENTRIES + 4) + 1;

  if (reference.ENTRIES != ENTRIES) begin : g_depth
    $error("out_fifo_hold_timing: the reference and the RTL differ in depth");
  end

  // CLOCK AND INPUTS
  logic clk_past;
  logic started = 1'b0;

  step_past u_clk_past (
    .now(clk),
    .past(clk_past)
  );

  always_comb begin
    assume (clk != clk_past);
    assume (!scan_en);
    if (!started) begin
      assume (!rst_n);
    end
    assume (!(push && reference.count == ENTRIES && !reference.fifo_pop));
  end

  // BEATS DELIVERED
  logic [LEAD_BITS-1:0] lead;              // beats taken from the RTL less those from the reference

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      lead <= '0;
    end else begin
      lead <= lead + LEAD_BITS'(valid_rtl & stream_out_ready)
        - LEAD_BITS'(valid_reference & stream_out_ready);
    end
  end

  // PROPERTIES
  always_comb begin
    if (started) begin
      assert (!lead[LEAD_BITS-1]);
      assert (rtl.count <= reference.count);
      assert (!hold_rtl || hold_reference);
    end
  end

endmodule
