// Memory wrapper miter, low-power revision

module qlb_sram_miter_lp (
  input logic        clk,
  input logic        scan_en,
  input logic        rst_n,
  input logic        func_ce,
  input logic        func_we,
  input logic [7:0]  func_addr,
  input logic [63:0] func_wdata,
  input logic        bist_select,
  input logic        bist_ce,
  input logic        bist_we,
  input logic [7:0]  bist_addr,
  input logic [1:0]  bist_background,
  input logic        bist_invert,
  input logic        bist_clear
);

  logic [63:0] rdata_original;
  logic [63:0] rdata_mutant;
  logic        fail_original;
  logic        fail_mutant;
  logic [7:0]  fail_addr_original;
  logic [7:0]  fail_addr_mutant;
  logic        scan_en_mutant;

  // Hold the mutant's clock gate open in the gate task
  // That twin is a fault on the macro's clock pin alone, which only the clock check can see.
`ifdef GATE_HELD_OPEN
  assign scan_en_mutant = 1'b1;
`else
  assign scan_en_mutant = scan_en;
`endif

  qlb_sram_256x64 original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .func_ce         (func_ce),
    .func_we         (func_we),
    .func_addr       (func_addr),
    .func_wdata      (func_wdata),
    .rdata           (rdata_original),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .fail            (fail_original),
    .fail_addr       (fail_addr_original)
  );

  qlb_sram_256x64_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en_mutant),
    .func_ce         (func_ce),
    .func_we         (func_we),
    .func_addr       (func_addr),
    .func_wdata      (func_wdata),
    .rdata           (rdata_mutant),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .fail            (fail_mutant),
    .fail_addr       (fail_addr_mutant)
  );

  // Hold reset for the first three cycles
  logic [1:0] cycle = 2'd0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  always_comb begin
    if (cycle != 2'd3) begin
      assume (!rst_n);
    end
  end

  // Give both macros the same read data
  // This stands for one memory seen by both copies, which holds while their macro pins agree.
  always_comb begin
    assume (original.ram_rdata == mutant.ram_rdata);
  end

  // Mark the cycles that follow a read
  // The read data register is loaded at the start of such a cycle, and these are the only
  // cycles in which the slice uses it.
  logic loaded;

  always_ff @(posedge clk) begin
    loaded <= original.read_q;
  end

  always_comb begin
    if (cycle == 2'd3) begin

      // Check the registers ahead of the macro and beside the read
      assert (original.select_q == mutant.select_q);
      assert (original.ce_q == mutant.ce_q);
      assert (original.we_q == mutant.we_q);
      assert (original.addr_q == mutant.addr_q);
      assert (original.background_q == mutant.background_q);
      assert (original.invert_q == mutant.invert_q);
      assert (original.clear_q == mutant.clear_q);
      assert (original.check_1 == mutant.check_1);
      assert (original.check_2 == mutant.check_2);
      assert (original.check_addr_1 == mutant.check_addr_1);
      assert (original.check_addr_2 == mutant.check_addr_2);
      assert (original.check_data_1 == mutant.check_data_1);
      assert (original.check_data_2 == mutant.check_data_2);

      // Check the macro pins, the gated clock among them
      assert (original.ram_clk == mutant.ram_clk);
      assert (original.ram_ce == mutant.ram_ce);
      assert (original.ram_we == mutant.ram_we);
      assert (original.ram_addr == mutant.ram_addr);
      assert (original.ram_wdata == mutant.ram_wdata);

      // Check the BIST result
      assert (fail_original == fail_mutant);
      assert (fail_addr_original == fail_addr_mutant);

      // Check the read data where it is used
      assert (!original.check_1 || original.read_q);
      assert (!original.check_2 || loaded);
`ifdef READ_DATA_ALWAYS
      assert (rdata_original == rdata_mutant);
`else
      assert (!loaded || rdata_original == rdata_mutant);
`endif
    end
  end

endmodule
