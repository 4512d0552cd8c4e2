`timescale 1ns / 1ps

module tap_tb #(
  parameter int LANES = 3
);

  localparam real HALF_PERIOD = 10.0;

  // version 2; the four-lane variant has the next part number
  localparam logic [31:0] ID_VALUE = (LANES > 3) ? 32'h20A7_6001 : 32'h20A7_5001;

  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] SAMPLE = 4'b0001;
  localparam logic [3:0] IDCODE = 4'b0010;
  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;

  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        bist_start;
  logic        bist_done;
  logic [11:0] bist_fail;
  logic [15:0] bist_cycles;

  int passed = 0;
  int failed = 0;

  tap #(
    .LANES (LANES)
  ) dut (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_cycles (bist_cycles)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // One tck period, entered and left with tck low. tdo is sampled just
  // before the rising edge, as a host does. Outside the shift states tdo
  // must be low.
  bit outside_shift_clean = 1'b1;
  bit in_shift = 1'b0;

  task automatic clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(HALF_PERIOD - 1.0);
    tdo_value = tdo;
    if (!in_shift && tdo !== 1'b0) begin
      outside_shift_clean = 1'b0;
    end
    #1.0;
    tck = 1'b1;
    #(HALF_PERIOD);
    tck = 1'b0;
  endtask

  task automatic step(input bit tms_value);
    bit unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    bit out;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    in_shift = 1'b1;
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, value[i], out);
      captured[i] = out;
    end
    in_shift = 1'b0;
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] value);
    logic [3:0] captured;
    shift_ir(value, captured);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    bit out;
    captured = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    in_shift = 1'b1;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, value[i], out);
      captured[i] = out;
    end
    in_shift = 1'b0;
    step(1'b1);
    step(1'b0);
  endtask

  task automatic reset_by_tms();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // from Run-Test/Idle to Exit1-IR or Exit1-DR
  task automatic scan_to_exit1(input bit ir, input int length, input logic [63:0] value);
    bit unused;
    step(1'b1);
    if (ir) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    in_shift = 1'b1;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, value[i], unused);
    end
    in_shift = 1'b0;
  endtask

  // One period in Update-IR or Update-DR, from Exit1 to Run-Test/Idle. The
  // instruction and the start bit are sampled just after the rising edge, just
  // before and after the falling edge, and just before the next rising edge.
  // The instruction has no port of its own, so it is read inside the TAP.
  typedef logic [3:0] samples_t [4];
  samples_t instruction_seen;
  samples_t start_seen;

  task automatic sample_update(input int index);
    instruction_seen[index] = dut.instruction;
    start_seen[index] = {3'd0, bist_start};
  endtask

  task automatic update_period();
    tms = 1'b1;
    #(HALF_PERIOD);
    tck = 1'b1;
    #1.0;
    sample_update(0);
    #(HALF_PERIOD - 2.0);
    sample_update(1);
    #1.0;
    tck = 1'b0;
    #1.0;
    sample_update(2);
    tms = 1'b0;
    #(HALF_PERIOD - 2.0);
    sample_update(3);
    #1.0;
    tck = 1'b1;
    #(HALF_PERIOD);
    tck = 1'b0;
  endtask

  task automatic check_update(input samples_t seen, input logic [3:0] old_value, input logic [3:0] new_value,
                              input string what);
    check(seen[0] == old_value && seen[1] == old_value,
          $sformatf("%s: %h after the rising edge and %h before the falling edge, expected %h", what, seen[0],
                    seen[1], old_value));
    check(seen[2] == new_value && seen[3] == new_value,
          $sformatf("%s: %h after the falling edge and %h before the next rising edge, expected %h", what,
                    seen[2], seen[3], new_value));
  endtask

  // A data register of length n shifts out n captured bits and then the
  // first bits shifted in.
  task automatic check_dr(input logic [3:0] instruction, input int length, input logic [31:0] expected, input string what);
    logic [63:0] pattern;
    logic [63:0] captured;
    logic [63:0] mask;
    pattern = 64'hC3A5_96E1_0F5A_3C69;
    load_ir(instruction);
    shift_dr(length + 16, pattern, captured);
    mask = (64'd1 << length) - 64'd1;
    check((captured & mask) == {32'd0, expected}, $sformatf("%s: captured %h, expected %h", what, captured & mask, expected));
    check(captured[length +: 16] == pattern[15:0], $sformatf("%s: register length %0d", what, length));
  endtask

  logic [3:0]  ir_captured;
  logic [63:0] dr_captured;
  bit          bit_out;
  logic        tdo_before;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    // a falling edge on trst_n, which a two-state simulator needs to see the asynchronous reset
    trst_n = 1'b1;
    #1;
    trst_n = 1'b0;
    bist_done = 1'b0;
    bist_fail = 12'hA5C;
    bist_cycles = 16'h0503;

    // reset with tck stopped, then leave Test-Logic-Reset on the first edge
    #35;
    check(tdo == 1'b0 && bist_start == 1'b0, "reset with tck stopped");
    trst_n = 1'b1;
    #15;
    step(1'b0);
    shift_dr(32, 64'd0, dr_captured);
    check(dr_captured[31:0] == ID_VALUE, $sformatf("IDCODE selected by trst_n gives %h", dr_captured[31:0]));
    check_dr(IDCODE, 32, ID_VALUE, "IDCODE after the first edge");

    // IDCODE is selected after reset without an IR scan
    load_ir(BYPASS);
    reset_by_tms();
    shift_dr(32, 64'd0, dr_captured);
    check(dr_captured[31:0] == ID_VALUE, "IDCODE selected by Test-Logic-Reset");

    // instruction register captures 0101
    shift_ir(BYPASS, ir_captured);
    check(ir_captured == 4'b0101, $sformatf("IR captures %b", ir_captured));
    shift_ir(IDCODE, ir_captured);
    check(ir_captured == 4'b0101, "IR captures 0101 again");

    // bypass for the boundary-scan and unknown codes
    check_dr(BYPASS, 1, 32'd0, "BYPASS");
    check_dr(EXTEST, 1, 32'd0, "EXTEST as bypass");
    check_dr(SAMPLE, 1, 32'd0, "SAMPLE as bypass");
    check_dr(4'b0011, 1, 32'd0, "code 0011 as bypass");
    check_dr(4'b0111, 1, 32'd0, "code 0111 as bypass");
    check_dr(4'b1010, 1, 32'd0, "code 1010 as bypass");
    check_dr(IDCODE, 32, ID_VALUE, "IDCODE by IR scan");

    // start bit
    check_dr(BIST_CTRL, 1, 32'd0, "BIST_CTRL captures 0");
    load_ir(BIST_CTRL);
    shift_dr(1, 64'd1, dr_captured);
    check(bist_start == 1'b1, "BIST_CTRL update sets the start bit");
    shift_dr(1, 64'd1, dr_captured);
    check(dr_captured[0] == 1'b1, "BIST_CTRL captures the start bit");
    check_dr(IDCODE, 32, ID_VALUE, "IDCODE with the start bit set");
    check(bist_start == 1'b1, "start bit holds across other instructions");

    // status before done reads zero, whatever fail and cycles hold
    check_dr(BIST_STATUS, 29, 32'd0, "BIST_STATUS while not done");
    bist_done = 1'b1;
    repeat (3) step(1'b0);
    check_dr(BIST_STATUS, 29, {3'd0, 16'h0503, 12'hA5C, 1'b1}, "BIST_STATUS when done");

    // done falls just before the capture edge, with the results kept as a core
    // reset keeps them: the capture reads the run whole or 0
    load_ir(BIST_STATUS);
    step(1'b1);
    step(1'b0);
    bist_done = 1'b0;
    step(1'b0);
    in_shift = 1'b1;
    dr_captured = '0;
    for (int i = 0; i < 29; i++) begin
      clock(i == 28, 1'b0, bit_out);
      dr_captured[i] = bit_out;
    end
    in_shift = 1'b0;
    step(1'b1);
    step(1'b0);
    check(dr_captured[28:0] == {16'h0503, 12'hA5C, 1'b1} || dr_captured[28:0] == 29'd0,
          $sformatf("BIST_STATUS captured as done falls reads %h", dr_captured[28:0]));
    repeat (3) step(1'b0);
    check_dr(BIST_STATUS, 29, 32'd0, "BIST_STATUS after done falls");

    // the next run's results arrive with its done
    bist_cycles = 16'hFFFF;
    bist_fail = 12'h001;
    bist_done = 1'b1;
    repeat (3) step(1'b0);
    check_dr(BIST_STATUS, 29, {3'd0, 16'hFFFF, 12'h001, 1'b1}, "BIST_STATUS gives the next run's results");
    bist_done = 1'b0;
    repeat (3) step(1'b0);
    check_dr(BIST_STATUS, 29, 32'd0, "BIST_STATUS after the next run's done falls");

    // status is read only
    load_ir(BIST_STATUS);
    shift_dr(29, 64'h1FFF_FFFF, dr_captured);
    check(bist_start == 1'b1, "BIST_STATUS update leaves the start bit");

    // Pause-DR in the middle of a shift keeps the register
    load_ir(IDCODE);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    in_shift = 1'b1;
    dr_captured = '0;
    for (int i = 0; i < 10; i++) begin
      clock(i == 9, 1'b0, bit_out);
      dr_captured[i] = bit_out;
    end
    in_shift = 1'b0;
    step(1'b0);
    step(1'b0);
    step(1'b1);
    step(1'b0);
    in_shift = 1'b1;
    for (int i = 10; i < 32; i++) begin
      clock(i == 31, 1'b0, bit_out);
      dr_captured[i] = bit_out;
    end
    in_shift = 1'b0;
    step(1'b1);
    step(1'b0);
    check(dr_captured[31:0] == ID_VALUE, $sformatf("shift through Pause-DR gives %h", dr_captured[31:0]));

    // tdo changes on the falling edge only
    load_ir(IDCODE);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    in_shift = 1'b1;
    tms = 1'b0;
    #(HALF_PERIOD - 1.0);
    tdo_before = tdo;
    #1.0;
    tck = 1'b1;
    #1.0;
    check(tdo == tdo_before && tdo == 1'b1, "tdo holds over the rising edge");
    #(HALF_PERIOD - 1.0);
    tck = 1'b0;
    #1.0;
    check(tdo == 1'b0, "tdo takes the next bit after the falling edge");
    #(HALF_PERIOD - 1.0);
    step(1'b1);
    in_shift = 1'b0;
    reset_by_tms();

    // Test-Logic-Reset through TMS clears the start bit
    load_ir(BIST_CTRL);
    shift_dr(1, 64'd1, dr_captured);
    check(bist_start == 1'b1, "start bit set again");
    reset_by_tms();
    check(bist_start == 1'b0, "Test-Logic-Reset clears the start bit");

    // instruction and start bit load on the falling edge in Update-IR and Update-DR
    scan_to_exit1(1'b1, 4, {60'd0, BIST_CTRL});
    update_period();
    check_update(instruction_seen, IDCODE, BIST_CTRL, "instruction in Update-IR");
    scan_to_exit1(1'b0, 1, 64'd1);
    update_period();
    check_update(start_seen, 4'd0, 4'd1, "start bit set in Update-DR");
    scan_to_exit1(1'b0, 1, 64'd0);
    update_period();
    check_update(start_seen, 4'd1, 4'd0, "start bit cleared in Update-DR");

    // trst_n with tck stopped in the middle of a shift
    load_ir(BIST_CTRL);
    shift_dr(1, 64'd1, dr_captured);
    load_ir(IDCODE);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    in_shift = 1'b1;
    clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    in_shift = 1'b0;
    #5;
    trst_n = 1'b0;
    #1;
    check(bist_start == 1'b0 && tdo == 1'b0, "trst_n clears the start bit and tdo at once");
    #20;
    trst_n = 1'b1;
    #5;
    step(1'b0);
    check_dr(IDCODE, 32, ID_VALUE, "IDCODE after trst_n in the middle of a shift");

    check(outside_shift_clean, "tdo low outside Shift-IR and Shift-DR");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
