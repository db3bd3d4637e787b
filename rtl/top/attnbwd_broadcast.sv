// Broadcast, dO byte and partial paths from the SRAM output registers to the lanes.
module attnbwd_broadcast (
  input  logic clk,
  input  logic [3:0] quarter_rst_n,
  input  logic west_rst_n,
  input  logic centre_rst_n,
  input  logic east_rst_n,
  input  logic scan_en,
  input  logic [3:0] quarter_advance,
  input  logic west_advance,
  input  logic centre_advance,
  input  logic east_advance,
  input  logic [127:0] k_data,
  input  logic [127:0] v_data,
  input  logic [1:0][255:0] q_data,
  input  logic [1:0][255:0] do_data,
  input  logic [1:0][255:0] p_data,
  input  logic [1:0][255:0] dk_data,
  input  logic [1:0][255:0] dv_data,
  input  logic [1:0] bcast_source,
  input  logic [1:0] bcast_halves,
  input  logic [1:0] byte_halves,
  input  logic byte_high,
  input  logic partial_load,
  input  logic partial_dk,
  input  logic config_select,
  input  logic [255:0] config_data,
  input  logic checks_on,             // assertions only: high once reset has reached the logic
  input  logic d_select,              // assertions only: the scheduler's select, which the quarters copy
  input  logic d_select_next,
  input  logic [31:0] d_value,
  input  logic [attnbwd_pkg::CTRL_BITS-1:0] ctrl,
  output logic [3:0][255:0] quarter_data,
  output logic [3:0][attnbwd_pkg::CTRL_BITS-1:0] quarter_ctrl,
  output logic [attnbwd_pkg::LANES-1:0][7:0] lane_byte,
  output logic [attnbwd_pkg::LANES-1:0][31:0] lane_partial,
  output logic [255:0] west_partial,
  output logic [255:0] east_partial
);

  import attnbwd_pkg::*;

  logic [255:0] west_select;
  logic [255:0] east_select;
  logic [255:0] west_half;
  logic [255:0] east_half;
  logic [255:0] root_data;
  logic [CTRL_BITS-1:0] root_ctrl;
  logic [127:0] west_bytes;
  logic [127:0] east_bytes;
  logic [127:0] west_byte_half;
  logic [127:0] east_byte_half;
  logic [127:0] root_bytes;
  logic [1:0] west_source;
  logic [1:0] east_source;
  logic west_enable;
  logic east_enable;
  logic west_byte_enable;
  logic east_byte_enable;
  logic west_byte_high;
  logic east_byte_high;
  logic west_partial_load;
  logic east_partial_load;
  logic west_partial_dk;              // assertions only
  logic east_partial_dk;              // assertions only
  logic [7:0] west_group_dk;
  logic [7:0] east_group_dk;
  logic west_clk;
  logic east_clk;
  logic root_clk;
  logic west_partial_clk;
  logic east_partial_clk;
  logic [3:0] quarter_clk;

  // HALF AND ROOT GATES
  attnbwd_clock_gate u_west_gate (
    .clk(clk),
    .enable(west_advance | ~west_rst_n),
    .scan_en(scan_en),
    .gated_clk(west_clk)
  );

  attnbwd_clock_gate u_east_gate (
    .clk(clk),
    .enable(east_advance | ~east_rst_n),
    .scan_en(scan_en),
    .gated_clk(east_clk)
  );

  attnbwd_clock_gate u_root_gate (
    .clk(clk),
    .enable(centre_advance | ~centre_rst_n),
    .scan_en(scan_en),
    .gated_clk(root_clk)
  );

  // SELECT REGISTERS
  // Each half has its own copy of the selects beside its multiplexers, since one copy
  // cannot drive both ends of the spine in a cycle. Each copy stands on its half's gated
  // clock, so it holds with advance like the registers that it steers.
  attnbwd_tree_reg #(
    .WIDTH(7)
  ) u_west_select (
    .clk(west_clk),
    .in({bcast_source, bcast_halves[0], byte_halves[0], byte_high, partial_load, partial_dk}),
    .out({west_source, west_enable, west_byte_enable, west_byte_high, west_partial_load, west_partial_dk})
  );

  attnbwd_tree_reg #(
    .WIDTH(7)
  ) u_east_select (
    .clk(east_clk),
    .in({bcast_source, bcast_halves[1], byte_halves[1], byte_high, partial_load, partial_dk}),
    .out({east_source, east_enable, east_byte_enable, east_byte_high, east_partial_load, east_partial_dk})
  );

  // HALF MULTIPLEXERS
  // Each half drives zeros when it is not the source, so that the root is an OR. For
  // KV_LOAD the west half carries K in the low 128 bits and the east half V above it.
  always_comb begin
    case (west_source)
      2'd0: west_select = {128'd0, k_data};
      2'd1: west_select = do_data[0];
      2'd2: west_select = q_data[0];
      default: west_select = p_data[0];
    endcase
  end

  always_comb begin
    case (east_source)
      2'd0: east_select = {v_data, 128'd0};
      2'd1: east_select = do_data[1];
      2'd2: east_select = q_data[1];
      default: east_select = p_data[1];
    endcase
  end

  // Lane l takes byte l, or byte l + 16 when byte_high is set.
  assign west_bytes = west_byte_high ? do_data[0][255:128] : do_data[0][127:0];
  assign east_bytes = east_byte_high ? do_data[1][255:128] : do_data[1][127:0];

  always_ff @(posedge west_clk) begin
    west_half <= west_enable ? west_select : 256'd0;
    west_byte_half <= west_byte_enable ? west_bytes : 128'd0;
  end

  always_ff @(posedge east_clk) begin
    east_half <= east_enable ? east_select : 256'd0;
    east_byte_half <= east_byte_enable ? east_bytes : 128'd0;
  end

  // STORED PARTIALS
  // Each half's partial register reads dK and dV at the end of the spine and feeds the
  // lanes of both quarters of the half, so it takes the half's advance and reset.
  attnbwd_clock_gate u_west_partial_gate (
    .clk(clk),
    .enable((west_advance & west_partial_load) | ~west_rst_n),
    .scan_en(scan_en),
    .gated_clk(west_partial_clk)
  );

  attnbwd_clock_gate u_east_partial_gate (
    .clk(clk),
    .enable((east_advance & east_partial_load) | ~east_rst_n),
    .scan_en(scan_en),
    .gated_clk(east_partial_clk)
  );

  // Each 32-bit group takes its own copy of the dK select, because a half's 256 partial
  // registers spread over about 250 um of the spine and one flop cannot reach them all in a
  // cycle. The copies are tree registers so that synthesis keeps them apart.
  for (genvar group = 0; group < 8; group++) begin : g_partial_group
    attnbwd_tree_reg u_west_dk (
      .clk(west_clk),
      .in(partial_dk),
      .out(west_group_dk[group])
    );

    attnbwd_tree_reg u_east_dk (
      .clk(east_clk),
      .in(partial_dk),
      .out(east_group_dk[group])
    );

    always_ff @(posedge west_partial_clk) begin
      west_partial[32 * group +: 32] <= west_group_dk[group]
        ? dk_data[0][32 * group +: 32] : dv_data[0][32 * group +: 32];
    end

    always_ff @(posedge east_partial_clk) begin
      east_partial[32 * group +: 32] <= east_group_dk[group]
        ? dk_data[1][32 * group +: 32] : dv_data[1][32 * group +: 32];
    end

    always_ff @(posedge clk) begin
      if (checks_on) begin
        assert (west_group_dk[group] == west_partial_dk)
          else $error("attnbwd_broadcast: west copy %0d of the partial select differs from the half's select", group);
        assert (east_group_dk[group] == east_partial_dk)
          else $error("attnbwd_broadcast: east copy %0d of the partial select differs from the half's select", group);
      end
    end
  end

  // ROOT
  always_ff @(posedge root_clk) begin
    root_data <= west_half | east_half | (config_select ? config_data : 256'd0);
    root_bytes <= west_byte_half | east_byte_half;
  end

  always_ff @(posedge clk) begin
    if (!centre_rst_n) begin
      root_ctrl <= '0;
    end else if (centre_advance) begin
      root_ctrl <= ctrl;
    end
  end

  // QUARTERS
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    attnbwd_clock_gate u_quarter_gate (
      .clk(clk),
      .enable(quarter_advance[quarter] | ~quarter_rst_n[quarter]),
      .scan_en(scan_en),
      .gated_clk(quarter_clk[quarter])
    );

    logic [255:0] data;

    always_ff @(posedge quarter_clk[quarter]) begin
      data <= root_data;
    end

    assign quarter_data[quarter] = data;

    always_ff @(posedge clk) begin
      if (!quarter_rst_n[quarter]) begin
        quarter_ctrl[quarter] <= '0;
      end else if (quarter_advance[quarter]) begin
        quarter_ctrl[quarter] <= root_ctrl;
      end
    end
  end

  // D SELECT
  // The D select reaches the partial registers of all sixteen lanes, from the middle of the
  // spine to both ends. Each quarter therefore keeps its own copy of the scheduler's last
  // select stage, loaded from the stage before it on the quarter's own advance and reset
  // leaves, which switch in the same cycles as the scheduler's.
  logic [3:0] quarter_d_select;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_d_select
    always_ff @(posedge clk) begin
      if (!quarter_rst_n[quarter]) begin
        quarter_d_select[quarter] <= 1'b0;
      end else if (quarter_advance[quarter]) begin
        quarter_d_select[quarter] <= d_select_next;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_on) begin
        assert (quarter_d_select[quarter] == d_select)
          else $error("attnbwd_broadcast: quarter %0d D select differs from the scheduler's", quarter);
      end
    end
  end

  // LANE REGISTERS
  // Lane l stands in spine quarter 2*(l/8) + (l/2)%2, and its byte and partial
  // registers are clocked with that quarter. Partials of lanes 0 to 7 come from the
  // west SRAMs and those of lanes 8 to 15 from the east ones, so each passes a register
  // of its own quarter instead of the root, with the same latency as a root stage.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int QUARTER = 2 * (lane / 8) + (lane / 2) % 2;

    logic [31:0] stored_partial;
    logic [31:0] side_partial;
    logic [7:0] byte_value;
    logic [31:0] partial_value;

    if (lane < 8) begin : g_west
      assign stored_partial = west_partial[32 * lane +: 32];
    end else begin : g_east
      assign stored_partial = east_partial[32 * (lane - 8) +: 32];
    end

    always_ff @(posedge quarter_clk[QUARTER]) begin
      side_partial <= quarter_d_select[QUARTER] ? d_value : stored_partial;
    end

    always_ff @(posedge quarter_clk[QUARTER]) begin
      byte_value <= root_bytes[8 * lane +: 8];
      partial_value <= side_partial;
    end

    assign lane_byte[lane] = byte_value;
    assign lane_partial[lane] = partial_value;
  end

endmodule
