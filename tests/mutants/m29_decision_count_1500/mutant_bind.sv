// Invariant on the mutated copy

bind qlb_decision_mutant qlb_decision_invariants u_invariants (
  .clk   (clk),
  .rst_n (rst_n),
  .count (count)
);
