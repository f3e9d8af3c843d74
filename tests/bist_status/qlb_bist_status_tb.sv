// BIST status bench

`timescale 1ns / 1ps

module qlb_bist_status_tb;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [447:0] desc_data = '0;
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic [39:0] dec_data;
  logic mig_valid = 1'b0;
  logic mig_ready;
  logic [319:0] mig_data = '0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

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

  localparam real TCK_HALF_NS = 10.0;
  localparam int STATUS_BITS = 218;
  localparam int MEMORIES = 24;
  localparam int BIST_MINIMUM_CYCLES = 10 * 256 * 4 + 256;
  localparam int BIST_LIMIT_CYCLES = 50000;
  localparam int SWEEP_FIRST_CYCLE = 256;
  localparam int SWEEP_LAST_CYCLE = 270;
  localparam int IDLE_TIMEOUT_CYCLES = 5000;
  localparam int ERROR_LIMIT = 20;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  localparam logic [7:0] KIND_LOOKUP = 8'h00;
  localparam logic [7:0] KIND_KEY_LOAD = 8'h01;
  localparam logic [7:0] KIND_SLOT_SET = 8'h02;
  localparam logic [7:0] KIND_SERVER_WRITE = 8'h03;
  localparam logic [7:0] KIND_HASH_KEY = 8'h04;
  localparam logic [7:0] KIND_AFFINITY_CLEAR = 8'h05;
  localparam logic [7:0] PATH_AFFINITY = 8'h02;
  localparam logic [7:0] PATH_HOST = 8'h03;
  localparam logic [7:0] PATH_CONFIG_DONE = 8'h10;
  localparam logic [7:0] MIG_INSTALL = 8'h01;
  localparam logic [7:0] MIG_REMOVE = 8'h02;

  // Rotation code 3'b111 never selects a slot, so lookups skip the server tables
  localparam logic [2:0] NO_SLOT_CODE = 3'b111;

  // clk edges from the acceptance of HASH_KEY to Update-DR of the run bit
  // Both make the request wait for the sweep. At 1.35 GHz a done left over from the previous run
  // would reach the first capture for about 4 to 17 edges, so 6 lies near the early end of that
  // range and 12 in its middle.
  localparam int HASH_KEY_LEAD_EDGES[2] = '{6, 12};

  // Times from rst_n falling to the Capture-DR edge of BIST_STATUS
  // The synchronized done lags by two tck edges, so a capture up to about 40 ns after the clk
  // domain resets reads a stale done. All times but the first fall in that window at both
  // clock periods; the first checks a capture that reads zeros.
  localparam int RESET_TRIES = 6;
  localparam real RESET_LEAD_NS[RESET_TRIES] = '{56.0, 41.0, 33.0, 25.0, 16.0, 7.0};

  string test_name = "";
  int seed = 1;
  realtime clk_period = 0.7407;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int errors = 0;
  string first_error = "";

  // Run control
  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= ERROR_LIMIT) $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT) $display("error limit reached, later errors are counted only");
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  function automatic bit same_time(realtime first, realtime second);
    return first - second < 0.01 && second - first < 0.01;
  endfunction

  task automatic finish_run();
    $display("run %s: %0d errors in %0d cycles", test_name, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s", first_error);
    $finish;
  endtask

  // Clocks
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_period = period_ns;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Start tck off the clk grid, because the two clocks are asynchronous
  initial begin
    #3.305;
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // Fault named by the plusargs
  int fault_memory = -1;
  int fault_row = 0;

  // Find the one memory whose model's instance name holds the +sram_fault text
  function automatic void read_fault_plusargs();
    string text;
    string name;
    int hits = 0;
    if (!$value$plusargs("sram_fault=%s", text)) begin
      fail("no +sram_fault: every test reads the result of a run with one faulty memory");
      return;
    end
    if (!$value$plusargs("sram_fault_addr=%d", fault_row)) fault_row = 0;
    for (int i = 0; i < MEMORIES; i++) begin
      name = $sformatf("qlb_bist_status_tb.dut.g_sram[%0d].u_wrap.u_ram", i);
      for (int j = 0; j + text.len() <= name.len(); j++)
        if (name.substr(j, j + text.len() - 1) == text) begin
          fault_memory = i;
          hits++;
          break;
        end
    end
    if (hits != 1) begin
      fail($sformatf("+sram_fault=%s arms %0d memories, the tests need exactly one", text, hits));
      fault_memory = -1;
    end else begin
      $display("fault expected in memory %0d at row %0d", fault_memory, fault_row);
    end
  endfunction

  function automatic logic [STATUS_BITS-1:0] expected_status();
    logic [STATUS_BITS-1:0] status = '0;
    status[0] = 1'b1;
    if (fault_memory >= 0) begin
      status[1] = 1'b1;
      status[2 + fault_memory] = 1'b1;
      status[26 + 8 * fault_memory +: 8] = 8'(fault_row);
    end
    return status;
  endfunction

  function automatic string status_text(logic [STATUS_BITS-1:0] status);
    string text = $sformatf("done %b, any fail %b, fail bits %06h", status[0], status[1], status[25:2]);
    for (int i = 0; i < MEMORIES; i++)
      if (status[2 + i] === 1'b1 || status[26 + 8 * i +: 8] !== 8'd0)
        text = {text, $sformatf(", memory %0d row %0d", i, status[26 + 8 * i +: 8])};
    return text;
  endfunction

  // Port monitor

  typedef struct {
    logic [39:0] decision;
    string note;
  } expect_t;

  expect_t expected[$];
  bit in_reset = 1;
  longint rise_cycle = -1;
  longint ready_cycle = -1;
  longint desc_transfers = 0;
  longint mig_transfers = 0;
  longint last_desc_cycle = -1;

  // Readies around a BIST request
  bit run_watch = 0;
  longint readies_fell_cycle = -1;
  longint readies_back_cycle = -1;

  always @(posedge rst_n) rise_cycle = cycle;

  always @(posedge clk) monitor_edge();

  function automatic void monitor_edge();
    expect_t head;
    cycle++;

    // Watchdog
    if (cycle > watchdog_cycles) begin
      $display("ERROR at cycle %0d: watchdog expired in run %s", cycle, test_name);
      $display("BENCH FAIL: watchdog expired after %0d cycles", watchdog_cycles);
      $finish;
    end

    // Judge nothing from rst_n low until the readies return
    if (rst_n !== 1'b1) begin
      in_reset = 1;
      expected.delete();
      return;
    end
    if (in_reset) begin
      if (desc_ready === 1'b1 && mig_ready === 1'b1) begin
        in_reset = 0;
        ready_cycle = cycle;
      end
      return;
    end

    check(!$isunknown({desc_ready, mig_ready, dec_valid}), "unknown ready or dec_valid");

    if (run_watch) begin
      if (readies_fell_cycle < 0 && desc_ready === 1'b0 && mig_ready === 1'b0) readies_fell_cycle = cycle;
      if (readies_fell_cycle >= 0 && readies_back_cycle < 0 && desc_ready === 1'b1 && mig_ready === 1'b1)
        readies_back_cycle = cycle;
    end

    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      desc_transfers++;
      last_desc_cycle = cycle;
    end
    if (mig_valid === 1'b1 && mig_ready === 1'b1) mig_transfers++;

    // Decisions in acceptance order
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("decision %h with no descriptor outstanding", dec_data));
      end else begin
        head = expected.pop_front();
        check(dec_data === head.decision, $sformatf("decision %h, expected %h for %s", dec_data, head.decision, head.note));
      end
    end
  endfunction

  // Descriptors and migrations, driven at the falling edge of clk

  typedef struct {
    logic [287:0] tuple;
    logic [15:0] backend;
    bit installed;
  } flow_t;

  flow_t flows[$];

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [423:0] random_operands();
    logic [423:0] operands;
    for (int i = 0; i < 14; i++) operands[32 * i +: 32] = $urandom;
    operands[423:416] = 8'($urandom);
    return operands;
  endfunction

  function automatic logic [447:0] config_desc(logic [7:0] kind, logic [423:0] operands);
    return {kind, 16'($urandom), operands};
  endfunction

  function automatic logic [447:0] key_load_desc(int slot);
    logic [423:0] operands = random_operands();
    operands[416] = slot[0];
    operands[127:0] = random128();
    return config_desc(KIND_KEY_LOAD, operands);
  endfunction

  function automatic logic [447:0] slot_set_desc(int slot, logic [2:0] id);
    logic [423:0] operands = random_operands();
    operands[416] = slot[0];
    operands[16] = 1'b1;
    operands[14:8] = 7'($urandom);
    operands[2:0] = id;
    return config_desc(KIND_SLOT_SET, operands);
  endfunction

  function automatic logic [447:0] server_write_desc(int slot);
    logic [423:0] operands = random_operands();
    operands[416] = slot[0];
    operands[73:64] = 10'($urandom);
    operands[63:0] = {1'b1, 16'($urandom), 47'({$urandom, $urandom})};
    return config_desc(KIND_SERVER_WRITE, operands);
  endfunction

  function automatic logic [447:0] hash_key_desc();
    logic [423:0] operands = random_operands();
    operands[319:0] = {random128(), random128(), $urandom, $urandom};
    return config_desc(KIND_HASH_KEY, operands);
  endfunction

  function automatic logic [447:0] affinity_clear_desc();
    return config_desc(KIND_AFFINITY_CLEAR, random_operands());
  endfunction

  function automatic logic [447:0] lookup_desc(logic [15:0] tag, logic [287:0] tuple);
    return {KIND_LOOKUP, tag, tuple, NO_SLOT_CODE, 5'($urandom), random128()};
  endfunction

  // Wait for acceptance, then queue the decision
  task automatic send_desc(logic [447:0] desc, logic [39:0] decision, string note);
    longint start = desc_transfers;
    int waited = 0;
    expect_t entry;
    desc_data = desc;
    desc_valid = 1'b1;
    do begin
      @(negedge clk);
      waited++;
    end while (desc_transfers == start && waited < IDLE_TIMEOUT_CYCLES);
    desc_valid = 1'b0;
    if (desc_transfers == start) begin
      fail($sformatf("%s not accepted within %0d cycles", note, IDLE_TIMEOUT_CYCLES));
      return;
    end
    entry.decision = decision;
    entry.note = note;
    expected.push_back(entry);
  endtask

  task automatic send_config(logic [447:0] desc, string note);
    send_desc(desc, {desc[439:424], 16'd0, PATH_CONFIG_DONE}, note);
  endtask

  task automatic send_mig(logic [319:0] word);
    longint start = mig_transfers;
    int waited = 0;
    mig_data = word;
    mig_valid = 1'b1;
    do begin
      @(negedge clk);
      waited++;
    end while (mig_transfers == start && waited < IDLE_TIMEOUT_CYCLES);
    mig_valid = 1'b0;
    if (mig_transfers == start) fail($sformatf("migration not accepted within %0d cycles", IDLE_TIMEOUT_CYCLES));
  endtask

  // Look up a flow: AFFINITY while installed, else HOST with the no-slot reason
  task automatic lookup_flow(int index);
    logic [15:0] tag = 16'($urandom);
    logic [39:0] decision;
    if (flows[index].installed) decision = {tag, flows[index].backend, PATH_AFFINITY};
    else decision = {tag, 16'd0, PATH_HOST};
    send_desc(lookup_desc(tag, flows[index].tuple), decision, $sformatf("lookup of flow %0d", index));
  endtask

  task automatic install_flows(int count);
    flow_t flow;
    for (int i = 0; i < count; i++) begin
      flow.tuple = {random128(), random128(), 32'($urandom)};
      flow.backend = 16'($urandom);
      flow.installed = 1;
      send_mig({MIG_INSTALL, flow.backend, 8'($urandom), flow.tuple});
      flows.push_back(flow);
    end
  endtask

  task automatic remove_flow(int index);
    send_mig({MIG_REMOVE, 16'($urandom), 8'($urandom), flows[index].tuple});
    flows[index].installed = 0;
  endtask

  function automatic void forget_flows();
    foreach (flows[i]) flows[i].installed = 0;
  endfunction

  // Wait for every decision and for both readies
  task automatic wait_idle();
    int waited = 0;
    while ((expected.size() != 0 || in_reset || desc_ready !== 1'b1 || mig_ready !== 1'b1) && waited < IDLE_TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    check(expected.size() == 0, $sformatf("%0d decisions missing after %0d cycles", expected.size(), waited));
    check(desc_ready === 1'b1 && mig_ready === 1'b1, $sformatf("readies not back after %0d cycles", waited));
    repeat (4) @(negedge clk);
  endtask

  // Load the Toeplitz key, both slots and a few server entries
  task automatic configure();
    send_config(hash_key_desc(), "HASH_KEY");
    for (int slot = 0; slot < 2; slot++) begin
      send_config(key_load_desc(slot), "KEY_LOAD");
      send_config(slot_set_desc(slot, 3'(slot)), "SLOT_SET");
      for (int i = 0; i < 4; i++) send_config(server_write_desc(slot), "SERVER_WRITE");
    end
    wait_idle();
    forget_flows();
    $display("configured at cycle %0d", cycle);
  endtask

  // Resets

  task automatic wait_reset_done();
    int waited = 0;
    while ((in_reset || rise_cycle < 0) && waited < IDLE_TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (in_reset) begin
      fail("readies did not return after rst_n");
      return;
    end
    check(ready_cycle - rise_cycle >= SWEEP_FIRST_CYCLE && ready_cycle - rise_cycle <= SWEEP_LAST_CYCLE,
          $sformatf("readies back %0d cycles after rst_n rose, expected %0d to %0d", ready_cycle - rise_cycle,
                    SWEEP_FIRST_CYCLE, SWEEP_LAST_CYCLE));
    forget_flows();
  endtask

  // Pulse rst_n a quarter period after rising clk edges
  task automatic pulse_reset(int low_edges);
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    rise_cycle = -1;
    repeat (low_edges) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  // Hold trst_n low at power-up, and release it with tms high between tck edges
  task automatic start_up();
    fork
      begin
        #(TCK_HALF_NS * 3 + 1.7);
        trst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
      end
    join
    wait_reset_done();
    $display("out of reset at cycle %0d, readies back %0d cycles after rst_n rose", cycle, ready_cycle - rise_cycle);
  endtask

  // Test access port

  typedef enum logic [3:0] {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  logic [3:0] ir_shift = IR_IDCODE;
  logic [3:0] ir = IR_IDCODE;
  longint update_cycle = -1;
  realtime update_time = 0;
  longint status_capture_cycle = -1;
  realtime status_capture_time = 0;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SELECT_DR : RTI;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RTI;
      SELECT_IR: return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  // Follow the controller and the instruction, and time Update-DR of BIST_CTRL and Capture-DR of BIST_STATUS
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
      ir <= IR_IDCODE;
    end else begin
      case (tap_state)
        TLR: ir <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: ir <= ir_shift;
        UPDATE_DR:
          if (ir == IR_BIST_CTRL) begin
            update_cycle = cycle;
            update_time = $realtime;
          end
        CAPTURE_DR:
          if (ir == IR_BIST_STATUS) begin
            status_capture_cycle = cycle;
            status_capture_time = $realtime;
          end
        default: ;
      endcase
      tap_state <= tap_next(tap_state, tms);
    end
  end

  task automatic tap_step(bit mode, bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle(int count);
    bit out;
    repeat (count) tap_step(1'b0, 1'b0, out);
  endtask

  // Load an instruction, from Run-Test/Idle back to it
  task automatic tap_ir(logic [3:0] code);
    bit out;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    check(captured === 4'b0001, $sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  // Shift a data register from Run-Test/Idle back to it
  task automatic tap_dr(logic [STATUS_BITS-1:0] data_in, int length, output logic [STATUS_BITS-1:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_shift(data_in, length, data_out);
  endtask

  // Shift from Shift-DR, then Update-DR and Run-Test/Idle
  task automatic tap_shift(logic [STATUS_BITS-1:0] data_in, int length, output logic [STATUS_BITS-1:0] data_out);
    bit out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // Write the run bit and return the one that BIST_CTRL captured
  task automatic write_run_bit(bit value, output bit captured);
    logic [STATUS_BITS-1:0] out;
    tap_ir(IR_BIST_CTRL);
    tap_dr(STATUS_BITS'(value), 1, out);
    captured = out[0];
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    tap_dr('0, STATUS_BITS, status);
  endtask

  task automatic check_result(string when);
    logic [STATUS_BITS-1:0] status;
    read_status(status);
    check(status === expected_status(), $sformatf("BIST_STATUS %s: %s, expected %s", when, status_text(status),
                                                  status_text(expected_status())));
    $display("BIST_STATUS %s: %s", when, status_text(status));
  endtask

  // BIST

  // Capture the first two bits of BIST_STATUS until done, within the limit from Update-DR
  task automatic poll_done(string when, output bit finished);
    logic [STATUS_BITS-1:0] out;
    int polls = 0;
    finished = 0;
    while (!finished) begin
      tap_dr('0, 2, out);
      polls++;
      if (out[0] === 1'b1) begin
        finished = 1;
      end else begin
        check(out[1:0] === 2'b00, $sformatf("BIST_STATUS %s: bits 1:0 captured %b before done", when, out[1:0]));
        if (cycle - update_cycle >= BIST_LIMIT_CYCLES) break;
      end
    end
    if (finished) begin
      $display("BIST %s: done read %0d cycles after Update-DR, at poll %0d", when, cycle - update_cycle, polls);
    end else begin
      fail($sformatf("BIST %s: done did not read 1 within %0d cycles of Update-DR", when, BIST_LIMIT_CYCLES));
    end
  endtask

  function automatic void watch_readies();
    run_watch = 1;
    readies_fell_cycle = -1;
    readies_back_cycle = -1;
  endfunction

  // Check that the run held both readies low and gave them back with done
  function automatic void check_readies(string when);
    run_watch = 0;
    if (readies_fell_cycle < 0) begin
      fail($sformatf("BIST %s: the readies never fell, no run started", when));
    end else if (readies_back_cycle < 0) begin
      fail($sformatf("BIST %s: the readies did not return", when));
    end else begin
      $display("BIST %s: readies low from cycle %0d to %0d after Update-DR", when, readies_fell_cycle - update_cycle,
               readies_back_cycle - update_cycle);
      check(readies_back_cycle - update_cycle >= BIST_MINIMUM_CYCLES,
            $sformatf("BIST %s: readies back %0d cycles after Update-DR, a run takes at least %0d", when,
                      readies_back_cycle - update_cycle, BIST_MINIMUM_CYCLES));
      check(readies_back_cycle - update_cycle < BIST_LIMIT_CYCLES,
            $sformatf("BIST %s: readies back %0d cycles after Update-DR, limit %0d", when,
                      readies_back_cycle - update_cycle, BIST_LIMIT_CYCLES));
    end
  endfunction

  // Run with BIST_CTRL 0 then 1, poll, and read the result whole
  task automatic run_bist(string when, output bit finished);
    bit captured;
    write_run_bit(1'b0, captured);
    watch_readies();
    write_run_bit(1'b1, captured);
    check(captured === 1'b0, $sformatf("BIST %s: BIST_CTRL captured run bit %b after writing 0", when, captured));
    tap_ir(IR_BIST_STATUS);
    poll_done(when, finished);
    check_readies(when);
    forget_flows();
    if (finished) check_result($sformatf("after %s", when));
  endtask

  // Tests

  // Capture BIST_STATUS across rst_n, at several times before the capture edge
  task automatic test_status_after_reset();
    bit finished;
    logic [STATUS_BITS-1:0] status;
    realtime capture_at;
    realtime asserted_at;
    int whole = 0;
    int zeros = 0;
    bit out;

    configure();
    for (int attempt = 0; attempt < RESET_TRIES; attempt++) begin
      run_bist($sformatf("run %0d", attempt + 1), finished);
      if (!finished) return;

      // Walk Run-Test/Idle, Select-DR, Capture-DR with rst_n falling before the capture edge
      tap_ir(IR_BIST_STATUS);
      @(negedge tck);
      capture_at = $realtime + 13 * TCK_HALF_NS;
      fork
        begin
          tap_step(1'b0, 1'b0, out);
          tap_step(1'b0, 1'b0, out);
          tap_step(1'b0, 1'b0, out);
          tap_step(1'b1, 1'b0, out);
          tap_step(1'b0, 1'b0, out);
          tap_step(1'b0, 1'b0, out);
          tap_shift('0, STATUS_BITS, status);
        end
        begin
          // Assert a quarter period after a rising clk edge, so that no edge samples it late or early
          #(capture_at - RESET_LEAD_NS[attempt] - $realtime - clk_period);
          @(posedge clk);
          #(clk_period / 4.0);
          rst_n = 1'b0;
          rise_cycle = -1;
          asserted_at = $realtime;
          repeat (8) @(posedge clk);
          #(clk_period / 4.0);
          rst_n = 1'b1;
        end
      join
      check(same_time(status_capture_time, capture_at),
            $sformatf("test intent: capture at %0.3f ns, planned at %0.3f ns", status_capture_time, capture_at));

      if (status === expected_status()) begin
        whole++;
        $display("rst_n %0.3f ns before Capture-DR: the capture read the whole result", capture_at - asserted_at);
      end else if (status === '0) begin
        zeros++;
        $display("rst_n %0.3f ns before Capture-DR: the capture read zeros", capture_at - asserted_at);
      end else begin
        fail($sformatf("rst_n %0.3f ns before Capture-DR: BIST_STATUS captured %s, expected the whole result or zeros",
                       capture_at - asserted_at, status_text(status)));
      end

      // Check that rst_n cleared the status
      wait_reset_done();
      read_status(status);
      check(status === '0, $sformatf("BIST_STATUS after rst_n: %s, expected zeros", status_text(status)));
    end
    $display("status_after_reset: %0d captures read the whole result, %0d read zeros", whole, zeros);
  endtask

  // Request a run while a HASH_KEY sweeps, and capture BIST_STATUS as early as the TAP allows
  task automatic test_status_after_request();
    bit finished;
    bit captured;
    bit out;
    logic [STATUS_BITS-1:0] status;
    logic [447:0] desc;
    realtime start;
    realtime update_at;
    realtime step;
    longint accepted;

    configure();
    run_bist("first run", finished);
    if (!finished) return;

    // Measure the clk period as simulated
    @(posedge clk);
    step = $realtime;
    @(posedge clk);
    step = $realtime - step;

    foreach (HASH_KEY_LEAD_EDGES[attempt]) begin
      write_run_bit(1'b0, captured);
      @(negedge tck);
      start = $realtime;
      update_at = start + 13 * TCK_HALF_NS;
      desc = hash_key_desc();
      accepted = -1;
      fork
        begin
          // Shift 1 into BIST_CTRL, then Select-DR, Select-IR and BIST_STATUS into Capture-DR
          tap_step(1'b1, 1'b0, out);
          tap_step(1'b0, 1'b0, out);
          tap_step(1'b0, 1'b0, out);
          tap_step(1'b1, 1'b1, out);
          tap_step(1'b1, 1'b0, out);
          tap_step(1'b1, 1'b0, out);
          tap_step(1'b1, 1'b0, out);
          tap_step(1'b0, 1'b0, out);
          tap_step(1'b0, 1'b0, out);
          for (int i = 0; i < 4; i++) tap_step(i == 3, IR_BIST_STATUS[i], out);
          tap_step(1'b1, 1'b0, out);
          tap_step(1'b1, 1'b0, out);
          tap_step(1'b0, 1'b0, out);
          tap_step(1'b0, 1'b0, out);
          tap_shift('0, STATUS_BITS, status);
        end
        begin
          // Raise valid at the falling edge before the planned acceptance edge
          while ($realtime <= update_at - (HASH_KEY_LEAD_EDGES[attempt] + 1.5) * step) @(negedge clk);
          watch_readies();
          send_config(desc, "HASH_KEY before the request");
          accepted = last_desc_cycle;
        end
      join
      check(update_cycle - accepted == HASH_KEY_LEAD_EDGES[attempt],
            $sformatf("test intent: HASH_KEY accepted %0d clk edges before Update-DR, planned %0d", update_cycle - accepted,
                      HASH_KEY_LEAD_EDGES[attempt]));
      check(same_time(status_capture_time, update_time + 22 * TCK_HALF_NS),
            $sformatf("test intent: capture %0.1f ns after Update-DR, planned 11 tck edges", status_capture_time - update_time));
      $display("HASH_KEY accepted %0d clk edges before Update-DR, capture %0d clk edges after it", update_cycle - accepted,
               status_capture_cycle - update_cycle);
      check(status === '0, $sformatf("BIST_STATUS captured 11 tck edges after the request behind HASH_KEY %0d: %s, expected zeros",
                                     attempt + 1, status_text(status)));
      $display("BIST_STATUS after the request behind HASH_KEY %0d: %s", attempt + 1, status_text(status));

      // Poll the run that waited for the sweep
      poll_done($sformatf("behind HASH_KEY %0d", attempt + 1), finished);
      check_readies($sformatf("behind HASH_KEY %0d", attempt + 1));
      if (!finished) return;
      check_result($sformatf("after the run behind HASH_KEY %0d", attempt + 1));
      wait_idle();
    end
  endtask

  // Check the result across traffic and each kind of configuration
  task automatic test_status_after_sweep();
    bit finished;

    configure();
    run_bist("first run", finished);
    if (!finished) return;

    // Lookups and migrations
    install_flows(12);
    repeat (8) @(negedge clk);
    foreach (flows[i]) lookup_flow(i);
    remove_flow(0);
    remove_flow(5);
    repeat (8) @(negedge clk);
    foreach (flows[i]) lookup_flow(i);
    wait_idle();
    check_result("after lookups and migrations");

    // HASH_KEY
    send_config(hash_key_desc(), "HASH_KEY");
    wait_idle();
    forget_flows();
    check_result("after HASH_KEY");
    foreach (flows[i]) lookup_flow(i);
    wait_idle();

    // AFFINITY_CLEAR after a fresh run
    run_bist("second run", finished);
    if (!finished) return;
    flows.delete();
    install_flows(8);
    repeat (8) @(negedge clk);
    foreach (flows[i]) lookup_flow(i);
    send_config(affinity_clear_desc(), "AFFINITY_CLEAR");
    wait_idle();
    forget_flows();
    check_result("after AFFINITY_CLEAR");
    foreach (flows[i]) lookup_flow(i);
    wait_idle();

    // Configurations without a sweep, after a fresh run
    run_bist("third run", finished);
    if (!finished) return;
    send_config(server_write_desc(1), "SERVER_WRITE");
    wait_idle();
    check_result("after SERVER_WRITE");
    send_config(key_load_desc(0), "KEY_LOAD");
    wait_idle();
    check_result("after KEY_LOAD");
    send_config(slot_set_desc(1, 3'd5), "SLOT_SET");
    wait_idle();
    check_result("after SLOT_SET");
  endtask

  // Start a run after Test-Logic-Reset through tms, with the run bit left at 1 by an earlier run
  task automatic test_run_bit_after_tms_reset();
    bit finished;
    bit captured;
    bit out;

    configure();
    watch_readies();
    write_run_bit(1'b1, captured);
    check(captured === 1'b0, $sformatf("BIST_CTRL captured run bit %b after trst_n", captured));
    tap_ir(IR_BIST_STATUS);
    poll_done("first run", finished);
    check_readies("first run");
    if (!finished) return;
    check_result("after the first run");

    // Six rising tck edges with tms high, trst_n staying high
    repeat (6) tap_step(1'b1, 1'b0, out);
    #1;
    check(tap_state == TLR, "test intent: TAP not in Test-Logic-Reset after tms held high");
    check(trst_n === 1'b1, "test intent: trst_n fell");
    tap_step(1'b0, 1'b0, out);

    // rst_n low for nine clk edges
    pulse_reset(9);
    wait_reset_done();
    configure();

    // Procedure after power-up: write 1 and poll
    watch_readies();
    write_run_bit(1'b1, captured);
    $display("BIST_CTRL captured run bit %b after Test-Logic-Reset through tms", captured);
    tap_ir(IR_BIST_STATUS);
    poll_done("after Test-Logic-Reset", finished);
    check_readies("after Test-Logic-Reset");
    if (finished) check_result("after the run that followed Test-Logic-Reset");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(1));
    read_fault_plusargs();
    $display("run %s, seed %0d, clk period %0.4f ns, tck period %0.1f ns", test_name, seed, clk_period, 2 * TCK_HALF_NS);

    case (test_name)
      "status_after_reset": watchdog_cycles = 400000;
      "status_after_sweep": watchdog_cycles = 200000;
      "run_bit_after_tms_reset": watchdog_cycles = 150000;
      default: watchdog_cycles = 100000;
    endcase

    start_up();
    tap_idle(1);
    case (test_name)
      "status_after_reset": test_status_after_reset();
      "status_after_request": test_status_after_request();
      "status_after_sweep": test_status_after_sweep();
      "run_bit_after_tms_reset": test_run_bit_after_tms_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
