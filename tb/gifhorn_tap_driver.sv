// IEEE 1149.1 master for the testbench

`timescale 1ns/1ps

module gifhorn_tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  output int   update_count,
  output int   capture_count
);

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    update_count = 0;
    capture_count = 0;
  end

  // We change TMS and TDI on the falling edge and sample TDO on the rising
  // edge, so neither side races the other.
  task automatic step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic go_idle();
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // From Exit1-xR through Pause-xR to Exit2-xR, and back to Shift-xR unless
  // the scan ends there. A pause must keep the register as it is.
  task automatic pause_shift(input bit resume);
    logic unused;
    repeat (3) step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    if (resume)
      step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured,
                         input int pause_after = 0);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3 || i == pause_after - 1, instruction[i], captured[i]);
      if (i == pause_after - 1)
        pause_shift(i != 3);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Shifts length bits, first bit first, with a pause after pause_after bits
  // when that is above 0. update_count steps on the rising edge that enters
  // Update-DR, which is what the reset sweeps count from.
  task automatic scan_dr(input logic [63:0] data, input int length, output logic [63:0] captured,
                         input int pause_after = 0);
    logic unused;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    capture_count++;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_after - 1, data[i], captured[i]);
      if (i == pause_after - 1)
        pause_shift(i != length - 1);
    end
    step(1'b1, 1'b0, unused);
    update_count++;
    step(1'b0, 1'b0, unused);
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, with no bit shifted
  task automatic capture_update_dr();
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    capture_count++;
    step(1'b1, 1'b0, unused);
    update_count++;
    step(1'b0, 1'b0, unused);
  endtask

endmodule
