// The twelve SRAMs of the spine with their near-macro request registers.
module attnbwd_memories (
  input  logic clk,
  input  logic checks_on,             // assertions only: high once reset has reached the logic
  input  logic scan_en,

  // ADVANCE AND RESET OF EACH SRAM
  input  logic k_advance,
  input  logic v_advance,
  input  logic [1:0] q_advance,
  input  logic [1:0] do_advance,
  input  logic [1:0] p_advance,
  input  logic [1:0] dk_advance,
  input  logic [1:0] dv_advance,
  input  logic k_rst_n,
  input  logic v_rst_n,
  input  logic [1:0] q_rst_n,
  input  logic [1:0] do_rst_n,
  input  logic [1:0] p_rst_n,
  input  logic [1:0] dk_rst_n,
  input  logic [1:0] dv_rst_n,

  // SCHEDULER READS, ISSUE STAGE
  input  logic k_read,
  input  logic v_read,
  input  logic [7:0] kv_address,
  input  logic [1:0] q_read,
  input  logic [7:0] q_address,
  input  logic [1:0] do_read,
  input  logic [7:0] do_address,
  input  logic [1:0] p_read,
  input  logic [5:0] p_address,
  input  logic [1:0] dk_read,
  input  logic [7:0] dk_address,
  input  logic [1:0] dv_read,
  input  logic [7:0] dv_address,

  // SCHEDULER WRITES
  input  logic west_write_dv,
  input  logic west_write_dk,
  input  logic [7:0] west_write_address,
  input  logic [255:0] west_write_data,
  input  logic east_write_dv,
  input  logic east_write_dk,
  input  logic [7:0] east_write_address,
  input  logic [255:0] east_write_data,
  input  logic [1:0] p_write,
  input  logic [5:0] p_write_address,
  input  logic [255:0] p_write_data,

  // INPUT SIDE
  input  logic west_valid,
  input  logic west_kv,
  input  logic west_do,
  input  logic west_q,
  input  logic west_p,
  input  logic west_buffer,
  input  logic [7:0] west_index,
  input  logic [255:0] west_data,
  input  logic centre_valid,
  input  logic centre_kv,
  input  logic [7:0] centre_index,
  input  logic [127:0] centre_v_data,
  input  logic east_valid,
  input  logic east_do,
  input  logic east_q,
  input  logic east_p,
  input  logic [7:0] east_index,
  input  logic [255:0] east_data,
  input  logic [1:0] d_read,
  input  logic [7:0] d_read_address,

  // OUTPUT REGISTERS
  output logic [127:0] k_data,
  output logic [127:0] v_data,
  output logic [1:0][255:0] q_data,
  output logic [1:0][255:0] do_data,
  output logic [1:0][255:0] p_data,
  output logic [1:0][255:0] dk_data,
  output logic [1:0][255:0] dv_data
);

  logic k_request;
  logic [7:0] k_request_address;
  logic v_request;
  logic [7:0] v_request_address;
  logic [1:0] q_request;
  logic [1:0][7:0] q_request_address;
  logic [1:0] do_request;
  logic [1:0][7:0] do_request_address;
  logic [1:0] p_request;
  logic [1:0][5:0] p_request_address;
  logic [1:0] dk_request;
  logic [1:0][7:0] dk_request_address;
  logic [1:0] dv_request;
  logic [1:0][7:0] dv_request_address;
  logic west_fill;
  logic east_fill;

  // REQUEST REGISTERS
  // Every SRAM keeps request and address registers beside its macro, on the macro's
  // advance and reset, so an address shared by two SRAMs has a copy at each.
  always_ff @(posedge clk) begin
    if (!k_rst_n) begin
      k_request <= 1'b0;
    end else if (k_advance) begin
      k_request <= k_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!v_rst_n) begin
      v_request <= 1'b0;
    end else if (v_advance) begin
      v_request <= v_read;
    end
  end

  always_ff @(posedge clk) begin
    if (k_advance) begin
      k_request_address <= kv_address;
    end
    if (v_advance) begin
      v_request_address <= kv_address;
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (!q_rst_n[buffer]) begin
        q_request[buffer] <= 1'b0;
      end else if (q_advance[buffer]) begin
        q_request[buffer] <= q_read[buffer];
      end
    end

    always_ff @(posedge clk) begin
      if (!do_rst_n[buffer]) begin
        do_request[buffer] <= 1'b0;
      end else if (do_advance[buffer]) begin
        do_request[buffer] <= do_read[buffer];
      end
    end

    always_ff @(posedge clk) begin
      if (!p_rst_n[buffer]) begin
        p_request[buffer] <= 1'b0;
      end else if (p_advance[buffer]) begin
        p_request[buffer] <= p_read[buffer];
      end
    end

    always_ff @(posedge clk) begin
      if (!dk_rst_n[buffer]) begin
        dk_request[buffer] <= 1'b0;
      end else if (dk_advance[buffer]) begin
        dk_request[buffer] <= dk_read[buffer];
      end
    end

    always_ff @(posedge clk) begin
      if (!dv_rst_n[buffer]) begin
        dv_request[buffer] <= 1'b0;
      end else if (dv_advance[buffer]) begin
        dv_request[buffer] <= dv_read[buffer];
      end
    end

    always_ff @(posedge clk) begin
      if (q_advance[buffer]) begin
        q_request_address[buffer] <= q_address;
      end
      if (do_advance[buffer]) begin
        do_request_address[buffer] <= do_address;
      end
      if (p_advance[buffer]) begin
        p_request_address[buffer] <= p_address;
      end
      if (dk_advance[buffer]) begin
        dk_request_address[buffer] <= dk_address;
      end
      if (dv_advance[buffer]) begin
        dv_request_address[buffer] <= dv_address;
      end
    end
  end

  assign west_fill = west_valid & ~west_buffer;
  assign east_fill = east_valid;

  // K AND V
  attnbwd_sram_256x128 u_k (
    .clk(clk),
    .rst_n(k_rst_n),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .advance(k_advance),
    .scheduler_read(k_request),
    .scheduler_write(1'b0),
    .scheduler_address(k_request_address),
    .scheduler_data(128'd0),
    .fill_read(1'b0),
    .fill_write(west_valid & west_kv),
    .fill_address(west_index),
    .fill_data(west_data[127:0]),
    .read_data(k_data)
  );

  attnbwd_sram_256x128 u_v (
    .clk(clk),
    .rst_n(v_rst_n),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .advance(v_advance),
    .scheduler_read(v_request),
    .scheduler_write(1'b0),
    .scheduler_address(v_request_address),
    .scheduler_data(128'd0),
    .fill_read(1'b0),
    .fill_write(centre_valid & centre_kv),
    .fill_address(centre_index),
    .fill_data(centre_v_data),
    .read_data(v_data)
  );

  // Q, dO AND P BUFFERS
  // Buffer 0 is filled from the west stage of the write bus, buffer 1 from the east stage.
  attnbwd_sram_256x256 u_q0 (
    .clk(clk),
    .rst_n(q_rst_n[0]),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .advance(q_advance[0]),
    .scheduler_read(q_request[0]),
    .scheduler_write(1'b0),
    .scheduler_address(q_request_address[0]),
    .scheduler_data(256'd0),
    .fill_read(1'b0),
    .fill_write(west_fill & west_q),
    .fill_address(west_index),
    .fill_data(west_data),
    .read_data(q_data[0])
  );

  attnbwd_sram_256x256 u_q1 (
    .clk(clk),
    .rst_n(q_rst_n[1]),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .advance(q_advance[1]),
    .scheduler_read(q_request[1]),
    .scheduler_write(1'b0),
    .scheduler_address(q_request_address[1]),
    .scheduler_data(256'd0),
    .fill_read(1'b0),
    .fill_write(east_fill & east_q),
    .fill_address(east_index),
    .fill_data(east_data),
    .read_data(q_data[1])
  );

  attnbwd_sram_256x256 u_do0 (
    .clk(clk),
    .rst_n(do_rst_n[0]),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .advance(do_advance[0]),
    .scheduler_read(do_request[0]),
    .scheduler_write(1'b0),
    .scheduler_address(do_request_address[0]),
    .scheduler_data(256'd0),
    .fill_read(d_read[0]),
    .fill_write(west_fill & west_do),
    .fill_address(d_read[0] ? d_read_address : west_index),
    .fill_data(west_data),
    .read_data(do_data[0])
  );

  attnbwd_sram_256x256 u_do1 (
    .clk(clk),
    .rst_n(do_rst_n[1]),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .advance(do_advance[1]),
    .scheduler_read(do_request[1]),
    .scheduler_write(1'b0),
    .scheduler_address(do_request_address[1]),
    .scheduler_data(256'd0),
    .fill_read(d_read[1]),
    .fill_write(east_fill & east_do),
    .fill_address(d_read[1] ? d_read_address : east_index),
    .fill_data(east_data),
    .read_data(do_data[1])
  );

  attnbwd_sram_64x256 u_p0 (
    .clk(clk),
    .rst_n(p_rst_n[0]),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .advance(p_advance[0]),
    .scheduler_read(p_request[0]),
    .scheduler_write(p_write[0]),
    .scheduler_address(p_write[0] ? p_write_address : p_request_address[0]),
    .scheduler_data(p_write_data),
    .fill_read(1'b0),
    .fill_write(west_fill & west_p),
    .fill_address(west_index[5:0]),
    .fill_data(west_data),
    .read_data(p_data[0])
  );

  attnbwd_sram_64x256 u_p1 (
    .clk(clk),
    .rst_n(p_rst_n[1]),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .advance(p_advance[1]),
    .scheduler_read(p_request[1]),
    .scheduler_write(p_write[1]),
    .scheduler_address(p_write[1] ? p_write_address : p_request_address[1]),
    .scheduler_data(p_write_data),
    .fill_read(1'b0),
    .fill_write(east_fill & east_p),
    .fill_address(east_index[5:0]),
    .fill_data(east_data),
    .read_data(p_data[1])
  );

  // dK AND dV PARTIALS
  attnbwd_sram_256x256 u_dk0 (
    .clk(clk),
    .rst_n(dk_rst_n[0]),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .advance(dk_advance[0]),
    .scheduler_read(dk_request[0]),
    .scheduler_write(west_write_dk),
    .scheduler_address(west_write_dk ? west_write_address : dk_request_address[0]),
    .scheduler_data(west_write_data),
    .fill_read(1'b0),
    .fill_write(1'b0),
    .fill_address(8'd0),
    .fill_data(256'd0),
    .read_data(dk_data[0])
  );

  attnbwd_sram_256x256 u_dk1 (
    .clk(clk),
    .rst_n(dk_rst_n[1]),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .advance(dk_advance[1]),
    .scheduler_read(dk_request[1]),
    .scheduler_write(east_write_dk),
    .scheduler_address(east_write_dk ? east_write_address : dk_request_address[1]),
    .scheduler_data(east_write_data),
    .fill_read(1'b0),
    .fill_write(1'b0),
    .fill_address(8'd0),
    .fill_data(256'd0),
    .read_data(dk_data[1])
  );

  attnbwd_sram_256x256 u_dv0 (
    .clk(clk),
    .rst_n(dv_rst_n[0]),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .advance(dv_advance[0]),
    .scheduler_read(dv_request[0]),
    .scheduler_write(west_write_dv),
    .scheduler_address(west_write_dv ? west_write_address : dv_request_address[0]),
    .scheduler_data(west_write_data),
    .fill_read(1'b0),
    .fill_write(1'b0),
    .fill_address(8'd0),
    .fill_data(256'd0),
    .read_data(dv_data[0])
  );

  attnbwd_sram_256x256 u_dv1 (
    .clk(clk),
    .rst_n(dv_rst_n[1]),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .advance(dv_advance[1]),
    .scheduler_read(dv_request[1]),
    .scheduler_write(east_write_dv),
    .scheduler_address(east_write_dv ? east_write_address : dv_request_address[1]),
    .scheduler_data(east_write_data),
    .fill_read(1'b0),
    .fill_write(1'b0),
    .fill_address(8'd0),
    .fill_data(256'd0),
    .read_data(dv_data[1])
  );

endmodule
