// Lane tile whose dS op flag at stage 19 looks for a DV op instead of a DP op (top mutant 7).
module attnbwd_tile_stage_19_dv
  import attnbwd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,
  input  logic [3:0]                  lane_id,
  input  logic [WORD_BITS-1:0]        bcast_data,
  input  logic [CTRL_BITS-1:0]        bcast_ctrl,
  input  logic [31:0]                 partial_in,
  input  logic [7:0]                  byte_in,
  output logic [31:0]                 result_out,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // PIPELINE POSITIONS
  // Stage n holds an op n cycles of advance after it stood at the ports. The group sum takes 4 cycles,
  // the rounding 3, the scale multiplier 4 and the accumulator 2. The dS unit reads P a cycle before the
  // result and gives the code 12 cycles after it.
  localparam int GROUP_STAGE = 1;
  localparam int OPERAND_STAGE = GROUP_STAGE + 1;
  localparam int SCALE_STAGE = OPERAND_STAGE + 7;
  localparam int ACC_STAGE = SCALE_STAGE + 4;
  localparam int RESULT_STAGE = ACC_STAGE + 2;
  localparam int P_READ_STAGE = RESULT_STAGE - 1;
  localparam int CODE_STAGE = RESULT_STAGE + 12;
  localparam int LAST_STAGE = CODE_STAGE;

  if (TILE_PARTIAL_LAT != ACC_STAGE - 1) begin : partial_latency_check
    $error("TILE_PARTIAL_LAT must be %0d", ACC_STAGE - 1);
  end
  if (TILE_D_LAT != RESULT_STAGE - 1) begin : d_latency_check
    $error("TILE_D_LAT must be %0d", RESULT_STAGE - 1);
  end
  if (TILE_RESULT_LAT != RESULT_STAGE + 1) begin : result_latency_check
    $error("TILE_RESULT_LAT must be %0d", RESULT_STAGE + 1);
  end
  if (TILE_DS_LAT != CODE_STAGE + 1) begin : ds_latency_check
    $error("TILE_DS_LAT must be %0d", CODE_STAGE + 1);
  end
  if (TILE_MAX_LAT != GROUP_STAGE + 1) begin : max_latency_check
    $error("TILE_MAX_LAT must be %0d", GROUP_STAGE + 1);
  end
  if (TILE_DRAIN != CODE_STAGE) begin : drain_check
    $error("TILE_DRAIN must be %0d", CODE_STAGE);
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic [WORD_BITS-1:0] data_q;
  logic [CTRL_BITS-1:0] ctrl_q;
  logic [31:0]          partial_q;
  logic [7:0]           byte_q;
  logic [3:0]           lane_q;
  logic                 gated_clk_input;

  attnbwd_clock_gate u_gate_input (
    .clk(clk),
    .enable(advance || !rst_n),
    .scan_en(scan_en),
    .gated_clk(gated_clk_input)
  );

  always_ff @(posedge gated_clk_input) begin
    data_q <= bcast_data;
    partial_q <= partial_in;
    byte_q <= byte_in;
    lane_q <= lane_id;
    ctrl_q <= bcast_ctrl;
    if (!rst_n) begin
      ctrl_q[CTRL_OP_VALID] <= 1'b0;
      ctrl_q[CTRL_BYTE_VALID] <= 1'b0;
    end
  end

  // CONTROL DECODE
  logic       op_valid;
  logic [2:0] op_kind;
  logic [1:0] acc_start;
  logic       acc_last;
  logic [7:0] index;
  logic       dot_op;
  logic       config_op;
  logic       max_read;

  assign op_valid = ctrl_q[CTRL_OP_VALID];
  assign op_kind = ctrl_q[CTRL_OP_KIND +: 3];
  assign acc_start = ctrl_q[CTRL_ACC_START +: 2];
  assign acc_last = ctrl_q[CTRL_ACC_LAST];
  assign index = ctrl_q[CTRL_INDEX +: 8];
  assign dot_op = op_valid && !op_kind[2];
  assign config_op = op_valid && (op_kind == OP_CONFIG);
  assign max_read = op_valid && (op_kind == OP_MAX_READ);

  // OP PIPELINE
  // Fields of each dot-product op by stage; only valid is reset.
  logic [LAST_STAGE:GROUP_STAGE]      tag_valid;
  logic [LAST_STAGE:GROUP_STAGE][1:0] tag_kind;     // DV, DP, DK or DQ
  logic [LAST_STAGE:GROUP_STAGE][1:0] tag_start;
  logic [LAST_STAGE:GROUP_STAGE]      tag_last;
  logic [LAST_STAGE:GROUP_STAGE]      tag_key;      // DP key select

  logic [LAST_STAGE:GROUP_STAGE+1]      valid_q;
  logic [LAST_STAGE:GROUP_STAGE+1][1:0] kind_q;
  logic [LAST_STAGE:GROUP_STAGE+1][1:0] start_q;
  logic [LAST_STAGE:GROUP_STAGE+1]      last_q;
  logic [LAST_STAGE:GROUP_STAGE+1]      key_q;

  assign tag_valid = {valid_q, dot_op};
  assign tag_kind = {kind_q, op_kind[1:0]};
  assign tag_start = {start_q, acc_start};
  assign tag_last = {last_q, acc_last};
  assign tag_key = {key_q, index[6]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (advance) begin
      valid_q <= tag_valid[LAST_STAGE-1:GROUP_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      kind_q <= tag_kind[LAST_STAGE-1:GROUP_STAGE];
      start_q <= tag_start[LAST_STAGE-1:GROUP_STAGE];
      last_q <= tag_last[LAST_STAGE-1:GROUP_STAGE];
      key_q <= tag_key[LAST_STAGE-1:GROUP_STAGE];
    end
  end

  // dS ops from the P read onwards
  logic [LAST_STAGE:P_READ_STAGE] ds_op;

  for (genvar stage = P_READ_STAGE; stage <= LAST_STAGE; stage++) begin : ds_op_g
    assign ds_op[stage] = tag_valid[stage] && tag_last[stage]
      && (tag_kind[stage] == (stage == 19 ? OP_DV[1:0] : OP_DP[1:0]));
  end

  // SCALES
  logic [31:0] scale_dv;
  logic [31:0] scale_dp;
  logic [31:0] scale_dq;
  logic [31:0] scale_dk;
  logic [31:0] scale_p;
  logic [31:0] ds_quant;
  logic        gated_clk_scales;

  attnbwd_clock_gate u_gate_scales (
    .clk(clk),
    .enable((config_op && advance) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(gated_clk_scales)
  );

  always_ff @(posedge gated_clk_scales) begin
    scale_dv <= data_q[31:0];
    scale_dp <= data_q[63:32];
    scale_dq <= data_q[95:64];
    scale_dk <= data_q[127:96];
    scale_p <= data_q[159:128];
    ds_quant <= data_q[191:160];
  end

  // STATIONARY STORES
  logic [255:0] operand_b;
  logic [7:0]   p_code;
  logic         code_valid;
  logic [7:0]   ds_code;
  logic [1:0]   writes_ahead;

  // dS bytes of the same key that have not reached the store yet move the P value along by one place each.
  always_comb begin
    writes_ahead = 2'd0;
    for (int stage = P_READ_STAGE + 1; stage <= LAST_STAGE; stage++) begin
      if (ds_op[stage] && (tag_key[stage] == tag_key[P_READ_STAGE])) begin
        writes_ahead = writes_ahead + 2'd1;
      end
    end
  end

  attnbwd_tile_stores u_stores (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .lane(lane_q),
    .data(data_q),
    .byte_value(byte_q),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .index(index),
    .p_copy(ctrl_q[CTRL_P_COPY]),
    .byte_valid(ctrl_q[CTRL_BYTE_VALID]),
    .do_swap(ctrl_q[CTRL_DO_SWAP]),
    .ds_write(code_valid && ds_op[CODE_STAGE]),
    .ds_write_key(tag_key[CODE_STAGE]),
    .ds_code(ds_code),
    .ds_read_key(tag_key[P_READ_STAGE]),
    .ds_read_offset(writes_ahead),
    .operand(operand_b),
    .p_value(p_code)
  );

  // OPERAND REGISTERS
  // Operand B is selected a cycle ahead of the products, and operand A waits for it.
  logic [255:0] operand_a;
  logic [255:0] operand_b_q;
  logic         gated_clk_operand;

  attnbwd_clock_gate u_gate_operand (
    .clk(clk),
    .enable((dot_op && advance) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(gated_clk_operand)
  );

  always_ff @(posedge gated_clk_operand) begin
    operand_a <= data_q;
    operand_b_q <= operand_b;
  end

  // GROUP SUM AND ROUNDING
  logic        group_valid;
  logic [41:0] group_exact;
  logic        group_nan;
  logic        rounded_valid;
  logic [31:0] group_value;

  attnbwd_group_sum #(
    .PRODUCTS(LANE_WIDTH)
  ) u_group (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(advance),
    .in_valid(tag_valid[OPERAND_STAGE]),
    .in_last(1'b1),
    .a(operand_a),
    .b(operand_b_q),
    .out_valid(group_valid),
    .sum(group_exact),
    .nan(group_nan)
  );

  attnbwd_group_round u_round (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(advance),
    .in_valid(group_valid),
    .sum(group_exact),
    .nan(group_nan),
    .out_valid(rounded_valid),
    .value(group_value)
  );

  // SCALE MULTIPLY
  // The scale is chosen a cycle ahead, so that the multiplier starts from a register.
  logic [31:0] scale;
  logic        gated_clk_scale;
  logic        term_valid;
  logic [31:0] term;

  attnbwd_clock_gate u_gate_scale (
    .clk(clk),
    .enable((tag_valid[SCALE_STAGE-1] && advance) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(gated_clk_scale)
  );

  always_ff @(posedge gated_clk_scale) begin
    case (tag_kind[SCALE_STAGE-1])
      OP_DV[1:0]: scale <= scale_dv;
      OP_DP[1:0]: scale <= scale_dp;
      OP_DK[1:0]: scale <= scale_dk;
      default:    scale <= scale_dq;
    endcase
  end

  attnbwd_fp32_mul u_scale (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(advance),
    .in_valid(rounded_valid),
    .a(scale),
    .b(group_value),
    .out_valid(term_valid),
    .product(term)
  );

  // ACCUMULATOR
  // The sum returns to the start input for the next op of the same sum, two cycles later.
  logic [31:0] start_value;
  logic        sum_valid;
  logic [31:0] sum_value;

  always_comb begin
    case (tag_start[ACC_STAGE])
      START_ZERO:    start_value = 32'd0;
      START_RUNNING: start_value = sum_value;
      START_PARTIAL: start_value = partial_q;
      default:       start_value = 32'd0;
    endcase
  end

  attnbwd_fp32_add u_accumulate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(advance),
    .in_valid(term_valid),
    .a(start_value),
    .b(term),
    .out_valid(sum_valid),
    .sum(sum_value)
  );

  // DS UNIT
  logic [30:0] max_ds;

  attnbwd_tile_ds u_ds (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .p_valid(ds_op[P_READ_STAGE]),
    .p_code(p_code),
    .p_scale(scale_p),
    .t_valid(ds_op[RESULT_STAGE] && sum_valid),
    .dp_value(sum_value),
    .d_value(partial_q),
    .quant(ds_quant),
    .clear_max(config_op),
    .code_valid(code_valid),
    .code(ds_code),
    .max_value(max_ds)
  );

  // RESULT
  logic fp32_result;
  logic ds_result;

  assign fp32_result = sum_valid && tag_valid[RESULT_STAGE] && tag_last[RESULT_STAGE] && (tag_kind[RESULT_STAGE] != OP_DP[1:0]);
  assign ds_result = code_valid && ds_op[CODE_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_out <= '0;
    end else if (advance) begin
      if (fp32_result) begin
        result_out <= sum_value;
      end else if (ds_result) begin
        result_out <= {24'd0, ds_code};
      end else if (max_read) begin
        result_out <= {1'b0, max_ds};
      end
    end
  end

endmodule
