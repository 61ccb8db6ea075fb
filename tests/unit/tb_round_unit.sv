// Round unit testbench

module tb_round_unit;

  parameter int LANES = mrg_pkg::LANES;

  localparam int LATENCY_LIMIT = (LANES == 16) ? 22 : 44;

  typedef struct {
    string        name;
    logic         decrypt;
    logic [127:0] key;
    logic [127:0] block_in;
    logic [127:0] expected;
  } case_t;

  logic              clk;
  logic              rst_n;
  logic [1:0]        start;
  logic [1:0]        decrypt;
  logic [1:0][127:0] key;
  logic [1:0][127:0] block_in;
  logic [1:0]        idle;
  logic [1:0]        done;
  logic [1:0][127:0] block_out;

  int     passed;
  int     failed;
  int     cycle;
  int     latency_min;
  int     latency_max;
  case_t  queue_cases[$];
  int     dropped_done;
  int     double_starts;
  logic   watch_done;

  mrg_round_unit #(
    .LANES (LANES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .decrypt   (decrypt),
    .key       (key),
    .block_in  (block_in),
    .idle      (idle),
    .done      (done),
    .block_out (block_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count any done pulse while no block is in flight, and starts on both slots at once
  always @(negedge clk) begin
    if (watch_done && done != 2'b00) begin
      dropped_done++;
    end
    if (rst_n && start == 2'b11 && idle == 2'b11) begin
      double_starts++;
    end
  end

  // FIPS-197 lists bytes first to last; the RTL packs byte k at bits 8k+7:8k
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

  task automatic load_vectors(input string path);
    int    file;
    int    fields;
    int    records;
    string line;
    logic         direction;
    logic [127:0] cipher_key;
    logic [127:0] last_key;
    logic [127:0] text_in;
    logic [127:0] text_out;
    case_t        entry;

    records = 0;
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
      fields = $sscanf(line, "%h %h %h %h %h", direction, cipher_key, last_key, text_in, text_out);
      if (fields != 5) begin
        note_failure($sformatf("%s: unparsed line: %s", path, line));
        continue;
      end
      entry.name = $sformatf("vector %0d", records);
      entry.decrypt = direction;
      entry.key = direction ? last_key : cipher_key;
      entry.block_in = text_in;
      entry.expected = text_out;
      queue_cases.push_back(entry);
      records++;
    end
    $fclose(file);
    $display("tb_round_unit: %0d vectors from %s", records, path);
    if (records == 0) begin
      note_failure($sformatf("%s holds no vectors", path));
    end
  endtask

  // Run one block on slot s; an optional start pulse mid-run must be ignored
  task automatic run_block(input int s, input case_t entry, input int disturb_at);
    int     start_cycle;
    int     latency;
    logic   ok;

    while (!idle[s]) begin
      @(negedge clk);
    end
    start[s] = 1'b1;
    decrypt[s] = entry.decrypt;
    key[s] = entry.key;
    block_in[s] = entry.block_in;
    start_cycle = cycle;
    @(negedge clk);
    start[s] = 1'b0;
    decrypt[s] = 1'($urandom);
    key[s] = {$urandom, $urandom, $urandom, $urandom};
    block_in[s] = {$urandom, $urandom, $urandom, $urandom};

    ok = 1'b1;
    if (idle[s] !== 1'b0) begin
      note_failure($sformatf("%s slot %0d: idle high after start", entry.name, s));
      ok = 1'b0;
    end

    while (done[s] !== 1'b1) begin
      if (cycle - start_cycle == disturb_at) begin
        start[s] = 1'b1;
      end else begin
        start[s] = 1'b0;
      end
      if (cycle - start_cycle > LATENCY_LIMIT) begin
        note_failure($sformatf("%s slot %0d: no done within %0d cycles", entry.name, s, LATENCY_LIMIT));
        start[s] = 1'b0;
        return;
      end
      @(negedge clk);
    end
    start[s] = 1'b0;

    latency = cycle - start_cycle;
    latency_min = (latency < latency_min) ? latency : latency_min;
    latency_max = (latency > latency_max) ? latency : latency_max;

    if (block_out[s] !== entry.expected) begin
      note_failure($sformatf("%s slot %0d decrypt %0d: got %032h expected %032h",
                             entry.name, s, entry.decrypt, block_out[s], entry.expected));
      ok = 1'b0;
    end
    if (idle[s] !== 1'b0) begin
      note_failure($sformatf("%s slot %0d: idle high with done", entry.name, s));
      ok = 1'b0;
    end

    // done is one cycle; result holds and the slot is idle again
    @(negedge clk);
    if (done[s] !== 1'b0 || idle[s] !== 1'b1) begin
      note_failure($sformatf("%s slot %0d: done %0b idle %0b in the cycle after done", entry.name, s, done[s], idle[s]));
      ok = 1'b0;
    end
    repeat ($urandom_range(0, 2)) begin
      @(negedge clk);
    end
    if (block_out[s] !== entry.expected) begin
      note_failure($sformatf("%s slot %0d: result not held", entry.name, s));
      ok = 1'b0;
    end
    if (ok) begin
      passed++;
    end
  endtask

  task automatic run_slot(input int s);
    case_t entry;
    while (queue_cases.size() != 0) begin
      entry = queue_cases.pop_front();
      repeat ($urandom_range(0, 3)) begin
        @(negedge clk);
      end
      run_block(s, entry, ($urandom_range(0, 3) == 0) ? $urandom_range(1, LATENCY_LIMIT - 4) : -1);
    end
  endtask

  initial begin
    string path;
    case_t entry;

    passed = 0;
    failed = 0;
    cycle = 0;
    latency_min = 1000;
    latency_max = 0;
    dropped_done = 0;
    double_starts = 0;
    watch_done = 1'b0;
    start = '0;
    decrypt = '0;
    key = '0;
    block_in = '0;
    rst_n = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/generated/round_unit.hex";
    end
    $display("tb_round_unit: LANES=%0d, latency limit %0d cycles", LANES, LATENCY_LIMIT);

    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    @(negedge clk);

    // FIPS-197 Appendix C.1 on both slots, both directions at once
    $display("tb_round_unit: FIPS-197 C.1");
    entry.name = "C.1 encrypt";
    entry.decrypt = 1'b0;
    entry.key = from_fips(128'h000102030405060708090a0b0c0d0e0f);
    entry.block_in = from_fips(128'h00112233445566778899aabbccddeeff);
    entry.expected = from_fips(128'h69c4e0d86a7b0430d8cdb78070b4c55a);
    fork
      run_block(0, entry, -1);
      begin
        case_t inverse_entry;
        inverse_entry.name = "C.1 decrypt";
        inverse_entry.decrypt = 1'b1;
        inverse_entry.key = from_fips(128'h13111d7fe3944a17f307a78b4d2b30c5);
        inverse_entry.block_in = from_fips(128'h69c4e0d86a7b0430d8cdb78070b4c55a);
        inverse_entry.expected = from_fips(128'h00112233445566778899aabbccddeeff);
        run_block(1, inverse_entry, -1);
      end
    join
    entry.name = "C.1 encrypt slot 1";
    run_block(1, entry, 5);

    // generated vectors shared between the slots
    load_vectors(path);
    $display("tb_round_unit: running both slots with random gaps");
    fork
      run_slot(0);
      run_slot(1);
    join
    $display("tb_round_unit: latency %0d to %0d cycles, %0d starts on both slots at once", latency_min, latency_max,
             double_starts);

    // reset in mid-block drops both blocks
    $display("tb_round_unit: reset in mid-block");
    start = 2'b11;
    decrypt = 2'b01;
    @(negedge clk);
    start = 2'b00;
    repeat (7) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    watch_done = 1'b1;
    if (idle !== 2'b11) begin
      note_failure($sformatf("idle %02b after reset", idle));
    end
    repeat (2 * LATENCY_LIMIT) begin
      @(negedge clk);
    end
    watch_done = 1'b0;
    if (dropped_done != 0) begin
      note_failure($sformatf("%0d done pulses after reset", dropped_done));
    end else begin
      passed++;
    end
    entry.name = "C.1 encrypt after reset";
    run_block(0, entry, -1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "tb_round_unit failed");
    end
    $finish;
  end

endmodule
