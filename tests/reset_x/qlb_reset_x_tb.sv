// Four-state reset test

`timescale 1ps/100fs

module qlb_reset_x_tb;

  localparam realtime DEFAULT_PERIOD = 740.7ps;
  localparam realtime TCK_PERIOD   = 20ns;
  localparam int      RESET_CYCLES = 8;
  localparam int      TRST_CYCLES  = 4;
  localparam int      WATCH_CYCLES = 1200;
  localparam int      REPORT_LIMIT = 10;

  // Take the clock period from +period_ns, as the slice testbench does
  function automatic realtime clock_period();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      return period_ns * 1ns;
    end
    return DEFAULT_PERIOD;
  endfunction

  realtime CLK_PERIOD = clock_period();

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [447:0] desc_data = '0;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [39:0]  dec_data;
  logic         mig_valid = 1'b0;
  logic         mig_ready;
  logic [319:0] mig_data = '0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  qlb_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .mig_valid  (mig_valid),
    .mig_ready  (mig_ready),
    .mig_data   (mig_data),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // Watch the control outputs from the release of rst_n on
  bit watching = 1'b0;
  int cycle = 0;
  int unknown_samples = 0;
  int desc_ready_cycle = -1;
  int mig_ready_cycle = -1;

  task automatic sample(string edge_name);
    if ($isunknown({desc_ready, mig_ready, dec_valid, tdo})) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("reset_x: unknown at %s, cycle %0d: desc_ready %b mig_ready %b dec_valid %b tdo %b",
                 edge_name, cycle, desc_ready, mig_ready, dec_valid, tdo);
      end
    end
  endtask

  always @(posedge clk) begin
    if (watching) begin
      sample("clk");
      if (desc_ready === 1'b1 && desc_ready_cycle < 0) desc_ready_cycle = cycle;
      if (mig_ready === 1'b1 && mig_ready_cycle < 0) mig_ready_cycle = cycle;
      cycle++;
    end
  end

  always @(posedge tck or negedge tck) begin
    if (watching) sample("tck");
  end

  // Step the TAP on the falling edge of tck
  task automatic tap_step(input logic mode, input logic data = 1'b0);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  logic [31:0] idcode;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("reset_x: %0d cycles of rst_n low, trst_n low for %0d, then %0d cycles watched",
             RESET_CYCLES, TRST_CYCLES, WATCH_CYCLES);

    // Pulse both resets, trst_n within the clk reset
    repeat (TRST_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) trst_n = 1'b1;
    repeat (RESET_CYCLES - TRST_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    watching = 1'b1;
    $display("reset_x: rst_n released at %0t", $realtime);

    // Read IDCODE through Shift-DR, so that tdo is driven by a data register
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31);
      @(posedge tck);
      idcode[i] = tdo;
    end
    tap_step(1'b1);
    tap_step(1'b0);
    $display("reset_x: IDCODE read as %h at cycle %0d", idcode, cycle);
  end

  // Judge at the end of the watch
  initial begin
    wait (watching);
    wait (cycle == WATCH_CYCLES);
    $display("reset_x: desc_ready first high at cycle %0d, mig_ready at cycle %0d",
             desc_ready_cycle, mig_ready_cycle);
    if (desc_ready_cycle < 0 || mig_ready_cycle < 0) begin
      $error("reset_x: a ready never rose within %0d cycles of the reset", WATCH_CYCLES);
    end
    if (unknown_samples > 0) begin
      $error("reset_x: %0d samples of the control outputs were unknown", unknown_samples);
    end
    $display("reset_x_unknown_samples %0d limit 0 %s", unknown_samples,
             (unknown_samples == 0 && desc_ready_cycle >= 0 && mig_ready_cycle >= 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
