// Memory BIST hand-over and hand-back

module gifhorn_bist_control #(
  parameter int MEMORIES = 6
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                bist_enable,
  input  logic [MEMORIES-1:0] memory_fail,
  output logic                halt,
  output logic                select,
  output logic                start,
  output logic                hand_back,
  output logic                bist_ready,
  output logic                bist_pass
);

  // Longer than the nine-cycle loop plus the ring write buffer, so the last write has landed.
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;

  logic       enable_q;
  logic       halt_q;
  logic       select_q;
  logic [3:0] drain_q;
  logic       pass_q;

  assign start = bist_enable & ~enable_q;
  assign hand_back = ~bist_enable & enable_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      halt_q <= 1'b0;
      select_q <= 1'b0;
      drain_q <= 4'd0;
      pass_q <= 1'b1;
    end else begin
      enable_q <= bist_enable;
      pass_q <= ~|memory_fail;
      if (start) begin
        halt_q <= 1'b1;
        drain_q <= DRAIN_CYCLES;
      end else if (hand_back) begin
        halt_q <= 1'b0;
        select_q <= 1'b0;
      end else if (halt_q && !select_q) begin
        if (drain_q == 4'd0) begin
          select_q <= 1'b1;
        end else begin
          drain_q <= drain_q - 4'd1;
        end
      end
    end
  end

  // the functional side stops at once, including the cycle of the hand-back reset
  assign halt = halt_q | start | hand_back;
  assign select = select_q;
  assign bist_ready = select_q;
  assign bist_pass = pass_q;

endmodule
