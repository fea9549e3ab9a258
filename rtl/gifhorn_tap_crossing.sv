// TAP to clk crossing. A command from the TAP raises a four-phase request on
// the falling edge of tck in Update-DR, while its data bit stays held in the
// tck domain until the acknowledge comes back. The clk side sees a request
// edge only through its synchronizer and a last-seen register, both reset by
// trst_n alone, so that neither reset can make a false edge. BIST status
// returns to tck through synchronizers, and the pass bits, which no reset
// clears, are read only while the synchronized done flag is high.

module gifhorn_tap_crossing (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       command_valid,
  input  logic       command_data,
  output logic [8:0] bist_status,

  input  logic       clk,
  input  logic       test_mode,
  output logic       start,
  input  logic       running,
  input  logic       done,
  input  logic [5:0] pass
);

  logic       request_q;
  logic       held_data_q;
  logic       acknowledge_tck;
  logic       trst_clk_n;
  logic       request_clk;
  logic       last_seen_q;
  logic       running_tck;
  logic       done_tck;
  logic [5:0] pass_tck;

  // request, tck side
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_q <= 1'b0;
    end else if (command_valid && !request_q && !acknowledge_tck) begin
      request_q <= 1'b1;
    end else if (acknowledge_tck) begin
      request_q <= 1'b0;
    end
  end

  // The held data has no reset, because trst_n may fall while the clk side
  // is still reading it. It changes only when no request is open.
  always_ff @(negedge tck) begin
    if (command_valid && !request_q && !acknowledge_tck) begin
      held_data_q <= command_data;
    end
  end

  gifhorn_synchronizer u_acknowledge_synchronizer (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (last_seen_q),
    .data_out (acknowledge_tck)
  );

  // request, clk side
  gifhorn_reset_synchronizer u_trst_synchronizer (
    .clk         (clk),
    .reset_n_in  (trst_n),
    .test_mode   (test_mode),
    .reset_n_out (trst_clk_n)
  );

  gifhorn_synchronizer u_request_synchronizer (
    .clk      (clk),
    .rst_n    (trst_clk_n),
    .data_in  (request_q),
    .data_out (request_clk)
  );

  // The last-seen register follows the synchronizer in every cycle, also
  // while rst_n holds the clk domain, so a command that arrives then is
  // acknowledged and discarded.
  always_ff @(posedge clk or negedge trst_clk_n) begin
    if (!trst_clk_n) begin
      last_seen_q <= 1'b0;
    end else begin
      last_seen_q <= request_clk;
    end
  end

  assign start = request_clk && !last_seen_q && held_data_q;

  // status, back to tck
  gifhorn_synchronizer #(.WIDTH(2)) u_status_synchronizer (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  ({done, running}),
    .data_out ({done_tck, running_tck})
  );

  assign pass_tck = done_tck ? pass : 6'd0;
  assign bist_status = {pass_tck[5:4], pass_tck[3:0], &pass_tck, done_tck, running_tck};

endmodule
