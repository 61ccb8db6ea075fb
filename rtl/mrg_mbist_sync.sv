// MBIST start and status crossings

module mrg_mbist_sync (
  // tck side
  input  logic        tck,
  input  logic        request,
  output logic        acknowledge,
  output logic [7:0]  done_tck,
  output logic [31:0] fail_tck,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic        mbist_start,
  input  logic [7:0]  mbist_done,
  input  logic [31:0] mbist_fail
);

  logic request_clk;
  logic acknowledge_q;
  logic start_q;

  // request into clk
  mrg_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  // The acknowledge follows the request in reset too, so that a request
  // pending at a core reset is absorbed and never starts MBIST afterwards.
  always_ff @(posedge clk) begin
    acknowledge_q <= request_clk;
  end

  // one start pulse for each new request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= request_clk & ~acknowledge_q;
    end
  end

  assign mbist_start = start_q;

  // acknowledge back into tck
  mrg_sync2 u_acknowledge_sync (
    .clk (tck),
    .d   (acknowledge_q),
    .q   (acknowledge)
  );

  // status levels into tck
  mrg_sync2 u_done_sync [7:0] (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_tck)
  );

  mrg_sync2 u_fail_sync [31:0] (
    .clk (tck),
    .d   (mbist_fail),
    .q   (fail_tck)
  );

endmodule
