module cru_gate_probe (
  input wire clock,
  input wire gate,
  input wire test
);

  import cru_probe_pkg::*;

  int index;
  bit open_when_idle;
  int counter;                                // partition of a release gate, else -1

  initial begin
    index = probe_functions::enroll($sformatf("%m"), 1'b0);
    open_when_idle = probe_open[index];
    counter = probe_partition[index];
  end

  always @(negedge clock) begin
    if (test !== 1'b0 || idle_cycle && gate !== 1'b0 && !open_when_idle) begin
      enable_faults++;
      fault_probe = index;
    end
    if (release_window && gate === 1'b1 && counter >= 0)
      releases[counter]++;
  end

endmodule

// Netlists keep the kit cell but not cru_clock_gate
bind sg13g2_slgcp_1 cru_gate_probe u_probe (
  .clock (CLK),
  .gate  (GATE),
  .test  (SCE)
);
