// Engine miter

module qlb_engine_pair (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [127:0] ct_in,
  input logic [127:0] key_in,
  input logic [3:0]   scan_in
);

  // Key bits that the mutant holds inverted in odd steps
`ifdef KEY_BIT_FLIPPED
  localparam logic [127:0] KEY_FLIP = 128'd1 << `KEY_BIT_FLIPPED;
`else
  localparam logic [127:0] KEY_FLIP = 128'd0;
`endif

  logic        done_original;
  logic        done_mutant;
  logic [63:0] sid_original;
  logic [63:0] sid_mutant;
  logic [3:0]  scan_out_original;
  logic [3:0]  scan_out_mutant;

  // Scan enable held at 0, as sign-off holds it before the chains exist
  qlb_engine original (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .ct_in    (ct_in),
    .key_in   (key_in),
    .done     (done_original),
    .sid_out  (sid_original),
    .scan_en  (1'b0),
    .scan_in  (scan_in),
    .scan_out (scan_out_original)
  );

  qlb_engine_mutant mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .ct_in    (ct_in),
    .key_in   (key_in),
    .done     (done_mutant),
    .sid_out  (sid_mutant),
    .scan_en  (1'b0),
    .scan_in  (scan_in),
    .scan_out (scan_out_mutant)
  );

  // Check from the first reset edge on
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Compare the ports
  always_comb begin
    if (checking) begin
      assert (done_original == done_mutant);
      assert (sid_original == sid_mutant);
      assert (scan_out_original == scan_out_mutant);
    end
  end

  // Relate the copies' state, so that the proof closes by induction
  // The key and the state are loaded at every start, and the round key is rewritten in every
  // step, so none of them needs to agree while the engine is idle.
  always_comb begin
    if (checking) begin
      assert (original.step == mutant.step);
      if (original.step != 5'd0) begin
        assert (mutant.key == (original.key ^ (original.step[0] ? KEY_FLIP : 128'd0)));
        assert (original.state == mutant.state);
      end
      if (original.step >= 5'd2) begin
        assert (original.round_key == mutant.round_key);
      end
    end
  end

endmodule
