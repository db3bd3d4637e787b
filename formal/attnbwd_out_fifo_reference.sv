// Output FIFO before the output words (RTL of commit 84f0a4c), kept as the reference for
// formal/out_fifo_rotation.sby, which proves that the current RTL delivers the same beats in the same order.
// Output FIFO of result beats with a prefetched next word and the stream output registers at the pins.
module attnbwd_out_fifo_reference #(
  parameter int HOLD_FREE = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic checks_on,             // assertions only: high once reset has reached the logic
  input  logic scan_en,
  input  logic port_open_next,
  input  logic push,
  input  logic [255:0] push_data,
  output logic hold,
  output logic empty,
  output logic stream_out_valid,
  input  logic stream_out_ready,
  output logic [255:0] stream_out_data
);

  // The free entries at hold take the beats pushed while hold travels down the advance
  // tree. The entries below them keep the port busy while the engine stalls for the hold
  // register and the tree's depth and its next beat moves up to the port.
  localparam int ENTRIES = 2 * HOLD_FREE + 3;
  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [255:0] entry [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic fifo_pop;
  logic [255:0] next_data;
  logic next_valid;
  logic next_load;
  logic next_clk;
  logic out_valid;
  logic out_load;
  logic out_clk;
  logic pop;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      hold <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(ENTRIES - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(fifo_pop);
      hold <= (ENTRIES - int'(count)) <= HOLD_FREE;
    end
  end

  // STORAGE
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    attnbwd_clock_gate u_entry_gate (
      .clk(clk),
      .enable((push & (write_pointer == POINTER_BITS'(index))) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [255:0] data;

    always_ff @(posedge entry_clk[index]) begin
      data <= push_data;
    end

    assign entry[index] = data;
  end

  // NEXT WORD
  // The next word is refilled from the FIFO head whenever it moves to the pins or is empty,
  // so stream_out_ready only picks which of the two registered words the pins take.
  assign pop = stream_out_valid & stream_out_ready;
  assign out_load = pop | ~out_valid;
  assign next_load = out_load | ~next_valid;
  assign fifo_pop = next_load & (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= count != '0;
    end
  end

  attnbwd_clock_gate u_next_gate (
    .clk(clk),
    .enable(fifo_pop | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data <= entry[read_pointer];
  end

  // PIN REGISTERS
  // The pin copy of valid carries the port gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    stream_out_valid <= rst_n & (out_load ? next_valid : out_valid) & port_open_next;
  end

  attnbwd_clock_gate u_out_gate (
    .clk(clk),
    .enable((out_load & next_valid) | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    stream_out_data <= next_data;
  end

  always_ff @(posedge clk) begin
    empty <= (count == '0) & ~next_valid & ~out_valid;
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(push && int'(count) == ENTRIES && !fifo_pop))
        else $error("attnbwd_out_fifo: push into a full FIFO");
    end
  end

endmodule
