// Reset synchronizer, held inactive in scan mode
module hoc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1_q;
  logic stage2_q;

  // Plain flops sample the reset level, because no ASAP7 scan flop has an
  // asynchronous reset. The reset is therefore asserted and released on this clock.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_async;
    stage2_q <= stage1_q;
  end

  assign rst_n_sync = stage2_q | scan_mode;

endmodule
