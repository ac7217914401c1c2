// Monitor of the OVERFLOW register's set and clear terms in stepping C metal's path list.
//
// Two faults of the register survive the bench: the set term without cand_valid, and the set
// term given priority over the list's clear. Each can change the register only in a cycle of
// its own kind, counted here:
//   idle_full: no candidate, list full, no listed path near cand_delay, no clear, flag still 0
//              (the set term without cand_valid would set the flag here);
//   set_clear: the list's clear together with a set (a candidate meeting a full list with no
//              listed path near it), where set priority would keep the flag at 1.
// Neither kind is expected in any run. The monitor also counts the cycles that set the flag
// and those with a full list and no candidate, so that a run shows whether it reached the
// states in question at all. It is bound into srch_pathlist by make overflow-premises, and is
// no part of the sign-off's bench.
module srch_overflow_monitor (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic cand_valid,
  input logic list_full,
  input logic any_near,
  input logic overflow_q
);
  int unsigned sets;
  int unsigned full_no_candidate;
  int unsigned idle_full;
  int unsigned set_clear;

  initial begin
    sets = 0;
    full_no_candidate = 0;
    idle_full = 0;
    set_clear = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (cand_valid && list_full && !any_near && !clear) sets <= sets + 1;
      if (!cand_valid && list_full) full_no_candidate <= full_no_candidate + 1;
      if (!cand_valid && list_full && !any_near && !clear && !overflow_q) idle_full <= idle_full + 1;
      if (clear && cand_valid && list_full && !any_near) set_clear <= set_clear + 1;
    end
  end

  final begin
    $display("- MONITOR overflow sets=%0d full_no_candidate=%0d idle_full=%0d set_clear=%0d",
             sets, full_no_candidate, idle_full, set_clear);
    if (idle_full != 0 || set_clear != 0)
      $display("BENCH FAIL overflow monitor: %0d idle_full and %0d set_clear cycles", idle_full, set_clear);
  end
endmodule

bind srch_pathlist srch_overflow_monitor u_overflow_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .clear      (clear),
  .cand_valid (cand_valid),
  .list_full  (list_full),
  .any_near   (any_near),
  .overflow_q (overflow_q)
);
