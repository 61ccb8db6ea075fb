// GF(2^64) digit-serial hash

module mrg_ghash64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] h,
  input  logic        word_valid,
  input  logic [63:0] word,
  output logic        word_ready,
  output logic        idle,
  output logic [63:0] hash
);

  // Reduce up to 16 bits above x^64
  function automatic logic [63:0] fold(logic [15:0] overflow);
    return {44'd0, overflow, 4'd0} ^ {45'd0, overflow, 3'd0} ^ {47'd0, overflow, 1'b0} ^ {48'd0, overflow};
  endfunction

  logic        started_q;
  logic        busy_q;
  logic [1:0]  digit_q;
  logic [63:0] h_q;
  logic [63:0] hash_q;
  logic [47:0] operand_q;
  logic [63:0] partial_q;
  logic        accept;
  logic [63:0] sum;
  logic [15:0] digit;
  logic [63:0] partial;
  logic [78:0] product;
  logic [63:0] next_partial;

  // Refuse a word offered with start, because start clears the sum in that cycle.
  assign word_ready = started_q & ~busy_q & ~start;
  assign idle = ~busy_q;
  assign accept = word_valid & word_ready;

  // Multiply one digit, most significant first. The cycle that accepts a word
  // already takes its first digit, so a step is four cycles.
  assign sum = hash_q ^ word;
  assign digit = busy_q ? operand_q[47:32] : sum[63:48];
  assign partial = busy_q ? partial_q : 64'd0;

  always_comb begin
    product = '0;
    for (int i = 0; i < 16; i++) begin
      product = product ^ ({79{digit[i]}} & ({15'd0, h_q} << i));
    end
  end

  assign next_partial = {partial[47:0], 16'd0} ^ fold(partial[63:48] ^ {1'b0, product[78:64]}) ^ product[63:0];

  // Count digits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      busy_q <= 1'b0;
      digit_q <= 2'd0;
    end else begin
      if (start && !busy_q) begin
        started_q <= 1'b1;
      end

      if (accept) begin
        busy_q <= 1'b1;
        digit_q <= 2'd1;
      end else if (busy_q) begin
        digit_q <= digit_q + 2'd1;
        if (digit_q == 2'd3) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (start && !busy_q) begin
      h_q <= h;
      hash_q <= 64'd0;
    end else if (busy_q && digit_q == 2'd3) begin
      hash_q <= next_partial;
    end

    if (accept) begin
      operand_q <= sum[47:0];
    end else if (busy_q) begin
      operand_q <= {operand_q[31:0], 16'd0};
    end

    partial_q <= next_partial;
  end

  assign hash = hash_q;

endmodule
