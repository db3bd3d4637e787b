// Output FIFO: with pushes only while an advance three edges behind hold allows them, as in the
// engine, no beat is pushed into full entries under any receiver, port gate or reset.
module out_fifo_hold_room (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         port_open_next,
  input logic         push,
  input logic [255:0] push_data,
  input logic         stream_out_ready
);

  logic started = 1'b0;
  logic hold;
  logic empty;
  logic stream_out_valid;
  logic [255:0] stream_out_data;

  attnbwd_out_fifo rtl (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(started),
    .scan_en(scan_en),
    .port_open_next(port_open_next),
    .push(push),
    .push_data(push_data),
    .hold(hold),
    .empty(empty),
    .stream_out_valid(stream_out_valid),
    .stream_out_ready(stream_out_ready),
    .stream_out_data(stream_out_data)
  );

  // Slang reads the instance's depth in a constant only with --allow-hierarchical-const.
  localparam int ENTRIES = rtl.ENTRIES;

  // CLOCK
  logic clk_past;

  step_past u_clk_past (
    .now(clk),
    .past(clk_past)
  );

  // ADVANCE ROOT, QUARTER AND LEAF
  logic root;
  logic quarter;
  logic leaf;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    root <= ~hold | ~rst_n;
    quarter <= root;
    leaf <= quarter;
  end

  always_comb begin
    assume (clk != clk_past);
    assume (!scan_en);
    if (!started) begin
      assume (!rst_n);
    end
    assume (!push || leaf);
  end

  // PROPERTY
  always_comb begin
    if (started) begin
      assert (!(push && rtl.count == ENTRIES && !rtl.fifo_pop));
    end
  end

endmodule
