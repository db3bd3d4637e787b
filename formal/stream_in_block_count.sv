// Stream input port with its own copy of the block count, against the port that read job control's.
module stream_in_block_count (
  input logic         clk,
  input logic         rst_n,
  input logic         port_open_next,
  input logic         start,
  input logic [15:0]  num_blocks,
  input logic         job_done,
  input logic         buffer_release,
  input logic         release_buffer,
  input logic         d_release,
  input logic         stream_in_valid,
  input logic [255:0] stream_in_data
);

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

  // JOB CONTROL
  // The stream port and centre leaves of the reset tree are both two registers from
  // early_rst_n, so job control and the port take one reset here.
  logic job_start;
  logic [15:0] block_count;

  attnbwd_job_control control (
    .clk(clk), .rst_n(rst_n), .port_open_next(port_open_next), .start(start), .done(), .irq(),
    .num_blocks(num_blocks), .ds_scale('0), .ds_quant('0), .k_scale('0), .v_scale('0),
    .irq_level(1'b0), .job_done(job_done), .block_max_valid(1'b0), .block_max('0),
    .job_start(job_start), .busy(), .block_count(block_count), .job_ds_scale(), .job_ds_quant(),
    .job_k_scale(), .job_v_scale(), .block_amax(), .job_amax(), .blocks_done(), .block_event(),
    .job_event()
  );

  // PORTS UNDER TEST
  outputs_t reference_out;
  outputs_t rtl_out;

  attnbwd_stream_in_count_reference reference (
    .clk(clk), .rst_n(rst_n), .port_open_next(port_open_next), .job_start(job_start),
    .block_count(block_count), .buffer_release(buffer_release), .release_buffer(release_buffer),
    .d_release(d_release), .stream_in_valid(stream_in_valid), .stream_in_ready(reference_out.ready),
    .stream_in_data(stream_in_data), .beat_valid(reference_out.valid), .beat_kv(reference_out.kv),
    .beat_header(reference_out.header), .beat_do(reference_out.do_beat), .beat_q(reference_out.q),
    .beat_p(reference_out.p), .beat_o(reference_out.o), .beat_last(reference_out.last),
    .beat_buffer(reference_out.buffer), .beat_index(reference_out.index), .beat_data(reference_out.data)
  );

  attnbwd_stream_in rtl (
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
    && reference.ahead == rtl.ahead
    && reference.at_end == rtl.at_end
    && reference.following_block == rtl.following_block
    && reference.stream_in_ready == rtl.stream_in_ready;

  // COPY AGAINST JOB CONTROL
  // The copy may differ from block_count only in the job_start cycle, while block_count
  // already holds the new job's count.
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      assert (job_start || rtl.job_block_count == block_count);
      assert (same_state);
      assert (reference_out == rtl_out);
    end
  end

endmodule
