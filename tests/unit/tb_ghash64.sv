// Hash unit testbench

module tb_ghash64;

  localparam int STEP_CYCLES = 4;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [63:0] h;
  logic        word_valid;
  logic [63:0] word;
  logic        word_ready;
  logic        idle;
  logic [63:0] hash;

  int passed;
  int failed;
  int cycle;
  int records;

  mrg_ghash64 dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .h          (h),
    .word_valid (word_valid),
    .word       (word),
    .word_ready (word_ready),
    .idle       (idle),
    .hash       (hash)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic note_failure(input string message);
    failed++;
    $display("FAIL %s", message);
  endtask

  task automatic load_key(input logic [63:0] hash_key);
    while (!idle) begin
      @(negedge clk);
    end
    start = 1'b1;
    h = hash_key;
    @(negedge clk);
    start = 1'b0;
    h = {$urandom, $urandom};
  endtask

  // Offer a word, hold it until taken, then watch the four-cycle step
  task automatic step(input string name, input logic [63:0] value, input logic [63:0] expected, output logic ok);
    int accept_cycle;

    ok = 1'b1;
    word_valid = 1'b1;
    word = value;
    // word_ready follows start without a register, so let it settle first
    #1;
    while (word_ready !== 1'b1) begin
      @(negedge clk);
    end
    accept_cycle = cycle;
    @(negedge clk);
    word_valid = 1'($urandom);
    word = {$urandom, $urandom};
    while (cycle - accept_cycle < STEP_CYCLES) begin
      if (word_ready !== 1'b0 || idle !== 1'b0) begin
        note_failure($sformatf("%s: ready %0b idle %0b %0d cycles into the step", name, word_ready, idle, cycle - accept_cycle));
        ok = 1'b0;
      end
      @(negedge clk);
    end
    word_valid = 1'b0;
    if (word_ready !== 1'b1 || idle !== 1'b1) begin
      note_failure($sformatf("%s: not ready %0d cycles after the word", name, STEP_CYCLES));
      ok = 1'b0;
    end
    if (hash !== expected) begin
      note_failure($sformatf("%s: hash %016h expected %016h", name, hash, expected));
      ok = 1'b0;
    end
  endtask

  task automatic run_vectors(input string path);
    int          file;
    int          fields;
    string       line;
    logic [63:0] hash_key;
    logic [63:0] words [9];
    logic [63:0] sums [9];
    logic        ok;
    logic        step_ok;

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
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       hash_key, words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7],
                       words[8], sums[0], sums[1], sums[2], sums[3], sums[4], sums[5], sums[6], sums[7], sums[8]);
      if (fields != 19) begin
        note_failure($sformatf("%s: unparsed line: %s", path, line));
        continue;
      end
      load_key(hash_key);
      if (hash !== 64'd0) begin
        note_failure($sformatf("vector %0d: hash %016h after start", records, hash));
      end
      ok = 1'b1;
      for (int i = 0; i < 9; i++) begin
        repeat ($urandom_range(0, 2)) begin
          @(negedge clk);
        end
        step($sformatf("vector %0d word %0d", records, i), words[i], sums[i], step_ok);
        ok &= step_ok;
      end
      if (ok) begin
        passed++;
      end
      records++;
    end
    $fclose(file);
    $display("tb_ghash64: %0d vectors from %s", records, path);
    if (records == 0) begin
      note_failure($sformatf("%s holds no vectors", path));
    end
  endtask

  initial begin
    string path;
    logic  ok;

    passed = 0;
    failed = 0;
    cycle = 0;
    records = 0;
    start = 1'b0;
    h = '0;
    word_valid = 1'b0;
    word = '0;
    rst_n = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/generated/ghash64.hex";
    end
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    @(negedge clk);

    // no word is taken before the first start
    $display("tb_ghash64: ready after reset");
    word_valid = 1'b1;
    repeat (3) begin
      if (word_ready !== 1'b0) begin
        note_failure("word_ready high before start");
      end
      @(negedge clk);
    end
    word_valid = 1'b0;

    // x^63 * x = x^64 = x^4 + x^3 + x + 1
    $display("tb_ghash64: reduction by x^64");
    load_key(64'h0000000000000002);
    step("x^63 times x", 64'h8000000000000000, 64'h000000000000001B, ok);
    if (ok) begin
      passed++;
    end

    $display("tb_ghash64: generated vectors");
    run_vectors(path);

    // reset in mid-step: ready stays low until a new start
    $display("tb_ghash64: reset in mid-step");
    load_key(64'h0123456789ABCDEF);
    word_valid = 1'b1;
    word = 64'hFEDCBA9876543210;
    @(negedge clk);
    word_valid = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    if (word_ready !== 1'b0 || idle !== 1'b1) begin
      note_failure($sformatf("ready %0b idle %0b after reset", word_ready, idle));
    end else begin
      passed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "tb_ghash64 failed");
    end
    $finish;
  end

endmodule
