// XTS tweak times alpha^j

module mrg_tweak_alpha (
  input  logic [127:0] t0,
  input  logic [1:0]   j,
  output logic [127:0] tj
);

  function automatic logic [127:0] times_alpha(logic [127:0] t);
    return {t[126:0], 1'b0} ^ {120'd0, t[127] ? 8'h87 : 8'h00};
  endfunction

  logic [127:0] t1;
  logic [127:0] t2;
  logic [127:0] t3;

  // Double three times
  assign t1 = times_alpha(t0);
  assign t2 = times_alpha(t1);
  assign t3 = times_alpha(t2);

  // Select the power
  always_comb begin
    case (j)
      2'd0:    tj = t0;
      2'd1:    tj = t1;
      2'd2:    tj = t2;
      default: tj = t3;
    endcase
  end

endmodule
