// Reset synchronizer: asserts on the first clock edge with rst_n low and releases on the
// second edge after it rises. The port gate also takes rst_n itself, so that llr_ready and
// payload_valid fall at once, and it is used on those two outputs only.
module reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire reset_n,
  output wire port_enable
);

  reg meta;
  reg sync;

  // rst_n also clears the second flop, so the reset asserts at the first edge that sees it low.
  // rst_n must stay low across two edges: falling inside one edge's setup window, it can leave
  // the second flop metastable while the first resolves high.
  always @(posedge clk) begin
    meta <= rst_n;
    sync <= meta & rst_n;
  end

  assign reset_n     = test_mode ? rst_n : sync;
  assign port_enable = test_mode ? rst_n : (sync & rst_n);

endmodule
