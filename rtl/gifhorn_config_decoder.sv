// Configuration decoder. Configuration beats come in address and data pairs
// and become register writes, which go out to every partition on the
// registered cfg_* bus in the cycle after the data beat, just as a sample
// does. The decoder keeps its place in a packet across sample beats, keeps
// the exercise bit for the top's own memories and clock gates and the channel
// enables for steering, and counts malformed beats for the status report.

module gifhorn_config_decoder
  import gifhorn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [15:0] beat_data,
  input  logic        beat_last,

  output logic        cfg_valid,
  output logic [7:0]  cfg_address,
  output logic [15:0] cfg_data,

  output logic        exercise,
  output logic [15:0] channel_disable,
  output logic        status_request,
  input  logic        status_taken,
  output logic [15:0] error_count
);

  logic        expect_data_q;
  logic        discard_q;
  logic        unknown_q;
  logic [1:0]  address_q;
  logic        channel_select_q;
  logic        channel_address;
  logic        address_beat;
  logic        data_beat;
  logic        write;
  logic        error;
  logic        cfg_valid_q;
  logic [1:0]  cfg_address_q;
  logic [15:0] cfg_data_q;
  logic        exercise_q;
  logic [15:0] channel_disable_q;
  logic [15:0] error_q;

  assign address_beat = beat_valid && !expect_data_q;
  assign data_beat = beat_valid && expect_data_q;
  assign write = data_beat && !discard_q && !unknown_q;
  assign channel_address = beat_data[7:0] == REG_CHANNEL_ENABLE;

  // An address beat with tlast ends the packet by itself and counts once, even
  // when its upper byte is bad as well.
  assign error = (address_beat && (beat_last || beat_data[15:8] != 8'd0))
              || (data_beat && !discard_q && unknown_q);

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data_q <= 1'b0;
      discard_q <= 1'b0;
      unknown_q <= 1'b0;
      address_q <= 2'd0;
      channel_select_q <= 1'b0;
    end else if (address_beat) begin
      expect_data_q <= !beat_last;
      discard_q <= beat_data[15:8] != 8'd0;
      unknown_q <= beat_data[7:2] != 6'd0 && !channel_address;
      address_q <= beat_data[1:0];
      channel_select_q <= channel_address;
    end else if (data_beat) begin
      expect_data_q <= 1'b0;
    end
  end

  // Broadcast to the partitions. A channel enable write stays in the top,
  // since the partitions decode only the two low address bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= write && {6'd0, address_q} != REG_STATUS_REQUEST && !channel_select_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      cfg_address_q <= address_q;
      cfg_data_q <= beat_data;
    end
  end

  // exercise bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exercise_q <= 1'b0;
    end else if (write && {6'd0, address_q} == REG_CONTROL) begin
      exercise_q <= beat_data[0];
    end
  end

  // Channel enables, kept inverted so that their flops reset to 0 like every
  // other flop of the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_disable_q <= 16'd0;
    end else if (write && channel_select_q) begin
      channel_disable_q <= ~beat_data;
    end
  end

  // error count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 16'd0;
    end else if (status_taken) begin
      error_q <= {15'd0, error};
    end else if (error && error_q != 16'hffff) begin
      error_q <= error_q + 16'd1;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_address = {6'd0, cfg_address_q};
  assign cfg_data = cfg_data_q;
  assign exercise = exercise_q;
  assign channel_disable = channel_disable_q;
  assign status_request = write && {6'd0, address_q} == REG_STATUS_REQUEST;
  assign error_count = error_q;

endmodule
