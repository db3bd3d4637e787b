// Input write bus along the spine, and the two sets of block scales.
module attnbwd_write_bus (
  input  logic clk,
  input  logic west_rst_n,
  input  logic centre_rst_n,
  input  logic east_rst_n,
  input  logic scan_en,
  input  logic beat_valid,
  input  logic beat_kv,
  input  logic beat_header,
  input  logic beat_do,
  input  logic beat_q,
  input  logic beat_p,
  input  logic beat_o,
  input  logic beat_last,
  input  logic beat_buffer,
  input  logic [7:0] beat_index,
  input  logic [255:0] beat_data,
  output logic west_valid,
  output logic west_kv,
  output logic west_do,
  output logic west_q,
  output logic west_p,
  output logic west_buffer,
  output logic [7:0] west_index,
  output logic [255:0] west_data,
  output logic centre_valid,
  output logic centre_kv,
  output logic centre_header,
  output logic centre_q,
  output logic centre_o,
  output logic centre_last,
  output logic centre_buffer,
  output logic [7:0] centre_index,
  output logic [255:0] centre_data,
  output logic east_valid,
  output logic east_do,
  output logic east_q,
  output logic east_p,
  output logic [7:0] east_index,
  output logic [255:0] east_data,
  output logic [1:0][31:0] scale_q,
  output logic [1:0][31:0] scale_do,
  output logic [1:0][31:0] scale_o,
  output logic [1:0][31:0] scale_p
);

  logic west_header;
  logic west_o;
  logic west_last;
  logic centre_do;
  logic centre_p;
  logic east_load;
  logic west_clk;
  logic centre_clk;
  logic east_clk;

  // WEST STAGE
  // The west stage writes dO0, Q0, P0 and K along the west half, so it takes the half's
  // reset rather than the stream port's.
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_kv <= beat_kv;
    west_header <= beat_header;
    west_do <= beat_do;
    west_q <= beat_q;
    west_p <= beat_p;
    west_o <= beat_o;
    west_last <= beat_last;
    west_buffer <= beat_buffer;
    west_index <= beat_index;
  end

  attnbwd_clock_gate u_west_gate (
    .clk(clk),
    .enable(beat_valid | ~west_rst_n),
    .scan_en(scan_en),
    .gated_clk(west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= beat_data;
  end

  // CENTRE STAGE
  always_ff @(posedge clk) begin
    if (!centre_rst_n) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    centre_kv <= west_kv;
    centre_header <= west_header;
    centre_do <= west_do;
    centre_q <= west_q;
    centre_p <= west_p;
    centre_o <= west_o;
    centre_last <= west_last;
    centre_buffer <= west_buffer;
    centre_index <= west_index;
  end

  attnbwd_clock_gate u_centre_gate (
    .clk(clk),
    .enable(west_valid | ~centre_rst_n),
    .scan_en(scan_en),
    .gated_clk(centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_data <= west_data;
  end

  // EAST STAGE
  // Only beats for buffer 1 travel on to the east half.
  assign east_load = centre_valid & centre_buffer & (centre_do | centre_q | centre_p);

  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= east_load;
    end
  end

  always_ff @(posedge clk) begin
    east_do <= centre_do;
    east_q <= centre_q;
    east_p <= centre_p;
    east_index <= centre_index;
  end

  attnbwd_clock_gate u_east_gate (
    .clk(clk),
    .enable(east_load | ~east_rst_n),
    .scan_en(scan_en),
    .gated_clk(east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_data <= centre_data;
  end

  // BLOCK SCALES
  // Block n writes set n mod 2, which block n-2 has finished with.
  always_ff @(posedge clk) begin
    if (centre_valid && centre_header) begin
      scale_q[centre_buffer] <= centre_data[31:0];
      scale_do[centre_buffer] <= centre_data[63:32];
      scale_o[centre_buffer] <= centre_data[95:64];
      scale_p[centre_buffer] <= centre_data[127:96];
    end
  end

endmodule
