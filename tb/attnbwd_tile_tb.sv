// Self-checking testbench of one lane tile, driven by a lane trace of the reference model.
module attnbwd_tile_tb;
  import attnbwd_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_RECORDS = 16384;
  localparam int MAX_RESULTS = 8192;
  localparam int LATENCY_SPAN = 64;
  localparam int RESET_CYCLES = 4;
  localparam int MAX_PRINTED = 10;

  // Record layout of ops.hex
  localparam int PARTIAL_LSB = 256;
  localparam int BYTE_LSB = 288;
  localparam int CTRL_LSB = 296;

  // CLOCK
  real period_ns = 0.943;
  logic clk = 1'b0;

  initial begin
    int period_ps;
    int high_ps;

    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic advance = 1'b0;
  logic [3:0] lane_id = 4'd0;
  logic [WORD_BITS-1:0] bcast_data = '0;
  logic [CTRL_BITS-1:0] bcast_ctrl = '0;
  logic [31:0] partial_in = 32'd0;
  logic [7:0] byte_in = 8'd0;
  logic [31:0] result_out;
  logic scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  attnbwd_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .lane_id(lane_id),
    .bcast_data(bcast_data),
    .bcast_ctrl(bcast_ctrl),
    .partial_in(partial_in),
    .byte_in(byte_in),
    .result_out(result_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // TRACE
  logic [319:0] records [MAX_RECORDS];
  logic [31:0] results [MAX_RESULTS];
  logic [31:0] counts [3];
  int record_count = 0;
  int result_count = 0;

  // Per issue slot: partial or D value due at partial_in, and a result due on result_out
  logic partial_due [MAX_RECORDS + LATENCY_SPAN];
  logic [31:0] partial_value [MAX_RECORDS + LATENCY_SPAN];
  logic result_due [MAX_RECORDS + LATENCY_SPAN];
  logic [2:0] result_kind [MAX_RECORDS + LATENCY_SPAN];

  // Options
  string case_dir = "tests/cases";
  string case_name = "tile_lane5";
  int seed = 1;
  int stall_pct = 0;
  bit reset_test = 1'b0;
  bit idle_like_next = 1'b0;

  int errors = 0;
  int checked = 0;
  bit finished = 1'b0;
  int unsigned random_state = 32'h1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [WORD_BITS-1:0] random_word();
    logic [WORD_BITS-1:0] value;

    for (int i = 0; i < WORD_BITS / 32; i++) begin
      value[32*i +: 32] = next_random();
    end
    return value;
  endfunction

  function automatic string kind_name(input logic [2:0] kind);
    case (kind)
      OP_DV: return "DV";
      OP_DP: return "DP (dS)";
      OP_DK: return "DK";
      OP_DQ: return "DQ";
      OP_MAX_READ: return "MAX_READ";
      default: return "?";
    endcase
  endfunction

  // The process stops here, since $finish ends the run only after the current time step.
  task automatic finish_bench(input string reason);
    if (finished) begin
      forever @(posedge clk);
    end
    finished = 1'b1;
    if (reason != "") begin
      $display("ERROR: %s", reason);
      errors++;
    end
    $display("checked %0d results, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
    forever @(posedge clk);
  endtask

  task automatic report_error(input string message);
    errors++;
    if (errors <= MAX_PRINTED && !finished) begin
      $display("ERROR: %s", message);
    end
  endtask

  // LOADING
  task automatic load_trace();
    string folder;
    logic [CTRL_BITS-1:0] ctrl;
    logic [2:0] kind;
    int due;
    int latency;
    int expected_results;

    folder = {case_dir, "/", case_name};
    for (int i = 0; i < 3; i++) begin
      counts[i] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[0] == 32'hFFFF_FFFF || counts[1] == 32'hFFFF_FFFF || counts[2] == 32'hFFFF_FFFF) begin
      finish_bench({"cannot read ", folder, "/counts.hex"});
    end
    record_count = int'(counts[0]);
    result_count = int'(counts[1]);
    lane_id = counts[2][3:0];
    if (record_count < 1 || record_count > MAX_RECORDS || result_count < 1 || result_count > MAX_RESULTS) begin
      finish_bench($sformatf("case %s has %0d records and %0d results, beyond the bench's arrays", case_name, record_count, result_count));
    end

    records[record_count - 1] = {320{1'b1}};
    results[result_count - 1] = 32'hFFFF_FFFF;
    $readmemh({folder, "/ops.hex"}, records, 0, record_count - 1);
    $readmemh({folder, "/results.hex"}, results, 0, result_count - 1);
    if (records[record_count - 1] === {320{1'b1}} || results[result_count - 1] === 32'hFFFF_FFFF) begin
      finish_bench({"cannot read the records or results of ", folder});
    end

    // Due slots from the op stream
    for (int i = 0; i < MAX_RECORDS + LATENCY_SPAN; i++) begin
      partial_due[i] = 1'b0;
      partial_value[i] = 32'd0;
      result_due[i] = 1'b0;
      result_kind[i] = 3'd0;
    end
    expected_results = 0;
    for (int i = 0; i < record_count; i++) begin
      ctrl = records[i][CTRL_LSB +: CTRL_BITS];
      kind = ctrl[CTRL_OP_KIND +: 3];
      if (ctrl[CTRL_OP_VALID]) begin
        if (ctrl[CTRL_ACC_START +: 2] == START_PARTIAL) begin
          due = i + TILE_PARTIAL_LAT;
          if (partial_due[due]) begin
            finish_bench($sformatf("trace error: two partials due in slot %0d", due));
          end
          partial_due[due] = 1'b1;
          partial_value[due] = records[i][PARTIAL_LSB +: 32];
        end
        if (kind == OP_DP && ctrl[CTRL_ACC_LAST]) begin
          due = i + TILE_D_LAT;
          if (partial_due[due]) begin
            finish_bench($sformatf("trace error: two partials due in slot %0d", due));
          end
          partial_due[due] = 1'b1;
          partial_value[due] = records[i][PARTIAL_LSB +: 32];
        end

        latency = -1;
        if (ctrl[CTRL_ACC_LAST] && (kind == OP_DV || kind == OP_DK || kind == OP_DQ)) begin
          latency = TILE_RESULT_LAT;
        end
        if (ctrl[CTRL_ACC_LAST] && kind == OP_DP) begin
          latency = TILE_DS_LAT;
        end
        if (kind == OP_MAX_READ) begin
          latency = TILE_MAX_LAT;
        end
        if (latency >= 0) begin
          due = i + latency;
          if (result_due[due]) begin
            finish_bench($sformatf("trace error: two results due in slot %0d", due));
          end
          result_due[due] = 1'b1;
          result_kind[due] = kind;
          expected_results++;
        end
      end
    end
    if (expected_results != result_count) begin
      finish_bench($sformatf("trace error: ops give %0d results, results.hex has %0d", expected_results, result_count));
    end
    $display("case %s: lane %0d, %0d records, %0d results", case_name, lane_id, record_count, result_count);
  endtask

  // DRIVING
  // Fields that the op does not use carry random values, so that a tile that samples them at the wrong time fails.
  // Without op_valid only byte_valid has a meaning, and while advance is low no input has one.
  task automatic drive_slot(input int slot, input logic advance_value);
    logic [319:0] record;
    logic [CTRL_BITS-1:0] ctrl;
    logic [CTRL_BITS-1:0] kept;
    logic [CTRL_BITS-1:0] other;

    if (!advance_value) begin
      drive_idle(1'b0);
      return;
    end
    record = (slot < record_count) ? records[slot] : '0;
    ctrl = record[CTRL_LSB +: CTRL_BITS];

    // An idle record takes its other fields at random, or from a record picked at random so that they look like an op.
    // With +idle_like_next they are those of the next op, the likeliest to be mistaken for it.
    if (!ctrl[CTRL_OP_VALID]) begin
      kept = CTRL_BITS'(1) << CTRL_BYTE_VALID;
      other = next_random() % 2 == 0 ? CTRL_BITS'(next_random()) : records[next_random() % record_count][CTRL_LSB +: CTRL_BITS];
      if (idle_like_next) begin
        for (int later = slot + 1; later < record_count; later++) begin
          if (records[later][CTRL_LSB + CTRL_OP_VALID]) begin
            other = records[later][CTRL_LSB +: CTRL_BITS];
            break;
          end
        end
      end
      ctrl = (ctrl & kept) | (other & ~kept & ~(CTRL_BITS'(1) << CTRL_OP_VALID));
    end

    advance = advance_value;
    bcast_ctrl = ctrl;
    bcast_data = ctrl[CTRL_OP_VALID] ? record[WORD_BITS-1:0] : random_word();
    byte_in = ctrl[CTRL_BYTE_VALID] ? record[BYTE_LSB +: 8] : 8'(next_random());
    partial_in = partial_due[slot] ? partial_value[slot] : next_random();
  endtask

  task automatic drive_idle(input logic advance_value);
    advance = advance_value;
    bcast_ctrl = CTRL_BITS'(next_random());
    bcast_data = random_word();
    byte_in = 8'(next_random());
    partial_in = next_random();
  endtask

  // Reset with advance held low, since reset must act regardless of it, also on stages behind clock gates.
  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    drive_idle(1'b0);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      drive_idle(1'b0);
    end
    rst_n = 1'b1;
  endtask

  // CHECKING
  // result_out may change only when a result falls due, and is compared in the advance cycle of its slot.
  task automatic run_trace(input int stop_slot);
    int slot;
    int next_result;
    int last_slot;
    logic stall;
    logic [31:0] last_value;

    slot = 0;
    next_result = 0;
    last_slot = record_count + LATENCY_SPAN;
    last_value = result_out;
    while (slot < last_slot && slot != stop_slot) begin
      @(negedge clk);
      stall = (stall_pct > 0) && ((next_random() % 100) < stall_pct);
      drive_slot(slot, !stall);
      @(posedge clk);
      if (result_out !== last_value && !result_due[slot]) begin
        report_error($sformatf("slot %0d: result_out changed from %08h to %08h with no result due", slot, last_value, result_out));
      end
      if (advance && result_due[slot]) begin
        checked++;
        if (result_out !== results[next_result]) begin
          report_error($sformatf("result %0d (%s, slot %0d): expected %08h, got %08h", next_result, kind_name(result_kind[slot]), slot, results[next_result], result_out));
        end
        next_result++;
      end
      last_value = result_out;
      if (advance) begin
        slot++;
      end
    end
    if (slot == last_slot && next_result != result_count) begin
      report_error($sformatf("only %0d of %0d results were due", next_result, result_count));
    end
  endtask

  // WATCHDOG
  // Twice the trace, stretched by the stall rate, and room for the resets
  initial begin
    int limit;

    wait (record_count > 0);
    limit = 2 * (record_count + LATENCY_SPAN) * 100 / (100 - stall_pct) + 1000;
    repeat (limit) @(posedge clk);
    finish_bench("watchdog: the run did not end");
  end

  // SEQUENCE
  initial begin
    int stop_slot;

    if ($value$plusargs("case_dir=%s", case_dir)) begin
    end
    if ($value$plusargs("case=%s", case_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("stall_pct=%d", stall_pct)) begin
    end
    reset_test = $test$plusargs("reset_test");
    idle_like_next = $test$plusargs("idle_like_next");
    random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    if (stall_pct < 0 || stall_pct > 90) begin
      finish_bench("stall_pct must lie between 0 and 90");
    end

    load_trace();
    apply_reset();

    // Mid-trace reset, then a fresh trace
    if (reset_test) begin
      stop_slot = record_count / 4 + int'(next_random() % (record_count / 2));
      $display("reset in slot %0d, then a fresh trace", stop_slot);
      run_trace(stop_slot);
      apply_reset();
    end

    run_trace(-1);
    finish_bench("");
  end

endmodule
