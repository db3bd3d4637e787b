// Self-checking testbench of the attention-backward engine, run on jobs from the reference model.
module attnbwd_tb;
  import attnbwd_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_IN_BEATS = 8192;
  localparam int MAX_OUT_BEATS = 12288;
  localparam int MAX_BLOCKS = 16;
  localparam int MAX_JOBS = 5;
  localparam int BLOCK_OUT_BEATS = 1024;
  localparam int DK_BEATS = 512;
  localparam int KV_BEATS = 256;
  localparam int BLOCK_IN_BEATS = 833;
  localparam int FIRST_O_BEAT = 577;      // header, dO, Qᵀ and Pᵀ come before O in a block's input
  localparam int COMPUTE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int PORT_GATE_EDGES = 3;     // two synchroniser flops and the port gate
  localparam longint DONE_WINDOW = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int AXI_TIMEOUT = 1000;
  localparam longint STALL_TIMEOUT = 6000;
  localparam int FIRST_BEAT_EDGE = 4;          // copy 1 edge after start is sampled, ready up 2 edges after the copy
  localparam longint OFFER_WAIT_LIMIT = 2;     // outside the hold points: the cycle after an O beat, then an offer
  localparam longint HOLD_WAIT_LIMIT = 3000;   // at a hold point, more than a block of about 2,200 cycles
  localparam int MAX_PRINTED = 12;
  localparam int MAX_ERRORS = 50;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_NUM_BLOCKS = 8'h04;
  localparam logic [7:0] REG_DS_SCALE = 8'h08;
  localparam logic [7:0] REG_DS_QUANT = 8'h0C;
  localparam logic [7:0] REG_K_SCALE = 8'h10;
  localparam logic [7:0] REG_V_SCALE = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h18;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h1C;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h20;
  localparam logic [7:0] REG_BLOCK_DS_AMAX = 8'h24;
  localparam logic [7:0] REG_JOB_DS_AMAX = 8'h28;
  localparam logic [7:0] REG_BLOCKS_DONE = 8'h2C;
  localparam int REGISTER_COUNT = 12;

  localparam logic [31:0] ID_VALUE = 32'h4142_0001;
  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int RESPONSE_ABORTED = -1;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_AFTER_VALID
  } ready_mode_t;

  // CLOCKS
  // axi_clk toggles at every rising edge of clk, in the same time step, so that their rising edges align.
  real period_ns = 0.943;
  int period_ps = 943;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint cycle = 0;

  initial begin
    int high_ps;

    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      cycle++;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic stream_in_valid = 1'b0;
  logic stream_in_ready;
  logic [WORD_BITS-1:0] stream_in_data = '0;
  logic stream_out_valid;
  logic stream_out_ready = 1'b0;
  logic [WORD_BITS-1:0] stream_out_data;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [7:0] s_axil_awaddr = 8'd0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = 32'd0;
  logic [3:0] s_axil_wstrb = 4'd0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [7:0] s_axil_araddr = 8'd0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic start = 1'b0;
  logic done;
  logic irq;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  attnbwd dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .stream_in_valid(stream_in_valid),
    .stream_in_ready(stream_in_ready),
    .stream_in_data(stream_in_data),
    .stream_out_valid(stream_out_valid),
    .stream_out_ready(stream_out_ready),
    .stream_out_data(stream_out_data),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .start(start),
    .done(done),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // OPTIONS
  string case_dir = "tests/cases";
  string test_name = "workload";
  int seed = 1;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_pct = 100;
  int step_window = 0;
  int source_idle_pct = 0;

  // RESULTS AND RANDOM NUMBERS
  localparam longint PART_CYCLES = 100000;
  localparam int MAX_PARTS = 16;

  int errors = 0;
  bit finished = 1'b0;
  longint cycle_limit = PART_CYCLES;

  // A run takes one test or several in turn, and source_alternate takes three parts of its own. Each part
  // after the first starts from a full reset of both domains.
  string part_test [MAX_PARTS];
  int part_variant [MAX_PARTS];
  string part_result [MAX_PARTS];
  int part_count = 0;
  int part_index = 0;
  int parts_done = 0;
  int part_first_errors = 0;
  int part_first_mismatches = 0;
  longint part_first_cycle = 0;
  bit part_cut = 1'b0;
  int part_cut_errors = 0;

  function automatic int unsigned mix(input int unsigned state);
    int unsigned value;

    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  int unsigned test_random = 32'h1;
  int unsigned source_random = 32'h2;
  int unsigned sink_random = 32'h3;

  function automatic int unsigned test_draw(input int unsigned range);
    test_random = mix(test_random);
    return test_random % range;
  endfunction

  // Once a part has been cut short, its processes stop at arbitrary points until the next reset. What they
  // report then is counted apart, since the part has already failed.
  task automatic report_error(input string message);
    if (part_cut) begin
      part_cut_errors++;
      return;
    end
    errors++;
    if (errors - part_first_errors <= MAX_PRINTED && !finished) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // The process stops here, since $finish ends the run only after the current time step.
  task automatic finish_bench(input string reason);
    if (finished) begin
      forever @(posedge clk);
    end
    if (reason != "") begin
      report_error(reason);
    end
    finished = 1'b1;
    if (part_count > 1) begin
      for (int part = 0; part < parts_done; part++) begin
        $display("%s", part_result[part]);
      end
      if (parts_done < part_count) begin
        $display("part %0d of %0d (%s) ended the run with %0d errors", parts_done + 1, part_count, part_name(parts_done), errors - part_first_errors);
      end
      if (parts_done + 1 < part_count) begin
        $display("%0d parts not run", part_count - parts_done - 1);
      end
    end
    $display("%0d errors in %0d cycles", errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
    forever @(posedge clk);
  endtask

  // A failure that ends a part. The last part ends the run as before, and an earlier one is cut short so that
  // the run goes on with the next part.
  task automatic end_part(input string reason);
    if (part_index + 1 >= part_count) begin
      finish_bench(reason);
    end
    report_error(reason);
    part_cut = 1'b1;
  endtask

  // JOBS
  // Up to five jobs per run; their beats follow each other in the two arrays.
  logic [WORD_BITS-1:0] in_beats [MAX_IN_BEATS];
  logic [WORD_BITS-1:0] out_beats [MAX_OUT_BEATS];
  logic [31:0] file_words [MAX_BLOCKS + 1];
  string job_case [MAX_JOBS];
  int job_count = 0;
  int job_in_base [MAX_JOBS];
  int job_in_count [MAX_JOBS];
  int job_out_base [MAX_JOBS];
  int job_out_count [MAX_JOBS];
  int job_blocks [MAX_JOBS];
  logic [31:0] job_config [MAX_JOBS][5];   // NUM_BLOCKS, DS_SCALE, DS_QUANT, K_SCALE, V_SCALE
  logic [31:0] job_amax [MAX_JOBS][MAX_BLOCKS + 1];
  longint job_start_cycle [MAX_JOBS];
  longint job_last_beat_cycle [MAX_JOBS];
  longint job_block_cycle [MAX_JOBS][MAX_BLOCKS + 1];

  task automatic read_words(input string path, input int count);
    for (int i = 0; i < MAX_BLOCKS + 1; i++) begin
      file_words[i] = 32'hFFFF_FFFF;
    end
    $readmemh(path, file_words, 0, count - 1);
    if (file_words[count - 1] === 32'hFFFF_FFFF) begin
      finish_bench({"cannot read ", path});
    end
  endtask

  task automatic load_job(input string name, output int slot);
    string folder;
    int blocks;

    if (job_count >= MAX_JOBS) begin
      finish_bench({"case ", name, " is one job more than the bench holds"});
    end
    slot = job_count;
    job_count++;
    folder = {case_dir, "/", name};
    job_case[slot] = name;

    read_words({folder, "/counts.hex"}, 3);
    job_in_count[slot] = int'(file_words[0]);
    job_out_count[slot] = int'(file_words[1]);
    blocks = int'(file_words[2]);
    job_blocks[slot] = blocks;
    job_in_base[slot] = (slot == 0) ? 0 : job_in_base[slot - 1] + job_in_count[slot - 1];
    job_out_base[slot] = (slot == 0) ? 0 : job_out_base[slot - 1] + job_out_count[slot - 1];
    if (blocks < 1 || blocks > MAX_BLOCKS || job_in_base[slot] + job_in_count[slot] > MAX_IN_BEATS
        || job_out_base[slot] + job_out_count[slot] > MAX_OUT_BEATS) begin
      finish_bench({"case ", name, " does not fit the bench's arrays"});
    end
    if (job_out_count[slot] != blocks * BLOCK_OUT_BEATS + 2 * DK_BEATS) begin
      finish_bench({"case ", name, ": output beat count does not match its blocks"});
    end

    read_words({folder, "/config.hex"}, 5);
    for (int i = 0; i < 5; i++) begin
      job_config[slot][i] = file_words[i];
    end
    read_words({folder, "/amax.hex"}, blocks + 1);
    for (int i = 0; i <= blocks; i++) begin
      job_amax[slot][i] = file_words[i];
    end

    in_beats[job_in_base[slot] + job_in_count[slot] - 1] = {WORD_BITS{1'b1}};
    out_beats[job_out_base[slot] + job_out_count[slot] - 1] = {WORD_BITS{1'b1}};
    $readmemh({folder, "/stream_in.hex"}, in_beats, job_in_base[slot], job_in_base[slot] + job_in_count[slot] - 1);
    $readmemh({folder, "/stream_out.hex"}, out_beats, job_out_base[slot], job_out_base[slot] + job_out_count[slot] - 1);
    if (in_beats[job_in_base[slot] + job_in_count[slot] - 1] === {WORD_BITS{1'b1}}
        || out_beats[job_out_base[slot] + job_out_count[slot] - 1] === {WORD_BITS{1'b1}}) begin
      finish_bench({"cannot read the streams of case ", name});
    end

    job_start_cycle[slot] = -1;
    job_last_beat_cycle[slot] = -1;
    for (int i = 0; i <= MAX_BLOCKS; i++) begin
      job_block_cycle[slot][i] = -1;
    end
    source_limit = job_in_base[slot] + job_in_count[slot];
    sink_limit = job_out_base[slot] + job_out_count[slot];
    $display("job %0d: case %s, %0d blocks, %0d beats in, %0d beats out", slot, name, blocks, job_in_count[slot], job_out_count[slot]);
  endtask

  function automatic int job_of_in_beat(input int index);
    for (int slot = 0; slot < job_count; slot++) begin
      if (index >= job_in_base[slot] && index < job_in_base[slot] + job_in_count[slot]) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic bit is_o_beat(input int beat);
    return beat >= KV_BEATS && (beat - KV_BEATS) % BLOCK_IN_BEATS >= FIRST_O_BEAT;
  endfunction

  function automatic int job_of_out_beat(input int index);
    for (int slot = 0; slot < job_count; slot++) begin
      if (index >= job_out_base[slot] && index < job_out_base[slot] + job_out_count[slot]) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic string out_beat_place(input int slot, input int beat);
    int blocks;
    int rest;

    blocks = job_blocks[slot];
    if (beat < blocks * BLOCK_OUT_BEATS) begin
      rest = beat % BLOCK_OUT_BEATS;
      return $sformatf("dQ of block %0d, row %0d, columns %0d to %0d", beat / BLOCK_OUT_BEATS, rest >> 4, 8 * (rest & 15), 8 * (rest & 15) + 7);
    end
    rest = beat - blocks * BLOCK_OUT_BEATS;
    if (rest < DK_BEATS) begin
      return $sformatf("dK of dimension %0d, keys %0d to %0d", rest >> 2, 8 * (rest & 3), 8 * (rest & 3) + 7);
    end
    rest = rest - DK_BEATS;
    return $sformatf("dV of key %0d, dimensions %0d to %0d", rest >> 4, 8 * (rest & 15), 8 * (rest & 15) + 7);
  endfunction

  // RESET TRACKING
  int compute_reset_edges = 0;
  int axi_reset_edges = 0;
  longint last_progress = 0;
  bit job_running = 1'b0;

  always @(posedge clk) begin
    compute_reset_edges <= rst_n ? 0 : compute_reset_edges + 1;
    if (!rst_n && compute_reset_edges >= PORT_GATE_EDGES) begin
      if (stream_in_ready !== 1'b0 || stream_out_valid !== 1'b0) begin
        report_error($sformatf("rst_n asserted for %0d edges, but stream_in_ready = %b and stream_out_valid = %b", compute_reset_edges + 1, stream_in_ready, stream_out_valid));
      end
    end
  end

  always @(posedge axi_clk) begin
    axi_reset_edges <= axi_rst_n ? 0 : axi_reset_edges + 1;
    if (!axi_rst_n && axi_reset_edges >= PORT_GATE_EDGES) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0) begin
        report_error($sformatf("axi_rst_n asserted for %0d edges, but awready, wready, bvalid, arready, rvalid = %b", axi_reset_edges + 1, {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}));
      end
    end
  end

  // STREAM SOURCE
  // The scratchpad offers the next beat whenever it has one, before start as well, and after the last beat of the
  // loaded jobs it offers a marker beat. No beat may be taken before its job's start or beyond the job's input.
  // Once a job's first beat is in, ready may be low only at a hold point and in the cycle after an O beat is taken,
  // whether or not a beat is offered (integration notes, Stream port).
  int source_next = 0;
  int source_limit = 0;
  int source_restart = -1;
  longint o_beat_taken_at = -1;
  localparam logic [WORD_BITS-1:0] MARKER_BEAT = {8{32'hDEAD_BEA7}};

  // Offer pattern: with offer_every above 0, the source raises stream_in_valid only at the edges
  // offer_anchor + offer_distance + offer_every * k and drops it at the edges between, keeping its beat until it is
  // taken. A negative anchor means every edge, until the beat named by offer_switch_beat is taken; its edge then
  // becomes the anchor, and the distance turns from 1 to 2 or back at each later switch.
  int offer_every = 0;
  int offer_distance = 1;
  longint offer_anchor = -1;
  int offer_switch_beat [MAX_BLOCKS];
  int offer_switch_count = 0;
  int offer_switch_next = 0;

  // Waits of offered beats: from the first edge at which a beat was offered and not taken until it is taken
  bit offer_wait_check = 1'b0;
  longint offer_wait_from = -1;
  int offer_wait_refused = 0;
  int offer_wait_unoffered = 0;
  longint offer_longest_wait = 0;
  longint offer_longest_hold = 0;
  int offer_longest_beat = -1;
  int offer_longest_hold_beat = -1;

  initial begin
    int slot;
    int beat;
    bit offering;
    logic ready_before;

    offering = 1'b0;
    forever begin
      @(posedge clk);
      note_offer_wait();
      if (!rst_n) begin
        if (source_restart >= 0) begin
          source_next = source_restart;
          source_restart = -1;
          offering = 1'b0;
        end
      end
      else if (!stream_in_ready && compute_reset_edges == 0) begin
        slot = job_of_in_beat(source_next);
        if (slot >= 0) begin
          beat = source_next - job_in_base[slot];
          if (beat > 0 && !at_hold_point(slot, beat) && o_beat_taken_at != cycle - 1) begin
            report_error($sformatf("stream_in_ready low at input beat %0d of job %0d (%s), neither at a hold point nor in the cycle after an O beat was taken", beat, slot, in_beat_place(slot, beat)));
          end
        end
      end
      else if (stream_in_valid && stream_in_ready) begin
        offering = 1'b0;
        slot = job_of_in_beat(source_next);
        if (source_next >= source_limit || slot < 0) begin
          report_error("stream_in took a beat beyond the job's input");
        end
        else begin
          if (job_start_cycle[slot] < 0 || cycle <= job_start_cycle[slot]) begin
            report_error($sformatf("stream_in took beat %0d of job %0d before the job started", source_next - job_in_base[slot], slot));
          end
          if (is_o_beat(source_next - job_in_base[slot])) begin
            o_beat_taken_at = cycle;
          end
          source_next++;
          last_progress = cycle;
        end
      end

      @(negedge clk);
      if (!offering && source_next < source_limit) begin
        source_random = mix(source_random);
        offering = (source_random % 100) >= source_idle_pct;
      end
      ready_before = stream_in_ready;
      stream_in_valid = ~stream_in_valid;
      #1ps;
      if (stream_in_ready !== ready_before && rst_n && compute_reset_edges == 0) begin
        report_error("stream_in_ready changed with stream_in_valid inside a cycle");
      end
      if (source_next < source_limit) begin
        stream_in_valid = offering && offer_at(cycle + 1);
        stream_in_data = in_beats[source_next];
      end
      else begin
        stream_in_valid = 1'b1;
        stream_in_data = MARKER_BEAT;
      end
    end
  end

  // Whether the edge of this number carries an offer under the pattern
  function automatic bit offer_at(input longint edge_number);
    if (offer_every <= 0 || offer_anchor < 0) begin
      return 1'b1;
    end
    if (edge_number < offer_anchor + offer_distance) begin
      return 1'b0;
    end
    return (edge_number - offer_anchor - offer_distance) % offer_every == 0;
  endfunction

  // The points at which the engine holds stream_in_ready low until an earlier block gets on (integration notes,
  // Stream port): the header of block n+2 until block n has finished phase C, and the first O beat of block n+1
  // until block n has finished phase B. Ready covers the beat that the coming edge may take, so no beat before
  // them is held.
  function automatic bit at_hold_point(input int slot, input int beat);
    int block;
    int offset;

    if (beat < KV_BEATS || beat >= job_in_count[slot]) begin
      return 1'b0;
    end
    block = (beat - KV_BEATS) / BLOCK_IN_BEATS;
    offset = (beat - KV_BEATS) % BLOCK_IN_BEATS;
    return (offset == 0 && block >= 2) || (offset == FIRST_O_BEAT && block >= 1);
  endfunction

  function automatic string in_beat_place(input int slot, input int beat);
    int block;
    int rest;

    if (beat < KV_BEATS) begin
      return $sformatf("K and V beat %0d", beat);
    end
    block = (beat - KV_BEATS) / BLOCK_IN_BEATS;
    rest = (beat - KV_BEATS) % BLOCK_IN_BEATS;
    if (rest == 0) begin
      return $sformatf("header of block %0d", block);
    end
    if (rest < 1 + 256) begin
      return $sformatf("dO beat %0d of block %0d", rest - 1, block);
    end
    if (rest < 1 + 512) begin
      return $sformatf("Q^T beat %0d of block %0d", rest - 257, block);
    end
    if (rest < FIRST_O_BEAT) begin
      return $sformatf("P^T beat %0d of block %0d", rest - 513, block);
    end
    return $sformatf("O beat %0d of block %0d", rest - FIRST_O_BEAT, block);
  endfunction

  // Called at each rising edge of clk before the source counts the beat. It moves the offer pattern's anchor when a
  // switch beat is taken and, with offer_wait_check set, ends the part when an offered beat of a started job is not
  // taken within OFFER_WAIT_LIMIT cycles (HOLD_WAIT_LIMIT at a hold point). A wait counts from the first edge that
  // can take the job's first beat, FIRST_BEAT_EDGE edges after start is sampled (interface, Job control).
  task automatic note_offer_wait();
    int slot;
    int beat;
    longint waited;
    bit hold;
    string where;

    if ((offer_every <= 0 && !offer_wait_check) || part_cut) begin
      return;
    end
    if (!rst_n || compute_reset_edges != 0) begin
      offer_wait_from = -1;
      return;
    end
    slot = job_of_in_beat(source_next);
    if (slot < 0 || source_next >= source_limit) begin
      return;
    end
    beat = source_next - job_in_base[slot];
    hold = at_hold_point(slot, beat);

    if (stream_in_valid && stream_in_ready) begin
      if (offer_switch_next < offer_switch_count && source_next == offer_switch_beat[offer_switch_next]) begin
        if (offer_anchor >= 0) begin
          offer_distance = 3 - offer_distance;
        end
        offer_anchor = cycle;
        offer_switch_next++;
        $display("%s of job %0d taken at cycle %0d: the source offers from here at one edge in %0d, first at cycle %0d", in_beat_place(slot, beat), slot, cycle, offer_every, cycle + offer_distance);
      end
      if (offer_wait_from >= 0) begin
        waited = cycle - offer_wait_from;
        if (hold && waited > offer_longest_hold) begin
          offer_longest_hold = waited;
          offer_longest_hold_beat = beat;
        end
        if (!hold && waited > offer_longest_wait) begin
          offer_longest_wait = waited;
          offer_longest_beat = beat;
        end
      end
      offer_wait_from = -1;
      return;
    end

    if (!offer_wait_check || job_start_cycle[slot] < 0 || cycle < job_start_cycle[slot] + FIRST_BEAT_EDGE) begin
      return;
    end
    if (offer_wait_from < 0) begin
      if (!stream_in_valid) begin
        return;
      end
      offer_wait_from = cycle;
      offer_wait_refused = 0;
      offer_wait_unoffered = 0;
    end
    if (stream_in_valid) begin
      offer_wait_refused++;
    end
    else if (stream_in_ready) begin
      offer_wait_unoffered++;
    end
    waited = cycle - offer_wait_from;
    if (waited >= (hold ? HOLD_WAIT_LIMIT : OFFER_WAIT_LIMIT)) begin
      where = hold ? "at a hold point" : "outside the hold points";
      end_part($sformatf("input beat %0d of job %0d (%s), %s, offered from cycle %0d and not taken in %0d cycles: stream_in_ready was low at all %0d edges with an offer and high at %0d edges without one (%0d beats in, %0d out)", beat, slot, in_beat_place(slot, beat), where, offer_wait_from, waited, offer_wait_refused, offer_wait_unoffered, source_next, sink_next));
    end
  endtask

  // STREAM RECEIVER
  int sink_next = 0;
  int sink_limit = 0;
  int sink_restart = -1;
  bit sink_hold = 1'b0;
  int step_wait = 0;
  int window_count = 0;
  int window_next = 0;
  int window_first [MAX_BLOCKS + 3];
  int window_last [MAX_BLOCKS + 3];
  int mismatches = 0;
  logic saw_valid = 1'b0;

  // Refusals: from the first dQ beat of block refuse_block of job refuse_job on, ready is low at every
  // refuse_every-th edge.
  int refuse_every = 0;
  int refuse_job = -1;
  int refuse_block = -1;

  // Windows span each boundary of the output stream: the first dQ beat of every block (and so the last of the block
  // before), the first dK beat, the first dV beat and the job's last beat. Inside a window the receiver takes one
  // beat and then refuses one to three, so that the FIFO stays at its threshold and the engine stalls again soon
  // after every step, also in the cycles that follow the last beat of a burst.
  task automatic plan_windows(input int slot);
    int change;

    window_count = 0;
    window_next = 0;
    step_wait = 0;
    if (step_window <= 0) begin
      return;
    end
    for (int block = 0; block <= job_blocks[slot] + 2; block++) begin
      if (block <= job_blocks[slot]) begin
        change = block * BLOCK_OUT_BEATS;
      end
      else if (block == job_blocks[slot] + 1) begin
        change = job_blocks[slot] * BLOCK_OUT_BEATS + DK_BEATS;
      end
      else begin
        change = job_out_count[slot];
      end
      window_first[window_count] = job_out_base[slot] + change - step_window;
      window_last[window_count] = job_out_base[slot] + change + step_window - 1;
      window_count++;
    end
  endtask

  task automatic receive_beat();
    int slot;
    int beat;
    string differing;

    slot = job_of_out_beat(sink_next);
    if (sink_next >= sink_limit || slot < 0) begin
      report_error($sformatf("stream_out sent a beat beyond the job's output: %064h", stream_out_data));
      return;
    end
    beat = sink_next - job_out_base[slot];
    if (stream_out_data !== out_beats[sink_next]) begin
      mismatches++;
      differing = "";
      for (int word = 0; word < 8; word++) begin
        if (stream_out_data[32*word +: 32] !== out_beats[sink_next][32*word +: 32]) begin
          differing = {differing, $sformatf(" %0d", word)};
        end
      end
      report_error($sformatf("job %0d beat %0d (%s), words%s differ\n  expected %064h\n  got      %064h", slot, beat, out_beat_place(slot, beat), differing, out_beats[sink_next], stream_out_data));
    end
    if (beat % BLOCK_OUT_BEATS == 0 && beat / BLOCK_OUT_BEATS <= job_blocks[slot]) begin
      job_block_cycle[slot][beat / BLOCK_OUT_BEATS] = cycle;
    end
    if (beat == job_out_count[slot] - 1) begin
      job_last_beat_cycle[slot] = cycle;
    end
    sink_next++;
    last_progress = cycle;
  endtask

  function automatic logic decide_ready();
    logic ready;

    sink_random = mix(sink_random);
    case (ready_mode)
      READY_RANDOM: ready = (sink_random % 100) < ready_pct;
      READY_AFTER_VALID: ready = saw_valid && ((sink_random % 100) < ready_pct);
      default: ready = 1'b1;
    endcase
    while (window_next < window_count && sink_next > window_last[window_next]) begin
      window_next++;
    end
    if (window_next < window_count && sink_next >= window_first[window_next]) begin
      sink_random = mix(sink_random);
      if (step_wait > 0) begin
        step_wait--;
        ready = 1'b0;
      end
      else begin
        ready = 1'b1;
        step_wait = 1 + int'(sink_random % 3);
      end
    end
    if (refuse_every > 0 && refuse_job >= 0 && job_block_cycle[refuse_job][refuse_block] >= 0
        && (cycle + 1 - job_block_cycle[refuse_job][refuse_block]) % refuse_every == 0) begin
      ready = 1'b0;
    end
    if (sink_hold) begin
      ready = 1'b0;
    end
    return ready;
  endfunction

  // stream_out_valid and its data are checked to hold while ready is toggled inside the cycle.
  initial begin
    logic next_ready;
    logic valid_before;
    logic [WORD_BITS-1:0] data_before;

    forever begin
      @(posedge clk);
      if (!rst_n) begin
        if (sink_restart >= 0) begin
          sink_next = sink_restart;
          sink_restart = -1;
        end
        step_wait = 0;
      end
      else if (stream_out_valid && stream_out_ready) begin
        receive_beat();
      end
      saw_valid = stream_out_valid && rst_n;

      @(negedge clk);
      next_ready = decide_ready();
      valid_before = stream_out_valid;
      data_before = stream_out_data;
      stream_out_ready = ~stream_out_ready;
      #1ps;
      if ((stream_out_valid !== valid_before || stream_out_data !== data_before) && rst_n && compute_reset_edges == 0) begin
        report_error("stream_out_valid or stream_out_data changed with stream_out_ready inside a cycle");
      end
      stream_out_ready = next_ready;
    end
  end

  // A beat that is offered stays, unchanged, until it is taken.
  logic out_waiting = 1'b0;
  logic [WORD_BITS-1:0] out_waiting_data = '0;

  always @(posedge clk) begin
    if (rst_n && compute_reset_edges == 0 && out_waiting) begin
      if (stream_out_valid !== 1'b1) begin
        report_error("stream_out_valid fell before its beat was taken");
      end
      else if (stream_out_data !== out_waiting_data) begin
        report_error("stream_out_data changed before its beat was taken");
      end
    end
    out_waiting <= rst_n && stream_out_valid && !stream_out_ready;
    out_waiting_data <= stream_out_data;
  end

  // AXI4-LITE MASTER
  // Inputs change at the falling edge of clk inside the high phase of axi_clk, away from every rising edge.
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;

  task automatic axi_drive_point();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output int response);
    bit address_done;
    bit data_done;
    int waited;
    int gap;

    while (write_busy) begin
      @(posedge axi_clk);
    end
    write_busy = 1'b1;
    response = RESPONSE_ABORTED;
    address_done = 1'b0;
    data_done = 1'b0;
    gap = int'(test_draw(3));

    axi_drive_point();
    if (!axi_rst_n) begin
      write_busy = 1'b0;
      return;
    end
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (order != ORDER_DATA_FIRST);
    s_axil_wvalid = (order != ORDER_ADDRESS_FIRST);

    // Address and data
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        @(negedge clk);
        {s_axil_awvalid, s_axil_wvalid} = 2'b00;
        write_busy = 1'b0;
        return;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
      end
      @(negedge clk);
      if (address_done) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
      end
      if (order == ORDER_ADDRESS_FIRST && address_done && !data_done) begin
        if (gap > 0) begin
          gap--;
        end
        else begin
          s_axil_wvalid = 1'b1;
        end
      end
      if (order == ORDER_DATA_FIRST && data_done && !address_done) begin
        if (gap > 0) begin
          gap--;
        end
        else begin
          s_axil_awvalid = 1'b1;
        end
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        report_error($sformatf("write of 0x%02h was not accepted", address));
        {s_axil_awvalid, s_axil_wvalid} = 2'b00;
        write_busy = 1'b0;
        return;
      end
    end

    // Response, with bready sometimes late
    gap = int'(test_draw(3));
    repeat (gap) begin
      axi_drive_point();
    end
    s_axil_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        break;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        response = int'(s_axil_bresp);
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        report_error($sformatf("write of 0x%02h got no response", address));
        break;
      end
    end
    @(negedge clk);
    s_axil_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output int response);
    int waited;
    int gap;

    while (read_busy) begin
      @(posedge axi_clk);
    end
    read_busy = 1'b1;
    response = RESPONSE_ABORTED;
    data = 32'd0;

    axi_drive_point();
    if (!axi_rst_n) begin
      read_busy = 1'b0;
      return;
    end
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        read_busy = 1'b0;
        return;
      end
      if (s_axil_arready) begin
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        report_error($sformatf("read of 0x%02h was not accepted", address));
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        read_busy = 1'b0;
        return;
      end
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;

    gap = int'(test_draw(3));
    repeat (gap) begin
      axi_drive_point();
    end
    s_axil_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        break;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = int'(s_axil_rresp);
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        report_error($sformatf("read of 0x%02h got no data", address));
        break;
      end
    end
    @(negedge clk);
    s_axil_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  // Responses stay, unchanged, until they are taken.
  logic write_response_waiting = 1'b0;
  logic [1:0] waiting_bresp = 2'd0;
  logic read_response_waiting = 1'b0;
  logic [33:0] waiting_read = 34'd0;

  always @(posedge axi_clk) begin
    if (axi_rst_n && axi_reset_edges == 0) begin
      if (write_response_waiting && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== waiting_bresp)) begin
        report_error("bvalid or bresp changed before the response was taken");
      end
      if (read_response_waiting && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== waiting_read)) begin
        report_error("rvalid, rresp or rdata changed before the data was taken");
      end
    end
    write_response_waiting <= axi_rst_n && s_axil_bvalid && !s_axil_bready;
    waiting_bresp <= s_axil_bresp;
    read_response_waiting <= axi_rst_n && s_axil_rvalid && !s_axil_rready;
    waiting_read <= {s_axil_rresp, s_axil_rdata};
  end

  // Whether the last read address was taken at the edge that completed a write
  bit same_edge_seen = 1'b0;
  bit write_address_taken = 1'b0;
  bit write_data_taken = 1'b0;

  // Register access with checks
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int response;

    axi_write(address, data, 4'hF, int'(test_draw(3)), response);
    if (response != int'(RESP_OKAY)) begin
      report_error($sformatf("write of 0x%02h answered %0d, expected OKAY", address, response));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int response;

    axi_read(address, data, response);
    if (response != int'(RESP_OKAY)) begin
      report_error($sformatf("read of 0x%02h answered %0d, expected OKAY", address, response));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;

    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: register 0x%02h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
    end
  endtask

  // REGISTER TABLE
  logic [7:0] register_address [REGISTER_COUNT];
  logic [31:0] register_reset [REGISTER_COUNT];
  logic [31:0] register_bits [REGISTER_COUNT];
  bit register_writable [REGISTER_COUNT];

  task automatic define_register(input int index, input logic [7:0] address, input logic [31:0] reset_value,
                                 input logic [31:0] bits, input bit writable);
    register_address[index] = address;
    register_reset[index] = reset_value;
    register_bits[index] = bits;
    register_writable[index] = writable;
  endtask

  initial begin
    define_register(0, REG_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    define_register(1, REG_NUM_BLOCKS, 32'd1, 32'h0000_FFFF, 1'b1);
    define_register(2, REG_DS_SCALE, FP32_ONE, 32'hFFFF_FFFF, 1'b1);
    define_register(3, REG_DS_QUANT, FP32_ONE, 32'hFFFF_FFFF, 1'b1);
    define_register(4, REG_K_SCALE, FP32_ONE, 32'hFFFF_FFFF, 1'b1);
    define_register(5, REG_V_SCALE, FP32_ONE, 32'hFFFF_FFFF, 1'b1);
    define_register(6, REG_STATUS, 32'd0, 32'h0000_0003, 1'b0);
    define_register(7, REG_IRQ_ENABLE, 32'd0, 32'h0000_0003, 1'b1);
    define_register(8, REG_IRQ_STATUS, 32'd0, 32'h0000_0003, 1'b0);
    define_register(9, REG_BLOCK_DS_AMAX, 32'd0, 32'hFFFF_FFFF, 1'b0);
    define_register(10, REG_JOB_DS_AMAX, 32'd0, 32'hFFFF_FFFF, 1'b0);
    define_register(11, REG_BLOCKS_DONE, 32'd0, 32'h0000_FFFF, 1'b0);
  end

  // Every register at its reset value; STATUS is skipped while a job may be running.
  task automatic check_reset_values(input string what, input bit with_status);
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (register_address[i] != REG_STATUS || with_status) begin
        expect_register(register_address[i], register_reset[i], 32'hFFFF_FFFF, what);
      end
    end
  endtask

  // EVENT MONITOR
  // On irq, IRQ_STATUS is read and cleared. Each block-done event must add exactly one to BLOCKS_DONE and bring
  // that block's max |dS|, and each job-done event must close a job with all of its blocks counted.
  bit monitor_events = 1'b0;
  bit monitor_busy = 1'b0;   // reading an event, until the settling cycles after it
  int events_job = 0;
  int events_blocks = 0;
  int events_jobs_done = 0;

  initial begin
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] block_value;
    logic [31:0] job_value;
    int response;
    logic [31:0] expected_amax;

    forever begin
      @(posedge clk);
      if (monitor_events && irq === 1'b1 && rst_n && axi_rst_n) begin
        monitor_busy = 1'b1;
        read_register(REG_IRQ_STATUS, status);
        if (status[0]) begin
          read_register(REG_BLOCKS_DONE, count);
          read_register(REG_BLOCK_DS_AMAX, block_value);
          read_register(REG_JOB_DS_AMAX, job_value);
          if (events_job >= job_count) begin
            report_error("block-done event with no job running");
          end
          else if (count[15:0] != 16'(events_blocks + 1)) begin
            report_error($sformatf("block-done event of job %0d: BLOCKS_DONE = %0d, expected %0d", events_job, count[15:0], events_blocks + 1));
          end
          else begin
            expected_amax = running_amax(events_job, events_blocks);
            if (block_value !== job_amax[events_job][events_blocks]) begin
              report_error($sformatf("job %0d block %0d: BLOCK_DS_AMAX = %08h, expected %08h", events_job, events_blocks, block_value, job_amax[events_job][events_blocks]));
            end
            if (job_value !== expected_amax) begin
              report_error($sformatf("job %0d block %0d: JOB_DS_AMAX = %08h, expected %08h", events_job, events_blocks, job_value, expected_amax));
            end
            events_blocks++;
          end
        end
        if (status[1]) begin
          read_register(REG_BLOCKS_DONE, count);
          read_register(REG_JOB_DS_AMAX, job_value);
          if (events_job >= job_count) begin
            report_error("job-done event with no job running");
          end
          else begin
            if (events_blocks != job_blocks[events_job] || count[15:0] != 16'(job_blocks[events_job])) begin
              report_error($sformatf("job-done event of job %0d after %0d block events, BLOCKS_DONE = %0d, expected %0d", events_job, events_blocks, count[15:0], job_blocks[events_job]));
            end
            if (job_value !== job_amax[events_job][job_blocks[events_job]]) begin
              report_error($sformatf("job %0d done: JOB_DS_AMAX = %08h, expected %08h", events_job, job_value, job_amax[events_job][job_blocks[events_job]]));
            end
            if (done !== 1'b1 && !(events_job + 1 < job_count && job_start_cycle[events_job + 1] >= 0)) begin
              report_error("job-done event while done is low");
            end
          end
          events_job++;
          events_blocks = 0;
          events_jobs_done++;
        end
        if (status[1:0] == 2'b00) begin
          report_error($sformatf("irq is high, but IRQ_STATUS = %08h", status));
        end
        axi_write(REG_IRQ_STATUS, status, 4'hF, ORDER_TOGETHER, response);
        if (response != int'(RESP_OKAY)) begin
          report_error($sformatf("clearing IRQ_STATUS answered %0d", response));
        end
        repeat (SETTLE_CYCLES) @(posedge clk);
        monitor_busy = 1'b0;
      end
    end
  end

  // Largest block value so far, compared as unsigned integers as the engine does.
  function automatic logic [31:0] running_amax(input int slot, input int last_block);
    logic [31:0] largest;

    largest = 32'd0;
    for (int block = 0; block <= last_block; block++) begin
      if (job_amax[slot][block] > largest) begin
        largest = job_amax[slot][block];
      end
    end
    return largest;
  endfunction

  // DONE
  // done stays high from the end of a job until the next start or rst_n.
  logic done_held = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || start) begin
      done_held <= 1'b0;
    end
    else begin
      if (done_held && done !== 1'b1) begin
        report_error("done fell with neither start nor rst_n");
      end
      if (done === 1'b1 && !job_running) begin
        done_held <= 1'b1;
      end
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      @(posedge clk);
      if (!part_cut) begin
        if (errors - part_first_errors >= MAX_ERRORS) begin
          end_part("too many errors");
        end
        else if (cycle > cycle_limit) begin
          end_part($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
        end
        else if (job_running && cycle - last_progress > STALL_TIMEOUT) begin
          end_part($sformatf("watchdog: no stream beat moved for %0d cycles (%0d beats in, %0d beats out so far)", STALL_TIMEOUT, source_next, sink_next));
        end
      end
    end
  end

  // JOB CONTROL
  task automatic random_delay_in_cycle();
    int offset_ps;

    offset_ps = 10 + int'(test_draw(period_ps - 20));
    #(offset_ps * 1ps);
  endtask

  task automatic configure(input int slot);
    write_register(REG_NUM_BLOCKS, job_config[slot][0]);
    write_register(REG_DS_SCALE, job_config[slot][1]);
    write_register(REG_DS_QUANT, job_config[slot][2]);
    write_register(REG_K_SCALE, job_config[slot][3]);
    write_register(REG_V_SCALE, job_config[slot][4]);
  endtask

  // start for one cycle; parity 0 or 1 picks whether axi_clk rises (0) or falls (1) at the sampling edge
  task automatic start_job(input int slot, input int parity);
    @(negedge clk);
    if (parity >= 0) begin
      while ((axi_clk == 1'b0) != (parity == 0)) begin
        @(negedge clk);
      end
    end
    plan_windows(slot);
    start = 1'b1;
    @(posedge clk);
    job_start_cycle[slot] = cycle;
    job_running = 1'b1;
    last_progress = cycle;
    @(negedge clk);
    start = 1'b0;
  endtask

  // start from the first cycle after a reset, held until the engine takes the job's first beat
  task automatic start_job_held(input int slot);
    @(negedge clk);
    plan_windows(slot);
    start = 1'b1;
    @(posedge clk);
    job_start_cycle[slot] = cycle;
    job_running = 1'b1;
    last_progress = cycle;
    while (source_next == job_in_base[slot]) begin
      @(posedge clk);
    end
    @(negedge clk);
    start = 1'b0;
  endtask

  // The job ends with its last output beat; done must rise within DONE_WINDOW cycles of it.
  task automatic wait_job_end(input int slot);
    forever begin
      @(posedge clk);
      if (done === 1'b1 && cycle > job_start_cycle[slot] + 2 && job_last_beat_cycle[slot] < 0) begin
        report_error($sformatf("done rose after %0d of %0d output beats of job %0d", sink_next - job_out_base[slot], job_out_count[slot], slot));
        break;
      end
      if (job_last_beat_cycle[slot] >= 0 && done === 1'b1) begin
        break;
      end
      if (job_last_beat_cycle[slot] >= 0 && cycle > job_last_beat_cycle[slot] + DONE_WINDOW) begin
        report_error($sformatf("done did not rise within %0d cycles of the last beat of job %0d", DONE_WINDOW, slot));
        break;
      end
    end
    job_running = 1'b0;
    if (sink_next != job_out_base[slot] + job_out_count[slot] || source_next != job_in_base[slot] + job_in_count[slot]) begin
      report_error($sformatf("job %0d ended with %0d of %0d beats in and %0d of %0d beats out", slot, source_next - job_in_base[slot], job_in_count[slot], sink_next - job_out_base[slot], job_out_count[slot]));
    end
    $display("job %0d (%s) ended after %0d cycles, %0d output mismatches so far", slot, job_case[slot], job_last_beat_cycle[slot] - job_start_cycle[slot], mismatches);
  endtask

  task automatic wait_events(input int jobs);
    int waited;

    waited = 0;
    while (monitor_events && events_jobs_done < jobs && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (monitor_events && events_jobs_done < jobs) begin
      report_error($sformatf("%0d job-done events seen, expected %0d", events_jobs_done, jobs));
    end
  endtask

  task automatic check_status(input logic [1:0] expected, input string what);
    expect_register(REG_STATUS, {30'd0, expected}, 32'h0000_0003, what);
  endtask

  // Registers at the end of a job
  task automatic check_job_registers(input int slot);
    expect_register(REG_BLOCKS_DONE, job_blocks[slot], 32'h0000_FFFF, "BLOCKS_DONE after the job");
    expect_register(REG_BLOCK_DS_AMAX, job_amax[slot][job_blocks[slot] - 1], 32'hFFFF_FFFF, "BLOCK_DS_AMAX after the job");
    expect_register(REG_JOB_DS_AMAX, job_amax[slot][job_blocks[slot]], 32'hFFFF_FFFF, "JOB_DS_AMAX after the job");
    check_status(2'b10, "STATUS after the job");
  endtask

  // RESETS
  // Both resets are held for their minimum lengths and released at arbitrary points inside a cycle.
  task automatic power_on_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fork
      begin
        repeat (COMPUTE_RESET_CYCLES + 1) @(posedge clk);
        random_delay_in_cycle();
        rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES + 1) @(posedge axi_clk);
        random_delay_in_cycle();
        axi_rst_n = 1'b1;
      end
    join
    repeat (SETTLE_CYCLES) @(posedge clk);
    check_outputs_after_reset(1'b1);
  endtask

  task automatic check_outputs_after_reset(input bit check_irq);
    if (done !== 1'b0) begin
      report_error($sformatf("done = %b after reset", done));
    end
    if (check_irq && irq !== 1'b0) begin
      report_error($sformatf("irq = %b after reset", irq));
    end
  endtask

  // Asserted at a random point inside a cycle, for exactly the given number of clock periods
  task automatic pulse_compute_reset(input int cycles);
    int offset_ps;

    @(posedge clk);
    offset_ps = 10 + int'(test_draw(period_ps - 20));
    #(offset_ps * 1ps);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(offset_ps * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input int cycles);
    int offset_ps;

    @(posedge axi_clk);
    offset_ps = 10 + int'(test_draw(2 * period_ps - 20));
    #(offset_ps * 1ps);
    axi_rst_n = 1'b0;
    repeat (cycles) @(posedge axi_clk);
    #(offset_ps * 1ps);
    axi_rst_n = 1'b1;
  endtask

  // TESTS
  task automatic run_one_job(input string name);
    int slot;

    load_job(name, slot);
    write_register(REG_IRQ_ENABLE, 32'd3);
    configure(slot);
    monitor_events = 1'b1;
    start_job(slot, -1);
    check_status(2'b01, "STATUS while busy");
    wait_job_end(slot);
    wait_events(1);
    check_job_registers(slot);
  endtask

  task automatic test_workload();
    longint block_cycles;

    run_one_job("multi");
    if (job_blocks[0] < 3 || job_block_cycle[0][1] < 0 || job_block_cycle[0][2] < 0) begin
      report_error("the workload needs three blocks to measure a block");
      return;
    end
    block_cycles = job_block_cycle[0][2] - job_block_cycle[0][1];
    $display("FIGURE block_cycles %0d", block_cycles);
  endtask

  task automatic test_backpressure();
    run_one_job("multi");
    $display("cycles between the first dQ beats of blocks 1 and 2: %0d", job_block_cycle[0][2] - job_block_cycle[0][1]);
  endtask

  // The receiver refuses the output for HELD_CYCLES cycles and then takes one to twelve beats at full rate, in
  // turn. The engine makes a dQ beat in every cycle of phase C, so a beat that has been held that long always has
  // the next one of its burst behind it in the FIFO, and valid must stay high in the cycle after it is taken.
  localparam int HELD_CYCLES = 12;

  task automatic test_held_beats();
    int slot;
    int refused;
    int taken;
    int run;
    int beat;
    int checked;
    bit check_next;
    bit done;

    load_job("multi", slot);
    write_register(REG_IRQ_ENABLE, 32'd3);
    configure(slot);
    monitor_events = 1'b1;
    start_job(slot, -1);

    refused = 0;
    taken = 0;
    run = 1;
    checked = 0;
    check_next = 1'b0;
    done = 1'b0;
    sink_hold = 1'b1;
    fork
      begin
        wait_job_end(slot);
        done = 1'b1;
      end
      while (!done) begin
        // ready for the coming edge is settled shortly after the falling edge
        @(negedge clk);
        #2ps;
        if (check_next && stream_out_valid !== 1'b1) begin
          report_error($sformatf("stream_out_valid fell after dQ beat %0d, which was held for %0d cycles", beat, HELD_CYCLES));
        end
        check_next = 1'b0;

        beat = sink_next - job_out_base[slot];
        if (stream_out_valid && !stream_out_ready) begin
          refused++;
        end
        else if (stream_out_valid && stream_out_ready) begin
          check_next = refused >= HELD_CYCLES && beat < job_blocks[slot] * BLOCK_OUT_BEATS
                       && beat % BLOCK_OUT_BEATS != BLOCK_OUT_BEATS - 1;
          checked += int'(check_next);
          refused = 0;
          taken++;
        end

        if (sink_hold && refused >= HELD_CYCLES) begin
          sink_hold = 1'b0;
        end
        else if (!sink_hold && taken >= run) begin
          sink_hold = 1'b1;
          taken = 0;
          run = run % 12 + 1;
        end
      end
    join
    sink_hold = 1'b0;
    $display("held dQ beats checked: %0d", checked);
    wait_events(1);
    check_job_registers(slot);
  endtask

  // The second job's registers are written while the first runs, and it starts at the other parity of axi_clk.
  task automatic test_back_to_back();
    int first;
    int second;
    int parity;

    load_job("multi", first);
    load_job("second", second);
    write_register(REG_IRQ_ENABLE, 32'd3);
    configure(first);
    monitor_events = 1'b1;
    parity = int'(test_draw(2));
    start_job(first, parity);
    repeat (40) @(posedge clk);
    configure(second);
    wait_job_end(first);
    start_job(second, 1 - parity);
    wait_job_end(second);
    wait_events(2);
    check_job_registers(second);
  endtask

  // Special values, then the arithmetic corners and the scale products as two more jobs
  task automatic test_special();
    int first;
    int second;
    int third;

    load_job("special", first);
    load_job("corners", second);
    load_job("scales", third);
    write_register(REG_IRQ_ENABLE, 32'd3);
    configure(first);
    monitor_events = 1'b1;
    start_job(first, -1);
    wait_job_end(first);
    wait_events(1);
    check_job_registers(first);
    configure(second);
    start_job(second, -1);
    wait_job_end(second);
    wait_events(2);
    check_job_registers(second);
    configure(third);
    start_job(third, -1);
    wait_job_end(third);
    wait_events(3);
    check_job_registers(third);
  endtask

  // Inside the dQ burst of block 0 or 1 of the first job, with input and output both moving
  task automatic wait_mid_traffic(input int slot);
    int block;

    block = int'(test_draw(2));
    while (job_block_cycle[slot][block] < 0) begin
      @(posedge clk);
    end
    repeat (int'(test_draw(900))) @(posedge clk);
  endtask

  // rst_n alone in the middle of a job, in some runs with the output held so that the engine is stalled, then a
  // fresh job offered from the first cycle after the reset.
  task automatic test_reset_compute();
    int first;
    int second;

    load_job("multi", first);
    load_job("single", second);
    configure(first);
    start_job(first, -1);
    repeat (40) @(posedge clk);
    configure(second);

    wait_mid_traffic(first);
    if (test_draw(2) == 0) begin
      sink_hold = 1'b1;
      repeat (20 + int'(test_draw(200))) @(posedge clk);
    end
    if (sink_hold) begin
      $display("rst_n asserted at cycle %0d with the output held, %0d beats in and %0d out", cycle, source_next, sink_next);
    end
    else begin
      $display("rst_n asserted at cycle %0d, %0d beats in and %0d out", cycle, source_next, sink_next);
    end

    source_restart = job_in_base[second];
    sink_restart = job_out_base[second];
    job_running = 1'b0;
    fork
      begin
        pulse_compute_reset(COMPUTE_RESET_CYCLES);
        sink_hold = 1'b0;
        start_job_held(second);
      end
      begin
        // The AXI side keeps working while the compute side is in reset.
        repeat (2) @(posedge clk);
        expect_register(REG_DS_SCALE, job_config[second][1], 32'hFFFF_FFFF, "DS_SCALE during rst_n");
      end
    join
    check_outputs_after_reset(1'b0);

    expect_register(REG_IRQ_STATUS, 32'd1, 32'h0000_0001, "IRQ_STATUS kept through rst_n");
    expect_register(REG_NUM_BLOCKS, job_config[second][0], 32'h0000_FFFF, "NUM_BLOCKS kept through rst_n");
    wait_job_end(second);
    check_job_registers(second);
  endtask

  // axi_rst_n with reads in flight, then a read in the first cycle after it and every register at reset
  task automatic axi_reset_during_job();
    logic [31:0] value;
    int response;

    fork
      begin
        while (axi_rst_n) begin
          axi_read(REG_DS_SCALE, value, response);
        end
      end
      begin
        $display("axi_rst_n asserted at cycle %0d, %0d beats in and %0d out", cycle, source_next, sink_next);
        pulse_axi_reset(AXI_RESET_CYCLES);
      end
    join

    axi_read(REG_NUM_BLOCKS, value, response);
    if (response != int'(RESP_OKAY) || value !== 32'd1) begin
      report_error($sformatf("first read after axi_rst_n: NUM_BLOCKS = %08h, response %0d", value, response));
    end
    check_reset_values("after axi_rst_n", 1'b0);
    check_status(2'b01, "STATUS after axi_rst_n during the job");
    if (irq !== 1'b0) begin
      report_error("irq high after axi_rst_n");
    end
  endtask

  // axi_rst_n alone, first while block 0 streams in and then inside the dQ burst of block 0 or 1, so that block-done
  // events fall after both resets. The job must not notice, and its registers must come out as without the resets.
  task automatic test_reset_axi();
    int slot;
    int trigger;

    load_job("multi", slot);
    write_register(REG_IRQ_ENABLE, 32'd3);
    configure(slot);
    start_job(slot, -1);

    trigger = job_in_base[slot] + 300 + int'(test_draw(700));
    while (source_next < trigger) begin
      @(posedge clk);
    end
    axi_reset_during_job();
    wait_mid_traffic(slot);
    axi_reset_during_job();

    // IRQ_ENABLE is now 0, so irq must stay low through the job's events.
    fork
      wait_job_end(slot);
      begin
        while (job_running) begin
          @(posedge clk);
          if (irq !== 1'b0) begin
            report_error("irq rose with IRQ_ENABLE at 0");
            break;
          end
        end
      end
    join
    repeat (4 * SETTLE_CYCLES) @(posedge clk);
    expect_register(REG_IRQ_STATUS, 32'd3, 32'h0000_0003, "IRQ_STATUS after the job");
    check_job_registers(slot);
  endtask

  // Both resets together in the middle of a job, then reset values and a fresh job.
  task automatic test_reset_both();
    int first;
    int second;
    logic [31:0] value;
    int response;

    load_job("multi", first);
    load_job("single", second);
    configure(first);
    start_job(first, -1);

    wait_mid_traffic(first);
    $display("both resets asserted at cycle %0d, %0d beats in and %0d out", cycle, source_next, sink_next);
    source_restart = job_in_base[second];
    sink_restart = job_out_base[second];
    job_running = 1'b0;
    fork
      pulse_compute_reset(COMPUTE_RESET_CYCLES);
      begin
        repeat (int'(test_draw(3))) @(posedge clk);
        pulse_axi_reset(AXI_RESET_CYCLES);
      end
    join

    axi_read(REG_ID, value, response);
    if (response != int'(RESP_OKAY) || value !== ID_VALUE) begin
      report_error($sformatf("first read after both resets: ID = %08h, response %0d", value, response));
    end
    check_outputs_after_reset(1'b1);
    check_reset_values("after both resets", 1'b1);
    configure(second);
    start_job(second, -1);
    wait_job_end(second);
    check_job_registers(second);
  endtask

  // Register behaviour, and block-done and job-done events at both parities of clk against axi_clk
  task automatic test_axi();
    int first;
    int second;
    int response;
    logic [31:0] value;
    logic [31:0] pattern;
    int parity;
    logic [7:0] address;
    logic [7:0] unmapped [5] = '{8'h30, 8'h34, 8'h7C, 8'h80, 8'hFC};

    check_reset_values("after power-on reset", 1'b1);

    // Read and write, in each order of address and data
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (register_writable[i]) begin
        for (int order = ORDER_TOGETHER; order <= ORDER_DATA_FIRST; order++) begin
          pattern = mix(32'(i * 3 + order + 1)) ^ 32'h5A5A_0000;
          axi_write(register_address[i], pattern, 4'hF, order, response);
          if (response != int'(RESP_OKAY)) begin
            report_error($sformatf("write of 0x%02h in order %0d answered %0d", register_address[i], order, response));
          end
          expect_register(register_address[i], pattern, register_bits[i], "read back");
        end
      end
    end

    // Byte strobes
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (register_writable[i]) begin
        for (int lane = 0; lane < 4; lane++) begin
          write_register(register_address[i], 32'hFFFF_FFFF);
          axi_write(register_address[i], 32'h0000_0000, 4'(1 << lane), ORDER_TOGETHER, response);
          pattern = ~(32'hFF << (8 * lane));
          expect_register(register_address[i], pattern, register_bits[i], $sformatf("strobe of byte %0d", lane));
        end
      end
    end

    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (register_writable[i]) begin
        write_register(register_address[i], register_reset[i]);
      end
    end

    // Read-only registers ignore writes
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (!register_writable[i] && register_address[i] != REG_IRQ_STATUS) begin
        axi_write(register_address[i], 32'hFFFF_FFFF, 4'hF, int'(test_draw(3)), response);
        if (response != int'(RESP_OKAY)) begin
          report_error($sformatf("write of read-only 0x%02h answered %0d, expected OKAY", register_address[i], response));
        end
        expect_register(register_address[i], register_reset[i], 32'hFFFF_FFFF, "read-only after a write");
      end
    end

    // Unmapped addresses
    foreach (unmapped[i]) begin
      address = unmapped[i];
      axi_read(address, value, response);
      if (response != int'(RESP_SLVERR) || value !== 32'd0) begin
        report_error($sformatf("read of unmapped 0x%02h: response %0d, data %08h, expected SLVERR and 0", address, response, value));
      end
      axi_write(address, 32'hFFFF_FFFF, 4'hF, int'(test_draw(3)), response);
      if (response != int'(RESP_SLVERR)) begin
        report_error($sformatf("write of unmapped 0x%02h: response %0d, expected SLVERR", address, response));
      end
    end
    check_reset_values("after writes to read-only and unmapped addresses", 1'b1);

    // A read and a write of one register at the same edge
    read_write_same_edge();

    // Job A: registers written while it runs and a second start while busy; its events are read afterwards
    load_job("tiny", first);
    load_job("tiny", second);
    configure(first);
    parity = int'(test_draw(2));
    start_job(first, parity);
    check_status(2'b01, "STATUS while busy");
    write_register(REG_NUM_BLOCKS, 32'd5);
    write_register(REG_DS_SCALE, 32'h4000_0000);
    write_register(REG_DS_QUANT, 32'h3F00_0000);
    write_register(REG_K_SCALE, 32'h4040_0000);
    write_register(REG_V_SCALE, 32'h3E80_0000);
    repeat (200) @(posedge clk);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait_job_end(first);
    repeat (4 * SETTLE_CYCLES) @(posedge clk);
    expect_register(REG_IRQ_STATUS, 32'd3, 32'h0000_0003, "IRQ_STATUS after job A");
    check_job_registers(first);
    if (irq !== 1'b0) begin
      report_error("irq high with IRQ_ENABLE at 0");
    end

    // irq follows IRQ_STATUS & IRQ_ENABLE
    check_irq(2'b01, 1'b1);
    check_irq(2'b10, 1'b1);
    check_irq(2'b00, 1'b0);
    axi_write(REG_IRQ_STATUS, 32'd3, 4'h0, ORDER_TOGETHER, response);
    expect_register(REG_IRQ_STATUS, 32'd3, 32'h0000_0003, "W1C with no byte strobe");
    axi_write(REG_IRQ_STATUS, 32'd0, 4'hF, ORDER_TOGETHER, response);
    expect_register(REG_IRQ_STATUS, 32'd3, 32'h0000_0003, "W1C of zeros");
    axi_write(REG_IRQ_STATUS, 32'd1, 4'hF, ORDER_ADDRESS_FIRST, response);
    expect_register(REG_IRQ_STATUS, 32'd2, 32'h0000_0003, "W1C of bit 0");
    check_irq(2'b01, 1'b0);
    check_irq(2'b11, 1'b1);
    axi_write(REG_IRQ_STATUS, 32'd2, 4'hF, ORDER_DATA_FIRST, response);
    expect_register(REG_IRQ_STATUS, 32'd0, 32'h0000_0003, "W1C of bit 1");
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (irq !== 1'b0) begin
      report_error("irq high with IRQ_STATUS clear");
    end

    // Job B at the other parity, NUM_BLOCKS of 0 taken as 1, events taken through irq
    configure(second);
    write_register(REG_NUM_BLOCKS, 32'd0);
    monitor_events = 1'b1;
    events_job = second;
    start_job(second, 1 - parity);
    wait_job_end(second);
    wait_events(1);
    check_job_registers(second);
  endtask

  task automatic check_irq(input logic [1:0] enable, input logic expected);
    write_register(REG_IRQ_ENABLE, {30'd0, enable});
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (irq !== expected) begin
      report_error($sformatf("IRQ_ENABLE = %b: irq = %b, expected %b", enable, irq, expected));
    end
  endtask

  // When the read address and the write are taken at one edge, the read returns the value from before the write.
  task automatic read_write_same_edge();
    logic [31:0] value;
    int read_response;
    int write_response;

    write_register(REG_DS_SCALE, 32'h1111_1111);
    fork
      axi_write(REG_DS_SCALE, 32'h2222_2222, 4'hF, ORDER_TOGETHER, write_response);
      axi_read(REG_DS_SCALE, value, read_response);
    join
    if (read_response != int'(RESP_OKAY) || write_response != int'(RESP_OKAY)) begin
      report_error($sformatf("read beside a write answered %0d, the write %0d", read_response, write_response));
    end
    if (value !== 32'h1111_1111 && value !== 32'h2222_2222) begin
      report_error($sformatf("read beside a write returned %08h", value));
    end
    if (same_edge_seen) begin
      $display("read and write of DS_SCALE taken at one edge, read %08h", value);
    end
    if (same_edge_seen && value !== 32'h1111_1111) begin
      report_error("a read taken at the edge of a write returned the new value");
    end
    expect_register(REG_DS_SCALE, 32'h2222_2222, 32'hFFFF_FFFF, "after a read beside a write");
    write_register(REG_DS_SCALE, FP32_ONE);
  endtask

  always @(posedge axi_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      same_edge_seen <= (s_axil_awvalid && s_axil_awready || write_address_taken)
                        && (s_axil_wvalid && s_axil_wready || write_data_taken)
                        && ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready));
    end
    if (s_axil_bvalid && s_axil_bready || !axi_rst_n) begin
      write_address_taken <= 1'b0;
      write_data_taken <= 1'b0;
    end
    else begin
      if (s_axil_awvalid && s_axil_awready) begin
        write_address_taken <= 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        write_data_taken <= 1'b1;
      end
    end
  end

  // SOURCE OFFERING AT EVERY N-TH EDGE
  // A beat moves when valid and ready are high at one edge, and nothing asks the source to hold valid, so every
  // offered beat must be taken within a bounded time whether the source keeps offering it or offers it again
  // later. The test runs three patterns, each as a part of its own with a reset before it. The source offers
  // at every second edge from the start at the odd edges, at every fourth edge from the start at the even
  // edges, and at every edge up to the first O beat of block 1. In the last pattern its first offer then falls
  // one edge after the edge that took that beat, and it turns to the other phase at the first O beat of each
  // later block, so that one job meets both. Outside the hold points ready is low only in the cycle after an O
  // beat is taken, so a refused beat must be taken at its next offer, within OFFER_WAIT_LIMIT cycles of the first.
  // At a hold point it may wait up to HOLD_WAIT_LIMIT cycles.
  localparam int SOURCE_PATTERNS = 3;

  function automatic string offer_pattern_name(input int variant);
    case (variant)
      0: return "every 2nd edge from the start, odd edges";
      1: return "every 4th edge from the start, even edges";
      default: return "every edge, then every 2nd edge from the first O beat of block 1";
    endcase
  endfunction

  task automatic test_source_alternate(input int variant);
    int slot;
    string phase;

    load_job("multi", slot);
    offer_every = (variant == 1) ? 4 : 2;
    offer_distance = (variant == 1) ? 2 : 1;
    if (variant < 2) begin
      offer_anchor = 0;
      phase = (offer_distance == 1) ? "odd" : "even";
      $display("the source offers at one edge in %0d from the start, at %s edges", offer_every, phase);
    end
    else begin
      for (int block = 1; block < job_blocks[slot]; block++) begin
        offer_switch_beat[offer_switch_count] = job_in_base[slot] + KV_BEATS + block * BLOCK_IN_BEATS + FIRST_O_BEAT;
        offer_switch_count++;
      end
      $display("the source offers at one edge in %0d from the first O beat of block 1, first in the odd phase", offer_every);
    end

    write_register(REG_IRQ_ENABLE, 32'd3);
    configure(slot);
    monitor_events = 1'b1;
    offer_wait_check = 1'b1;
    start_job(slot, -1);
    wait_job_end(slot);
    offer_wait_check = 1'b0;
    wait_events(1);
    check_job_registers(slot);
    if (variant == 2 && offer_switch_next < offer_switch_count) begin
      report_error($sformatf("the source changed its pattern at %0d of %0d O beats", offer_switch_next, offer_switch_count));
    end
    $display("longest wait of an offered beat: %0d cycles outside the hold points (input beat %0d), %0d cycles at a hold point (input beat %0d)", offer_longest_wait, offer_longest_beat, offer_longest_hold, offer_longest_hold_beat);
  endtask

  // REFUSED BEATS
  // Each beat that the receiver refuses beyond its allowance adds one cycle to the block (interface, Stream
  // output). From the first dQ beat of block 1 the receiver refuses one edge in REFUSAL_PERIOD, and block 1 may
  // take no longer than block 0, whose beats were all taken, plus one cycle for each beat refused in block 1. Block
  // n's time runs from its first dQ beat to the next block's first dQ beat.
  localparam int REFUSAL_PERIOD = 13;

  bit out_edges_on = 1'b0;
  longint out_taken_at [$];
  longint out_refused_at [$];
  longint out_starved_at [$];

  always @(posedge clk) begin
    if (out_edges_on && rst_n && compute_reset_edges == 0) begin
      if (stream_out_valid && stream_out_ready) begin
        out_taken_at.push_back(cycle);
      end
      if (stream_out_valid && !stream_out_ready) begin
        out_refused_at.push_back(cycle);
      end
      if (!stream_out_valid && stream_out_ready) begin
        out_starved_at.push_back(cycle);
      end
    end
  end

  function automatic int edges_between(input longint edges [$], input longint first, input longint last);
    int count;

    count = 0;
    foreach (edges[i]) begin
      if (edges[i] >= first && edges[i] <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic test_refusal_cost();
    int slot;
    bit measured;

    load_job("multi", slot);
    if (job_blocks[slot] < 3) begin
      finish_bench("the refusal test needs a job of three blocks");
    end
    if (ready_mode != READY_ALWAYS || step_window > 0 || source_idle_pct > 0) begin
      finish_bench("the refusal test needs a receiver that takes every beat and a source that is never idle");
    end
    write_register(REG_IRQ_ENABLE, 32'd3);
    configure(slot);
    monitor_events = 1'b1;
    refuse_every = REFUSAL_PERIOD;
    refuse_job = slot;
    refuse_block = 1;
    out_edges_on = 1'b1;
    start_job(slot, -1);
    measured = 1'b0;
    fork
      wait_job_end(slot);
      begin
        // measured as soon as block 2's first dQ beat is in, so that a failure is reported where it is seen
        while (job_block_cycle[slot][2] < 0 && job_running) begin
          @(posedge clk);
        end
        @(negedge clk);
        if (job_block_cycle[slot][2] >= 0) begin
          measure_refusal_cost(slot);
          measured = 1'b1;
        end
      end
    join
    out_edges_on = 1'b0;
    if (!measured) begin
      report_error("the first dQ beat of block 2 was not seen, so block 1 was not measured");
    end
    wait_events(1);
    check_job_registers(slot);
  endtask

  task automatic measure_refusal_cost(input int slot);
    longint block_time [2];
    longint block_one_last;
    int first_of_block;
    int refused;
    int starved;

    if (job_block_cycle[slot][0] < 0 || job_block_cycle[slot][1] < 0) begin
      report_error("the first dQ beats of blocks 0 and 1 were not both seen, so no block was measured");
      return;
    end
    first_of_block = -1;
    foreach (out_taken_at[i]) begin
      if (out_taken_at[i] == job_block_cycle[slot][1]) begin
        first_of_block = i;
      end
    end
    if (first_of_block < 0 || first_of_block + BLOCK_OUT_BEATS > out_taken_at.size()) begin
      report_error("the dQ beats of block 1 were not all seen");
      return;
    end
    block_one_last = out_taken_at[first_of_block + BLOCK_OUT_BEATS - 1];
    block_time[0] = job_block_cycle[slot][1] - job_block_cycle[slot][0];
    block_time[1] = job_block_cycle[slot][2] - job_block_cycle[slot][1];
    refused = edges_between(out_refused_at, job_block_cycle[slot][1], job_block_cycle[slot][2] - 1);
    starved = edges_between(out_starved_at, job_block_cycle[slot][1], block_one_last);
    $display("block 0: %0d cycles with every beat taken; block 1: %0d cycles with %0d beats refused (one edge in %0d from its first dQ beat), limit %0d", block_time[0], block_time[1], refused, REFUSAL_PERIOD, block_time[0] + refused);
    $display("block 1's dQ beats left from cycle %0d to %0d; stream_out_valid was low at %0d of those edges with stream_out_ready high", job_block_cycle[slot][1], block_one_last, starved);
    if (block_time[1] > block_time[0] + refused) begin
      report_error($sformatf("block 1 took %0d cycles with %0d beats refused, more than block 0's %0d cycles plus one for each refused beat (%0d), %0d cycles over", block_time[1], refused, block_time[0], block_time[0] + refused, block_time[1] - block_time[0] - refused));
    end
  endtask

  // AXI RESET AFTER THE BLOCK-DONE EVENT
  // axi_rst_n leaves the running job alone, and after done JOB_DS_AMAX holds the max |dS| of the last job
  // (interface, Registers; integration notes, Programming sequence). A one-block job's block-done event is read
  // through irq, and axi_rst_n is then held for its minimum length inside the dQ burst. After done the copies must
  // give the job's figures.
  task automatic test_axi_reset_late();
    int slot;
    int waited;
    logic [31:0] value;
    logic [31:0] earlier [3];
    logic [7:0] address [3] = '{REG_BLOCKS_DONE, REG_BLOCK_DS_AMAX, REG_JOB_DS_AMAX};
    string name [3] = '{"BLOCKS_DONE", "BLOCK_DS_AMAX", "JOB_DS_AMAX"};
    logic [31:0] expected [3];
    logic [31:0] mask [3] = '{32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

    load_job("single", slot);
    if (job_blocks[slot] != 1) begin
      finish_bench("the late AXI reset test needs a one-block job");
    end
    expected = '{32'd1, job_amax[slot][0], job_amax[slot][1]};
    write_register(REG_IRQ_ENABLE, 32'd1);
    configure(slot);
    monitor_events = 1'b1;
    events_job = slot;
    start_job(slot, -1);

    // The event monitor reads the block-done event against the model.
    waited = 0;
    while (events_blocks < 1 && job_running && waited < 2 * STALL_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (events_blocks < 1) begin
      end_part("no block-done event was seen through irq");
      return;
    end
    for (int i = 0; i < 3; i++) begin
      read_register(address[i], earlier[i]);
    end
    monitor_events = 1'b0;
    while (job_block_cycle[slot][0] < 0) begin
      @(posedge clk);
    end
    repeat (100 + int'(test_draw(600))) @(posedge clk);
    if (sink_next - job_out_base[slot] >= BLOCK_OUT_BEATS) begin
      report_error($sformatf("the dQ burst ended before axi_rst_n, at %0d beats out", sink_next - job_out_base[slot]));
    end
    $display("axi_rst_n asserted at cycle %0d inside the dQ burst, %0d beats in and %0d out; before it BLOCKS_DONE = %0d, BLOCK_DS_AMAX = %08h, JOB_DS_AMAX = %08h", cycle, source_next - job_in_base[slot], sink_next - job_out_base[slot], earlier[0][15:0], earlier[1], earlier[2]);
    pulse_axi_reset(AXI_RESET_CYCLES);

    wait_job_end(slot);
    repeat (4 * SETTLE_CYCLES) @(posedge clk);
    check_status(2'b10, "STATUS after the job");
    expect_register(REG_IRQ_STATUS, 32'd2, 32'h0000_0003, "IRQ_STATUS after the job, with axi_rst_n before its job-done event");
    for (int i = 0; i < 3; i++) begin
      read_register(address[i], value);
      $display("after done: %s = %08h, the model's %08h, read %08h before axi_rst_n", name[i], value & mask[i], expected[i], earlier[i] & mask[i]);
      if ((value & mask[i]) !== (expected[i] & mask[i])) begin
        report_error($sformatf("after done, with axi_rst_n inside the job's dQ burst: %s = %08h, expected the job's %08h (the model's, read as %08h before the reset)", name[i], value & mask[i], expected[i], earlier[i] & mask[i]));
      end
    end
  endtask

  // RECORDS ACROSS BACK-TO-BACK JOBS
  // BLOCKS_DONE, BLOCK_DS_AMAX and JOB_DS_AMAX keep the last job's values until the next job's first block-done
  // event (interface, Registers). Five one-block jobs run back to back, each accepted at the edge after done rises,
  // while the job-done event of the job before is still on its way to the AXI side. Two of them start from a start
  // held across the end of the job before and two from one pulse sampled at the edge at which done rises, and each
  // way meets axi_clk rising at D+1 and at D+2, where D is the edge at which done rises.
  localparam int RECORD_JOBS = 5;
  localparam int START_LEAD_BEATS = 400;   // the held start rises within this many beats of the job's last one
  localparam int IRQ_WAIT_CYCLES = 64;

  task automatic after_edge();
    @(posedge clk);
    #10ps;
  endtask

  // The receiver takes every beat, but holds the job's last beat for one edge where that puts done in the wanted
  // phase. done rises 3 edges after the last beat leaves, so axi_clk first rises 2 edges after done exactly when
  // the last beat leaves at a falling edge of axi_clk. With start_beat set, start rises once that beat is next.
  task automatic place_last_beat(input int slot, input bit late, input int start_beat, output longint handshake);
    int last;

    last = job_out_base[slot] + job_out_count[slot] - 1;
    handshake = -1;
    while (sink_next <= last) begin
      after_edge();
      if (start_beat >= 0 && sink_next >= start_beat) begin
        start = 1'b1;
      end
      if (sink_next == last && stream_out_valid === 1'b1) begin
        handshake = cycle + 1;
        if ((axi_clk === 1'b1) != late) begin
          sink_hold = 1'b1;
          after_edge();
          sink_hold = 1'b0;
          handshake = cycle + 1;
        end
        break;
      end
    end
    if (handshake < 0) begin
      report_error($sformatf("the last beat of job %0d left before it could be placed", slot));
    end
  endtask

  // Ends job slot and has job next accepted at the edge after done rises. late_seen tells whether axi_clk rose at
  // the edge at which done rose, so that its first rise after done came 2 edges later.
  task automatic end_into_next(input int slot, input int next, input bit held, input bit late, output bit late_seen,
                               output bit accepted);
    longint handshake;
    longint sample_edge;
    longint done_edge;
    int start_beat;

    late_seen = 1'b0;
    accepted = 1'b0;
    plan_windows(next);
    start_beat = held ? job_out_base[slot] + job_out_count[slot] - 1 - int'(test_draw(START_LEAD_BEATS)) : -1;
    place_last_beat(slot, late, start_beat, handshake);
    if (handshake < 0) begin
      return;
    end
    while (cycle < handshake + 2) begin
      after_edge();
    end
    if (job_last_beat_cycle[slot] != handshake) begin
      report_error($sformatf("the last beat of job %0d left at edge %0d, planned for %0d", slot, job_last_beat_cycle[slot], handshake));
    end
    if (done !== 1'b0) begin
      report_error($sformatf("done high 2 edges after the last beat of job %0d", slot));
    end

    // Start pulse at the predicted done edge
    sample_edge = -1;
    if (!held) begin
      @(negedge clk);
      start = 1'b1;
      sample_edge = cycle + 1;
      @(negedge clk);
      start = 1'b0;
    end

    while (done !== 1'b1 && cycle < handshake + DONE_WINDOW) begin
      after_edge();
    end
    if (done !== 1'b1) begin
      start = 1'b0;
      report_error($sformatf("done did not rise within %0d edges of the last beat of job %0d", DONE_WINDOW, slot));
      return;
    end
    done_edge = cycle;
    late_seen = axi_clk === 1'b1;
    job_start_cycle[next] = done_edge;
    last_progress = cycle;
    if (done_edge != handshake + 3) begin
      report_error($sformatf("done of job %0d rose at edge %0d, not 3 edges after the last beat left at edge %0d", slot, done_edge, handshake));
    end
    if (!held && sample_edge != done_edge) begin
      report_error($sformatf("the start pulse for job %0d was sampled at edge %0d, but done rose at edge %0d", next, sample_edge, done_edge));
    end

    // Accept at the next edge
    after_edge();
    if (held) begin
      start = 1'b0;
    end
    accepted = done === 1'b0;
    if (!accepted) begin
      report_error($sformatf("job %0d was not accepted at the edge after done rose (edge %0d)", next, done_edge + 1));
    end
    if (sink_next != job_out_base[slot] + job_out_count[slot] || source_next != job_in_base[slot] + job_in_count[slot]) begin
      report_error($sformatf("job %0d ended with %0d of %0d beats in and %0d of %0d beats out", slot, source_next - job_in_base[slot], job_in_count[slot], sink_next - job_out_base[slot], job_out_count[slot]));
    end
    $display("job %0d (%s) ended after %0d cycles, %0d output mismatches so far", slot, job_case[slot], job_last_beat_cycle[slot] - job_start_cycle[slot], mismatches);
  endtask

  // On the job-done interrupt IRQ_STATUS is cleared first, so that a read of it after the records shows whether
  // the next job's first block-done event came before them.
  task automatic check_records_at_irq(input int slot, input string how);
    int waited;
    logic [31:0] status;
    logic [31:0] value [3];
    logic [31:0] expected [3];
    logic [7:0] address [3] = '{REG_BLOCKS_DONE, REG_BLOCK_DS_AMAX, REG_JOB_DS_AMAX};
    string name [3] = '{"BLOCKS_DONE", "BLOCK_DS_AMAX", "JOB_DS_AMAX"};
    logic [31:0] mask [3] = '{32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

    waited = 0;
    while (irq !== 1'b1 && waited < IRQ_WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (irq !== 1'b1) begin
      report_error($sformatf("job %0d (%s): no job-done interrupt within %0d cycles", slot, how, IRQ_WAIT_CYCLES));
      return;
    end
    read_register(REG_IRQ_STATUS, status);
    if (status[1:0] !== 2'b11) begin
      report_error($sformatf("job %0d (%s): IRQ_STATUS = %08h at the job-done interrupt, expected both events", slot, how, status));
    end
    write_register(REG_IRQ_STATUS, 32'd3);

    // Records
    expected = '{32'(job_blocks[slot]), job_amax[slot][job_blocks[slot] - 1], job_amax[slot][job_blocks[slot]]};
    for (int i = 0; i < 3; i++) begin
      read_register(address[i], value[i]);
    end
    $display("job %0d (%s) done: BLOCKS_DONE = %0d, BLOCK_DS_AMAX = %08h, JOB_DS_AMAX = %08h, the model's %0d, %08h, %08h", slot, how, value[0] & mask[0], value[1], value[2], expected[0], expected[1], expected[2]);
    for (int i = 0; i < 3; i++) begin
      if ((value[i] & mask[i]) !== (expected[i] & mask[i])) begin
        report_error($sformatf("job %0d (%s), after the job-done interrupt: %s = %08h, expected %08h", slot, how, name[i], value[i] & mask[i], expected[i] & mask[i]));
      end
    end

    read_register(REG_IRQ_STATUS, status);
    if (status[1:0] !== 2'b00) begin
      report_error($sformatf("job %0d (%s): IRQ_STATUS = %08h after the records were read, so an event came before the reads ended", slot, how, status));
    end
  endtask

  task automatic test_back_to_back_records();
    string cases [RECORD_JOBS] = '{"single", "scales", "tiny", "single", "scales"};
    int slot [RECORD_JOBS];
    bit held [RECORD_JOBS - 1];
    bit late [RECORD_JOBS - 1];
    bit phase_seen [2][2];
    bit late_seen;
    bit accepted;
    longint handshake;
    string how;

    if (ready_mode != READY_ALWAYS || step_window > 0 || source_idle_pct > 0) begin
      finish_bench("the back-to-back records test needs a receiver that takes every beat and a source that is never idle");
    end
    for (int i = 0; i < RECORD_JOBS; i++) begin
      load_job(cases[i], slot[i]);
      if (job_blocks[slot[i]] != 1) begin
        finish_bench("the back-to-back records test needs one-block jobs");
      end
    end

    // Held starts for the first two ends, pulses for the next two, each pair in both phases
    for (int pair = 0; pair < 2; pair++) begin
      late[2 * pair] = test_draw(2) == 0;
      late[2 * pair + 1] = !late[2 * pair];
      held[2 * pair] = pair == 0;
      held[2 * pair + 1] = pair == 0;
    end
    for (int way = 0; way < 2; way++) begin
      phase_seen[way] = '{1'b0, 1'b0};
    end

    write_register(REG_IRQ_ENABLE, 32'd2);
    configure(slot[0]);
    start_job(slot[0], -1);
    for (int i = 0; i < RECORD_JOBS - 1; i++) begin
      configure(slot[i + 1]);
      end_into_next(slot[i], slot[i + 1], held[i], late[i], late_seen, accepted);
      how = held[i] ? "start held" : "start pulse at D";
      how = $sformatf("%s, axi_clk rising at D+%0d", how, late_seen ? 2 : 1);
      check_records_at_irq(slot[i], how);
      if (accepted) begin
        phase_seen[held[i]][late_seen] = 1'b1;
      end
    end

    // Last job, with no job behind it
    place_last_beat(slot[RECORD_JOBS - 1], test_draw(2) == 0, -1, handshake);
    wait_job_end(slot[RECORD_JOBS - 1]);
    check_records_at_irq(slot[RECORD_JOBS - 1], "last job");
    check_job_registers(slot[RECORD_JOBS - 1]);

    for (int way = 0; way < 2; way++) begin
      for (int phase = 0; phase < 2; phase++) begin
        how = (way == 1) ? "start held" : "a start pulse at D";
        if (!phase_seen[way][phase]) begin
          report_error($sformatf("no job ended into an accepted next job with %s and axi_clk rising at D+%0d", how, phase + 1));
        end
      end
    end
  endtask

  // PARTS
  function automatic string part_name(input int part);
    if (part_test[part] == "source_alternate") begin
      return {part_test[part], ", ", offer_pattern_name(part_variant[part])};
    end
    return part_test[part];
  endfunction

  function automatic bit known_test(input string name);
    case (name)
      "workload", "backpressure", "held_beats", "back_to_back", "special", "reset_compute", "reset_axi",
      "reset_both", "axi", "source_alternate", "refusal_cost", "axi_reset_late", "back_to_back_records": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic add_parts(input string name);
    int variants;

    if (!known_test(name)) begin
      finish_bench({"unknown test ", name});
    end
    variants = (name == "source_alternate") ? SOURCE_PATTERNS : 1;
    for (int variant = 0; variant < variants; variant++) begin
      if (part_count >= MAX_PARTS) begin
        finish_bench($sformatf("more than %0d parts in one run", MAX_PARTS));
      end
      part_test[part_count] = name;
      part_variant[part_count] = variant;
      part_count++;
    end
  endtask

  // +test= takes one name or several with commas between them.
  task automatic plan_parts(input string list);
    int first;

    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        add_parts(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endtask

  task automatic run_part();
    string ending;

    if (part_count > 1) begin
      $display("part %0d of %0d: %s", part_index + 1, part_count, part_name(part_index));
    end
    // The test runs until it returns or a failure cuts the part short.
    fork
      case (part_test[part_index])
        "workload": test_workload();
        "backpressure": test_backpressure();
        "held_beats": test_held_beats();
        "back_to_back": test_back_to_back();
        "special": test_special();
        "reset_compute": test_reset_compute();
        "reset_axi": test_reset_axi();
        "reset_both": test_reset_both();
        "axi": test_axi();
        "source_alternate": test_source_alternate(part_variant[part_index]);
        "refusal_cost": test_refusal_cost();
        "axi_reset_late": test_axi_reset_late();
        "back_to_back_records": test_back_to_back_records();
      endcase
      wait (part_cut);
    join_any
    disable fork;

    ending = part_cut ? ", cut short" : "";
    part_result[part_index] = $sformatf("part %0d of %0d (%s): %0d errors, %0d output mismatches in %0d cycles%s", part_index + 1, part_count, part_name(part_index), errors - part_first_errors, mismatches - part_first_mismatches, cycle - part_first_cycle, ending);
    parts_done++;
    if (part_count > 1) begin
      $display("%s", part_result[part_index]);
    end
  endtask

  // The part before may have been cut short with transfers open and the job stalled. Both resets then go down
  // first, so that those transfers are abandoned and the event monitor ends its reads, before the bench's
  // own state is cleared.
  task automatic reset_between_parts();
    cycle_limit = cycle + PART_CYCLES;
    monitor_events = 1'b0;
    job_running = 1'b0;
    if (part_cut) begin
      @(posedge clk);
      random_delay_in_cycle();
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      write_busy = 1'b0;
      read_busy = 1'b0;
    end
    while (monitor_busy) begin
      @(posedge clk);
    end

    // Ports and bench state
    start = 1'b0;
    sink_hold = 1'b0;
    {s_axil_awvalid, s_axil_wvalid, s_axil_bready, s_axil_arvalid, s_axil_rready} = 5'b0;
    job_count = 0;
    source_next = 0;
    source_limit = 0;
    source_restart = -1;
    o_beat_taken_at = -1;
    sink_next = 0;
    sink_limit = 0;
    sink_restart = -1;
    window_count = 0;
    window_next = 0;
    step_wait = 0;
    events_job = 0;
    events_blocks = 0;
    events_jobs_done = 0;
    offer_every = 0;
    offer_distance = 1;
    offer_anchor = -1;
    offer_switch_count = 0;
    offer_switch_next = 0;
    offer_wait_check = 1'b0;
    offer_wait_from = -1;
    offer_longest_wait = 0;
    offer_longest_hold = 0;
    offer_longest_beat = -1;
    offer_longest_hold_beat = -1;
    refuse_every = 0;
    refuse_job = -1;
    refuse_block = -1;
    out_edges_on = 1'b0;
    out_taken_at.delete();
    out_refused_at.delete();
    out_starved_at.delete();
    if (part_cut_errors > 0) begin
      $display("%0d errors reported while part %0d was cut short were not counted", part_cut_errors, part_index);
    end
    part_cut_errors = 0;
    part_first_errors = errors;
    part_first_mismatches = mismatches;
    part_first_cycle = cycle;
    part_cut = 1'b0;

    @(posedge clk);
    random_delay_in_cycle();
    power_on_reset();
    last_progress = cycle;
  endtask

  // SEQUENCE
  initial begin
    string mode;

    if ($value$plusargs("case_dir=%s", case_dir)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("ready_pct=%d", ready_pct)) begin
    end
    if ($value$plusargs("step_window=%d", step_window)) begin
    end
    if ($value$plusargs("source_idle_pct=%d", source_idle_pct)) begin
    end
    mode = "always";
    if ($value$plusargs("ready=%s", mode)) begin
    end
    case (mode)
      "always": ready_mode = READY_ALWAYS;
      "random": ready_mode = READY_RANDOM;
      "after_valid": ready_mode = READY_AFTER_VALID;
      default: finish_bench({"unknown receiver ", mode});
    endcase
    plan_parts(test_name);
    test_random = mix(32'(seed) * 32'd2654435761 + 32'd17);
    source_random = mix(test_random ^ 32'h1234_5678);
    sink_random = mix(test_random ^ 32'h8765_4321);
    $display("test %s, seed %0d, receiver %s at %0d%%, step window %0d beats, clk period %0d ps", test_name, seed, mode, ready_pct, step_window, period_ps);

    // The first reset stays inside the loop. Verilator's --output-split-cfuncs, as sign-off builds the bench,
    // can split a fork at the top level of this block from the declaration of its join.
    for (int part = 0; part < part_count; part++) begin
      part_index = part;
      if (part == 0) begin
        power_on_reset();
      end
      else begin
        reset_between_parts();
      end
      run_part();
    end
    run_reset_sweep();
    if (mismatches > 0) begin
      report_error($sformatf("%0d output beats differ from the model", mismatches));
    end
    finish_bench("");
  end

`include "attnbwd_tb_sweep.svh"

endmodule
