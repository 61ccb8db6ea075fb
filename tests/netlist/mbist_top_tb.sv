// Top MBIST through the TAP on a netlist

`timescale 1ns/1ps

module mbist_top_tb;

  `include "netlist_dut.svh"

  localparam real CLK_PERIOD = 1.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 32;
  localparam int POLLS = 20;
  localparam int DONE_AFTER_FAIL = 3;
  localparam int SLICES = 8;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  // the release's IDCODE, from +idcode=HEX
  logic [31:0] idcode_value;

  // slice ports inside the netlist
  logic [SLICES-1:0] slice_start;
  logic [SLICES-1:0] slice_done;
  logic [SLICES-1:0][3:0] slice_fail;

`define SLICE_PORTS(index) \
  assign slice_start[index] = dut.u_slice_``index``.mbist_start; \
  assign slice_done[index] = dut.u_slice_``index``.mbist_done; \
  assign slice_fail[index] = dut.u_slice_``index``.mbist_fail;

  `SLICE_PORTS(0)
  `SLICE_PORTS(1)
  `SLICE_PORTS(2)
  `SLICE_PORTS(3)
  `SLICE_PORTS(4)
  `SLICE_PORTS(5)
  `SLICE_PORTS(6)
  `SLICE_PORTS(7)

  int expect_fail;
  int cycle;
  bit watching;
  int start_pulses [SLICES];
  int done_cycle [SLICES];
  int last_fail_change [SLICES];
  logic [3:0] fail_seen [SLICES];
  int unknown_cycles;
  logic [39:0] status;
  logic [39:0] expected;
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

  // clocks
  initial begin
    idle_clocks();
    fork
      forever #(CLK_PERIOD / 2) clk = ~clk;
      forever #(TCK_PERIOD / 2) tck = ~tck;
    join
  end

  // count start pulses and status changes at every slice
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (watching) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if ($isunknown({slice_start[slice], slice_done[slice], slice_fail[slice]})) begin
          unknown_cycles++;
          continue;
        end
        start_pulses[slice] += slice_start[slice];
        if (slice_fail[slice] !== fail_seen[slice]) begin
          last_fail_change[slice] = cycle;
          fail_seen[slice] = slice_fail[slice];
        end
        if (slice_done[slice] && done_cycle[slice] < 0) begin
          done_cycle[slice] = cycle;
        end
      end
    end
  end

  // one TAP step: TMS and TDI after the falling edge, TDO at the rising edge
  task automatic tap_step(logic mode, logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_moves(string modes);
    logic unused;
    foreach (modes[index]) begin
      tap_step(modes[index] == "1", 1'b0, unused);
    end
  endtask

  // shift from Run-Test/Idle and back, first bit first
  task automatic tap_shift(bit instruction, int length, logic [39:0] data_in, output logic [39:0] data_out);
    tap_moves(instruction ? "1100" : "100");
    data_out = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    tap_moves("10");
  endtask

  initial begin
    logic [39:0] unused;
    logic [39:0] idcode;

    if (!$value$plusargs("idcode=%h", idcode_value)) begin
      check(1'b0, "no +idcode=HEX, the release's IDCODE, was given");
      idcode_value = 'x;
    end
    if (!$value$plusargs("expect_fail=%d", expect_fail)) begin
      expect_fail = -1;
    end
    expected = 40'h00000000ff;
    if (expect_fail >= 0) begin
      expected[8 + expect_fail] = 1'b1;
    end
    cycle = 0;
    watching = 1'b0;
    unknown_cycles = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      start_pulses[slice] = 0;
      done_cycle[slice] = -1;
      last_fail_change[slice] = -1;
      fail_seen[slice] = 4'b0000;
    end

    // both resets with the ports quiet and test mode off
    idle_inputs();
    random_data_inputs();
    repeat (RESET_CYCLES) @(negedge clk);
    #(2 * TCK_PERIOD);
    @(negedge clk);
    release_resets();
    repeat (16) @(negedge clk);
    watching = 1'b1;

    // identify the part
    tap_moves("111110");
    tap_shift(1'b0, 32, '0, idcode);
    check(idcode[31:0] === idcode_value, $sformatf("IDCODE reads %h, expected %h", idcode[31:0], idcode_value));

    // one start command to every slice
    $display("mbist: MBIST_CTRL update at %0t, expecting status %h", $time, expected);
    tap_shift(1'b1, 4, {36'd0, IR_MBIST_CTRL}, unused);
    tap_shift(1'b0, 1, 40'd1, unused);

    // poll MBIST_STATUS until every slice is done
    tap_shift(1'b1, 4, {36'd0, IR_MBIST_STATUS}, unused);
    status = '0;
    for (int poll = 0; poll < POLLS && status[7:0] !== 8'hff; poll++) begin
      tap_shift(1'b0, 40, '0, status);
      $display("mbist: poll %0d status done %b fail %h", poll, status[7:0], status[39:8]);
    end
    repeat (64) @(negedge clk);
    watching = 1'b0;

    // results through the TAP and at the slice ports
    check(status[7:0] === 8'hff, $sformatf("every slice done within %0d polls", POLLS));
    check(status === expected, $sformatf("MBIST_STATUS %h, expected %h", status, expected));
    check(unknown_cycles == 0, $sformatf("slice start, done and fail known throughout (%0d unknown)",
                                         unknown_cycles));
    for (int slice = 0; slice < SLICES; slice++) begin
      check(start_pulses[slice] == 1, $sformatf("slice %0d: %0d start pulses", slice, start_pulses[slice]));
      check(last_fail_change[slice] < 0 || done_cycle[slice] - last_fail_change[slice] >= DONE_AFTER_FAIL,
            last_fail_change[slice] < 0 ? $sformatf("slice %0d: no fail change", slice) :
            $sformatf("slice %0d: done %0d cycles after the last fail change, at least %0d", slice,
                      done_cycle[slice] - last_fail_change[slice], DONE_AFTER_FAIL));
    end

    if (failed != 0) begin
      $error("mbist: %0d checks failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
