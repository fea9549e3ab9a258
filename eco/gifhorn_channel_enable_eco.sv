// Correction logic of the channel enable ECO on the routed top of release 1.0.
// It holds the new registers of the patched RTL and gives the new next state
// of each released register whose function changed. Each such register keeps
// its released next-state net as an input here, and the output differs from
// it only where the patched function does: a pop of a disabled head sample,
// a write to address 0x04 and the status report's low bits.

module gifhorn_channel_enable_eco (
  input  logic        clk,
  input  logic        rst_n,

  // steering and its inputs
  input  logic [21:0] incoming,
  input  logic [1:0]  count_q,
  input  logic [21:0] head_q,
  input  logic [21:0] second_q,
  input  logic [3:0]  ready_q,
  input  logic        started_q,
  input  logic [2:0]  bist_state_q,

  // configuration decoder
  input  logic        expect_data_q,
  input  logic        discard_q,
  input  logic        unknown_q,

  // status report
  input  logic        status_waiting_q,
  input  logic        push_valid_q,
  input  logic        queue_full_q,
  input  logic        queue_almost_full_q,
  input  logic        clear_q,

  // released next states
  input  logic [1:0]  count_released,
  input  logic        tready_released,
  input  logic [21:0] head_released,
  input  logic [3:0]  sample_valid_released,
  input  logic        unknown_released,
  input  logic        cfg_valid_released,
  input  logic [15:0] push_data_released,

  // new next states
  output logic [1:0]  count_next,
  output logic        tready_next,
  output logic [21:0] head_next,
  output logic [3:0]  sample_valid_next,
  output logic        unknown_next,
  output logic        cfg_valid_next,
  output logic [15:0] push_data_next
);

  localparam int USER = 21;
  localparam logic [2:0] BIST_IDLE = 3'd0;

  logic        channel_select_q;
  logic [15:0] channel_disable_q;
  logic [15:0] disabled_q;

  logic        occupied;
  logic        config_beat;
  logic        address_beat;
  logic        write;
  logic        channel_address;
  logic        head_disabled;
  logic        drop_disabled;
  logic        ready_popped;
  logic [1:0]  count_popped;
  logic        status_taken;

  // head of the steering buffer
  assign occupied = count_q != 2'd0;
  assign config_beat = occupied && head_q[USER];
  assign address_beat = config_beat && !expect_data_q;
  assign write = config_beat && expect_data_q && !discard_q && !unknown_q;
  assign channel_address = head_q[7:0] == 8'h04;
  assign head_disabled = channel_disable_q[head_q[19:16]];
  assign drop_disabled = occupied && !head_q[USER] && head_disabled;

  // configuration decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_select_q <= 1'b0;
    end else if (address_beat) begin
      channel_select_q <= channel_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_disable_q <= 16'd0;
    end else if (write && channel_select_q) begin
      channel_disable_q <= ~head_q[15:0];
    end
  end

  assign unknown_next = unknown_released && !(address_beat && channel_address);
  assign cfg_valid_next = cfg_valid_released && !channel_select_q;

  // A disabled head sample pops whether or not its partition is ready. The
  // released count already holds the push and, when the partition is ready,
  // the pop, so the valid input need not be read again.
  assign ready_popped = ready_q[head_q[19:18]];
  assign count_popped = ready_popped ? count_released : count_released - 2'd1;

  assign count_next = drop_disabled ? count_popped : count_released;
  assign tready_next = drop_disabled ? started_q && bist_state_q == BIST_IDLE && count_popped != 2'd2
                                     : tready_released;
  assign head_next = drop_disabled ? (count_q == 2'd2 ? second_q : incoming) : head_released;
  assign sample_valid_next = sample_valid_released & {4{!head_disabled}};

  // beats of disabled channels
  assign status_taken = !(queue_full_q || (queue_almost_full_q && push_valid_q)) && !clear_q && status_waiting_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disabled_q <= 16'd0;
    end else if (status_taken) begin
      disabled_q <= {15'd0, drop_disabled};
    end else if (drop_disabled && disabled_q != 16'hffff) begin
      disabled_q <= disabled_q + 16'd1;
    end
  end

  // The released value of the status report's low bits is 0
  assign push_data_next = push_data_released | (disabled_q & {16{status_waiting_q}});

endmodule
