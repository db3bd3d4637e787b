// AXI4-Lite register block on axi_clk.
module attnbwd_axil (
  input  logic axi_clk,
  input  logic rst_n,
  input  logic port_open_next,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [7:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [7:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  input  logic busy,
  input  logic done,
  input  logic block_event,
  input  logic job_event,
  input  logic [31:0] block_amax,
  input  logic [31:0] job_amax,
  input  logic [15:0] blocks_done,
  output logic [15:0] num_blocks,
  output logic [31:0] ds_scale,
  output logic [31:0] ds_quant,
  output logic [31:0] k_scale,
  output logic [31:0] v_scale,
  output logic irq_level
);

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_NUM_BLOCKS = 8'h04;
  localparam logic [7:0] ADDRESS_DS_SCALE = 8'h08;
  localparam logic [7:0] ADDRESS_DS_QUANT = 8'h0C;
  localparam logic [7:0] ADDRESS_K_SCALE = 8'h10;
  localparam logic [7:0] ADDRESS_V_SCALE = 8'h14;
  localparam logic [7:0] ADDRESS_STATUS = 8'h18;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h1C;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h20;
  localparam logic [7:0] ADDRESS_BLOCK_DS_AMAX = 8'h24;
  localparam logic [7:0] ADDRESS_JOB_DS_AMAX = 8'h28;
  localparam logic [7:0] ADDRESS_BLOCKS_DONE = 8'h2C;
  localparam logic [31:0] ENGINE_ID = 32'h41420001;
  localparam logic [31:0] ONE = 32'h3F800000;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic port_open;
  logic aw_held;
  logic [7:0] aw_address;
  logic w_held;
  logic [31:0] w_data;
  logic [3:0] w_strobe;
  logic b_valid;
  logic r_valid;
  logic awvalid;
  logic wvalid;
  logic bready;
  logic arvalid;
  logic rready;
  logic write_now;
  logic [1:0] irq_enable;
  logic [1:0] irq_status;
  logic [31:0] block_amax_copy;
  logic [31:0] job_amax_copy;
  logic [15:0] blocks_done_copy;
  logic [31:0] read_value;
  logic read_mapped;
  logic write_mapped;
  logic [15:0] num_blocks_written;
  logic [1:0] irq_enable_written;

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      result[8 * byte_index +: 8] = strobe[byte_index] ? data[8 * byte_index +: 8] : old[8 * byte_index +: 8];
    end
    return result;
  endfunction

  // PORT GATE
  always_ff @(posedge axi_clk) begin
    port_open <= port_open_next;
  end

  assign awvalid = s_axil_awvalid & port_open;
  assign wvalid = s_axil_wvalid & port_open;
  assign bready = s_axil_bready & port_open;
  assign arvalid = s_axil_arvalid & port_open;
  assign rready = s_axil_rready & port_open;
  assign s_axil_awready = ~aw_held & ~b_valid & port_open;
  assign s_axil_wready = ~w_held & ~b_valid & port_open;
  assign s_axil_bvalid = b_valid & port_open;
  assign s_axil_arready = ~r_valid & port_open;
  assign s_axil_rvalid = r_valid & port_open;

  // WRITE CHANNELS
  // Address and data are held until both are in, in either order. The write then takes
  // effect, and no further write is taken until its response has been accepted.
  assign write_now = aw_held & w_held & ~b_valid;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (awvalid && s_axil_awready) begin
        aw_held <= 1'b1;
      end else if (write_now) begin
        aw_held <= 1'b0;
      end
      if (wvalid && s_axil_wready) begin
        w_held <= 1'b1;
      end else if (write_now) begin
        w_held <= 1'b0;
      end
      if (write_now) begin
        b_valid <= 1'b1;
      end else if (bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (awvalid && s_axil_awready) begin
      aw_address <= s_axil_awaddr;
    end
    if (wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strobe <= s_axil_wstrb;
    end
  end

  always_comb begin
    case (aw_address)
      ADDRESS_ID, ADDRESS_NUM_BLOCKS, ADDRESS_DS_SCALE, ADDRESS_DS_QUANT, ADDRESS_K_SCALE, ADDRESS_V_SCALE,
      ADDRESS_STATUS, ADDRESS_IRQ_ENABLE, ADDRESS_IRQ_STATUS, ADDRESS_BLOCK_DS_AMAX, ADDRESS_JOB_DS_AMAX,
      ADDRESS_BLOCKS_DONE: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (write_now) begin
      s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // REGISTERS
  assign num_blocks_written = 16'(merge({16'd0, num_blocks}, w_data, w_strobe));
  assign irq_enable_written = 2'(merge({30'd0, irq_enable}, w_data, w_strobe));

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      num_blocks <= 16'd1;
      ds_scale <= ONE;
      ds_quant <= ONE;
      k_scale <= ONE;
      v_scale <= ONE;
      irq_enable <= 2'b00;
    end else if (write_now) begin
      case (aw_address)
        ADDRESS_NUM_BLOCKS: num_blocks <= num_blocks_written;
        ADDRESS_DS_SCALE: ds_scale <= merge(ds_scale, w_data, w_strobe);
        ADDRESS_DS_QUANT: ds_quant <= merge(ds_quant, w_data, w_strobe);
        ADDRESS_K_SCALE: k_scale <= merge(k_scale, w_data, w_strobe);
        ADDRESS_V_SCALE: v_scale <= merge(v_scale, w_data, w_strobe);
        ADDRESS_IRQ_ENABLE: irq_enable <= irq_enable_written;
        default: begin
        end
      endcase
    end
  end

  // An event and a write of 1 to the same bit at one edge leave the bit set.
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
    end else begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        if ((bit_index == 0 && block_event) || (bit_index == 1 && job_event)) begin
          irq_status[bit_index] <= 1'b1;
        end else if (write_now && aw_address == ADDRESS_IRQ_STATUS && w_strobe[0] && w_data[bit_index]) begin
          irq_status[bit_index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      block_amax_copy <= 32'd0;
      job_amax_copy <= 32'd0;
      blocks_done_copy <= 16'd0;
    end else if (block_event || job_event) begin
      block_amax_copy <= block_amax;
      job_amax_copy <= job_amax;
      blocks_done_copy <= blocks_done;
    end
  end

  assign irq_level = |(irq_status & irq_enable);

  // READ CHANNEL
  always_comb begin
    read_mapped = 1'b1;
    case (s_axil_araddr)
      ADDRESS_ID: read_value = ENGINE_ID;
      ADDRESS_NUM_BLOCKS: read_value = {16'd0, num_blocks};
      ADDRESS_DS_SCALE: read_value = ds_scale;
      ADDRESS_DS_QUANT: read_value = ds_quant;
      ADDRESS_K_SCALE: read_value = k_scale;
      ADDRESS_V_SCALE: read_value = v_scale;
      ADDRESS_STATUS: read_value = {30'd0, done, busy};
      ADDRESS_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      ADDRESS_IRQ_STATUS: read_value = {30'd0, irq_status};
      ADDRESS_BLOCK_DS_AMAX: read_value = block_amax_copy;
      ADDRESS_JOB_DS_AMAX: read_value = job_amax_copy;
      ADDRESS_BLOCKS_DONE: read_value = {16'd0, blocks_done_copy};
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (arvalid && s_axil_arready) begin
      r_valid <= 1'b1;
    end else if (rready) begin
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (arvalid && s_axil_arready) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
