// Scan shift testbench for the tile or engine netlist that logs every chain input and output per clock.
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 370;
`else
  localparam int CHAINS = 20;
`endif
  localparam int SEGMENT = 600;            // longer than any chain
  localparam time PERIOD = 10ns;           // 100 MHz shift clock

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  string log_name;
  int log_file;
  int cycle = 0;

  // DEVICE UNDER TEST
  // Every functional input is held at 0, so that the clock gates open only through scan_en.
`ifdef SCAN_TOP
  attnbwd u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .axi_clk(clk),
    .axi_rst_n(1'b1),
    .stream_in_valid(1'b0),
    .stream_in_ready(),
    .stream_in_data('0),
    .stream_out_valid(),
    .stream_out_ready(1'b0),
    .stream_out_data(),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_awaddr('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_bresp(),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_araddr('0),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .start(1'b0),
    .done(),
    .irq(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  attnbwd_tile u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .advance(1'b0),
    .lane_id(4'd0),
    .bcast_data('0),
    .bcast_ctrl('0),
    .partial_in('0),
    .byte_in('0),
    .result_out(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // PATTERN
  // Zeros, ones, alternating bits with one marker bit per chain, then random bits.
  function automatic logic [CHAINS-1:0] pattern(int step);
    logic [CHAINS-1:0] word;
    int segment = step / SEGMENT;
    int offset = step % SEGMENT;
    for (int chain = 0; chain < CHAINS; chain++) begin
      case (segment)
        0: word[chain] = 1'b0;
        1: word[chain] = 1'b1;
        2: word[chain] = offset[0] ^ (offset == 17 + chain % 64);
        default: word[chain] = 1'($urandom);
      endcase
    end
    return word;
  endfunction

  // SHIFT AND LOG
  // Inputs change at the falling edge. Outputs are logged just before it, after the
  // rising edge has shifted the chains.
  initial begin
    if (!$value$plusargs("log=%s", log_name)) begin
      $display("FATAL: no +log=<file>");
      $fatal(1);
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $display("FATAL: cannot write %s", log_name);
      $fatal(1);
    end
    $fdisplay(log_file, "chains %0d", CHAINS);

    @(negedge clk);
    for (int step = 0; step < 5 * SEGMENT; step++) begin
      scan_in = pattern(step);
      @(posedge clk);
      #(PERIOD / 4);
      $fdisplay(log_file, "%0d %h %h", step, scan_in, scan_out);
      @(negedge clk);
    end

    $fclose(log_file);
    $display("scan shift: %0d cycles logged to %s", 5 * SEGMENT, log_name);
    $finish;
  end

endmodule
