// Ring writer
//
// Samples wait in an eight-entry FIFO. For the sample at its head we look up the channel's
// sample count, keep the sample in the channel's pack register, or on the fourth sample of a
// word write all four to the lane's ring at {channel in lane, count[9:2]}. Every sample that
// completes a window of an enabled SF adds one to that (channel, SF) pending count. The head
// sample waits while taking it would raise a pending count above three or overwrite a window
// that is still pending, so the FIFO fills and sample_ready falls.

module gifhorn_ring_writer #(
  parameter int LANES = 2
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               clear,
  input  logic                               halt,
  input  logic                               sample_valid,
  input  logic [2:0]                         sample_channel,
  input  logic [15:0]                        sample_data,
  output logic                               sample_ready,
  input  logic [4:0]                         sf_enable,
  input  logic [4:0]                         sf_clear,
  input  logic [LANES-1:0]                   release_valid,
  input  logic [LANES-1:0]                   release_channel,
  input  logic [LANES-1:0][2:0]              release_sf,
  input  logic [LANES-1:0]                   dechirp_active,
  input  logic [LANES-1:0]                   dechirp_channel,
  input  logic [LANES-1:0][2:0]              dechirp_sf,
  output logic [LANES-1:0]                   ring_write_enable,
  output logic [LANES-1:0][8:0]              ring_write_address,
  output logic [LANES-1:0][63:0]             ring_write_data,
  output logic [2*LANES-1:0][4:0][1:0]       pending,
  output logic [2*LANES-1:0][16:0]           sample_count
);

  import gifhorn_pkg::*;

  localparam int CHANNELS = 2 * LANES;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int DEPTH = SAMPLE_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [CHANNEL_BITS+15:0]  fifo_q [DEPTH];
  logic [POINTER_BITS-1:0]   write_pointer_q;
  logic [POINTER_BITS-1:0]   read_pointer_q;
  logic [POINTER_BITS:0]     fill_q;
  logic                      ready_q;
  logic                      push;
  logic                      pop;

  logic [CHANNEL_BITS-1:0]   head_channel;
  logic [15:0]               head_data;
  logic [16:0]               head_count;
  logic [4:0][1:0]           head_pending;
  logic [4:0]                window_end;
  logic                      full_pending;
  logic                      overwrite;
  logic                      word_end;

  logic [CHANNELS-1:0][16:0] count_q;
  logic [15:0]               pack_q [CHANNELS][3];
  logic [CHANNELS-1:0][SF_COUNT-1:0][1:0] pending_q;

  logic [LANES-1:0]          buffer_valid_q;
  logic [LANES-1:0]          buffer_channel_q;
  logic [7:0]                buffer_word_q [LANES];
  logic [15:0]               buffer_data_q [LANES];

  // sample FIFO
  assign push = sample_valid && 32'(sample_channel) < CHANNELS && fill_q != (POINTER_BITS + 1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_q[write_pointer_q] <= {CHANNEL_BITS'(sample_channel), sample_data};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fill_q <= '0;
    end else if (clear) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fill_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      fill_q <= fill_q + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // Credit for the top: five free entries cover the four-cycle loop through its registers.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !halt && !clear && fill_q <= (POINTER_BITS + 1)'(DEPTH - 5);
    end
  end

  assign sample_ready = ready_q;

  // head sample
  assign head_channel = fifo_q[read_pointer_q][CHANNEL_BITS+15:16];
  assign head_data = fifo_q[read_pointer_q][15:0];
  assign head_count = count_q[head_channel];
  assign word_end = head_count[1:0] == 2'd3;

  always_comb begin
    full_pending = 1'b0;
    overwrite = 1'b0;
    for (int sf = 0; sf < SF_COUNT; sf++) begin
      head_pending[sf] = pending_q[head_channel][sf];
      window_end[sf] = sf_enable[sf] && (head_count[8:0] | ~9'((10'd32 << sf) - 10'd1)) == 9'h1ff;
      if (window_end[sf] && head_pending[sf] == 2'd3) begin
        full_pending = 1'b1;
      end
      // a slot of the ring is reused 1024 samples later
      if (head_pending[sf] != 2'd0 && 11'(head_count[8:0] & 9'((10'd32 << sf) - 10'd1)) + (11'(head_pending[sf]) << (SF_MIN + sf)) > 11'd1023) begin
        overwrite = 1'b1;
      end
    end
  end

  assign pop = fill_q != '0 && !halt && !clear && !full_pending && !overwrite;

  // counts and pack registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        count_q[channel] <= '0;
      end
    end else if (clear) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        count_q[channel] <= '0;
      end
    end else if (pop) begin
      count_q[head_channel] <= head_count + 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !word_end) begin
      pack_q[head_channel][head_count[1:0]] <= head_data;
    end
  end

  // Ring write buffer. It empties in the next cycle because a ring write wins over the lane's
  // read, and the pack register that it completes only changes at the end of that cycle.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic take;

    assign take = pop && word_end && 32'(head_channel) / 2 == lane;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        buffer_valid_q[lane] <= 1'b0;
      end else begin
        buffer_valid_q[lane] <= take;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        buffer_channel_q[lane] <= head_channel[0];
        buffer_word_q[lane] <= head_count[9:2];
        buffer_data_q[lane] <= head_data;
      end
    end

    assign ring_write_enable[lane] = buffer_valid_q[lane];
    assign ring_write_address[lane] = {buffer_channel_q[lane], buffer_word_q[lane]};
    assign ring_write_data[lane] = {buffer_data_q[lane],
                                    pack_q[2 * lane + 32'(buffer_channel_q[lane])][2],
                                    pack_q[2 * lane + 32'(buffer_channel_q[lane])][1],
                                    pack_q[2 * lane + 32'(buffer_channel_q[lane])][0]};
  end

  // Pending counts. Turning an SF off empties its counts, except for the window whose dechirp
  // pass is running, which stays protected until that pass releases it.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    localparam int LANE = channel / 2;
    localparam int CHANNEL_IN_LANE = channel % 2;

    for (genvar sf = 0; sf < SF_COUNT; sf++) begin : g_sf
      logic increment;
      logic decrement;
      logic running;

      assign increment = pop && 32'(head_channel) == channel && window_end[sf];
      assign decrement = release_valid[LANE] && 32'(release_channel[LANE]) == CHANNEL_IN_LANE && 32'(release_sf[LANE]) == sf;
      assign running = dechirp_active[LANE] && 32'(dechirp_channel[LANE]) == CHANNEL_IN_LANE && 32'(dechirp_sf[LANE]) == sf;

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          pending_q[channel][sf] <= 2'd0;
        end else if (clear) begin
          pending_q[channel][sf] <= 2'd0;
        end else if (sf_clear[sf]) begin
          pending_q[channel][sf] <= {1'b0, running && !decrement};
        end else if (increment && !decrement) begin
          pending_q[channel][sf] <= pending_q[channel][sf] + 2'd1;
        end else if (decrement && !increment) begin
          pending_q[channel][sf] <= pending_q[channel][sf] - 2'd1;
        end
      end

      assign pending[channel][sf] = pending_q[channel][sf];

      always @(posedge clk) begin
        if (reset_n && decrement) begin
          assert (pending_q[channel][sf] != 2'd0 || increment)
            else $error("channel %0d SF %0d: release without a pending window", channel, sf + SF_MIN);
        end
      end
    end

    assign sample_count[channel] = count_q[channel];
  end

  always @(posedge clk) begin
    if (reset_n && sample_valid) begin
      assert (push)
        else $error("sample for channel %0d arrived without room or outside the served channels", sample_channel);
    end
  end

endmodule
