// Activity window for power

`timescale 1ns / 1ps

package activity_window;

  bit open = 1'b0;
  int busy[string];

endpackage

// Count the cycles of the window in which one memory is enabled
module activity_memory_probe (
  input logic clk,
  input logic ce_in
);

  string path;

  initial begin
    path = $sformatf("%m");
    activity_window::busy[path] = 0;
  end

  always @(posedge clk) begin
    if (activity_window::open && ce_in === 1'b1) activity_window::busy[path]++;
  end

endmodule

bind fakeram_256x64 activity_memory_probe u_activity_probe (.clk(clk), .ce_in(ce_in));

// Dump the DUT's switching for a window of the bench's run
// The window opens at an event on the ports, either an accepted descriptor or a run of cycles
// with both readies low, so that it falls at the same point of the run in the RTL and in every
// netlist whatever the start-up takes. The case named by +activity_case is checked at the end.
module activity_dump;

  string dump_file = "";
  string case_name = "";
  int after_descriptors = -1;
  int after_ready_low = -1;
  int window_cycles = 2000;
  bit finish_after = 1'b0;

  longint cycle = 0;
  longint descriptors = 0;
  longint ready_low_run = 0;
  longint window_cycle = 0;
  longint window_descriptors = 0;
  longint window_migrations = 0;
  longint window_decisions = 0;
  longint window_ready_low = 0;
  realtime start_ns;
  realtime end_ns;
  bit started = 1'b0;
  bit closed = 1'b0;
  int failures = 0;

  initial begin
    void'($value$plusargs("activity_file=%s", dump_file));
    void'($value$plusargs("activity_case=%s", case_name));
    void'($value$plusargs("activity_after_descriptors=%d", after_descriptors));
    void'($value$plusargs("activity_after_ready_low=%d", after_ready_low));
    void'($value$plusargs("activity_cycles=%d", window_cycles));
    finish_after = $test$plusargs("activity_finish");
    if ((after_descriptors < 0) == (after_ready_low < 0))
      $fatal(1, "activity: give exactly one of +activity_after_descriptors and +activity_after_ready_low");
    if (window_cycles <= 0) $fatal(1, "activity: +activity_cycles=%0d is not a window", window_cycles);
    if (dump_file != "") $dumpfile(dump_file);
    $display("activity: case %s, window of %0d cycles after %s", case_name == "" ? "unnamed" : case_name, window_cycles,
             after_descriptors >= 0 ? $sformatf("descriptor %0d", after_descriptors)
                                    : $sformatf("%0d cycles with both readies low", after_ready_low));
  end

  // Follow the ports at the rising edge, as the bench samples them
  always @(posedge qlb_tb.clk) begin
    cycle++;
    if (qlb_tb.rst_n === 1'b1 && qlb_tb.desc_ready === 1'b0 && qlb_tb.mig_ready === 1'b0) ready_low_run++;
    else ready_low_run = 0;

    if (started && !closed) count_window_edge();
    if (qlb_tb.desc_valid === 1'b1 && qlb_tb.desc_ready === 1'b1) descriptors++;

    if (!started && ((after_descriptors >= 0 && descriptors >= after_descriptors)
                     || (after_ready_low >= 0 && ready_low_run >= after_ready_low)))
      started = 1'b1;
    if (cycle % 5000 == 0)
      $display("activity: cycle %0d at %0.1f ns, %0d descriptors, window %s", cycle, $realtime, descriptors,
               closed ? "closed" : started ? $sformatf("open for %0d cycles", window_cycle) : "not yet open");
  end

  function automatic void count_window_edge();
    window_cycle++;
    if (qlb_tb.desc_valid === 1'b1 && qlb_tb.desc_ready === 1'b1) window_descriptors++;
    if (qlb_tb.mig_valid === 1'b1 && qlb_tb.mig_ready === 1'b1) window_migrations++;
    if (qlb_tb.dec_valid === 1'b1 && qlb_tb.dec_ready === 1'b1) window_decisions++;
    if (qlb_tb.desc_ready === 1'b0 && qlb_tb.mig_ready === 1'b0) window_ready_low++;
  endfunction

  // Dump from just after the opening edge to just after the last, so that the window holds
  // whole cycles
  initial begin
    wait (started);
    #(0.1);
    start_ns = $realtime;
    activity_window::open = 1'b1;
    if (dump_file != "") $dumpvars(0, qlb_tb.dut);
    $display("activity: window opens at cycle %0d, %0.3f ns", cycle, start_ns);

    wait (window_cycle >= window_cycles);
    #(0.1);
    end_ns = $realtime;
    activity_window::open = 1'b0;
    closed = 1'b1;
    report_window();

    // End the run here where asked, and stop the dump only otherwise. Stopping the dump marks
    // every signal unknown, which the power tool counts as half a transition.
    if (finish_after) begin
      if (dump_file != "") $dumpflush;
      $display("activity: run ended after the window, with %0d failed window checks", failures);
      $finish;
    end
    if (dump_file != "") $dumpoff;
  end

  task automatic report_window();
    int busy_min = -1;
    longint busy_sum = 0;
    foreach (activity_window::busy[path]) begin
      if (busy_min < 0 || activity_window::busy[path] < busy_min) busy_min = activity_window::busy[path];
      busy_sum += activity_window::busy[path];
    end
    $display("activity: window closes at cycle %0d, %0.3f ns, %0.3f ns long", cycle, end_ns, end_ns - start_ns);
    $display("activity: %0d descriptors, %0d migrations and %0d decisions accepted, both readies low in %0d cycles",
             window_descriptors, window_migrations, window_decisions, window_ready_low);
    $display("activity: %0d memories, the least busy enabled in %0d cycles, all together in %0.2f%% of their cycles",
             activity_window::busy.num(), busy_min,
             100.0 * busy_sum / (activity_window::busy.num() > 0 ? activity_window::busy.num() * window_cycles : 1));
    check_case(busy_min);
  endtask

  // Check that the window holds the traffic of its case
  // The workload accepts a lookup every 4 cycles, and 90% of that rate is the floor. During
  // March C- every memory is enabled in nearly every cycle while both readies are low.
  task automatic check_case(int busy_min);
    int floor;
    case (case_name)
      "workload": begin
        floor = window_cycles * 9 / 40;
        result("activity_window_descriptors", window_descriptors, floor, window_descriptors >= floor);
      end
      "bist": begin
        floor = window_cycles * 9 / 10;
        result("activity_window_ready_low_cycles", window_ready_low, window_cycles, window_ready_low == window_cycles);
        result("activity_window_memories", activity_window::busy.num(), 24, activity_window::busy.num() == 24);
        result("activity_window_memory_busy_cycles", busy_min, floor, busy_min >= floor);
      end
      "": ;
      default: begin
        $display("activity: unknown case %s", case_name);
        failures++;
      end
    endcase
    if (failures != 0) $error("activity: the window does not hold the %s traffic", case_name);
  endtask

  task automatic result(string name, longint value, longint limit, bit pass);
    $display("%s %0d limit %0d %s", name, value, limit, pass ? "PASS" : "FAIL");
    if (!pass) failures++;
  endtask

endmodule
