// Input steering. Beats from s_axis wait in a two-entry buffer, and
// s_axis_tready comes from a register that looks at the buffer's next state.
// The head beat goes to the configuration decoder if it is a configuration
// beat, to its partition once that partition's registered sample_ready is
// high, or is dropped and counted if no partition serves its channel or its
// channel is disabled.

module gifhorn_steering
  import gifhorn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic [15:0]           s_axis_tdata,
  input  logic [3:0]            s_axis_tid,
  input  logic                  s_axis_tuser,
  input  logic                  s_axis_tlast,

  output logic                  config_valid,
  output logic [15:0]           config_data,
  output logic                  config_last,

  output logic [PARTITIONS-1:0] sample_valid,
  output logic [2:0]            sample_channel,
  output logic [15:0]           sample_data,
  input  logic [PARTITIONS-1:0] sample_ready,
  output logic [PARTITIONS-1:0] partition_ready,

  input  logic                  stop,
  output logic                  empty,

  input  logic [15:0]           channel_disable,

  input  logic                  status_taken,
  output logic [15:0]           unserved_count,
  output logic [15:0]           disabled_count
);

  typedef struct packed {
    logic        user;
    logic        last;
    logic [3:0]  id;
    logic [15:0] data;
  } beat_t;

  beat_t                  incoming;
  beat_t                  head_q;
  beat_t                  second_q;
  logic [1:0]             count_q;
  logic [1:0]             count_next;
  logic                   tready_q;
  logic                   started_q;
  logic [PARTITIONS-1:0]  ready_q;
  logic                   push;
  logic                   pop;
  logic                   send;
  logic                   drop;
  logic                   drop_disabled;
  logic                   head_served;
  logic                   head_disabled;
  logic [3:0]             head_partition;
  logic [2:0]             head_channel;
  logic [PARTITIONS-1:0]  sample_valid_q;
  logic [2:0]             sample_channel_q;
  logic [15:0]            sample_data_q;
  logic [15:0]            unserved_q;
  logic [15:0]            disabled_q;

  assign incoming = '{user: s_axis_tuser, last: s_axis_tlast, id: s_axis_tid, data: s_axis_tdata};
  assign push = s_axis_tvalid && tready_q;

  // head routing
  assign head_served = {1'b0, head_q.id} < 5'(SERVED_CHANNELS);
  assign head_partition = head_q.id / 4'(CHANNELS_PER_PARTITION);
  assign head_channel = 3'(head_q.id % 4'(CHANNELS_PER_PARTITION));
  assign head_disabled = channel_disable[head_q.id];

  always_comb begin
    pop = 1'b0;
    send = 1'b0;
    drop = 1'b0;
    drop_disabled = 1'b0;
    if (count_q != 2'd0) begin
      if (head_q.user) begin
        pop = 1'b1;
      end else if (!head_served) begin
        pop = 1'b1;
        drop = 1'b1;
      end else if (head_disabled) begin
        pop = 1'b1;
        drop_disabled = 1'b1;
      end else if (ready_q[head_partition[1:0]]) begin
        pop = 1'b1;
        send = 1'b1;
      end
    end
  end

  // buffer
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_next;
    end
  end

  // The head slot reloads whenever it is empty or popped, and the second slot
  // takes every beat offered, so neither needs a valid bit of its own.
  always_ff @(posedge clk) begin
    if (count_q == 2'd0 || pop) begin
      head_q <= (count_q == 2'd2) ? second_q : incoming;
    end
    if (push) begin
      second_q <= incoming;
    end
  end

  // ready towards s_axis
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      started_q <= 1'b0;
      tready_q <= 1'b0;
    end else begin
      ready_q <= sample_ready;
      if (&ready_q) begin
        started_q <= 1'b1;
      end
      tready_q <= started_q && !stop && count_next != 2'd2;
    end
  end

  // samples to the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        sample_valid_q[partition] <= send && head_partition == 4'(partition);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sample_channel_q <= head_channel;
      sample_data_q <= head_q.data;
    end
  end

  // unserved beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unserved_q <= 16'd0;
    end else if (status_taken) begin
      unserved_q <= {15'd0, drop};
    end else if (drop && unserved_q != 16'hffff) begin
      unserved_q <= unserved_q + 16'd1;
    end
  end

  // beats of disabled channels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disabled_q <= 16'd0;
    end else if (status_taken) begin
      disabled_q <= {15'd0, drop_disabled};
    end else if (drop_disabled && disabled_q != 16'hffff) begin
      disabled_q <= disabled_q + 16'd1;
    end
  end

  assign s_axis_tready = tready_q;
  assign config_valid = pop && head_q.user;
  assign config_data = head_q.data;
  assign config_last = head_q.last;
  assign sample_valid = sample_valid_q;
  assign sample_channel = sample_channel_q;
  assign sample_data = sample_data_q;
  assign partition_ready = ready_q;
  assign empty = count_q == 2'd0 && !tready_q;
  assign unserved_count = unserved_q;
  assign disabled_count = disabled_q;

endmodule
