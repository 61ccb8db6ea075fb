// Tag cipher testbench

module tb_tag_cipher;

  localparam int LATENCY_LIMIT = 24;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic [127:0] key;
  logic [127:0] block_in;
  logic         idle;
  logic         done;
  logic [127:0] block_out;
  logic [127:0] last_key;

  int passed;
  int failed;
  int cycle;
  int records;
  int latency_min;
  int latency_max;

  mrg_tag_cipher dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .key       (key),
    .block_in  (block_in),
    .idle      (idle),
    .done      (done),
    .block_out (block_out),
    .last_key  (last_key)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [127:0] from_fips(logic [127:0] text);
    logic [127:0] packed_block;
    for (int k = 0; k < 16; k++) begin
      packed_block[8*k +: 8] = text[8*(15 - k) +: 8];
    end
    return packed_block;
  endfunction

  task automatic note_failure(input string message);
    failed++;
    $display("FAIL %s", message);
  endtask

  // One block; an optional start pulse mid-run must be ignored
  task automatic run_block(input string name, input logic [127:0] cipher_key, input logic [127:0] text_in,
                           input logic [127:0] text_out, input logic [127:0] round10_key, input int disturb_at);
    int   start_cycle;
    int   latency;
    logic ok;

    while (!idle) begin
      @(negedge clk);
    end
    start = 1'b1;
    key = cipher_key;
    block_in = text_in;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    key = {$urandom, $urandom, $urandom, $urandom};
    block_in = {$urandom, $urandom, $urandom, $urandom};

    ok = 1'b1;
    if (idle !== 1'b0) begin
      note_failure($sformatf("%s: idle high after start", name));
      ok = 1'b0;
    end
    while (done !== 1'b1) begin
      start = (cycle - start_cycle == disturb_at);
      if (cycle - start_cycle > LATENCY_LIMIT) begin
        note_failure($sformatf("%s: no done within %0d cycles", name, LATENCY_LIMIT));
        start = 1'b0;
        return;
      end
      @(negedge clk);
    end
    start = 1'b0;

    latency = cycle - start_cycle;
    latency_min = (latency < latency_min) ? latency : latency_min;
    latency_max = (latency > latency_max) ? latency : latency_max;

    if (block_out !== text_out) begin
      note_failure($sformatf("%s: block %032h expected %032h", name, block_out, text_out));
      ok = 1'b0;
    end
    if (last_key !== round10_key) begin
      note_failure($sformatf("%s: last key %032h expected %032h", name, last_key, round10_key));
      ok = 1'b0;
    end
    if (idle !== 1'b0) begin
      note_failure($sformatf("%s: idle high with done", name));
      ok = 1'b0;
    end
    @(negedge clk);
    if (done !== 1'b0 || idle !== 1'b1) begin
      note_failure($sformatf("%s: done %0b idle %0b in the cycle after done", name, done, idle));
      ok = 1'b0;
    end
    repeat ($urandom_range(0, 2)) begin
      @(negedge clk);
    end
    if (block_out !== text_out || last_key !== round10_key) begin
      note_failure($sformatf("%s: results not held", name));
      ok = 1'b0;
    end
    if (ok) begin
      passed++;
    end
  endtask

  task automatic run_vectors(input string path);
    int           file;
    int           fields;
    string        line;
    logic [127:0] cipher_key;
    logic [127:0] text_in;
    logic [127:0] text_out;
    logic [127:0] round10_key;

    file = $fopen(path, "r");
    if (file == 0) begin
      note_failure($sformatf("vector file %s cannot be opened", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 1) == "//" || line == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h", cipher_key, text_in, text_out, round10_key);
      if (fields != 4) begin
        note_failure($sformatf("%s: unparsed line: %s", path, line));
        continue;
      end
      repeat ($urandom_range(0, 2)) begin
        @(negedge clk);
      end
      run_block($sformatf("vector %0d", records), cipher_key, text_in, text_out, round10_key,
                ($urandom_range(0, 3) == 0) ? $urandom_range(1, 20) : -1);
      records++;
    end
    $fclose(file);
    $display("tb_tag_cipher: %0d vectors from %s", records, path);
    if (records == 0) begin
      note_failure($sformatf("%s holds no vectors", path));
    end
  endtask

  initial begin
    string path;

    passed = 0;
    failed = 0;
    cycle = 0;
    records = 0;
    latency_min = 1000;
    latency_max = 0;
    start = 1'b0;
    key = '0;
    block_in = '0;
    rst_n = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/generated/tag_cipher.hex";
    end
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    @(negedge clk);

    $display("tb_tag_cipher: FIPS-197 C.1");
    run_block("C.1", from_fips(128'h000102030405060708090a0b0c0d0e0f), from_fips(128'h00112233445566778899aabbccddeeff),
              from_fips(128'h69c4e0d86a7b0430d8cdb78070b4c55a), from_fips(128'h13111d7fe3944a17f307a78b4d2b30c5), -1);

    $display("tb_tag_cipher: generated vectors");
    run_vectors(path);
    $display("tb_tag_cipher: latency %0d to %0d cycles", latency_min, latency_max);

    // reset in mid-block: no done afterwards, then a clean block
    $display("tb_tag_cipher: reset in mid-block");
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (9) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    begin
      int pulses;
      pulses = 0;
      if (idle !== 1'b1) begin
        note_failure("idle low after reset");
      end
      repeat (2 * LATENCY_LIMIT) begin
        pulses += done;
        @(negedge clk);
      end
      if (pulses != 0) begin
        note_failure("done after reset");
      end else begin
        passed++;
      end
    end
    run_block("C.1 after reset", from_fips(128'h000102030405060708090a0b0c0d0e0f), from_fips(128'h00112233445566778899aabbccddeeff),
              from_fips(128'h69c4e0d86a7b0430d8cdb78070b4c55a), from_fips(128'h13111d7fe3944a17f307a78b4d2b30c5), -1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "tb_tag_cipher failed");
    end
    $finish;
  end

endmodule
