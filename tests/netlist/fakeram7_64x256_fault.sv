// SRAM macro model with a read-data fault

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];
  int reads [0:63];
  bit faulty;
  int fault_bit;
  int fault_value;
  int fault_word;
  int fault_read;

  // drop escapes and spaces so that a path reads the same at every level
  function automatic string plain(string text);
    string result = "";
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] != "\\" && text[index] != " ") begin
        result = {result, text.substr(index, index)};
      end
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Decide whether this copy carries the fault. The copy whose path contains
  // +fault_macro returns data bit +fault_bit stuck at +fault_value, in every
  // word or only in +fault_word, from the +fault_read'th read of the word on.
  initial begin
    string pattern;
    string path;
    path = plain($sformatf("%m"));
    faulty = $value$plusargs("fault_macro=%s", pattern) && contains(path, plain(pattern));
    if (!$value$plusargs("fault_bit=%d", fault_bit)) begin
      fault_bit = 0;
    end
    if (!$value$plusargs("fault_value=%d", fault_value)) begin
      fault_value = 0;
    end
    if (!$value$plusargs("fault_word=%d", fault_word)) begin
      fault_word = -1;
    end
    if (!$value$plusargs("fault_read=%d", fault_read)) begin
      fault_read = 1;
    end
    foreach (reads[word]) begin
      reads[word] = 0;
    end
    if (faulty) begin
      $display("fault: %s data bit %0d stuck at %0d in %s from read %0d", path, fault_bit, fault_value,
               fault_word < 0 ? "every word" : $sformatf("word %0d", fault_word), fault_read);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (faulty && !$isunknown(addr_in)) begin
          reads[addr_in] = reads[addr_in] + 1;
          if ((fault_word < 0 || fault_word == addr_in) && reads[addr_in] >= fault_read) begin
            rd_out[fault_bit] <= fault_value[0];
          end
        end
      end
    end
  end

endmodule
