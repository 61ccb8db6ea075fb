// Two-entry skid buffer

module mrg_skid_buffer #(
  parameter int WIDTH = 8,
  parameter int CONTROL_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             nonempty_q;
  logic             full_q;
  logic             in_ready_q;
  logic             write_select_q;
  logic             read_select_q;
  logic             control_select_q;
  logic [WIDTH-1:0] entry0_q;
  logic [WIDTH-1:0] entry1_q;
  logic             push;
  logic             pop;
  logic             nonempty_next;
  logic             full_next;

  // handshakes
  assign push = in_valid & in_ready_q;
  assign pop = nonempty_q & out_ready;

  // occupancy
  assign nonempty_next = push | full_q | (nonempty_q & ~pop);
  assign full_next = (full_q & ~pop) | (nonempty_q & push & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty_q <= 1'b0;
      full_q <= 1'b0;
      in_ready_q <= 1'b0;
      write_select_q <= 1'b0;
      read_select_q <= 1'b0;
      control_select_q <= 1'b0;
    end else begin
      nonempty_q <= nonempty_next;
      full_q <= full_next;
      in_ready_q <= ~full_next;
      write_select_q <= write_select_q ^ push;
      read_select_q <= read_select_q ^ pop;
      control_select_q <= control_select_q ^ pop;
    end
  end

  // The free entry loads whether or not in_valid is set, so that neither
  // valid nor ready reaches the enables of the wide registers.
  always_ff @(posedge clk) begin
    if (in_ready_q && !write_select_q) begin
      entry0_q <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready_q && write_select_q) begin
      entry1_q <= in_data;
    end
  end

  // A copy of the read select drives the low control bits, so that they
  // do not wait for the buffer tree of the wide data select.
  assign out_data[WIDTH-1:CONTROL_W] = read_select_q ? entry1_q[WIDTH-1:CONTROL_W] : entry0_q[WIDTH-1:CONTROL_W];
  assign out_data[CONTROL_W-1:0] = control_select_q ? entry1_q[CONTROL_W-1:0] : entry0_q[CONTROL_W-1:0];

  assign in_ready = in_ready_q;
  assign out_valid = nonempty_q;

  // check occupancy
  full_needs_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) full_q |-> nonempty_q);
  select_copies_agree: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) control_select_q == read_select_q);

endmodule
