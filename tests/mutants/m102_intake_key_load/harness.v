// Clock and reset of the miter

module qlb_key_load_miter (
  input wire         port_rst_n,
  input wire         rst_n,
  input wire         desc_valid,
  input wire [447:0] desc_data,
  input wire         free_current,
  input wire         free_next,
  input wire         decision_taken,
  input wire         affinity_idle,
  input wire         migration_valid,
  input wire         mbist_hold
);

  wire [5:0] since_reset;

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

  // Change the inputs only at rising edges of the clock
  reg        last_rst_n;
  reg        last_port_rst_n;
  reg        last_desc_valid;
  reg [447:0] last_desc_data;

  always @($global_clock) begin
    last_rst_n <= rst_n;
    last_port_rst_n <= port_rst_n;
    last_desc_valid <= desc_valid;
    last_desc_data <= desc_data;
  end

  always @* begin
    if (started && clk) begin
      assume (rst_n == last_rst_n);
      assume (port_rst_n == last_port_rst_n);
      assume (desc_valid == last_desc_valid);
      assume (desc_data == last_desc_data);
    end
  end

  qlb_key_load_pair pair (
    .clk             (clk),
    .port_rst_n      (port_rst_n),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .free_current    (free_current),
    .free_next       (free_next),
    .decision_taken  (decision_taken),
    .affinity_idle   (affinity_idle),
    .migration_valid (migration_valid),
    .mbist_hold      (mbist_hold),
    .since_reset     (since_reset)
  );

endmodule
