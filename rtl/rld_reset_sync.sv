// Reset synchronizer: caught at once, asserted and released on clock edges
//
// The first two stages clear as soon as rst_n falls, so a pulse too short to
// hold across a clock edge is still caught, and they release the reset two
// edges after rst_n rises. Three plain stages behind them move the reset only
// on clock edges, in both directions. The port registers take stage4 as a
// synchronous reset at the same edge at which stage5 clears the rest of the
// slice, so each port closes on the edge at which the logic behind it enters
// reset and opens on the edge at which that logic leaves it.

module rld_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;
  logic stage5;

  // capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Stage2 falls at any time in the cycle, so stage3 can go metastable and
  // only stage4 onwards serve as a reset.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
    stage5 <= stage4;
  end

  assign port_rst_n = stage4;
  assign rst_sync_n = test_mode ? rst_n : stage5;

endmodule
