// Hazard table occupancy probe

// Bound into every hazard table when the testbench is built with this file. It reads the table's own registers,
// which the sign-off testbench may not, so it only reports and never fails a run. +probe_every=N prints the
// occupancy every N cycles while the table is not empty.
module mrg_hazard_probe
  import mrg_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic [ENTRIES-1:0] used_q,
  input logic [ENTRIES-1:0] completed_q
);

  string path;
  int cycle;
  int every;
  int peak;
  int peak_cycle;
  int stay_peak;
  int stay_entry;
  int stay_cycle;
  int freed;
  int freed_soon;
  int held_since [ENTRIES];
  logic [ENTRIES-1:0] held_q;

  initial begin
    path = $sformatf("%m");
    cycle = 0;
    every = 0;
    peak = 0;
    peak_cycle = 0;
    stay_peak = -1;
    stay_entry = -1;
    stay_cycle = 0;
    freed = 0;
    freed_soon = 0;
    held_q = '0;
    void'($value$plusargs("probe_every=%d", every));
  end

  // count cycles as the testbench does, one a rising edge
  always @(posedge clk) begin
    logic [ENTRIES-1:0] held;
    cycle = cycle + 1;
    held = rst_n ? (used_q & completed_q) : '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (held[e] && !held_q[e]) begin
        held_since[e] = cycle;
      end
      if (!held[e] && held_q[e] && rst_n) begin
        freed = freed + 1;
        freed_soon = freed_soon + (cycle - held_since[e] <= 2);
        if (cycle - held_since[e] > stay_peak) begin
          stay_peak = cycle - held_since[e];
          stay_entry = e;
          stay_cycle = cycle;
        end
      end
    end
    held_q = held;
    if (rst_n && $countones(used_q) > peak) begin
      peak = $countones(used_q);
      peak_cycle = cycle;
    end
    if (rst_n && every > 0 && cycle % every == 0 && used_q != '0) begin
      $display("[%0d] %s: %0d entries used, %0d of them answered", cycle, path, $countones(used_q), $countones(held));
    end
  end

  // report entries still held at the end as well
  final begin
    int open_peak;
    string still;
    open_peak = -1;
    still = "";
    for (int e = 0; e < ENTRIES; e++) begin
      if (held_q[e] && cycle - held_since[e] > open_peak) begin
        open_peak = cycle - held_since[e];
      end
    end
    if (open_peak >= 0) begin
      still = $sformatf("; one still held %0d cycles after its completion", open_peak);
    end
    if (peak > 0) begin
      $display("%s: peak %0d entries used (cycle %0d); %0d entries freed after their completions, %0d of them within 2 cycles, the latest %0d cycles after (entry %0d, cycle %0d)%s",
               path, peak, peak_cycle, freed, freed_soon, stay_peak, stay_entry, stay_cycle, still);
    end
  end

endmodule

bind mrg_hazard_table mrg_hazard_probe u_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .used_q      (used_q),
  .completed_q (completed_q)
);
