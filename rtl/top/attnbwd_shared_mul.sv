// FP32 multiplier shared by the scheduler's block scale products and the D unit.
module attnbwd_shared_mul (
  input  logic clk,
  input  logic rst_n,
  input  logic checks_on,             // assertions only: high once reset has reached the logic
  input  logic scan_en,
  input  logic scale_request,
  input  logic [31:0] scale_a,
  input  logic [31:0] scale_b,
  output logic scale_valid,
  input  logic d_request,
  input  logic [31:0] d_a,
  input  logic [31:0] d_b,
  output logic d_valid,
  output logic [31:0] product
);

  logic factor_valid;
  logic [31:0] factor_a;
  logic [31:0] factor_b;
  logic scale_owner;         // the products in flight are the scheduler's
  logic product_valid;
  logic [3:0] scale_in_flight;
  logic [3:0] d_in_flight;

  // OPERANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
      scale_owner <= 1'b0;
    end else begin
      factor_valid <= scale_request | d_request;
      if (scale_request | d_request) begin
        scale_owner <= scale_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    factor_a <= scale_request ? scale_a : d_a;
    factor_b <= scale_request ? scale_b : d_b;
  end

  attnbwd_fp32_mul_five u_mul (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(1'b1),
    .in_valid(factor_valid),
    .a(factor_a),
    .b(factor_b),
    .out_valid(product_valid),
    .product(product)
  );

  assign scale_valid = product_valid & scale_owner;
  assign d_valid = product_valid & ~scale_owner;

  // EXCLUSIVE USE
  // The scale products of block n+1 are made in its dO preload, which starts only after
  // the D unit has written D of block n+1, and the D unit's own block scale is made at
  // the first Q beat, long after the preload of the block before. The owner flag relies
  // on that, and these checks prove it for every run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_in_flight <= 4'd0;
      d_in_flight <= 4'd0;
    end else begin
      scale_in_flight <= scale_in_flight + 4'(scale_request) - 4'(scale_valid);
      d_in_flight <= d_in_flight + 4'(d_request) - 4'(d_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(scale_request && (d_request || d_in_flight != 4'd0)))
        else $error("attnbwd_shared_mul: scale product requested while the D unit uses the multiplier");
      assert (!(d_request && scale_in_flight != 4'd0))
        else $error("attnbwd_shared_mul: D unit requested while scale products are in flight");
    end
  end

endmodule
