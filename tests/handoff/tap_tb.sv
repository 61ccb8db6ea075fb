// TAP against its hand-off description

`timescale 1ns/1ps

module tap_tb;

  import mrg_pkg::*;

  `include "tap_expect.svh"

  localparam logic [7:0] MARKER = 8'b1011_0010;
  localparam logic [63:0] STATUS_MASK = (64'd1 << STATUS_LENGTH) - 1;

  int passed;
  int failed;
  int tck_edges;
  int update_edge;
  int capture_edge;
  int done_edge;
  int clk_count;
  int start_clk;
  int done_clk;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // core clock
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // MBIST start to done at the slices, in clk cycles
  always @(posedge clk) begin
    clk_count++;
    if (mbist_start_seen() && start_clk < 0) begin
      start_clk = clk_count;
    end
    if (start_clk >= 0 && done_clk < 0 && dut.mbist_done === '1) begin
      done_clk = clk_count;
    end
  end

  function automatic bit mbist_start_seen();
    return dut.mbist_start === 1'b1;
  endfunction

  // One tck cycle: inputs while tck is low, tdo sampled just before the rising edge
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2);
    tdo_value = tdo;
    tck = 1'b1;
    tck_edges++;
    if (done_edge < 0 && dut.u_tap.mbist_done === '1) begin
      done_edge = tck_edges;
    end
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  task automatic tap_steps(input logic [7:0] path, input int count);
    logic ignored;
    for (int step = 0; step < count; step++) begin
      tap_clock(path[step], 1'b0, ignored);
    end
  endtask

  // Shift-IR from Run-Test/Idle and back, the capture value coming out
  task automatic shift_ir(input logic [IR_LENGTH-1:0] code, output logic [IR_LENGTH-1:0] captured);
    tap_steps(8'b0011, 4);
    for (int index = 0; index < IR_LENGTH; index++) begin
      tap_clock(index == IR_LENGTH - 1, code[index], captured[index]);
    end
    tap_steps(8'b01, 2);
  endtask

  // Shift-DR from Run-Test/Idle through Update-DR and back
  task automatic shift_dr(input int count, input logic [127:0] data, output logic [127:0] out);
    out = 'x;
    tap_steps(8'b001, 3);
    capture_edge = tck_edges;
    for (int index = 0; index < count; index++) begin
      tap_clock(index == count - 1, data[index], out[index]);
    end
    tap_steps(8'b1, 1);
    update_edge = tck_edges + 1;
    tap_steps(8'b0, 1);
  endtask

  // Length of the selected register: where the marker shifted in comes back out
  function automatic int found_length(logic [127:0] out, int most);
    for (int length = 1; length <= most; length++) begin
      if (out[length +: 8] === MARKER) begin
        return length;
      end
    end
    return -1;
  endfunction

  task automatic idle_until(input int edge_index);
    logic ignored;
    while (tck_edges < edge_index) begin
      tap_clock(1'b0, 1'b0, ignored);
    end
  endtask

  initial begin
    logic [IR_LENGTH-1:0] captured;
    logic [127:0] out;
    logic ignored;
    int length;

    start_clk = -1;
    done_clk = -1;
    done_edge = -1;
    idle_inputs();
    tck = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    $display("tap: %0d-bit IR, IDCODE %h, MBIST wait %0d tck cycles at tck %0.1f ns and clk %0.1f ns",
             IR_LENGTH, IDCODE_EXPECTED, WAIT_TCK, TCK_PERIOD, CLK_PERIOD);

    // release both resets, tms high for the first tck edge after trst_n
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    tap_clock(1'b1, 1'b0, ignored);
    check(tdo === 1'b0, "tdo is not low in reset");
    trst_n = 1'b1;
    tap_clock(1'b1, 1'b0, ignored);
    tap_steps(8'b0, 1);

    $display("tap: IDCODE selected after trst_n");
    shift_dr(40, {120'd0, MARKER}, out);
    check(out[31:0] === IDCODE_EXPECTED, $sformatf("after trst_n the DR gave %h", out[31:0]));

    $display("tap: every opcode, its IR capture, register length and capture value");
    for (int code = 0; code < (1 << IR_LENGTH); code++) begin
      shift_ir(IR_LENGTH'(code), captured);
      check(captured === IR_CAPTURE, $sformatf("opcode %b: IR capture %b", code, captured));
      shift_dr(DR_LENGTH[code] + 8, {120'd0, MARKER}, out);
      length = found_length(out, 64);
      check(length == DR_LENGTH[code],
            $sformatf("opcode %b selects %0d bits, not the %0d of %s", code, length, DR_LENGTH[code], DR_NAME[code]));
      check((out[63:0] & DR_KNOWN[code]) === (DR_CAPTURE[code] & DR_KNOWN[code]),
            $sformatf("opcode %b (%s) captured %h", code, DR_NAME[code], out[63:0] & DR_KNOWN[code]));
    end

    $display("tap: five tck edges with tms high select IDCODE");
    shift_ir(OP_MBIST_STATUS, captured);
    tap_steps(8'b0001_1111, 6);
    shift_dr(40, {120'd0, MARKER}, out);
    check(out[31:0] === IDCODE_EXPECTED && found_length(out, 64) == 32,
          $sformatf("after Test-Logic-Reset the DR gave %h", out[31:0]));

    $display("tap: rst_n leaves the TAP alone");
    shift_ir(OP_MBIST_STATUS, captured);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    shift_dr(STATUS_LENGTH + 8, {120'd0, MARKER}, out);
    check(found_length(out, 64) == STATUS_LENGTH, "rst_n changed the instruction");

    $display("tap: trst_n in Shift-DR");
    tap_steps(8'b001, 3);
    tap_clock(1'b0, 1'b1, ignored);
    trst_n = 1'b0;
    #(TCK_PERIOD / 4);
    check(tdo === 1'b0, "tdo is not low while trst_n is low");
    tap_clock(1'b1, 1'b0, ignored);
    trst_n = 1'b1;
    tap_clock(1'b1, 1'b0, ignored);
    tap_steps(8'b0, 1);
    shift_dr(40, {120'd0, MARKER}, out);
    check(out[31:0] === IDCODE_EXPECTED, $sformatf("after trst_n in Shift-DR the DR gave %h", out[31:0]));

    $display("tap: MBIST by the described procedure, with a fault in %s", FAULT_MACRO);
    shift_ir(OP_MBIST_CTRL, captured);
    shift_dr(1, 128'd1, out);
    check(out[0] === 1'b0, "MBIST_CTRL was busy before the command");
    begin
      int command_edge;
      command_edge = update_edge;
      shift_dr(1, 128'd0, out);
      check(out[0] === 1'b1, "MBIST_CTRL does not read busy just after the command");
      shift_ir(OP_MBIST_STATUS, captured);
      idle_until(command_edge + WAIT_TCK - 3);
      shift_dr(STATUS_LENGTH, 128'd0, out);
      check(capture_edge - command_edge == WAIT_TCK,
            $sformatf("Capture-DR came %0d tck edges after Update-DR", capture_edge - command_edge));
      check((out[63:0] & STATUS_DONE) === STATUS_DONE, $sformatf("done bits %h after the wait", out[7:0]));
      check((out[63:0] & STATUS_MASK & ~STATUS_DONE) === STATUS_FAULT,
            $sformatf("fail bits %h, expected %h", out[63:0] & STATUS_MASK & ~STATUS_DONE, STATUS_FAULT));
      $display("tap: done reached the TAP %0d tck edges after Update-DR, of the %0d allowed",
               done_edge - command_edge, WAIT_TCK);
    end
    check(done_clk - start_clk == START_TO_DONE_CLK,
          $sformatf("MBIST took %0d clk cycles from start to done, not %0d", done_clk - start_clk, START_TO_DONE_CLK));
    $display("tap: MBIST took %0d clk cycles from start to done", done_clk - start_clk);
    shift_ir(OP_MBIST_CTRL, captured);
    shift_dr(1, 128'd0, out);
    check(out[0] === 1'b0, "MBIST_CTRL still busy after done");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tap: %0d checks failed", failed);
    end
    $finish;
  end

  // a hung bench fails
  initial begin
    #(2000 * TCK_PERIOD);
    $error("tap: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
