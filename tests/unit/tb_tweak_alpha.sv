// Tweak multiply testbench

module tb_tweak_alpha;

  logic [127:0] t0;
  logic [1:0]   j;
  logic [127:0] tj;

  int passed;
  int failed;

  mrg_tweak_alpha dut (
    .t0 (t0),
    .j  (j),
    .tj (tj)
  );

  // IEEE 1619 byte loop: shift left with carry from byte 0 up, fold 0x87 into byte 0
  function automatic logic [127:0] times_alpha(logic [127:0] t);
    logic [7:0] bytes [16];
    logic       carry_in;
    logic       carry_out;
    logic [127:0] result;
    for (int k = 0; k < 16; k++) begin
      bytes[k] = t[8*k +: 8];
    end
    carry_in = 1'b0;
    for (int k = 0; k < 16; k++) begin
      carry_out = bytes[k][7];
      bytes[k] = {bytes[k][6:0], carry_in};
      carry_in = carry_out;
    end
    if (carry_in) begin
      bytes[0] = bytes[0] ^ 8'h87;
    end
    for (int k = 0; k < 16; k++) begin
      result[8*k +: 8] = bytes[k];
    end
    return result;
  endfunction

  task automatic check(input logic [127:0] value);
    logic [127:0] expected;
    expected = value;
    for (int power = 0; power < 4; power++) begin
      t0 = value;
      j = 2'(power);
      #1;
      if (tj === expected) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL t0=%032h j=%0d got %032h expected %032h", value, power, tj, expected);
      end
      expected = times_alpha(expected);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;

    $display("tb_tweak_alpha: corner values");
    check(128'd0);
    check(128'd1);
    check({1'b1, 127'd0});
    check({2'b11, 126'd0});
    check({3'b111, 125'd0});
    check({128{1'b1}});

    $display("tb_tweak_alpha: 500 random tweaks");
    repeat (500) begin
      check({$urandom, $urandom, $urandom, $urandom});
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "tb_tweak_alpha failed");
    end
    $finish;
  end

endmodule
