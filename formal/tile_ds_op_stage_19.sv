module tile_ds_op_stage_19
  import attnbwd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic [3:0]           lane_id,
  input  logic [WORD_BITS-1:0] bcast_data,
  input  logic [CTRL_BITS-1:0] bcast_ctrl,
  input  logic [31:0]          partial_in,
  input  logic [7:0]           byte_in
);

  localparam int P_READ_STAGE = 14;

  logic [31:0] reference_result;
  logic [31:0] mutant_result;

  attnbwd_tile reference (
    .clk(clk), .rst_n(rst_n), .advance(advance), .lane_id(lane_id), .bcast_data(bcast_data),
    .bcast_ctrl(bcast_ctrl), .partial_in(partial_in), .byte_in(byte_in),
    .result_out(reference_result), .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  attnbwd_tile_stage_19_dv mutant (
    .clk(clk), .rst_n(rst_n), .advance(advance), .lane_id(lane_id), .bcast_data(bcast_data),
    .bcast_ctrl(bcast_ctrl), .partial_in(partial_in), .byte_in(byte_in),
    .result_out(mutant_result), .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  // OP AT THE PORTS
  logic       op_valid;
  logic [2:0] op_kind;
  logic [1:0] acc_start;
  logic       acc_last;
  logic       key;

  assign op_valid = bcast_ctrl[CTRL_OP_VALID];
  assign op_kind = bcast_ctrl[CTRL_OP_KIND +: 3];
  assign acc_start = bcast_ctrl[CTRL_ACC_START +: 2];
  assign acc_last = bcast_ctrl[CTRL_ACC_LAST];
  assign key = bcast_ctrl[CTRL_INDEX + 6];

  // PHASE B ROWS
  // DP ops come in rows of eight in consecutive advance cycles, with word w and key select
  // (0, l), (0, l+16), (1, l) up to (3, l+16), each key's first op starting from zero and its
  // last ending the sum (Schedule, phase B). Other ops come only between rows. A reset drops
  // the ops in flight, and the row with them.
  logic reset_seen = 1'b0;
  logic [2:0] row_step;
  logic dp_op;

  assign dp_op = op_valid && op_kind == OP_DP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      row_step <= 3'd0;
    end else if (advance && dp_op) begin
      row_step <= row_step + 3'd1;
    end
  end

  always_comb begin
    if (reset_seen && rst_n && advance) begin
      if (row_step != 3'd0) begin
        assume (dp_op);
      end
      if (dp_op) begin
        assume (key == row_step[0]);
        assume (acc_start == (row_step[2:1] == 2'd0 ? START_ZERO : START_RUNNING));
        assume (acc_last == (row_step[2:1] == 2'd3));
      end
    end
  end

  // TAGS AND P READ
  // Only the flag of stage 19 differs, and it reaches nothing but the count of dS writes
  // ahead of the P read, which the dS unit takes only with an ending DP op at the P read stage.
  // The fields of a stage are compared while it holds an op, since only valid is reset.
  always_comb begin
    if (reset_seen) begin
      assert (reference.op_valid == mutant.op_valid);
      if (reference.op_valid) begin
        assert (reference.ctrl_q == mutant.ctrl_q);
      end
      assert (reference.valid_q == mutant.valid_q);
      for (int stage = 2; stage <= 27; stage++) begin
        if (reference.valid_q[stage]) begin
          assert (reference.kind_q[stage] == mutant.kind_q[stage]);
          assert (reference.last_q[stage] == mutant.last_q[stage]);
          assert (reference.key_q[stage] == mutant.key_q[stage]);
        end
      end
      if (reference.ds_op[P_READ_STAGE]) begin
        assert (reference.writes_ahead == mutant.writes_ahead);
      end
    end
  end

endmodule
