// Scan shift on a netlist

`timescale 1ns/1ps

module scan_shift_tb;

  `include "netlist_dut.svh"
  `include "scan_params.svh"
  `include "scan_cells.svh"

  localparam real SHIFT_PERIOD = 10.0;

  logic [SCAN_CHAINS-1:0] shift_in [SCAN_CYCLES];
  logic [SCAN_CHAINS-1:0] expected [SCAN_CYCLES];
  logic [SCAN_CHAINS-1:0] checked [SCAN_CYCLES];
  int wrong [SCAN_CHAINS];
  int unknown [SCAN_CHAINS];
  int compared [SCAN_CHAINS];
  int first_wrong [SCAN_CHAINS];
  logic [SCAN_CELLS_MOST-1:0] cell_expected [SCAN_CHECK_CYCLES * SCAN_CHAINS];
  int cells_wrong [SCAN_CHAINS];
  int cells_compared [SCAN_CHAINS];
  int first_wrong_cell [SCAN_CHAINS];
  string stimulus;
  int passed;
  int failed;

  // shift clock
  initial begin
    idle_clocks();
    forever #(SHIFT_PERIOD / 2) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      $fatal(1, "scan shift: no +stimulus=DIR");
    end
    $readmemh({stimulus, "/scan_in.hex"}, shift_in);
    $readmemh({stimulus, "/scan_expect.hex"}, expected);
    $readmemh({stimulus, "/scan_mask.hex"}, checked);
    $readmemh({stimulus, "/scan_cells.hex"}, cell_expected);
    if ($isunknown(shift_in[SCAN_CYCLES - 1]) || $isunknown(checked[SCAN_CYCLES - 1])
        || $isunknown(cell_expected[SCAN_CHECK_CYCLES * SCAN_CHAINS - 1])) begin
      $fatal(1, "scan shift: stimulus files in %s are short", stimulus);
    end

    // hold shift mode with the functional inputs quiet
    idle_inputs();
    random_data_inputs();
    scan_en = 1'b1;
    test_mode = 1'b1;
    foreach (wrong[chain]) begin
      first_wrong[chain] = -1;
      first_wrong_cell[chain] = -1;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns",
             SCAN_CHAINS, SCAN_LONGEST, SCAN_CYCLES, SHIFT_PERIOD);

    // load and unload together, comparing just before each rising edge
    for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
      #1;
      scan_in = shift_in[cycle];
      #(SHIFT_PERIOD / 2 - 2);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (!checked[cycle][chain]) begin
          continue;
        end
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== expected[cycle][chain]) begin
          wrong[chain]++;
        end else begin
          continue;
        end
        if (first_wrong[chain] < 0) begin
          first_wrong[chain] = cycle;
        end
      end

      // every cell of the description against the bit that it should hold
      if (cycle >= SCAN_CHECK_FIRST && cycle < SCAN_CHECK_FIRST + SCAN_CHECK_CYCLES) begin
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
          logic [SCAN_CELLS_MOST-1:0] actual;
          logic [SCAN_CELLS_MOST-1:0] wanted;
          actual = scan_cell_values(chain);
          wanted = cell_expected[(cycle - SCAN_CHECK_FIRST) * SCAN_CHAINS + chain];
          for (int position = 0; position < SCAN_CELLS[chain]; position++) begin
            cells_compared[chain]++;
            if (actual[position] !== wanted[position]) begin
              cells_wrong[chain]++;
              if (first_wrong_cell[chain] < 0) begin
                first_wrong_cell[chain] = position;
              end
            end
          end
        end
      end
      @(negedge clk);
      if (cycle % 200 == 199) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, SCAN_CYCLES);
      end
    end

    // one result for each chain
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (compared[chain] > 0 && wrong[chain] == 0 && unknown[chain] == 0
          && cells_compared[chain] > 0 && cells_wrong[chain] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d of %0d unload bits wrong, %0d unknown, first at shift cycle %0d; %0d of %0d cell checks wrong, first at cell %0d of the description",
                 chain, wrong[chain], compared[chain], unknown[chain], first_wrong[chain],
                 cells_wrong[chain], cells_compared[chain], first_wrong_cell[chain]);
      end
    end
    $display("scan shift: %0d unload bits and %0d cell states compared over %0d chains",
             compared.sum(), cells_compared.sum(), SCAN_CHAINS);
    if (failed != 0) begin
      $error("scan shift: %0d chains failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
