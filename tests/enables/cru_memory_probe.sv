module cru_memory_probe (
  input wire clock,
  input wire enable
);

  import cru_probe_pkg::*;

  int index;

  initial index = probe_functions::enroll($sformatf("%m"), 1'b1);

  always @(negedge clock) begin
    if (idle_cycle && enable !== 1'b0) begin
      enable_faults++;
      fault_probe = index;
    end
  end

endmodule

// One probe on each port of the kit's macros
bind RM_IHPSG13_1P_512x32_c2_bm_bist cru_memory_probe u_probe_a (
  .clock  (A_CLK),
  .enable (A_MEN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist cru_memory_probe u_probe_a (
  .clock  (A_CLK),
  .enable (A_MEN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist cru_memory_probe u_probe_b (
  .clock  (B_CLK),
  .enable (B_MEN)
);
