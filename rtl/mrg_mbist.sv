// Memory self test

module mrg_mbist (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic                slice_idle,
  output logic                hold,
  output logic                clear_keys,

  output logic                active,
  output logic                ce,
  output logic                we,
  output logic [5:0]          addr,
  output logic [255:0]        wdata,
  input  logic [3:0][255:0]   rdata,

  output logic                done,
  output logic [3:0]          fail
);

  localparam logic [255:0] PATTERN = {64{4'h5}};

  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_PENDING,
    TEST_RUN,
    TEST_DRAIN,
    TEST_DONE
  } test_state_t;

  // March C- elements 0 to 5: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  test_state_t  state_q;
  logic [2:0]   element_q;
  logic [5:0]   addr_q;
  logic         second_q;
  logic [2:0]   drain_q;
  logic [3:0]   fail_q;
  logic         done_q;
  logic         check_q1;
  logic         check_q2;
  logic         expect_inverse_q1;
  logic         expect_inverse_q2;
  logic         element_write_only;
  logic         element_read_only;
  logic         element_down;
  logic         read_inverse;
  logic         write_inverse;
  logic [3:0]   miscompare;
  logic         is_read;
  logic         is_write;
  logic         last_op;
  logic         element_end;
  logic         running;

  assign running = (state_q == TEST_RUN);
  assign element_write_only = (element_q == 3'd0);
  assign element_read_only = (element_q == LAST_ELEMENT);
  assign element_down = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_inverse = (element_q == 3'd2) | (element_q == 3'd4);
  assign write_inverse = (element_q == 3'd1) | (element_q == 3'd3);

  // issue one operation a cycle, read before write within an element
  assign is_read = ~element_write_only & ~second_q;
  assign is_write = element_write_only | second_q;
  assign last_op = element_write_only | element_read_only | second_q;
  assign element_end = last_op & (element_down ? (addr_q == 6'd0) : (addr_q == 6'd63));

  assign active = (state_q == TEST_RUN) | (state_q == TEST_DRAIN);
  assign ce = running;
  assign we = running & is_write;
  assign addr = addr_q;
  assign wdata = write_inverse ? ~PATTERN : PATTERN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= TEST_IDLE;
      fail_q <= 4'b0000;
      done_q <= 1'b0;
      check_q1 <= 1'b0;
      check_q2 <= 1'b0;
    end else begin
      check_q1 <= running & is_read;
      check_q2 <= check_q1;
      case (state_q)
        TEST_IDLE, TEST_DONE: begin
          if (start) begin
            state_q <= TEST_PENDING;
            fail_q <= 4'b0000;
            done_q <= 1'b0;
          end
        end
        TEST_PENDING: begin
          if (slice_idle) begin
            state_q <= TEST_RUN;
            element_q <= 3'd0;
            addr_q <= 6'd0;
            second_q <= 1'b0;
          end
        end
        TEST_RUN: begin
          if (last_op) begin
            second_q <= 1'b0;
            if (element_end) begin
              element_q <= element_q + 3'd1;
              if ((element_q == 3'd2) || (element_q == 3'd3)) begin
                addr_q <= 6'd63;
              end else begin
                addr_q <= 6'd0;
              end
              if (element_q == LAST_ELEMENT) begin
                state_q <= TEST_DRAIN;
                drain_q <= 3'd5;
              end
            end else if (element_down) begin
              addr_q <= addr_q - 6'd1;
            end else begin
              addr_q <= addr_q + 6'd1;
            end
          end else begin
            second_q <= 1'b1;
          end
        end
        TEST_DRAIN: begin
          drain_q <= drain_q - 3'd1;
          if (drain_q == 3'd0) begin
            state_q <= TEST_DONE;
            done_q <= 1'b1;
          end
        end
        default: begin
          state_q <= TEST_IDLE;
        end
      endcase

      // compare two cycles after the read, at the registered macro output
      if (check_q2) begin
        fail_q <= fail_q | miscompare;
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_compare
    assign miscompare[m] = (rdata[m] != (expect_inverse_q2 ? ~PATTERN : PATTERN));
  end

  always_ff @(posedge clk) begin
    expect_inverse_q1 <= read_inverse;
    expect_inverse_q2 <= expect_inverse_q1;
  end

  // the start pulse itself stops new requests, a cycle before the state follows
  assign hold = start | (state_q == TEST_PENDING) | (state_q == TEST_RUN) | (state_q == TEST_DRAIN);
  assign clear_keys = (state_q == TEST_PENDING) & slice_idle;
  assign done = done_q;
  assign fail = fail_q;

endmodule
