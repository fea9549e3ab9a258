// Lane sequencer
//
// We pick the next window of the lane's two channels, lowest SF first with the channels taking
// turns within an SF, and run its job: the dechirp pass reads the ring and writes the bank pair
// in bit-reversed order, s radix-2 stages follow in place, and the read-out pass streams the
// spectrum to the tracker. A stage starts only when the previous stage's last write has landed,
// which the drain counter times from the loop length. SF codes here are SF - 5.

module gifhorn_sequencer (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 clear,
  input  logic                 halt,
  input  logic [4:0]           sf_enable,
  input  logic [4:0]           sf_clear,
  input  logic [7:0]           threshold,
  input  logic [1:0][4:0][1:0] pending,
  input  logic [1:0][16:0]     sample_count,
  input  logic                 ring_busy,
  output logic                 release_valid,
  output logic                 release_channel,
  output logic [2:0]           release_sf,
  output logic                 dechirp_active,
  output logic                 ring_read_enable,
  output logic [8:0]           ring_read_address,
  output logic                 issue_valid,
  output logic [1:0]           issue_kind,
  output logic [8:0]           issue_index,
  output logic [3:0]           issue_stage,
  output logic [2:0]           issue_sf,
  output logic                 issue_first,
  output logic                 issue_last,
  output logic [8:0]           address_a,
  output logic [8:0]           address_b,
  output logic                 read_a,
  output logic                 read_b,
  output logic                 write_a,
  output logic                 write_b,
  output logic                 job_channel,
  output logic [2:0]           job_sf,
  output logic [7:0]           job_threshold,
  output logic [7:0]           job_window,
  output logic                 job_stale
);

  import gifhorn_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    DECHIRP,
    BUTTERFLY,
    READOUT
  } state_t;

  state_t      state_q;
  logic [8:0]  index_q;
  logic [3:0]  stage_q;
  logic [3:0]  drain_q;
  logic        channel_q;
  logic [2:0]  sf_q;
  logic [7:0]  threshold_q;
  logic [7:0]  window_q;
  logic        stale_q;
  logic [7:0]  sf_clear_by_code;
  logic [7:3]  base_q;
  logic        last_channel_q;

  logic [1:0][4:0] waiting;
  logic [4:0]      waiting_any;
  logic            pick_found;
  logic [2:0]      pick_sf;
  logic            pick_channel;
  logic            pick_enabled;
  logic [16:0]     pick_count;
  logic [1:0]      pick_pending;
  logic [7:0]      window_number;
  logic [7:3]      window_base;
  logic            start_job;
  logic            drop_job;

  logic [8:0]  window_last;
  logic [8:0]  half_last;
  logic        ring_needed;
  logic        can_issue;
  logic [8:0]  reversed_index;
  logic [8:0]  dechirp_address;
  logic [3:0]  split_bit;
  logic [8:0]  low_mask;
  logic [8:0]  lower_address;
  logic [8:0]  upper_address;
  logic        issue_writes;

  // job choice
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      for (int sf = 0; sf < SF_COUNT; sf++) begin
        waiting[channel][sf] = pending[channel][sf] != 2'd0;
      end
    end
  end

  assign waiting_any = waiting[0] | waiting[1];
  assign pick_found = |waiting_any;

  always_comb begin
    pick_sf = 3'd0;
    for (int sf = SF_COUNT - 1; sf >= 0; sf--) begin
      if (waiting_any[sf]) begin
        pick_sf = 3'(sf);
      end
    end
  end

  assign pick_channel = (waiting[0][pick_sf] && waiting[1][pick_sf]) ? ~last_channel_q : waiting[1][pick_sf];
  assign pick_enabled = sf_enable[pick_sf];
  assign start_job = state_q == IDLE && pick_found && pick_enabled && !halt;
  assign drop_job = state_q == IDLE && pick_found && !pick_enabled && !halt;

  // index (count >> s) - p of the oldest waiting window, and its first ring word
  assign pick_count = sample_count[pick_channel];
  assign pick_pending = pending[pick_channel][pick_sf];
  assign window_number = 8'(pick_count >> (SF_MIN + 32'(pick_sf))) - {6'd0, pick_pending};
  // windows start on a multiple of 32 samples, so the first word has its low three bits zero
  assign window_base = window_number[4:0] << pick_sf;

  // issue
  assign window_last = 9'((10'd32 << sf_q) - 10'd1);
  assign half_last = window_last >> 1;
  assign ring_needed = index_q[1:0] == 2'd0;

  always_comb begin
    case (state_q)
      DECHIRP: can_issue = !ring_needed || !ring_busy;
      BUTTERFLY,
      READOUT: can_issue = index_q != 9'd0 || drain_q == 4'd0;
      default: can_issue = 1'b0;
    endcase
  end

  assign issue_valid = can_issue && !halt;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_reverse
    assign reversed_index[bit_index] = index_q[8 - bit_index];
  end

  assign dechirp_address = reversed_index >> (3'd4 - sf_q);
  assign split_bit = stage_q - 4'd1;
  assign low_mask = (9'd1 << split_bit) - 9'd1;
  assign lower_address = ((index_q & ~low_mask) << 1) | (index_q & low_mask);
  assign upper_address = lower_address | (9'd1 << split_bit);

  always_comb begin
    address_a = index_q;
    address_b = upper_address;
    read_a = 1'b0;
    read_b = 1'b0;
    write_a = 1'b0;
    write_b = 1'b0;
    issue_kind = OP_READOUT;
    case (state_q)
      DECHIRP: begin
        address_a = dechirp_address;
        write_a = issue_valid;
        issue_kind = OP_DECHIRP;
      end
      BUTTERFLY: begin
        address_a = lower_address;
        read_a = issue_valid;
        read_b = issue_valid;
        write_a = issue_valid;
        write_b = issue_valid;
        issue_kind = OP_BUTTERFLY;
      end
      default: begin
        read_a = issue_valid;
      end
    endcase
  end

  assign issue_writes = write_a;
  assign issue_index = index_q;
  assign issue_stage = stage_q;
  assign issue_sf = sf_q;
  assign issue_first = index_q == 9'd0;
  assign issue_last = index_q == window_last;

  assign ring_read_enable = issue_valid && state_q == DECHIRP && ring_needed;
  assign ring_read_address = {channel_q, {base_q, 3'd0} + 8'(index_q[8:2])};

  // pending windows are released when the dechirp pass has read the last sample, or at once
  // when the window's SF is off at job start
  assign release_valid = drop_job || (issue_valid && state_q == DECHIRP && index_q == window_last);
  assign release_channel = state_q == IDLE ? pick_channel : channel_q;
  assign release_sf = state_q == IDLE ? pick_sf : sf_q;
  assign dechirp_active = state_q == DECHIRP;

  // state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= IDLE;
      index_q <= 9'd0;
      stage_q <= 4'd1;
      drain_q <= 4'd0;
      last_channel_q <= 1'b0;
      channel_q <= 1'b0;
      sf_q <= 3'd0;
    end else if (clear) begin
      state_q <= IDLE;
      index_q <= 9'd0;
      stage_q <= 4'd1;
      drain_q <= 4'd0;
      last_channel_q <= 1'b0;
    end else begin
      if (issue_valid && issue_writes) begin
        drain_q <= 4'(LOOP_CYCLES - 1);
      end else if (drain_q != 4'd0) begin
        drain_q <= drain_q - 4'd1;
      end

      if (start_job || drop_job) begin
        last_channel_q <= pick_channel;
      end

      if (start_job) begin
        state_q <= DECHIRP;
        index_q <= 9'd0;
        channel_q <= pick_channel;
        sf_q <= pick_sf;
      end else if (issue_valid) begin
        case (state_q)
          DECHIRP: begin
            if (index_q == window_last) begin
              state_q <= BUTTERFLY;
              stage_q <= 4'd1;
              index_q <= 9'd0;
            end else begin
              index_q <= index_q + 9'd1;
            end
          end
          BUTTERFLY: begin
            if (index_q == half_last) begin
              index_q <= 9'd0;
              if (stage_q == 4'(SF_MIN) + {1'b0, sf_q}) begin
                state_q <= READOUT;
              end else begin
                stage_q <= stage_q + 4'd1;
              end
            end else begin
              index_q <= index_q + 9'd1;
            end
          end
          default: begin
            if (index_q == window_last) begin
              state_q <= IDLE;
              index_q <= 9'd0;
            end else begin
              index_q <= index_q + 9'd1;
            end
          end
        endcase
      end
    end
  end

  // job snapshot
  always_ff @(posedge clk) begin
    if (start_job) begin
      threshold_q <= threshold;
      window_q <= window_number;
      base_q <= window_base;
    end
  end

  // A job whose SF is disabled while it runs is marked, so that the tracker
  // keeps that SF's runs clear when the job's window arrives. Codes 5 to 7
  // name no SF and read a clear of 0.
  assign sf_clear_by_code = {3'd0, sf_clear};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stale_q <= 1'b0;
    end else if (clear || start_job) begin
      stale_q <= 1'b0;
    end else if (state_q != IDLE && sf_clear_by_code[sf_q]) begin
      stale_q <= 1'b1;
    end
  end

  assign job_channel = channel_q;
  assign job_sf = sf_q;
  assign job_threshold = threshold_q;
  assign job_window = window_q;
  assign job_stale = stale_q;

endmodule
