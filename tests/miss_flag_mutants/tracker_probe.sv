// Counts of the miss flag's cases in the tracker, for the mutant runner's unmutated copy

module miss_flag_probe #(
  parameter int CONTEXTS = 10
) (
  input logic                clk,
  input logic                window_done,
  input logic [3:0]          context_index,
  input logic [4:0]          sf_clear,
  input logic                qualify,
  input logic                agree,
  input logic [CONTEXTS-1:0] holdoff,
  input logic [CONTEXTS-1:0] miss
);

  int bridged = 0;
  int clear_meets_held = 0;

  always @(posedge clk)
    if (window_done) begin
      if (sf_clear[context_index % 5] && holdoff[context_index])
        clear_meets_held++;
      else if (holdoff[context_index] && !miss[context_index] && !(qualify && agree))
        bridged++;
    end

  final
    $display("miss flag probe %m: %0d windows bridged, %0d window ends of a held run in the cycle of its SF's clear",
             bridged, clear_meets_held);

endmodule

bind gifhorn_tracker miss_flag_probe u_miss_flag_probe (
  .clk           (clk),
  .window_done   (window_done_q),
  .context_index (context_index),
  .sf_clear      (sf_clear),
  .qualify       (qualify),
  .agree         (agree),
  .holdoff       (holdoff_q),
  .miss          (miss_q)
);
