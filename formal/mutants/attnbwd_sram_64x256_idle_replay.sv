// The 64x256 SRAM wrapper repeating its last scheduler read whatever advance is (top mutant 10).
module attnbwd_sram_64x256_idle_replay (
  input  logic clk,
  input  logic rst_n,
  input  logic checks_on,             // assertions only: high once reset has reached the logic
  input  logic scan_en,
  input  logic advance,
  input  logic scheduler_read,
  input  logic scheduler_write,
  input  logic [5:0] scheduler_address,
  input  logic [255:0] scheduler_data,
  input  logic fill_read,
  input  logic fill_write,
  input  logic [5:0] fill_address,
  input  logic [255:0] fill_data,
  output logic [255:0] read_data
);

  logic replay;              // last access was a scheduler read
  logic fill_pending;        // last access was a fill read
  logic [5:0] replay_address;
  logic scheduler_access;
  logic replay_access;
  logic macro_enable;
  logic macro_write;
  logic [5:0] macro_address;
  logic [255:0] macro_data;
  logic [255:0] macro_out;
  logic capture;
  logic output_clk;
  logic [4:0] accesses;

  // ACCESS SELECT
  // While advance is low the last scheduler read is repeated, so that the macro output
  // stays valid until the output register can take it. A write is not repeated.
  assign scheduler_access = advance & (scheduler_read | scheduler_write);
  assign replay_access = replay;
  assign macro_enable = scheduler_access | replay_access | fill_read | fill_write;
  assign macro_write = (advance & scheduler_write) | fill_write;
  assign macro_address = scheduler_access ? scheduler_address : (replay_access ? replay_address : fill_address);
  assign macro_data = fill_write ? fill_data : scheduler_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay <= 1'b0;
      fill_pending <= 1'b0;
    end else begin
      if (advance) begin
        replay <= scheduler_read;
      end
      fill_pending <= fill_read;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && scheduler_read) begin
      replay_address <= scheduler_address;
    end
  end

  assign accesses = {advance & scheduler_read, advance & scheduler_write, replay_access, fill_read, fill_write};

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert ((accesses & (accesses - 5'd1)) == 5'd0)
        else $error("attnbwd_sram_64x256: two accesses in one cycle");
    end
  end

  // MACRO
  fakeram7_64x256 u_macro (
    .rd_out(macro_out),
    .addr_in(macro_address),
    .we_in(macro_write),
    .wd_in(macro_data),
    .clk(clk),
    .ce_in(macro_enable)
  );

  // OUTPUT REGISTER
  assign capture = (replay & advance) | fill_pending;

  attnbwd_clock_gate u_output_gate (
    .clk(clk),
    .enable(capture | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= macro_out;
  end

endmodule
