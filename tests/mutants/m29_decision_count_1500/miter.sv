// Decision miter

module qlb_decision_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        result_valid,
  input logic [15:0] result_tag,
  input logic        result_pass,
  input logic        result_matched,
  input logic        result_prefix_ok,
  input logic        result_entry_valid,
  input logic [15:0] result_backend,
  input logic        result_hit,
  input logic [15:0] result_affinity_backend,
  input logic        config_done,
  input logic [15:0] config_tag,
  input logic        config_error,
  input logic        dec_ready
);

  logic        dec_valid_original;
  logic        dec_valid_mutant;
  logic [39:0] dec_data_original;
  logic [39:0] dec_data_mutant;
  logic        taken_original;
  logic        taken_mutant;

  qlb_decision original (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .result_valid            (result_valid),
    .result_tag              (result_tag),
    .result_pass             (result_pass),
    .result_matched          (result_matched),
    .result_prefix_ok        (result_prefix_ok),
    .result_entry_valid      (result_entry_valid),
    .result_backend          (result_backend),
    .result_hit              (result_hit),
    .result_affinity_backend (result_affinity_backend),
    .config_done             (config_done),
    .config_tag              (config_tag),
    .config_error            (config_error),
    .dec_valid               (dec_valid_original),
    .dec_ready               (dec_ready),
    .dec_data                (dec_data_original),
    .decision_taken          (taken_original)
  );

  qlb_decision_mutant mutant (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .result_valid            (result_valid),
    .result_tag              (result_tag),
    .result_pass             (result_pass),
    .result_matched          (result_matched),
    .result_prefix_ok        (result_prefix_ok),
    .result_entry_valid      (result_entry_valid),
    .result_backend          (result_backend),
    .result_hit              (result_hit),
    .result_affinity_backend (result_affinity_backend),
    .config_done             (config_done),
    .config_tag              (config_tag),
    .config_error            (config_error),
    .dec_valid               (dec_valid_mutant),
    .dec_ready               (dec_ready),
    .dec_data                (dec_data_mutant),
    .decision_taken          (taken_mutant)
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Count the decisions held in the unit
  // Each is owed to an accepted descriptor, and the specification lets at most 16 accepted
  // descriptors wait for their decision to be transferred (Rate and latency). The bench checks
  // that limit at the ports in every run.
  logic [5:0] held = 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 6'd0;
    end else begin
      held <= held + 6'(original.decision_valid) - 6'(dec_valid_original && dec_ready);
    end
  end

`ifndef INVARIANT_ONLY
  always_comb begin
    assume (held <= 6'd16);
  end

  // Relate the two copies, so that the proof closes by induction
  always_comb begin
    if (started) begin
      assert (held == 6'(original.count) + 6'(dec_valid_original));
      assert (original.count == 5'd0 || dec_valid_original);
      assert (original.count == mutant.count);
      assert (original.head == mutant.head);
      assert (original.tail == mutant.tail);
      assert (original.config_q == mutant.config_q);
      assert (original.config_tag_q == mutant.config_tag_q);
      assert (original.config_error_q == mutant.config_error_q);
      assert (original.taken_q == mutant.taken_q);
    end
  end

  // Compare the entries that hold decisions
  // The entries have no reset, so the others may differ between the copies.
  logic [15:0] occupied;
  logic [15:0] position;

  always_comb begin
    occupied = 16'd0;
    position = original.head;
    for (int offset = 0; offset < 16; offset++) begin
      if (5'(offset) < original.count) begin
        occupied = occupied | position;
      end
      position = {position[14:0], position[15]};
    end
  end

  always_comb begin
    if (started) begin
      assert (original.head != 16'd0 && (original.head & (original.head - 16'd1)) == 16'd0);
      assert (original.tail == ({original.head, original.head} << original.count) >> 16);
      for (int entry = 0; entry < 16; entry++) begin
        if (occupied[entry]) begin
          assert (original.queue[entry] == mutant.queue[entry]);
        end
      end
    end
  end

  // Compare the ports
  always_comb begin
    if (started) begin
      assert (dec_valid_original == dec_valid_mutant);
      assert (dec_data_original == dec_data_mutant);
      assert (taken_original == taken_mutant);
    end
  end
`endif

endmodule
