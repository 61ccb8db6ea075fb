// Four-state reset check on a netlist

`timescale 1ns/1ps

module reset_xcheck_tb;

  `include "netlist_dut.svh"

  localparam real CLK_PERIOD = 1.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 64;

  logic [CONTROL_OUTPUTS-1:0] unknown_seen;
  logic [CONTROL_OUTPUTS-1:0] high_in_reset;
  logic [CONTROL_OUTPUTS-1:0] valid_seen;
  logic [CONTROL_OUTPUTS-1:0] is_valid;
  logic [CONTROL_OUTPUTS-1:0] is_ready;
  int first_unknown [CONTROL_OUTPUTS];
  int passed;
  int failed;

  function automatic bit ends_with(string text, string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // core clock, and the test clock where the level has one
  initial begin
    idle_clocks();
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    if (HAS_TCK) begin
      #(TCK_PERIOD / 4);
      forever #(TCK_PERIOD / 2) toggle_tck();
    end
  end

  // sample the control outputs in the low phase of clk
  task automatic sample(bit in_reset, int cycle);
    logic [CONTROL_OUTPUTS-1:0] unknown;
    logic [CONTROL_OUTPUTS-1:0] high;
    unknown = control_unknown();
    high = control_high();
    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      if (unknown[index] && !unknown_seen[index]) begin
        first_unknown[index] = cycle;
      end
    end
    unknown_seen |= unknown;
    if (in_reset) begin
      high_in_reset |= high & (is_valid | is_ready);
    end else begin
      valid_seen |= high & is_valid;
    end
  endtask

  initial begin
    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      is_valid[index] = ends_with(CONTROL_NAMES[index], "valid");
      is_ready[index] = ends_with(CONTROL_NAMES[index], "ready");
      first_unknown[index] = -1;
    end
    unknown_seen = '0;
    high_in_reset = '0;
    valid_seen = '0;

    // start from unknown state with every reset asserted and the ports quiet
    idle_inputs();
    random_data_inputs();
    $display("reset check: %0d control outputs, reset held %0d cycles of %0.1f ns, then %0d idle cycles",
             CONTROL_OUTPUTS, RESET_CYCLES, CLK_PERIOD, IDLE_CYCLES);

    // hold the resets, the test reset for at least two test clock periods
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      random_data_inputs();
    end
    if (HAS_TCK) begin
      #(2 * TCK_PERIOD);
      @(negedge clk);
    end
    #(CLK_PERIOD / 4);
    sample(1'b1, 0);
    $display("reset check: end of reset, %0d control outputs unknown", $countones(control_unknown()));

    // release both resets and watch the quiet ports
    @(negedge clk);
    release_resets();
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      random_data_inputs();
      #(CLK_PERIOD / 4);
      sample(1'b0, cycle);
    end

    // one result for each control output
    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      if (unknown_seen[index]) begin
        failed++;
        $display("FAIL %s: unknown, first at cycle %0d after the end of reset", CONTROL_NAMES[index],
                 first_unknown[index]);
      end else if (high_in_reset[index]) begin
        failed++;
        $display("FAIL %s: high in reset", CONTROL_NAMES[index]);
      end else if (valid_seen[index]) begin
        failed++;
        $display("FAIL %s: raised with no request", CONTROL_NAMES[index]);
      end else begin
        passed++;
      end
    end
    if (failed != 0) begin
      $error("reset check: %0d control outputs failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
