// FP32 multiplier in five stages for the engine top, with flush to zero and one quiet NaN.
module attnbwd_fp32_mul_five (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] product
);

  localparam int LOW_BITS = 22;
  localparam int WIDTH = 48;
  localparam int DIGITS = 13;
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Sign-extension constant of the Booth rows: minus the sum of 2^(25 + 2j).
  function automatic logic [WIDTH-1:0] booth_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (25 + 2 * digit < WIDTH) begin
        total = total - (WIDTH'(1) << (25 + 2 * digit));
      end
    end
    return total;
  endfunction

  function automatic logic [4:0] trailing_zeros(input logic [23:0] value);
    logic [4:0] count;
    count = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        count = 5'(bit_index);
      end
    end
    return count;
  endfunction

  // STAGE 1: CLASSIFY AND REDUCE PARTIAL PRODUCTS TO FOUR ROWS
  logic       sign_a;
  logic       sign_b;
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic [23:0] sig_a;
  logic [23:0] sig_b;
  logic       zero_a;
  logic       zero_b;
  logic       inf_a;
  logic       inf_b;
  logic       nan_a;
  logic       nan_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign sig_a = {1'b1, a[22:0]};
  assign sig_b = {1'b1, b[22:0]};
  assign zero_a = (exp_a == 8'd0);
  assign zero_b = (exp_b == 8'd0);
  assign inf_a = (exp_a == 8'hFF) && (a[22:0] == 23'd0);
  assign inf_b = (exp_b == 8'hFF) && (b[22:0] == 23'd0);
  assign nan_a = (exp_a == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (exp_b == 8'hFF) && (b[22:0] != 23'd0);

  // Radix-4 Booth digits of sig_b, padded with a zero below and two above
  logic [26:0] multiplier;
  logic [WIDTH-1:0] rows [DIGITS+1];
  logic [DIGITS-1:0] negative;

  assign multiplier = {2'b00, sig_b, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth_g
    logic [2:0] window;
    logic       one;
    logic       two;
    logic [24:0] magnitude;
    logic [25:0] row_bits;

    assign window = multiplier[2*digit +: 3];
    assign one = window[1] ^ window[0];
    assign two = (window == 3'b100) || (window == 3'b011);
    assign negative[digit] = window[2] && !(window[1] && window[0]);
    assign magnitude = ({25{one}} & {1'b0, sig_a}) | ({25{two}} & {sig_a, 1'b0});
    assign row_bits = {~negative[digit], magnitude ^ {25{negative[digit]}}};

    if (digit == 0) begin : first_g
      assign rows[digit] = WIDTH'(row_bits);
    end else begin : next_g
      assign rows[digit] = WIDTH'({row_bits, 1'b0, negative[digit-1]}) << (2 * digit - 2);
    end
  end

  assign rows[DIGITS] = booth_constant();

  logic [WIDTH-1:0] reduced [4];

  attnbwd_compressor_tree #(
    .ROWS(DIGITS + 1),
    .WIDTH(WIDTH),
    .OUT_ROWS(4)
  ) u_tree (
    .rows(rows),
    .reduced(reduced)
  );

  logic [5:0] zeros_sum;

  assign zeros_sum = 6'(trailing_zeros(sig_a)) + 6'(trailing_zeros(sig_b));

  logic             valid_1;
  logic             gated_clk_1;
  logic [WIDTH-1:0] rows_1 [4];
  logic [8:0]       exp_sum_1;
  logic             sign_1;
  logic             nan_1;
  logic             inf_1;
  logic             zero_1;
  logic             sticky_high_1;    // low 23 product bits not all zero
  logic             sticky_low_1;     // low 22 product bits not all zero

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else if (enable) begin
      valid_1 <= in_valid;
    end
  end

  attnbwd_clock_gate u_gate_1 (
    .clk(clk),
    .enable((in_valid && enable) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(gated_clk_1)
  );

  always_ff @(posedge gated_clk_1) begin
    for (int row = 0; row < 4; row++) begin
      rows_1[row] <= reduced[row];
    end
    exp_sum_1 <= {1'b0, exp_a} + {1'b0, exp_b};
    sign_1 <= sign_a ^ sign_b;
    nan_1 <= nan_a || nan_b || (inf_a && zero_b) || (inf_b && zero_a);
    inf_1 <= inf_a || inf_b;
    zero_1 <= zero_a || zero_b;
    sticky_high_1 <= (zeros_sum < 6'd23);
    sticky_low_1 <= (zeros_sum < 6'd22);
  end

  // STAGE 2: LAST COMPRESSION AND CARRY OUT OF THE LOW BITS
  // Only the bits from 22 up are kept, so the low bits leave just their carry.
  logic [WIDTH-1:0] pair [2];
  logic [LOW_BITS:0] low_sum;

  attnbwd_compressor_tree #(
    .ROWS(4),
    .WIDTH(WIDTH),
    .OUT_ROWS(2)
  ) u_tree_pair (
    .rows(rows_1),
    .reduced(pair)
  );

  assign low_sum = {1'b0, pair[0][LOW_BITS-1:0]} + {1'b0, pair[1][LOW_BITS-1:0]};

  logic        valid_2;
  logic        gated_clk_2;
  logic [25:0] high_2 [2];
  logic        carry_2;
  logic [8:0]  exp_sum_2;
  logic        sign_2;
  logic        nan_2;
  logic        inf_2;
  logic        zero_2;
  logic        sticky_high_2;
  logic        sticky_low_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else if (enable) begin
      valid_2 <= valid_1;
    end
  end

  attnbwd_clock_gate u_gate_2 (
    .clk(clk),
    .enable((valid_1 && enable) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(gated_clk_2)
  );

  always_ff @(posedge gated_clk_2) begin
    high_2[0] <= pair[0][LOW_BITS +: 26];
    high_2[1] <= pair[1][LOW_BITS +: 26];
    carry_2 <= low_sum[LOW_BITS];
    exp_sum_2 <= exp_sum_1;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    zero_2 <= zero_1;
    sticky_high_2 <= sticky_high_1;
    sticky_low_2 <= sticky_low_1;
  end

  // STAGE 3: CARRY PROPAGATION OF THE HIGH BITS
  logic [25:0] top_product;

  assign top_product = high_2[0] + high_2[1] + {25'd0, carry_2};

  logic        valid_3;
  logic        gated_clk_3;
  logic [25:0] top_3;
  logic [8:0]  exp_sum_3;
  logic        sign_3;
  logic        nan_3;
  logic        inf_3;
  logic        zero_3;
  logic        sticky_high_3;
  logic        sticky_low_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else if (enable) begin
      valid_3 <= valid_2;
    end
  end

  attnbwd_clock_gate u_gate_3 (
    .clk(clk),
    .enable((valid_2 && enable) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(gated_clk_3)
  );

  always_ff @(posedge gated_clk_3) begin
    top_3 <= top_product;
    exp_sum_3 <= exp_sum_2;
    sign_3 <= sign_2;
    nan_3 <= nan_2;
    inf_3 <= inf_2;
    zero_3 <= zero_2;
    sticky_high_3 <= sticky_high_2;
    sticky_low_3 <= sticky_low_2;
  end

  // STAGE 4: ROUND BOTH NORMALISATIONS, THEN SELECT
  // Both increments start from registers, so that the normalising select is not in front of a carry chain.
  logic [22:0] kept_high;
  logic [22:0] kept_low;
  logic        round_high;
  logic        round_low;
  logic [23:0] incremented_high;  // carry and fraction
  logic [23:0] incremented_low;
  logic [22:0] fraction;
  logic [1:0]  exponent_step;

  assign kept_high = top_3[24:2];
  assign kept_low = top_3[23:1];
  assign round_high = top_3[1] && (sticky_high_3 || top_3[2]);
  assign round_low = top_3[0] && (sticky_low_3 || top_3[1]);
  assign incremented_high = {1'b0, kept_high} + 24'd1;
  assign incremented_low = {1'b0, kept_low} + 24'd1;

  always_comb begin
    if (top_3[25]) begin
      fraction = round_high ? incremented_high[22:0] : kept_high;
      exponent_step = 2'd1 + 2'(round_high && incremented_high[23]);
    end else begin
      fraction = round_low ? incremented_low[22:0] : kept_low;
      exponent_step = 2'(round_low && incremented_low[23]);
    end
  end

  logic        valid_4;
  logic        gated_clk_4;
  logic [22:0] fraction_4;
  logic [1:0]  exponent_step_4;   // exponent above exp_sum - 127
  logic [8:0]  exp_sum_4;
  logic        sign_4;
  logic        nan_4;
  logic        inf_4;
  logic        zero_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else if (enable) begin
      valid_4 <= valid_3;
    end
  end

  attnbwd_clock_gate u_gate_4 (
    .clk(clk),
    .enable((valid_3 && enable) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(gated_clk_4)
  );

  always_ff @(posedge gated_clk_4) begin
    fraction_4 <= fraction;
    exponent_step_4 <= exponent_step;
    exp_sum_4 <= exp_sum_3;
    sign_4 <= sign_3;
    nan_4 <= nan_3;
    inf_4 <= inf_3;
    zero_4 <= zero_3;
  end

  // STAGE 5: EXPONENT AND PACK
  logic [9:0]  exponent;
  logic [31:0] packed_value;

  assign exponent = {1'b0, exp_sum_4} - 10'd127 + {8'd0, exponent_step_4};

  always_comb begin
    if (nan_4) begin
      packed_value = QUIET_NAN;
    end else if (inf_4) begin
      packed_value = {sign_4, 8'hFF, 23'd0};
    end else if (zero_4) begin
      packed_value = {sign_4, 31'd0};
    end else if (!exponent[9] && (exponent[8:0] >= 9'd255)) begin
      packed_value = {sign_4, 8'hFF, 23'd0};
    end else if (exponent[9] || (exponent == 10'd0)) begin
      packed_value = {sign_4, 31'd0};
    end else begin
      packed_value = {sign_4, exponent[7:0], fraction_4};
    end
  end

  logic gated_clk_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= valid_4;
    end
  end

  attnbwd_clock_gate u_gate_5 (
    .clk(clk),
    .enable((valid_4 && enable) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(gated_clk_5)
  );

  always_ff @(posedge gated_clk_5) begin
    product <= packed_value;
  end

endmodule
