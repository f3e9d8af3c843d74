// Slice invariants

// Decision queue depth
module qlb_decision_invariants (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] count
);

  // Check that the queue behind the output register never fills
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count <= 5'd15)
        else $error("decision queue holds %0d decisions", count);
    end
  end

endmodule

bind qlb_decision qlb_decision_invariants u_invariants (
  .clk   (clk),
  .rst_n (rst_n),
  .count (count)
);
