// Slice MBIST on a netlist

`timescale 1ns/1ps

module mbist_slice_tb;

  `include "netlist_dut.svh"

  localparam real CLK_PERIOD = 1.0;
  localparam int RESET_CYCLES = 32;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int HOLD_CYCLES = 20;
  localparam int DONE_AFTER_FAIL = 3;

  int expect_fail;
  int cycle;
  int start_cycle;
  int done_cycle;
  int last_fail_change;
  int unknown_cycles;
  logic [3:0] fail_seen;
  logic [3:0] expected;
  bit stable;
  int passed;
  int failed;

  task automatic check(bit condition, string text);
    if (condition) begin
      passed++;
      $display("pass: %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  initial begin
    idle_clocks();
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // watch the status ports every cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (start_cycle >= 0 && done_cycle < 0) begin
      if ($isunknown({mbist_done, mbist_fail})) begin
        unknown_cycles++;
      end else if (mbist_fail !== fail_seen) begin
        last_fail_change = cycle;
        fail_seen = mbist_fail;
      end
      if (mbist_done === 1'b1) begin
        done_cycle = cycle;
      end
    end
  end

  initial begin
    if (!$value$plusargs("expect_fail=%d", expect_fail)) begin
      expect_fail = -1;
    end
    expected = expect_fail < 0 ? 4'b0000 : 4'b0001 << expect_fail;
    cycle = 0;
    start_cycle = -1;
    done_cycle = -1;
    last_fail_change = -1;
    fail_seen = 4'b0000;

    // reset with the ports quiet and test mode off
    idle_inputs();
    random_data_inputs();
    repeat (RESET_CYCLES) @(negedge clk);
    release_resets();
    repeat (8) @(negedge clk);
    check(mbist_done === 1'b0 && mbist_fail === 4'b0000, "done and fail low after reset");

    // one start pulse
    $display("mbist: start at cycle %0d, expecting fail bits %b", cycle, expected);
    mbist_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    mbist_start = 1'b0;
    while (done_cycle < 0 && cycle - start_cycle < TIMEOUT_CYCLES) begin
      @(negedge clk);
    end

    // results at done, then hold
    check(done_cycle >= 0, $sformatf("done rises within %0d cycles (after %0d)", TIMEOUT_CYCLES,
                                     done_cycle - start_cycle));
    check(unknown_cycles == 0, $sformatf("done and fail known through the run (%0d unknown cycles)",
                                         unknown_cycles));
    check(mbist_fail === expected, $sformatf("fail bits %b at done, expected %b", mbist_fail, expected));
    check(last_fail_change < 0 || done_cycle - last_fail_change >= DONE_AFTER_FAIL,
          last_fail_change < 0 ? "no fail change before done" :
          $sformatf("done %0d cycles after the last fail change, at least %0d", done_cycle - last_fail_change,
                    DONE_AFTER_FAIL));
    stable = 1'b1;
    repeat (HOLD_CYCLES) begin
      @(negedge clk);
      stable &= (mbist_done === 1'b1) && (mbist_fail === expected);
    end
    check(stable, $sformatf("done and fail hold for %0d cycles", HOLD_CYCLES));

    if (failed != 0) begin
      $error("mbist: %0d checks failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
