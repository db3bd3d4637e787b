module sram_k_write_always (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         scheduler_read,
  input  logic [7:0]   scheduler_address,
  input  logic         fill_write,
  input  logic [7:0]   fill_address,
  input  logic [127:0] fill_data
);

  logic [127:0] reference_data;
  logic [127:0] mutant_data;

  attnbwd_sram_256x128 reference (
    .clk(clk), .rst_n(rst_n), .checks_on(1'b0), .scan_en(1'b0), .advance(advance),
    .scheduler_read(scheduler_read), .scheduler_write(1'b0),
    .scheduler_address(scheduler_address), .scheduler_data(128'd0),
    .fill_read(1'b0), .fill_write(fill_write), .fill_address(fill_address), .fill_data(fill_data),
    .read_data(reference_data)
  );

  attnbwd_sram_256x128_write_always mutant (
    .clk(clk), .rst_n(rst_n), .checks_on(1'b0), .scan_en(1'b0), .advance(advance),
    .scheduler_read(scheduler_read), .scheduler_write(1'b0),
    .scheduler_address(scheduler_address), .scheduler_data(128'd0),
    .fill_read(1'b0), .fill_write(fill_write), .fill_address(fill_address), .fill_data(fill_data),
    .read_data(mutant_data)
  );

  // HISTORY
  // read_open is high from an advance cycle with a scheduler read until the next advance
  // cycle without one, which is when a stalled macro repeats that read. A word is fresh from
  // a fill write until the macro next reads it. Reset keeps the array.
  logic reset_seen = 1'b0;
  logic [255:0] fresh = '0;
  logic read_open;
  logic enabled_before;
  logic macro_read;

  assign macro_read = reference.macro_enable && !reference.macro_write;

  always_ff @(posedge clk) begin
    enabled_before <= reference.macro_enable;
    if (reference.macro_write) begin
      fresh[reference.macro_address] <= 1'b1;
    end else if (macro_read) begin
      fresh[reference.macro_address] <= 1'b0;
    end
    if (!rst_n) begin
      reset_seen <= 1'b1;
      read_open <= 1'b0;
    end else if (advance) begin
      read_open <= scheduler_read;
    end
  end

  // LANE LOAD
  // The scheduler reads K only in the lane load, each beat once, after the job's 256 K beats
  // are written (Schedule, Buffer ownership). The lane load comes before the job's first
  // output beat and a job starts only after the last beat of the one before has left, so the
  // output FIFO is empty and advance stays high until a cycle after the last read (Advance,
  // Output FIFO).
  always_comb begin
    if (advance && scheduler_read) begin
      assume (fresh[scheduler_address]);
    end
    if (read_open) begin
      assume (advance);
    end
  end

  // MACRO PINS
  // Both macros see the same enable, address and data, and write in the same cycles, except
  // that the mutant's reads also write. Such a write comes after the read of the same word, so
  // the word that the mutant then holds differs only until the next fill write of it, and the
  // macro reads it only once in that time.
  always_comb begin
    if (reset_seen) begin
      assert (reference.macro_enable == mutant.macro_enable);
      assert (reference.macro_address == mutant.macro_address);
      assert (reference.macro_data == mutant.macro_data);
      if (reference.macro_write) begin
        assert (reference.macro_data == fill_data);
      end
      if (macro_read) begin
        assert (fresh[reference.macro_address]);
      end
    end
  end

  // OUTPUT REGISTER
  // Outside reset both registers load in the same cycles, and only after an access of the
  // macro. Reset loads them with an idle read, which the model leaves unknown.
  always_comb begin
    if (reset_seen) begin
      assert (read_open == reference.replay);
      assert (reference.replay == mutant.replay);
      assert (!reference.fill_pending && !mutant.fill_pending);
      if (reference.replay) begin
        assert (reference.replay_address == mutant.replay_address);
        assert (enabled_before);
      end
      assert (reference.capture == mutant.capture);
      if (rst_n && reference.capture) begin
        assert (enabled_before);
      end
    end
  end

endmodule
