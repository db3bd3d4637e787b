// Stream input port with ready formed from look-ahead flags, against the port before that change.
module stream_in_ready_lookahead (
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

  // PORTS UNDER TEST
  outputs_t reference_out;
  outputs_t rtl_out;

  attnbwd_stream_in_ready_reference reference (
    .clk(clk), .rst_n(rst_n), .port_open_next(port_open_next), .job_start(job_start),
    .block_count(block_count), .buffer_release(buffer_release), .release_buffer(release_buffer),
    .d_release(d_release), .stream_in_valid(stream_in_valid), .stream_in_ready(reference_out.ready),
    .stream_in_data(stream_in_data), .beat_valid(reference_out.valid), .beat_kv(reference_out.kv),
    .beat_header(reference_out.header), .beat_do(reference_out.do_beat), .beat_q(reference_out.q),
    .beat_p(reference_out.p), .beat_o(reference_out.o), .beat_last(reference_out.last),
    .beat_buffer(reference_out.buffer), .beat_index(reference_out.index), .beat_data(reference_out.data)
  );

  attnbwd_stream_in_count_reference rtl (
    .clk(clk), .rst_n(rst_n), .port_open_next(port_open_next), .job_start(job_start),
    .block_count(block_count), .buffer_release(buffer_release), .release_buffer(release_buffer),
    .d_release(d_release), .stream_in_valid(stream_in_valid), .stream_in_ready(rtl_out.ready),
    .stream_in_data(stream_in_data), .beat_valid(rtl_out.valid), .beat_kv(rtl_out.kv),
    .beat_header(rtl_out.header), .beat_do(rtl_out.do_beat), .beat_q(rtl_out.q),
    .beat_p(rtl_out.p), .beat_o(rtl_out.o), .beat_last(rtl_out.last),
    .beat_buffer(rtl_out.buffer), .beat_index(rtl_out.index), .beat_data(rtl_out.data)
  );

  // RESET FIRST
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // SHARED STATE
  logic same_state;

  assign same_state = reference.position == rtl.position
    && reference.pin_valid == rtl.pin_valid
    && reference.pin_data == rtl.pin_data
    && reference.buffer_free == rtl.buffer_free
    && reference.d_free == rtl.d_free
    && reference.stream_in_ready == rtl.stream_in_ready;

  // FLAGS AGAINST THE POSITION
  position_t position;
  logic flags_match;

  assign position = position_t'(rtl.position);
  assign flags_match = rtl.ahead[0] == lookahead(position)
    && rtl.ahead[1] == lookahead(step(position))
    && rtl.ahead[2] == lookahead(step(step(position)))
    && rtl.at_end == (position.section == SECTION_END)
    && rtl.following_block == position.block + 16'd1
    && (position.section != SECTION_KV || position.block == 16'd0);

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      assert (same_state);
      assert (flags_match);
      assert (reference_out == rtl_out);
    end
  end

endmodule
