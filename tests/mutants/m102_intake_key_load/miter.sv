// Intake and key store miter

module qlb_key_load_pair (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         desc_valid,
  input  logic [447:0] desc_data,
  input  logic         free_current,
  input  logic         free_next,
  input  logic         decision_taken,
  input  logic         affinity_idle,
  input  logic         migration_valid,
  input  logic         mbist_hold,
  output logic [5:0]   since_reset = 6'd0
);

  // Two copies of the intake, each with its own key store
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic              desc_ready;
    logic              lookup_valid;
    logic [15:0]       lookup_tag;
    logic [127:0]      lookup_block;
    logic [287:0]      lookup_tuple;
    logic              lookup_matched;
    logic              lookup_slot;
    logic              config_done;
    logic [15:0]       config_tag;
    logic              config_error;
    logic              config_slot;
    logic [319:0]      config_operand;
    logic              key_load;
    logic              slot_set;
    logic              server_write;
    logic              hash_key_load;
    logic              clear_affinity;
    logic              key_busy;
    logic              migration_hold;
    logic              drained;
    logic [1:0]        slot_live;
    logic [1:0][2:0]   slot_config;
    logic [1:0][6:0]   slot_prefix;
    logic [1:0][127:0] slot_key;

    if (copy == 0) begin : g_original
      qlb_intake u_intake (.*, .scan_en(1'b0));
    end else begin : g_mutant
      qlb_intake_mutant u_intake (.*, .scan_en(1'b0));
    end

    qlb_key_store u_key_store (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .key_load      (key_load),
      .slot_set      (slot_set),
      .config_slot   (config_slot),
      .config_key    (config_operand[127:0]),
      .config_live   (config_operand[qlb_pkg::CONFIG_LIVE_BIT]),
      .config_prefix (config_operand[qlb_pkg::CONFIG_PREFIX_LSB +: 7]),
      .config_id     (config_operand[qlb_pkg::CONFIG_ID_LSB +: 3]),
      .busy          (key_busy),
      .slot_live     (slot_live),
      .slot_config   (slot_config),
      .slot_prefix   (slot_prefix),
      .slot_key      (slot_key)
    );
  end

  // Count cycles since the core reset
  // The checks start after the first reset edge, which sets every register that has a reset.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_reset <= 6'd0;
    end else if (since_reset != 6'd63) begin
      since_reset <= since_reset + 6'd1;
    end
  end

  // Hold the intake during the reset sweep
  // The BIST controller holds the intake for the whole sweep after reset, and the specification
  // has the readies rise 256 to 270 cycles after rst_n rises (Resets). The bench checks the
  // readies at the ports in every run and the hold itself through the invariant bind.
  always_comb begin
    if (since_reset < 6'd32) begin
      assume (mbist_hold);
    end
  end

  // Compare the outputs to the rest of the slice
  always_comb begin
    if (checking) begin
      assert (g_copy[0].desc_ready == g_copy[1].desc_ready);
      assert (g_copy[0].lookup_valid == g_copy[1].lookup_valid);
      assert (g_copy[0].lookup_tag == g_copy[1].lookup_tag);
      assert (g_copy[0].lookup_block == g_copy[1].lookup_block);
      assert (g_copy[0].lookup_tuple == g_copy[1].lookup_tuple);
      assert (g_copy[0].lookup_matched == g_copy[1].lookup_matched);
      assert (g_copy[0].lookup_slot == g_copy[1].lookup_slot);
      assert (g_copy[0].config_done == g_copy[1].config_done);
      assert (g_copy[0].config_tag == g_copy[1].config_tag);
      assert (g_copy[0].config_error == g_copy[1].config_error);
      assert (g_copy[0].config_slot == g_copy[1].config_slot);
      assert (g_copy[0].config_operand == g_copy[1].config_operand);
      assert (g_copy[0].slot_set == g_copy[1].slot_set);
      assert (g_copy[0].server_write == g_copy[1].server_write);
      assert (g_copy[0].hash_key_load == g_copy[1].hash_key_load);
      assert (g_copy[0].clear_affinity == g_copy[1].clear_affinity);
      assert (g_copy[0].migration_hold == g_copy[1].migration_hold);
      assert (g_copy[0].drained == g_copy[1].drained);
      assert (g_copy[0].slot_live == g_copy[1].slot_live);
      assert (g_copy[0].slot_config == g_copy[1].slot_config);
      assert (g_copy[0].slot_prefix == g_copy[1].slot_prefix);
      assert (g_copy[0].slot_key == g_copy[1].slot_key);
    end
  end

  // Relate the copies' internal state, so that the proof closes by induction
  // The intakes differ only in key_load, and only in the cycle after a reset edge.
  always_comb begin
    if (checking) begin
      assert (g_copy[0].g_original.u_intake.state == g_copy[1].g_mutant.u_intake.state);
      assert (g_copy[0].g_original.u_intake.drain_wait == g_copy[1].g_mutant.u_intake.drain_wait);
      assert (g_copy[0].g_original.u_intake.apply_wait == g_copy[1].g_mutant.u_intake.apply_wait);
      assert (g_copy[0].g_original.u_intake.hold_seen == g_copy[1].g_mutant.u_intake.hold_seen);
      assert (g_copy[0].g_original.u_intake.config_kind == g_copy[1].g_mutant.u_intake.config_kind);
      assert (g_copy[0].g_original.u_intake.outstanding == g_copy[1].g_mutant.u_intake.outstanding);
      assert (g_copy[0].g_original.u_intake.lookup_timer == g_copy[1].g_mutant.u_intake.lookup_timer);
      assert (g_copy[0].g_original.u_intake.desc_valid_q == g_copy[1].g_mutant.u_intake.desc_valid_q);
      assert (g_copy[0].g_original.u_intake.desc_q == g_copy[1].g_mutant.u_intake.desc_q);
      assert (since_reset == 6'd0 || g_copy[0].key_load == g_copy[1].key_load);
    end
  end

  // Round keys of the all-zero AES key, as the key store holds them
  // Each entry is {w0, w0^w1, w0^w1^w2, w0^w1^w2^w3, w3} of the round's key.
  localparam logic [10:0][159:0] ZERO_SCHEDULE = '{
    160'hb4ef5bcb_8a7db9da_a994e815_c61bf09b_6f8f188e,
    160'hb1d4d8e2_3ba96138_26d2d2e6_6ab49ba7_4c664941,
    160'h0ef90333_3550620b_a256680f_f34b9290_511dfa9f,
    160'h21751787_1425758c_b88a1eb0_7e91ee2b_c61bf09b,
    160'hec614b85_f8443e09_61bb373e_0b0fac99_6ab49ba7,
    160'h7f2e2b88_876a1581_0ab0693a_f9fbfbaa_f34b9290,
    160'hee06da7b_696ccffa_1cf28d48_62636363_7e91ee2b,
    160'h90973450_f9fbfbaa_0b0fac99_00000000_0b0fac99,
    160'h9b9898c9_62636363_f9fbfbaa_00000000_f9fbfbaa,
    160'h62636363_00000000_62636363_00000000_62636363,
    160'h00000000_00000000_00000000_00000000_00000000
  };

  // Follow the sweep window after each reset
  // With the intake held, no configuration arrives, so the operands keep their reset value of
  // 0. A key load that met the reset edge starts the mutant's key store on the all-zero key,
  // one edge after the reset, and it stores that key's round-10 key into a slot that already
  // holds it, 23 edges after the reset. The original key store stays idle throughout.
  logic [5:0] expansion_cycle;

  assign expansion_cycle = 6'd2 + {1'b0, g_copy[1].u_key_store.round, 1'b0} + {5'd0, g_copy[1].u_key_store.step};

  always_comb begin
    if (checking && since_reset < 6'd32) begin
      assert (g_copy[0].g_original.u_intake.state == 3'd0);
      assert (g_copy[0].g_original.u_intake.desc_valid_q == 1'b0);
      assert (g_copy[0].g_original.u_intake.desc_ready_q == 1'b0);
      assert (g_copy[0].g_original.u_intake.apply_wait == 2'd0);
      assert (g_copy[0].config_slot == 1'b0);
      assert (g_copy[0].config_operand == 320'd0);
      assert (since_reset == 6'd0 || g_copy[0].key_load == 1'b0);
      assert (!g_copy[0].slot_set);
      assert (g_copy[0].slot_live == 2'b00 && g_copy[1].slot_live == 2'b00);
      assert (g_copy[0].slot_config == 6'd0 && g_copy[1].slot_config == 6'd0);
      assert (g_copy[0].slot_prefix == 14'd0 && g_copy[1].slot_prefix == 14'd0);
      assert (g_copy[0].slot_key == {2{ZERO_SCHEDULE[10][159:128], ZERO_SCHEDULE[10][159:128] ^ ZERO_SCHEDULE[10][127:96],
                                        ZERO_SCHEDULE[10][127:96] ^ ZERO_SCHEDULE[10][95:64], ZERO_SCHEDULE[10][31:0]}});
      assert (g_copy[1].slot_key == g_copy[0].slot_key);
      assert (!g_copy[0].u_key_store.loading && !g_copy[0].u_key_store.expanding && !g_copy[0].u_key_store.storing);
      assert (!g_copy[1].u_key_store.loading || since_reset == 6'd1);
      assert (!g_copy[1].u_key_store.expanding
              || expansion_cycle == since_reset
                 && g_copy[1].u_key_store.round <= 4'd9
                 && {g_copy[1].u_key_store.running_sum[0], g_copy[1].u_key_store.running_sum[1],
                     g_copy[1].u_key_store.running_sum[2], g_copy[1].u_key_store.running_sum[3],
                     g_copy[1].u_key_store.last_word} == ZERO_SCHEDULE[g_copy[1].u_key_store.round]);
      assert (!g_copy[1].u_key_store.storing
              || since_reset == 6'd22
                 && {g_copy[1].u_key_store.running_sum[0], g_copy[1].u_key_store.running_sum[1],
                     g_copy[1].u_key_store.running_sum[2], g_copy[1].u_key_store.running_sum[3],
                     g_copy[1].u_key_store.last_word} == ZERO_SCHEDULE[10]);
      assert (since_reset != 6'd0
              || !g_copy[1].u_key_store.loading && !g_copy[1].u_key_store.expanding && !g_copy[1].u_key_store.storing);
    end
  end

  // The S-box register follows the last word in every expansion
  always_comb begin
    if (checking) begin
      assert (!g_copy[0].u_key_store.expanding || !g_copy[0].u_key_store.step
              || g_copy[0].u_key_store.substituted_q == g_copy[0].u_key_store.substituted_word);
      assert (!g_copy[1].u_key_store.expanding || !g_copy[1].u_key_store.step
              || g_copy[1].u_key_store.substituted_q == g_copy[1].u_key_store.substituted_word);
    end
  end

  // Relate the key stores once the window has passed
  // Step, round, target and sums are loaded at the start of every expansion, so they only
  // need to agree while one runs.
  always_comb begin
    if (checking && since_reset >= 6'd32) begin
      assert (g_copy[0].key_busy == g_copy[1].key_busy);
      assert (g_copy[0].u_key_store.loading == g_copy[1].u_key_store.loading);
      assert (g_copy[0].u_key_store.expanding == g_copy[1].u_key_store.expanding);
      assert (g_copy[0].u_key_store.storing == g_copy[1].u_key_store.storing);
      if (g_copy[0].u_key_store.expanding || g_copy[0].u_key_store.storing) begin
        assert (g_copy[0].u_key_store.step == g_copy[1].u_key_store.step);
        assert (g_copy[0].u_key_store.round == g_copy[1].u_key_store.round);
        assert (g_copy[0].u_key_store.target_slot == g_copy[1].u_key_store.target_slot);
        assert (g_copy[0].u_key_store.running_sum == g_copy[1].u_key_store.running_sum);
        assert (g_copy[0].u_key_store.last_word == g_copy[1].u_key_store.last_word);
      end
    end
  end

endmodule
