// Stream input port: clearing buffer 1's free flag at every beat of an odd block, not only at its header, changes no output.
module stream_in_odd_release (
  input logic         clk,
  input logic         rst_n,
  input logic         port_open_next,
  input logic         job_start,
  input logic [15:0]  block_count,
  input logic         buffer_release,
  input logic         release_buffer,
  input logic         d_release,
  input logic         stream_in_valid,
  input logic [255:0] stream_in_data
);

  `include "stream_in_position.svh"

  typedef struct packed {
    logic ready;
    logic valid;
    logic kv;
    logic header;
    logic do_beat;
    logic q;
    logic p;
    logic o;
    logic last;
    logic buffer;
    logic [7:0] index;
    logic [255:0] data;
  } outputs_t;

  outputs_t reference_out;
  outputs_t mutant_out;

  attnbwd_stream_in reference (
    .clk(clk), .rst_n(rst_n), .port_open_next(port_open_next), .job_start(job_start),
    .block_count(block_count), .buffer_release(buffer_release), .release_buffer(release_buffer),
    .d_release(d_release), .stream_in_valid(stream_in_valid), .stream_in_ready(reference_out.ready),
    .stream_in_data(stream_in_data), .beat_valid(reference_out.valid), .beat_kv(reference_out.kv),
    .beat_header(reference_out.header), .beat_do(reference_out.do_beat), .beat_q(reference_out.q),
    .beat_p(reference_out.p), .beat_o(reference_out.o), .beat_last(reference_out.last),
    .beat_buffer(reference_out.buffer), .beat_index(reference_out.index), .beat_data(reference_out.data)
  );

  attnbwd_stream_in_odd_beats_clear mutant (
    .clk(clk), .rst_n(rst_n), .port_open_next(port_open_next), .job_start(job_start),
    .block_count(block_count), .buffer_release(buffer_release), .release_buffer(release_buffer),
    .d_release(d_release), .stream_in_valid(stream_in_valid), .stream_in_ready(mutant_out.ready),
    .stream_in_data(stream_in_data), .beat_valid(mutant_out.valid), .beat_kv(mutant_out.kv),
    .beat_header(mutant_out.header), .beat_do(mutant_out.do_beat), .beat_q(mutant_out.q),
    .beat_p(mutant_out.p), .beat_o(mutant_out.o), .beat_last(mutant_out.last),
    .beat_buffer(mutant_out.buffer), .beat_index(mutant_out.index), .beat_data(mutant_out.data)
  );

  // HISTORY SINCE RESET
  // odd_received is set by the last beat of an odd block and cleared by the release of buffer 1.
  logic reset_seen = 1'b0;
  logic odd_received;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      odd_received <= 1'b0;
    end else if (job_start) begin
      odd_received <= 1'b0;
    end else if (buffer_release && release_buffer) begin
      odd_received <= 1'b0;
    end else if (reference_out.valid && reference_out.o && reference_out.last && reference_out.buffer) begin
      odd_received <= 1'b1;
    end
  end

  // SCHEDULER RELEASES
  // The scheduler owns buffer 1 only from the start of an odd block, which waits for all of the
  // block's input, until it releases the buffer after the block's phase C (Buffer ownership).
  // So each release of buffer 1 follows the last beat of an odd block that it has not yet released.
  always_comb begin
    if (reset_seen && buffer_release && release_buffer) begin
      assume (odd_received);
    end
  end

  // REFERENCE INVARIANTS
  // Sections are numbered 0 for K and V, 1 for the header, 2 to 5 for dO, Q, P and O, and 6 for
  // the end. No beat is taken at the end, since ready is never high there and a beat is taken
  // only in the cycle after ready.
  logic odd_block;
  logic ready_before;

  assign odd_block = reference.position.block[0];

  always_ff @(posedge clk) begin
    ready_before <= reference.stream_in_ready;
  end

  always_comb begin
    if (reset_seen) begin
      assert (reference.position.section != 3'd7);
      if (reference.stream_in_ready) begin
        assert (reference.position.section != 3'd6);
      end
      if (reference.pin_valid) begin
        assert (ready_before);
      end
      if (reference.position.section == 3'd0) begin
        assert (reference.position.block == 16'd0);
      end
      if (reference.position.section == 3'd6) begin
        assert (!reference.pin_valid);
      end
      if (odd_block && reference.position.section >= 3'd2 && reference.position.section <= 3'd5) begin
        assert (!reference.buffer_free[1]);
        assert (!odd_received);
      end
      if (odd_received) begin
        assert (!reference.buffer_free[1]);
      end
    end
  end

  // FLAGS AGAINST THE POSITION
  // Ready reads look-ahead flags of the position, which the induction must tie to it.
  position_t position;
  logic flags_match;

  assign position = position_t'(reference.position);
  assign flags_match = reference.ahead[0] == lookahead(position)
    && reference.ahead[1] == lookahead(step(position))
    && reference.ahead[2] == lookahead(step(step(position)))
    && reference.at_end == (position.section == SECTION_END)
    && reference.following_block == position.block + 16'd1;

  always_comb begin
    if (reset_seen) begin
      assert (flags_match);
    end
  end

  // EQUAL STATE AND OUTPUTS
  logic same_state;

  assign same_state = reference.position == mutant.position
    && reference.pin_valid == mutant.pin_valid
    && reference.pin_data == mutant.pin_data
    && reference.buffer_free == mutant.buffer_free
    && reference.d_free == mutant.d_free
    && reference.ahead == mutant.ahead
    && reference.at_end == mutant.at_end
    && reference.following_block == mutant.following_block
    && reference.job_block_count == mutant.job_block_count
    && reference.stream_in_ready == mutant.stream_in_ready;

  always_comb begin
    if (reset_seen) begin
      assert (same_state);
      assert (reference_out == mutant_out);
    end
  end

endmodule
