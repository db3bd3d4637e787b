// Job start and end, the configuration copy, max |dS| records and events for the AXI side.
module attnbwd_job_control (
  input  logic clk,
  input  logic rst_n,
  input  logic port_open_next,
  input  logic start,
  output logic done,
  output logic irq,
  input  logic [15:0] num_blocks,
  input  logic [31:0] ds_scale,
  input  logic [31:0] ds_quant,
  input  logic [31:0] k_scale,
  input  logic [31:0] v_scale,
  input  logic irq_level,
  input  logic job_done,
  input  logic block_max_valid,
  input  logic [31:0] block_max,
  output logic job_start,
  output logic busy,
  output logic [15:0] block_count,
  output logic [31:0] job_ds_scale,
  output logic [31:0] job_ds_quant,
  output logic [31:0] job_k_scale,
  output logic [31:0] job_v_scale,
  output logic [31:0] block_amax,
  output logic [31:0] job_amax,
  output logic [15:0] blocks_done,
  output logic block_event,
  output logic job_event
);

  logic start_pin;
  logic port_open;
  logic start_open;
  logic accept;
  logic block_seen;
  logic job_seen;
  logic records_stale;

  // START
  // The pin is registered in a flop of its own with nothing in front of it, since the
  // port budget leaves too little of the cycle for logic. The gate is delayed with it, so
  // a start is still taken only if the port was open at the edge that sampled it.
  always_ff @(posedge clk) begin
    start_pin <= start;
    port_open <= port_open_next;
    start_open <= port_open;
  end

  // The copy reads the AXI registers one edge after start was sampled, so a write at
  // that edge is not taken into the job.
  assign accept = start_pin & start_open & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      job_start <= 1'b0;
    end else begin
      job_start <= accept;
      if (accept) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (job_done) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= 16'd0;
      job_ds_scale <= 32'd0;
      job_ds_quant <= 32'd0;
      job_k_scale <= 32'd0;
      job_v_scale <= 32'd0;
    end else if (accept) begin
      block_count <= num_blocks == 16'd0 ? 16'd1 : num_blocks;
      job_ds_scale <= ds_scale;
      job_ds_quant <= ds_quant;
      job_k_scale <= k_scale;
      job_v_scale <= v_scale;
    end
  end

  // MAX |dS| RECORDS
  // The records are not cleared at accept, because the job-done event may still be held
  // for the AXI side then. The new job's first block-done event loads them afresh.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_amax <= 32'd0;
      job_amax <= 32'd0;
      blocks_done <= 16'd0;
      records_stale <= 1'b0;
    end else if (accept) begin
      records_stale <= 1'b1;
    end else if (block_max_valid) begin
      block_amax <= block_max;
      if (records_stale || block_max > job_amax) begin
        job_amax <= block_max;
      end
      blocks_done <= records_stale ? 16'd1 : blocks_done + 16'd1;
      records_stale <= 1'b0;
    end
  end

  // EVENTS
  // Each event is held for exactly two clk cycles, so that exactly one axi_clk edge sees it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_seen <= 1'b0;
      job_seen <= 1'b0;
      block_event <= 1'b0;
      job_event <= 1'b0;
    end else begin
      block_seen <= block_max_valid;
      job_seen <= job_done;
      block_event <= block_max_valid | block_seen;
      job_event <= job_done | job_seen;
    end
  end

  always_ff @(posedge clk) begin
    irq <= irq_level;
  end

endmodule
