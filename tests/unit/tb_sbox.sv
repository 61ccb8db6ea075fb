// S-box unit testbench

module tb_sbox;

  int passed;
  int failed;

  logic [7:0] x;
  logic       decrypt;
  logic [7:0] y;

  mrg_sbox dut (
    .x       (x),
    .decrypt (decrypt),
    .y       (y)
  );

  // Oracle: multiplicative inverse by search, then the FIPS-197 affine map
  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ a;
      end
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1B : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_inverse(logic [7:0] a);
    for (int b = 1; b < 256; b++) begin
      if (gf_multiply(a, 8'(b)) == 8'h01) begin
        return 8'(b);
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] affine(logic [7:0] a);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = a[i] ^ a[(i + 4) % 8] ^ a[(i + 5) % 8] ^ a[(i + 6) % 8] ^ a[(i + 7) % 8];
    end
    return result ^ 8'h63;
  endfunction

  logic [7:0] table_forward [256];
  logic [7:0] table_inverse [256];

  task automatic check(input logic [7:0] value, input logic direction, input logic [7:0] expected, input string label);
    x = value;
    decrypt = direction;
    #1;
    if (y === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: x=%02h decrypt=%0d got %02h expected %02h", label, value, direction, y, expected);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;

    // build the oracle tables
    for (int v = 0; v < 256; v++) begin
      table_forward[v] = affine(gf_inverse(8'(v)));
    end
    for (int v = 0; v < 256; v++) begin
      table_inverse[table_forward[v]] = 8'(v);
    end

    // published values (FIPS-197 Figure 7 and Figure 14)
    $display("tb_sbox: published values");
    check(8'h00, 1'b0, 8'h63, "S(00)");
    check(8'h53, 1'b0, 8'hED, "S(53)");
    check(8'hFF, 1'b0, 8'h16, "S(ff)");
    check(8'h63, 1'b1, 8'h00, "InvS(63)");
    check(8'hED, 1'b1, 8'h53, "InvS(ed)");
    check(8'h00, 1'b1, 8'h52, "InvS(00)");

    $display("tb_sbox: all 256 inputs, SubBytes");
    for (int v = 0; v < 256; v++) begin
      check(8'(v), 1'b0, table_forward[v], "SubBytes");
    end

    $display("tb_sbox: all 256 inputs, InvSubBytes");
    for (int v = 0; v < 256; v++) begin
      check(8'(v), 1'b1, table_inverse[v], "InvSubBytes");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != 518) begin
      $fatal(1, "tb_sbox failed");
    end
    $finish;
  end

endmodule
