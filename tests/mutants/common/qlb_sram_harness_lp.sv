// Clock and inputs of the memory wrapper miter, low-power revision

module qlb_sram_harness_lp (
  input wire        rst_n,
  input wire        scan_en,
  input wire        func_ce,
  input wire        func_we,
  input wire [7:0]  func_addr,
  input wire [63:0] func_wdata,
  input wire        bist_select,
  input wire        bist_ce,
  input wire        bist_we,
  input wire [7:0]  bist_addr,
  input wire [1:0]  bist_background,
  input wire        bist_invert,
  input wire        bist_clear
);

  // Toggle the clock at every step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Change the inputs only while the clock is low
  // The clock gate's latch is open then, as in the slice, where every input of a wrapper comes
  // from a flop on the same clock. scan_en is free too, so the proof covers both of its values.
  reg        last_rst_n;
  reg        last_scan_en;
  reg        last_func_ce;
  reg        last_func_we;
  reg [7:0]  last_func_addr;
  reg [63:0] last_func_wdata;
  reg        last_bist_select;
  reg        last_bist_ce;
  reg        last_bist_we;
  reg [7:0]  last_bist_addr;
  reg [1:0]  last_bist_background;
  reg        last_bist_invert;
  reg        last_bist_clear;

  always @($global_clock) begin
    last_rst_n <= rst_n;
    last_scan_en <= scan_en;
    last_func_ce <= func_ce;
    last_func_we <= func_we;
    last_func_addr <= func_addr;
    last_func_wdata <= func_wdata;
    last_bist_select <= bist_select;
    last_bist_ce <= bist_ce;
    last_bist_we <= bist_we;
    last_bist_addr <= bist_addr;
    last_bist_background <= bist_background;
    last_bist_invert <= bist_invert;
    last_bist_clear <= bist_clear;
  end

  always @* begin
    if (clk) begin
      assume (rst_n == last_rst_n);
      assume (scan_en == last_scan_en);
      assume (func_ce == last_func_ce);
      assume (func_we == last_func_we);
      assume (func_addr == last_func_addr);
      assume (func_wdata == last_func_wdata);
      assume (bist_select == last_bist_select);
      assume (bist_ce == last_bist_ce);
      assume (bist_we == last_bist_we);
      assume (bist_addr == last_bist_addr);
      assume (bist_background == last_bist_background);
      assume (bist_invert == last_bist_invert);
      assume (bist_clear == last_bist_clear);
    end
  end

  qlb_sram_miter_lp miter (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .func_ce         (func_ce),
    .func_we         (func_we),
    .func_addr       (func_addr),
    .func_wdata      (func_wdata),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear)
  );

endmodule
