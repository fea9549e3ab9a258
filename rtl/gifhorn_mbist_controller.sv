// Memory BIST controller. A start command from the TAP stops the input,
// waits for the steering buffer to empty, takes the queue memories and raises
// bist_enable. Once every partition reports its loops drained, it runs
// March C- over addresses 0 to 511 on all 26 memories at once, one operation
// a cycle, then latches the pass bits, drops bist_enable and holds the
// top's functional state clear until every partition is ready for samples.

module gifhorn_mbist_controller
  import gifhorn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  exercise,

  input  logic                  start,
  input  logic                  input_empty,
  output logic                  stop_input,
  output logic                  functional_clear,
  input  logic [PARTITIONS-1:0] partition_sample_ready,

  output logic                  bist_enable,
  output logic                  bist_read,
  output logic                  bist_write,
  output logic [8:0]            bist_address,
  output logic                  bist_invert,
  input  logic [PARTITIONS-1:0] partition_bist_ready,
  input  logic [PARTITIONS-1:0] partition_bist_pass,
  input  logic [1:0]            queue_bist_pass,

  output logic                  running,
  output logic                  done,
  output logic [5:0]            pass
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    TAKE,
    MARCH,
    SETTLE,
    HAND_BACK
  } state_t;

  state_t                 state_q;
  logic                   bist_enable_q;
  logic                   clear_q;
  logic                   done_q;
  logic                   running_q;
  logic [5:0]             pass_q;
  logic [PARTITIONS-1:0]  bist_ready_q;
  logic [PARTITIONS-1:0]  bist_pass_q;
  logic                   gated_clk;
  logic [2:0]             element_q;
  logic [8:0]             address_q;
  logic                   phase_q;
  logic [3:0]             settle_q;
  logic                   read_q;
  logic                   write_q;
  logic [8:0]             address_out_q;
  logic                   invert_q;
  logic                   single;
  logic                   down;
  logic                   last_phase;
  logic                   element_end;
  logic                   march_end;
  logic                   op_read;
  logic                   op_write;
  logic                   op_invert;

  // partition status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ready_q <= '0;
      bist_pass_q <= '0;
    end else begin
      bist_ready_q <= partition_bist_ready;
      bist_pass_q <= partition_bist_pass;
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      bist_enable_q <= 1'b0;
      clear_q <= 1'b0;
      done_q <= 1'b0;
      running_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= DRAIN;
            done_q <= 1'b0;
            running_q <= 1'b1;
          end
        end
        DRAIN: begin
          if (input_empty) begin
            state_q <= TAKE;
            bist_enable_q <= 1'b1;
            clear_q <= 1'b1;
          end
        end
        TAKE: begin
          if (&bist_ready_q) begin
            state_q <= MARCH;
          end
        end
        MARCH: begin
          if (march_end) begin
            state_q <= SETTLE;
          end
        end
        SETTLE: begin
          if (&settle_q) begin
            state_q <= HAND_BACK;
            bist_enable_q <= 1'b0;
          end
        end
        HAND_BACK: begin
          if (bist_ready_q == '0 && &partition_sample_ready) begin
            state_q <= IDLE;
            clear_q <= 1'b0;
            done_q <= 1'b1;
            running_q <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
          running_q <= 1'b0;
        end
      endcase
    end
  end

  // The pass bits have no reset, because done reaches tck two edges after
  // rst_n clears it and the bits must hold until then. They clear when a
  // test starts, and done stays low until they are latched.
  always_ff @(posedge clk) begin
    if (state_q == IDLE && start) begin
      pass_q <= 6'd0;
    end else if (state_q == SETTLE && &settle_q) begin
      pass_q <= {queue_bist_pass, bist_pass_q};
    end
  end

  // The March registers idle outside a test, so they run on a gated clock.
  gifhorn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (state_q != IDLE || exercise),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign single = element_q == 3'd0 || element_q == 3'd5;
  assign down = element_q == 3'd3 || element_q == 3'd4;
  assign last_phase = single || phase_q;
  assign element_end = last_phase && address_q == (down ? 9'd0 : 9'd511);
  assign march_end = element_end && element_q == 3'd5;
  assign op_read = !(element_q == 3'd0) && !phase_q;
  assign op_write = !(element_q == 3'd5) && (element_q == 3'd0 || phase_q);
  assign op_invert = (element_q == 3'd1 || element_q == 3'd3) ? phase_q
                   : (element_q == 3'd2 || element_q == 3'd4) ? !phase_q
                   : 1'b0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= 3'd0;
      address_q <= 9'd0;
      phase_q <= 1'b0;
      settle_q <= 4'd0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      address_out_q <= 9'd0;
      invert_q <= 1'b0;
    end else if (state_q == MARCH) begin
      read_q <= op_read;
      write_q <= op_write;
      address_out_q <= address_q;
      invert_q <= op_invert;
      if (!last_phase) begin
        phase_q <= 1'b1;
      end else if (element_end) begin
        phase_q <= 1'b0;
        element_q <= element_q + 3'd1;
        address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 9'd511 : 9'd0;
      end else begin
        phase_q <= 1'b0;
        address_q <= down ? address_q - 9'd1 : address_q + 9'd1;
      end
    end else begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      element_q <= 3'd0;
      address_q <= 9'd0;
      phase_q <= 1'b0;
      settle_q <= (state_q == SETTLE) ? settle_q + 4'd1 : 4'd0;
    end
  end

  assign stop_input = state_q != IDLE;
  assign functional_clear = clear_q;
  assign bist_enable = bist_enable_q;
  assign bist_read = read_q;
  assign bist_write = write_q;
  assign bist_address = address_out_q;
  assign bist_invert = invert_q;
  // The flag crosses into tck, so it comes from a register of its own and never
  // glitches while the state changes.
  assign running = running_q;
  assign done = done_q;
  assign pass = pass_q;

endmodule
