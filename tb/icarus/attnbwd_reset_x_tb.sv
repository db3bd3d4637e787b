// Four-state reset testbench of the engine that requires every control output to be known after reset.
`timescale 1ns / 1ps

module attnbwd_reset_x_tb;

  import attnbwd_pkg::*;

  localparam real CLK_PERIOD = 0.943;
  localparam int RST_CYCLES = 16;          // minimum rst_n length in clk cycles
  localparam int AXI_RST_CYCLES = 8;       // minimum axi_rst_n length in axi_clk cycles
  localparam int GATE_EDGE = 4;            // edge of reset from which the port gate holds
  localparam int IDLE_CYCLES = 200;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'bx;
  logic axi_rst_n = 1'bx;
  logic stream_in_valid = 1'bx;
  logic stream_in_ready;
  logic [255:0] stream_in_data = 'x;
  logic stream_out_valid;
  logic stream_out_ready = 1'bx;
  logic [255:0] stream_out_data;
  logic s_axil_awvalid = 1'bx;
  logic s_axil_awready;
  logic [7:0] s_axil_awaddr = 'x;
  logic s_axil_wvalid = 1'bx;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0] s_axil_wstrb = 'x;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'bx;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'bx;
  logic s_axil_arready;
  logic [7:0] s_axil_araddr = 'x;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'bx;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic start = 1'bx;
  logic done;
  logic irq;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  logic [SCAN_CHAINS-1:0] scan_out;

  attnbwd u_dut (.*);

  // CLOCKS
  // axi_clk is clk divided by 2, with rising edges aligned.
  always #(CLK_PERIOD / 2) clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;

  // RANDOM INPUTS
  // With +random the inputs carry random values during reset instead of X.
  bit random_inputs;
  initial random_inputs = $test$plusargs("random");

  always @(negedge clk) begin
    if (random_inputs && rst_n !== 1'b1) begin
      stream_in_valid = $urandom;
      stream_in_data = {8{$urandom}};
      stream_out_ready = $urandom;
      s_axil_awvalid = $urandom;
      s_axil_awaddr = $urandom;
      s_axil_wvalid = $urandom;
      s_axil_wdata = $urandom;
      s_axil_wstrb = $urandom;
      s_axil_bready = $urandom;
      s_axil_arvalid = $urandom;
      s_axil_araddr = $urandom;
      s_axil_rready = $urandom;
      start = $urandom;
      scan_in = {12{$urandom}};
    end
  end

  // PHASES
  int clk_edges = 0;
  int axi_edges = 0;
  bit in_reset = 1'b0;
  bit released = 1'b0;
  int errors = 0;

  always @(posedge clk) if (in_reset) clk_edges++;
  always @(posedge axi_clk) if (in_reset) axi_edges++;

  // CHECKS
  // Outputs are sampled a quarter period after each clk edge, rising and falling.
  task automatic expect_known(string name, logic [SCAN_CHAINS-1:0] value, int bits);
    for (int index = 0; index < bits; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        if (errors < 40 && bits > 1)
          $display("ERROR %.3f ns: %s[%0d] is %b", $realtime, name, index, value[index]);
        else if (errors < 40)
          $display("ERROR %.3f ns: %s is %b", $realtime, name, value[index]);
        errors++;
        break;
      end
    end
  endtask

  task automatic expect_low(string name, logic value);
    if (value !== 1'b0) begin
      if (errors < 40)
        $display("ERROR %.3f ns: %s is %b while its port gate is closed", $realtime, name, value);
      errors++;
    end
  endtask

  always @(clk) begin
    #(CLK_PERIOD / 4);
    if (released || clk_edges >= GATE_EDGE) begin
      expect_known("stream_in_ready", stream_in_ready, 1);
      expect_known("stream_out_valid", stream_out_valid, 1);
    end
    if (!released && clk_edges >= GATE_EDGE) begin
      expect_low("stream_in_ready", stream_in_ready);
      expect_low("stream_out_valid", stream_out_valid);
    end
    if (released || axi_edges >= GATE_EDGE) begin
      expect_known("s_axil_awready", s_axil_awready, 1);
      expect_known("s_axil_wready", s_axil_wready, 1);
      expect_known("s_axil_bvalid", s_axil_bvalid, 1);
      expect_known("s_axil_arready", s_axil_arready, 1);
      expect_known("s_axil_rvalid", s_axil_rvalid, 1);
    end
    if (!released && axi_edges >= GATE_EDGE) begin
      expect_low("s_axil_awready", s_axil_awready);
      expect_low("s_axil_wready", s_axil_wready);
      expect_low("s_axil_bvalid", s_axil_bvalid);
      expect_low("s_axil_arready", s_axil_arready);
      expect_low("s_axil_rvalid", s_axil_rvalid);
    end
    if (released) begin
      expect_known("done", done, 1);
      expect_known("irq", irq, 1);
      expect_known("scan_out", scan_out, SCAN_CHAINS);
    end
  end

  // SEQUENCE
  // Both resets are asserted between edges and held for their minimum length with the
  // clocks running. The inputs go idle when the reset pins are released.
  initial begin
    repeat (3) @(posedge clk);
    #(CLK_PERIOD / 3);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    in_reset = 1'b1;

    #(RST_CYCLES * CLK_PERIOD);
    if (clk_edges != RST_CYCLES || axi_edges != AXI_RST_CYCLES) begin
      $display("FATAL: reset saw %0d clk and %0d axi_clk edges", clk_edges, axi_edges);
      $fatal(1);
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    in_reset = 1'b0;
    released = 1'b1;
    stream_in_valid = 1'b0;
    stream_in_data = '0;
    stream_out_ready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    start = 1'b0;
    scan_in = '0;

    repeat (IDLE_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 2);
    if (errors == 0 && stream_in_ready !== 1'b0)
      $display("NOTE: stream_in_ready is %b while idle", stream_in_ready);
    if (errors != 0) begin
      $display("FAIL: %0d unknown or ungated control outputs", errors);
      $fatal(1);
    end
    $display("PASS: control outputs known from the port gate and after reset, %0d idle cycles", IDLE_CYCLES);
    $finish;
  end

endmodule
