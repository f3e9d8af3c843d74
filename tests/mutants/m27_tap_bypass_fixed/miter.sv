// TAP miter, fixed TAP

module qlb_tap_miter (
  input wire         tck,
  input wire         trst_n,
  input wire         tms,
  input wire         tdi,
  input wire         done,
  input wire [23:0]  fail,
  input wire [191:0] fail_addr
);

  wire tdo_original;
  wire tdo_mutant;
  wire run_bit_original;
  wire run_bit_mutant;

  qlb_tap original (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo_original),
    .run_bit   (run_bit_original),
    .done      (done),
    .fail      (fail),
    .fail_addr (fail_addr)
  );

  qlb_tap_mutant mutant (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo_mutant),
    .run_bit   (run_bit_mutant),
    .done      (done),
    .fail      (fail),
    .fail_addr (fail_addr)
  );

  // Start both copies in Test-Logic-Reset
  // The specification has trst_n reset the TAP at once, so the first step holds it low. Every
  // flop without a reset starts from its own arbitrary value in each copy.
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!trst_n);
    end
  end

  // Hold done low for the first three tck edges
  // rst_n clears done at power-up, so the TAP's copy of the status words, which has no reset,
  // loads the same words in both copies before done can rise.
  reg [1:0] tck_edges = 2'd0;

  always @(posedge tck) begin
    if (tck_edges != 2'd3) begin
      tck_edges <= tck_edges + 2'd1;
    end
  end

  always @* begin
    if (tck_edges != 2'd3) begin
      assume (!done);
    end
  end

  // Compare the ports
  always @* begin
    assert (tdo_original == tdo_mutant);
    assert (run_bit_original == run_bit_mutant);
  end

endmodule
