// Clock and inputs of the engine miter

module qlb_engine_harness (
  input wire         rst_n,
  input wire         start,
  input wire [127:0] ct_in,
  input wire [127:0] key_in,
  input wire [3:0]   scan_in
);

  // Toggle the clock at every step and start in reset
  reg clk = 1'b0;
  reg started = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    if (clk) begin
      started <= 1'b1;
    end
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Change the inputs only while the clock is low
  // The clock gates' latches are open then, as in the slice, where every input of an engine
  // comes from a flop on the same clock.
  reg         last_rst_n;
  reg         last_start;
  reg [127:0] last_ct_in;
  reg [127:0] last_key_in;
  reg [3:0]   last_scan_in;

  always @($global_clock) begin
    last_rst_n <= rst_n;
    last_start <= start;
    last_ct_in <= ct_in;
    last_key_in <= key_in;
    last_scan_in <= scan_in;
  end

  always @* begin
    if (started && clk) begin
      assume (rst_n == last_rst_n);
      assume (start == last_start);
      assume (ct_in == last_ct_in);
      assume (key_in == last_key_in);
      assume (scan_in == last_scan_in);
    end
  end

  qlb_engine_pair pair (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .ct_in   (ct_in),
    .key_in  (key_in),
    .scan_in (scan_in)
  );

endmodule
