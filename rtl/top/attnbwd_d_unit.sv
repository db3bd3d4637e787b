// D unit forming D[i] as the sum of dO[i][d] * O[i][d], sixteen products per cycle, into the D file.
module attnbwd_d_unit (
  input  logic clk,
  input  logic rst_n,
  input  logic checks_on,             // assertions only: high once reset has reached the logic
  input  logic scan_en,
  input  logic beat_valid,
  input  logic beat_p,
  input  logic beat_o,
  input  logic beat_buffer,
  input  logic [7:0] beat_index,
  input  logic centre_valid,
  input  logic centre_q,
  input  logic centre_o,
  input  logic centre_buffer,
  input  logic [7:0] centre_index,
  input  logic [255:0] centre_data,
  input  logic [1:0][31:0] scale_do,
  input  logic [1:0][31:0] scale_o,
  input  logic [1:0][255:0] do_data,
  output logic [1:0] d_read,
  output logic [7:0] d_read_address,
  output logic mul_request,
  output logic [31:0] mul_a,
  output logic [31:0] mul_b,
  input  logic product_valid,
  input  logic [31:0] product,
  input  logic d_pop,
  output logic [31:0] d_value,
  output logic d_written
);

  logic prefetch;
  logic read_pending;
  logic read_returning;
  logic read_buffer;
  logic return_buffer;
  logic [255:0] do_word;
  logic do_clk;
  logic first_half;
  logic second_half;
  logic [127:0] group_a;
  logic [127:0] group_b;
  logic part_valid;
  logic part_clk;
  logic [127:0] part_a;
  logic [127:0] part_b;
  logic half_valid;
  logic [41:0] half_sum;
  logic half_nan;
  logic high_half;
  logic low_clk;
  logic [41:0] low_sum;
  logic low_nan;
  logic sum_clk;
  logic sum_valid;
  logic [41:0] exact_sum;
  logic exact_nan;
  logic round_valid;
  logic [31:0] group_value;
  logic scale_request;
  logic scale_pending;
  logic [31:0] d_scale;
  logic term_valid;
  logic term_clk;
  logic [31:0] term;
  logic [7:0] term_count;
  logic [1:0] add_row_end;
  logic [1:0] add_block_end;
  logic sum_ready;
  logic [31:0] row_sum;
  logic d_write;
  logic d_shift;
  logic d_clk;
  logic [63:0][31:0] d_file;
  logic [6:0] d_count;
  logic d_full;

  // dO PREFETCH
  // The dO word of O beat k is read when beat k-1 stands in the pin register, and that of
  // beat 0 at the first P beat, so that it waits at the centre when its O beat arrives there.
  assign prefetch = beat_valid & ((beat_o & (beat_index != 8'd255)) | (beat_p & (beat_index == 8'd0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_read <= 2'b00;
      read_pending <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      d_read[0] <= prefetch & ~beat_buffer;
      d_read[1] <= prefetch & beat_buffer;
      read_pending <= |d_read;
      read_returning <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    d_read_address <= beat_o ? beat_index + 8'd1 : 8'd0;
    read_buffer <= d_read[1];
    return_buffer <= read_buffer;
  end

  attnbwd_clock_gate u_do_gate (
    .clk(clk),
    .enable(read_returning | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(do_clk)
  );

  always_ff @(posedge do_clk) begin
    do_word <= do_data[return_buffer];
  end

  // EXACT GROUP
  // Each O beat is one group, formed from its low sixteen products and then its high
  // sixteen. The write bus holds the beat for both cycles, since no beat follows an O beat.
  // Each half is summed on its own and the two exact sums are added after. The group
  // sum is used in its full-group form with the upper sixteen codes tied to zero, which
  // synthesis removes, since its part form feeds the first half back into its carry
  // propagation.
  assign first_half = centre_valid & centre_o;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else begin
      second_half <= first_half;
    end
  end

  assign group_a = second_half ? centre_data[255:128] : centre_data[127:0];
  assign group_b = second_half ? do_word[255:128] : do_word[127:0];

  // The selected half is registered before the products, since the half select
  // fans out to every operand bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= first_half | second_half;
    end
  end

  attnbwd_clock_gate u_part_gate (
    .clk(clk),
    .enable(first_half | second_half | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_a <= group_a;
    part_b <= group_b;
  end

  attnbwd_group_sum #(
    .PRODUCTS(32)
  ) u_group_sum (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(1'b1),
    .in_valid(part_valid),
    .in_last(1'b1),
    .a({128'd0, part_a}),
    .b({128'd0, part_b}),
    .out_valid(half_valid),
    .sum(half_sum),
    .nan(half_nan)
  );

  // The halves of a group leave the sum in order, low half first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_half <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      if (half_valid) begin
        high_half <= ~high_half;
      end
      sum_valid <= half_valid & high_half;
    end
  end

  attnbwd_clock_gate u_low_gate (
    .clk(clk),
    .enable((half_valid & ~high_half) | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_sum <= half_sum;
    low_nan <= half_nan;
  end

  attnbwd_clock_gate u_sum_gate (
    .clk(clk),
    .enable((half_valid & high_half) | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    exact_sum <= low_sum + half_sum;
    exact_nan <= low_nan | half_nan;
  end

  attnbwd_group_round u_group_round (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(1'b1),
    .in_valid(sum_valid),
    .sum(exact_sum),
    .nan(exact_nan),
    .out_valid(round_valid),
    .value(group_value)
  );

  // SCALE MULTIPLY
  // The block's s_dO * s_O is formed on the shared multiplier at its first Q beat, when
  // no group is in flight.
  assign scale_request = centre_valid & centre_q & (centre_index == 8'd0);
  assign mul_request = scale_request | round_valid;
  assign mul_a = scale_request ? scale_do[centre_buffer] : group_value;
  assign mul_b = scale_request ? scale_o[centre_buffer] : d_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_pending <= 1'b0;
    end else if (scale_request) begin
      scale_pending <= 1'b1;
    end else if (product_valid) begin
      scale_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && scale_pending) begin
      d_scale <= product;
    end
  end

  // ROW ACCUMULATION
  // Terms arrive in beat order, four to a row and at least two cycles apart, so the
  // adder's result for one term is at its output when the next term of the row arrives.
  // Each product is registered beside the adder, as the multiplier stands apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid & ~scale_pending;
    end
  end

  attnbwd_clock_gate u_term_gate (
    .clk(clk),
    .enable((product_valid & ~scale_pending) | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(term_clk)
  );

  always_ff @(posedge term_clk) begin
    term <= product;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_count <= 8'd0;
    end else if (term_valid) begin
      term_count <= term_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    add_row_end <= {add_row_end[0], term_count[1:0] == 2'd3};
    add_block_end <= {add_block_end[0], term_count == 8'd255};
  end

  attnbwd_fp32_add u_add (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(1'b1),
    .in_valid(term_valid),
    .a(term_count[1:0] == 2'd0 ? 32'h0000_0000 : row_sum),
    .b(term),
    .out_valid(sum_ready),
    .sum(row_sum)
  );

  // D FILE
  // Rows are written and read in order, and the writes of a block come only after the
  // last read of the previous one, so the file is a shift register without a read mux.
  assign d_write = sum_ready & add_row_end[1];
  assign d_shift = d_write | d_pop;

  attnbwd_clock_gate u_file_gate (
    .clk(clk),
    .enable(d_shift | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_file <= {d_file[62:0], row_sum};
  end

  assign d_value = d_file[63];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_written <= 1'b0;
    end else begin
      d_written <= d_write & add_block_end[1];
    end
  end

  // D FILE ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_count <= 7'd0;
      d_full <= 1'b0;
    end else begin
      d_count <= d_count + 7'(d_write) - 7'(d_pop);
      if (d_write && d_count == 7'd63) begin
        d_full <= 1'b1;
      end else if (d_pop && d_count == 7'd1) begin
        d_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(d_write && d_full))
        else $error("attnbwd_d_unit: D entry written before the last read of the current block");
      assert (!(d_pop && !d_full))
        else $error("attnbwd_d_unit: D entry read before its block is complete");
      assert (!(d_write && d_pop))
        else $error("attnbwd_d_unit: D entry written and read in one cycle");
    end
  end

endmodule
