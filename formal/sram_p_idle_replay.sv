module sram_p_idle_replay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         scheduler_read,
  input  logic         scheduler_write,
  input  logic [5:0]   scheduler_address,
  input  logic [255:0] scheduler_data,
  input  logic         fill_write,
  input  logic [5:0]   fill_address,
  input  logic [255:0] fill_data
);

  logic [255:0] reference_data;
  logic [255:0] mutant_data;

  attnbwd_sram_64x256 reference (
    .clk(clk), .rst_n(rst_n), .checks_on(1'b0), .scan_en(1'b0), .advance(advance),
    .scheduler_read(scheduler_read), .scheduler_write(scheduler_write),
    .scheduler_address(scheduler_address), .scheduler_data(scheduler_data),
    .fill_read(1'b0), .fill_write(fill_write), .fill_address(fill_address), .fill_data(fill_data),
    .read_data(reference_data)
  );

  attnbwd_sram_64x256_idle_replay mutant (
    .clk(clk), .rst_n(rst_n), .checks_on(1'b0), .scan_en(1'b0), .advance(advance),
    .scheduler_read(scheduler_read), .scheduler_write(scheduler_write),
    .scheduler_address(scheduler_address), .scheduler_data(scheduler_data),
    .fill_read(1'b0), .fill_write(fill_write), .fill_address(fill_address), .fill_data(fill_data),
    .read_data(mutant_data)
  );

  // HISTORY SINCE RESET
  // read_open is high from an advance cycle with a scheduler read until the next advance
  // cycle without one, which is when a stalled macro repeats that read.
  logic reset_seen = 1'b0;
  logic read_open;
  logic enabled_before;

  always_ff @(posedge clk) begin
    enabled_before <= reference.macro_enable;
    if (!rst_n) begin
      reset_seen <= 1'b1;
      read_open <= 1'b0;
    end else if (advance) begin
      read_open <= scheduler_read;
    end
  end

  // BUFFER OWNERSHIP
  // The input side fills a P buffer only while it owns it. That begins after the scheduler's
  // last read of the buffer, once the macro no longer repeats it, and the scheduler makes no
  // access while the input side owns the buffer (Buffer ownership, SRAMs).
  always_comb begin
    if (fill_write) begin
      assume (!read_open);
      assume (!(advance && (scheduler_read || scheduler_write)));
    end
  end

  // MACRO PINS
  // Both macros take the same writes, and the mutant reads wherever the original does. Its
  // other accesses are reads, which change no word of the array. So both arrays stay equal,
  // and after each access of the original both macro outputs hold the same word.
  always_comb begin
    if (reset_seen) begin
      assert (reference.macro_write == mutant.macro_write);
      if (reference.macro_write) begin
        assert (reference.macro_address == mutant.macro_address);
        assert (reference.macro_data == mutant.macro_data);
      end
      if (reference.macro_enable) begin
        assert (mutant.macro_enable);
        assert (reference.macro_address == mutant.macro_address);
      end
      if (mutant.macro_enable && !reference.macro_enable) begin
        assert (!mutant.macro_write);
      end
    end
  end

  // OUTPUT REGISTER
  // Outside reset both registers load in the same cycles, and only after an access of the
  // original, so they take the same word. Reset loads them with an idle read, which the
  // model leaves unknown.
  always_comb begin
    if (reset_seen) begin
      assert (read_open == reference.replay);
      assert (reference.replay == mutant.replay);
      assert (reference.fill_pending == mutant.fill_pending);
      if (reference.replay) begin
        assert (reference.replay_address == mutant.replay_address);
      end
      assert (reference.capture == mutant.capture);
      assert (!reference.fill_pending);
      if (reference.replay) begin
        assert (enabled_before);
      end
      if (rst_n && reference.capture) begin
        assert (enabled_before);
      end
    end
  end

endmodule
