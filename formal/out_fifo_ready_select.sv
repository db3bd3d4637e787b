// Output FIFO: the RTL, in which stream_out_ready only selects between values formed from
// registered state, loads every register in the same cycles and with the same values as the
// reference, in which stream_out_ready reached the clock gates' enables. From one equal state,
// every register and output stays equal under any inputs with scan_en low, in every clock phase.
module out_fifo_ready_select (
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

  // CLOCK
  // The clock toggles at every step and starts low, so that each clock gate's latch is open
  // in the first step and takes its enable from the state that the assumption below makes equal.
  (* gclk *) logic timestep;
  logic clk_past;
  logic first = 1'b1;

  always_ff @(posedge timestep) begin
    clk_past <= clk;
    first <= 1'b0;
  end

  always_comb begin
    assume (clk != clk_past);
    // Functional mode: with scan_en high every gate is open and the scan flops' own select
    // (in the netlist, not in the RTL) takes the scan data, so no functional value is kept.
    assume (!scan_en);
    if (first) begin
      assume (!clk);
    end
  end

  // STATE
  logic same_state;

  assign same_state = reference.write_pointer == rtl.write_pointer
    && reference.read_pointer == rtl.read_pointer
    && reference.count == rtl.count
    && reference.hold == rtl.hold
    && reference.g_entry[0].data == rtl.g_entry[0].data
    && reference.g_entry[1].data == rtl.g_entry[1].data
    && reference.g_entry[2].data == rtl.g_entry[2].data
    && reference.g_entry[3].data == rtl.g_entry[3].data
    && reference.g_entry[4].data == rtl.g_entry[4].data
    && reference.g_entry[5].data == rtl.g_entry[5].data
    && reference.g_entry[6].data == rtl.g_entry[6].data
    && reference.next_valid == rtl.next_valid
    && reference.next_data == rtl.next_data
    && reference.out_valid == rtl.out_valid
    && reference.stream_out_valid == rtl.stream_out_valid
    && reference.stream_out_data == rtl.stream_out_data
    && reference.empty == rtl.empty;

  always_comb begin
    if (first) begin
      // The read pointer wraps after the last entry, so from reset it never names one past it.
      assume (same_state && reference.read_pointer < 3'd7);
    end else begin
      assert (same_state && reference.read_pointer < 3'd7);
      assert (hold_reference == hold_rtl);
      assert (empty_reference == empty_rtl);
      assert (valid_reference == valid_rtl);
      assert (data_reference == data_rtl);
    end
  end

endmodule
