// Scan shift testbench for the tile or engine netlist that logs every chain input and output per clock.
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 370;
`else
  localparam int CHAINS = 20;
`endif
  localparam int SEGMENT = 600;            // longer than any chain
  localparam int STEPS = 5 * SEGMENT;
  localparam int PAUSE_STEP = 3 * SEGMENT + SEGMENT / 2;
  localparam time PERIOD = 10ns;           // 100 MHz shift clock
  localparam realtime CLK_PERIOD = 943ps;
  localparam realtime AXI_CLK_PERIOD = 1886ps;
  localparam int SCAN_EN_CYCLES = 10;

  logic clk = 1'b0;
  logic axi_clk;
  logic clock_running = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  string log_name;
  int log_file;
  int margin_ns = 20;                      // two shift periods, above the 18.86 ns of axi_clk

  // DEVICE UNDER TEST
  // Every functional input is held at 0, so that the clock gates open only through scan_en.
`ifdef SCAN_TOP
  attnbwd u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .axi_clk(axi_clk),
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

  // SHIFT CLOCK
  // The clock finishes its cycle when stopped, so it always rests low.
  always begin
    wait (clock_running);
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  end

  assign axi_clk = clk;

  // SCAN_EN PROTOCOL
  // The flow times scan_en as ten functional periods of the capturing clock, while this
  // bench shifts at 100 MHz on both clock pins. We therefore check in absolute time: every
  // change of scan_en must come at least 9.43 ns before the next rising edge of clk and
  // 18.86 ns before the next rising edge of axi_clk, whatever the shift clock's period.
  realtime scan_en_changed;
  logic clk_waiting = 1'b0;
  logic axi_clk_waiting = 1'b0;

  function automatic void check_lead(string clock, realtime period);
    realtime lead = $realtime - scan_en_changed;
    if (lead < SCAN_EN_CYCLES * period) begin
      $display("FATAL: scan_en changed at %0.3f ns, %0.3f ns before a rising edge of %s, less than %0d periods of %0.3f ns",
               scan_en_changed / 1ns, lead / 1ns, clock, SCAN_EN_CYCLES, period / 1ns);
      $fatal(1);
    end
  endfunction

  // Wait on both edges: a plain @(scan_en) block is turned into logic by Verilator and
  // keeps the time of the first change only.
  always @(posedge scan_en or negedge scan_en) begin
    scan_en_changed = $realtime;
    clk_waiting = 1'b1;
    axi_clk_waiting = 1'b1;
  end

  always @(posedge clk)
    if (clk_waiting) begin
      clk_waiting = 1'b0;
      check_lead("clk", CLK_PERIOD);
    end

`ifdef SCAN_TOP
  always @(posedge axi_clk)
    if (axi_clk_waiting) begin
      axi_clk_waiting = 1'b0;
      check_lead("axi_clk", AXI_CLK_PERIOD);
    end
`endif

  task automatic change_scan_en(logic value);
    #(margin_ns * 1ns) scan_en = value;
    #(margin_ns * 1ns);
  endtask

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
  // rising edge has shifted the chains. In the first segment of random bits the clock stops
  // while scan_en drops and rises again, and the chains must hold their bits across the
  // pause for the log to match the netlist's chains.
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
    void'($value$plusargs("scan_en_margin_ns=%d", margin_ns));
    $fdisplay(log_file, "chains %0d", CHAINS);

    // Enter shift mode
    change_scan_en(1'b1);
    clock_running = 1'b1;

    // Shift with one pause
    for (int step = 0; step < STEPS; step++) begin
      scan_in = pattern(step);
      @(posedge clk);
      #(PERIOD / 4);
      $fdisplay(log_file, "%0d %h %h", step, scan_in, scan_out);
      // Stop ahead of the falling edge, where the clock loop looks at clock_running again.
      if (step == PAUSE_STEP)
        clock_running = 1'b0;
      @(negedge clk);
      if (step == PAUSE_STEP) begin
        change_scan_en(1'b0);
        change_scan_en(1'b1);
        clock_running = 1'b1;
      end
    end

    $fclose(log_file);
    $display("scan shift: %0d cycles logged to %s, scan_en low after cycle %0d with the clock stopped, %0d ns margins",
             STEPS, log_name, PAUSE_STEP, margin_ns);
    $finish;
  end

endmodule
