// Core reset synchronizer and distribution

module mrg_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       top_rst_n,
  output logic [7:0] slice_rst_n
);

  logic       rst_sync_n;
  logic       rst_core_n;
  logic       top_rst_q;
  logic [7:0] slice_rst_q;

  // synchronize the pin
  mrg_sync2 u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // In test mode the pin drives the reset directly, so that scan capture
  // does not depend on the unscanned synchronizer.
  assign rst_core_n = test_mode ? rst_n : rst_sync_n;

  // one register stage for the top and for each slice
  always_ff @(posedge clk) begin
    top_rst_q <= rst_core_n;
    slice_rst_q <= {8{rst_core_n}};
  end

  assign top_rst_n = top_rst_q;
  assign slice_rst_n = slice_rst_q;

endmodule
