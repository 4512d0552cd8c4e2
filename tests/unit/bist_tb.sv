`timescale 1ns / 1ps

module bist_tb;

  localparam int LANES = 4;
  localparam int BANKS = 3 * LANES;
  localparam real CORE_PERIOD = 1.111;
  localparam real TCK_PERIOD = 20.0;
  localparam int MARCH_OPS = 2 * (64 + 4 * 128 + 64);

  logic              clk;
  logic              rst_n;
  logic              bist_start;
  logic              core_idle;
  logic              drain;
  logic              bist_active;
  logic              bist_ce;
  logic              bist_we;
  logic [5:0]        bist_addr;
  logic              bist_value;
  logic              bist_checker;
  logic              bist_clear;
  logic [BANKS-1:0]  bank_fail;
  logic              done;
  logic [11:0]       fail;
  logic [15:0]       cycles;

  logic              lane_ce;
  logic              lane_we;
  logic [5:0]        lane_addr;
  logic [255:0]      lane_wdata;
  logic [255:0]      lane_rdata [BANKS];

  int passed = 0;
  int failed = 0;
  int fault_bank = -1;

  bist #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_start   (bist_start),
    .core_idle    (core_idle),
    .drain        (drain),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bank_fail    (bank_fail),
    .done         (done),
    .fail         (fail),
    .cycles       (cycles)
  );

  for (genvar position = 0; position < BANKS; position++) begin : gen_bank
    bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .ce           (lane_ce),
      .we           (lane_we),
      .addr         (lane_addr),
      .wdata        (lane_wdata ^ 256'(position)),
      .rdata        (lane_rdata[position]),
      .bist_active  (bist_active),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_clear   (bist_clear),
      .bist_fail    (bank_fail[position])
    );
  end

  // a three-lane engine on the same inputs, watching the first nine banks
  logic        small_drain;
  logic        small_active;
  logic        small_ce;
  logic        small_we;
  logic [5:0]  small_addr;
  logic        small_value;
  logic        small_checker;
  logic        small_clear;
  logic        small_done;
  logic [11:0] small_fail;
  logic [15:0] small_cycles;

  bist #(.LANES(3)) u_three_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_start   (bist_start),
    .core_idle    (core_idle),
    .drain        (small_drain),
    .bist_active  (small_active),
    .bist_ce      (small_ce),
    .bist_we      (small_we),
    .bist_addr    (small_addr),
    .bist_value   (small_value),
    .bist_checker (small_checker),
    .bist_clear   (small_clear),
    .bank_fail    (bank_fail[8:0]),
    .done         (small_done),
    .fail         (small_fail),
    .cycles       (small_cycles)
  );

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // reference March C- sequence
  logic       op_we    [MARCH_OPS];
  logic [5:0] op_addr  [MARCH_OPS];
  logic       op_value [MARCH_OPS];
  logic       op_checker [MARCH_OPS];

  task automatic add_op(inout int position, input logic checkerboard, input logic write, input int addr, input logic value);
    op_we[position] = write;
    op_addr[position] = 6'(addr);
    op_value[position] = value;
    op_checker[position] = checkerboard;
    position++;
  endtask

  task automatic build_march();
    int position;
    position = 0;
    for (int background = 0; background < 2; background++) begin
      for (int a = 0; a < 64; a++) begin
        add_op(position, 1'(background), 1'b1, a, 1'b0);
      end
      for (int a = 0; a < 64; a++) begin
        add_op(position, 1'(background), 1'b0, a, 1'b0);
        add_op(position, 1'(background), 1'b1, a, 1'b1);
      end
      for (int a = 0; a < 64; a++) begin
        add_op(position, 1'(background), 1'b0, a, 1'b1);
        add_op(position, 1'(background), 1'b1, a, 1'b0);
      end
      for (int a = 63; a >= 0; a--) begin
        add_op(position, 1'(background), 1'b0, a, 1'b0);
        add_op(position, 1'(background), 1'b1, a, 1'b1);
      end
      for (int a = 63; a >= 0; a--) begin
        add_op(position, 1'(background), 1'b0, a, 1'b1);
        add_op(position, 1'(background), 1'b1, a, 1'b0);
      end
      for (int a = 0; a < 64; a++) begin
        add_op(position, 1'(background), 1'b0, a, 1'b0);
      end
    end
  endtask

  // cycle monitor, sampled in the middle of each cycle
  int  op_count;
  int  op_errors;
  int  cycle_count;
  bit  counting;
  int  clear_cycle;
  int  first_op_cycle;
  int  now_cycle;
  int  active_without_idle;
  bit  idle_previous;
  bit  small_mismatch;

  always @(negedge clk) begin
    now_cycle++;
    if (bist_clear) begin
      clear_cycle = now_cycle;
    end
    if (bist_ce && bist_active) begin
      if (op_count == 0) begin
        first_op_cycle = now_cycle;
        counting = 1'b1;
      end
      if (op_count < MARCH_OPS) begin
        if (bist_we != op_we[op_count] || bist_addr != op_addr[op_count] || bist_value != op_value[op_count] || bist_checker != op_checker[op_count]) begin
          if (op_errors < 5) begin
            $display("op %0d: we %b addr %0d value %b checker %b, expected %b %0d %b %b", op_count, bist_we, bist_addr, bist_value, bist_checker, op_we[op_count], op_addr[op_count], op_value[op_count], op_checker[op_count]);
          end
          op_errors++;
        end
      end
      op_count++;
    end
    if (done) begin
      counting = 1'b0;
    end
    if (counting) begin
      cycle_count++;
    end
    if (bist_ce && !bist_active) begin
      op_errors++;
    end
    if (small_drain != drain || small_active != bist_active || small_ce != bist_ce || small_we != bist_we || small_addr != bist_addr || small_value != bist_value || small_checker != bist_checker || small_done != done || small_cycles != cycles) begin
      small_mismatch = 1'b1;
    end
  end

  // bist_active must follow a cycle of core_idle with drain high, after a cycle of drain
  bit active_previous;
  bit drain_previous;

  always @(negedge clk) begin
    if (bist_active && !active_previous && !(idle_previous && drain_previous)) begin
      active_without_idle++;
    end
    idle_previous = core_idle && drain;
    drain_previous = drain;
    active_previous = bist_active;
  end

  // fail and cycles change only on the edge on which done rises, because the
  // TAP qualifies them with a delayed copy of done
  int          results_moved;
  logic        done_previous;
  logic [11:0] fail_previous;
  logic [15:0] cycles_previous;

  always @(negedge clk) begin
    if ((fail != fail_previous || cycles != cycles_previous) && !(done && !done_previous)) begin
      results_moved++;
    end
    done_previous = done;
    fail_previous = fail;
    cycles_previous = cycles;
  end

  // Writes into the memory array of bank 3 before the last read of a run, so
  // that only the final read can see it. The next write to the word removes it.
  bit inject_late_fault;

  always @(negedge clk) begin
    if (inject_late_fault && bist_ce && op_count == MARCH_OPS - 5) begin
      gen_bank[3].u_bank.u_ram.words[63] = '1;
    end
  end

  // memory write data against the expected background word
  int write_errors;

  function automatic logic [255:0] background_word(input logic value, input logic checkerboard, input logic [5:0] addr);
    logic [255:0] word;
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      word[bit_index] = value ^ (checkerboard & (bit_index[0] == addr[0]));
    end
    return word;
  endfunction

  always @(negedge clk) begin
    if (bist_active && bist_ce && bist_we) begin
      if (gen_bank[0].u_bank.u_ram.wd_in != background_word(bist_value, bist_checker, bist_addr)) begin
        write_errors++;
      end
      if (gen_bank[11].u_bank.u_ram.wd_in != background_word(bist_value, bist_checker, bist_addr)) begin
        write_errors++;
      end
    end
  end

  task automatic reset_monitor();
    op_count = 0;
    op_errors = 0;
    cycle_count = 0;
    counting = 1'b0;
    clear_cycle = -1;
    first_op_cycle = -1;
  endtask

  task automatic set_start(input logic value);
    // the start bit comes from the tck domain
    #(TCK_PERIOD * 0.37);
    bist_start = value;
  endtask

  task automatic wait_done(input int limit, output bit seen);
    int waited;
    waited = 0;
    while (!done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    seen = done;
  endtask

  logic [11:0] expected_fail;
  logic [11:0] last_fail;
  logic [15:0] last_cycles;
  bit          seen;
  int          drain_delay;

  // lane access through the bank, with BIST inactive
  task automatic lane_write(input int addr, input logic [255:0] data);
    @(posedge clk);
    #0.1;
    lane_ce = 1'b1;
    lane_we = 1'b1;
    lane_addr = 6'(addr);
    lane_wdata = data;
    @(posedge clk);
    #0.1;
    lane_ce = 1'b0;
    lane_we = 1'b0;
  endtask

  task automatic lane_check(input int addr, input logic [255:0] data, input string what);
    bit good;
    @(posedge clk);
    #0.1;
    lane_ce = 1'b1;
    lane_we = 1'b0;
    lane_addr = 6'(addr);
    @(posedge clk);
    #0.1;
    lane_ce = 1'b0;
    good = 1'b1;
    for (int position = 0; position < BANKS; position++) begin
      if (lane_rdata[position] != (data ^ 256'(position))) begin
        good = 1'b0;
      end
    end
    check(good, what);
  endtask

  task automatic lane_raw_check(input int addr, input logic [255:0] data, input string what);
    bit good;
    @(posedge clk);
    #0.1;
    lane_ce = 1'b1;
    lane_we = 1'b0;
    lane_addr = 6'(addr);
    @(posedge clk);
    #0.1;
    lane_ce = 1'b0;
    good = 1'b1;
    for (int position = 0; position < BANKS; position++) begin
      if (lane_rdata[position] != data) begin
        good = 1'b0;
      end
    end
    check(good, what);
  endtask

  task automatic full_run(input string what, input logic [11:0] run_fail);
    int waited;
    reset_monitor();
    set_start(1'b1);
    waited = 0;
    while (done && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    check(!done, $sformatf("%s: done cleared when the run starts", what));
    wait_done(4000, seen);
    check(seen, $sformatf("%s: done", what));
    @(negedge clk);
    check(op_count == MARCH_OPS && op_errors == 0, $sformatf("%s: March C- sequence, %0d operations, %0d wrong", what, op_count, op_errors));
    check(clear_cycle >= 0 && clear_cycle < first_op_cycle, $sformatf("%s: banks cleared before the first operation", what));
    check(fail == run_fail, $sformatf("%s: fail %03h, expected %03h", what, fail, run_fail));
    check(cycles == 16'(cycle_count), $sformatf("%s: cycles %0d, counted %0d", what, cycles, cycle_count));
    check(small_fail == {3'd0, run_fail[8:0]}, $sformatf("%s: three-lane fail %03h", what, small_fail));
    check(write_errors == 0, $sformatf("%s: %0d writes with a wrong background word", what, write_errors));
    $display("%s: %0d cycles", what, cycles);
  endtask

  // +fault_bank=N goes with the memory model's +ram_fault naming bank N
  initial begin
    if (!$value$plusargs("fault_bank=%d", fault_bank)) begin
      fault_bank = -1;
    end
    expected_fail = '0;
    if (fault_bank >= 0) begin
      expected_fail[fault_bank] = 1'b1;
    end
    build_march();
    reset_monitor();
    inject_late_fault = 1'b0;
    write_errors = 0;
    now_cycle = 0;
    active_without_idle = 0;
    small_mismatch = 1'b0;
    results_moved = 0;
    lane_ce = 1'b0;
    lane_we = 1'b0;
    lane_addr = '0;
    lane_wdata = '0;
    core_idle = 1'b1;

    // reset with the start bit already high: no run until it falls and rises
    bist_start = 1'b1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check(!drain && !bist_active && !done, "no run after reset while the start bit stays high");
    set_start(1'b0);
    repeat (10) @(posedge clk);

    // lanes own the banks
    lane_write(5, {8{32'h1234_5678}});
    lane_write(6, {8{32'h9ABC_DEF0}});
    lane_check(5, {8{32'h1234_5678}}, "lane write and read before BIST");
    lane_check(6, {8{32'h9ABC_DEF0}}, "second lane word before BIST");

    // drain first, March only after the core reports idle
    core_idle = 1'b0;
    reset_monitor();
    set_start(1'b1);
    drain_delay = 0;
    while (!drain && drain_delay < 20) begin
      @(posedge clk);
      drain_delay++;
    end
    check(drain && drain_delay <= 4, $sformatf("drain %0d cycles after the start bit", drain_delay));
    repeat (30) @(posedge clk);
    check(drain && !bist_active && op_count == 0, "banks stay with the lanes while the core is busy");
    @(posedge clk);
    #0.1;
    core_idle = 1'b1;
    wait_done(4000, seen);
    check(seen, "first run done");
    @(negedge clk);
    check(op_count == MARCH_OPS && op_errors == 0, $sformatf("first run: March C- sequence, %0d operations, %0d wrong", op_count, op_errors));
    check(fail == expected_fail, $sformatf("first run: fail %03h, expected %03h", fail, expected_fail));
    check(cycles == 16'(cycle_count), $sformatf("first run: cycles %0d, counted %0d", cycles, cycle_count));
    check(bist_active && drain, "banks stay with BIST while the start bit is high");

    // results hold after the start bit falls, and the lanes get the banks back
    set_start(1'b0);
    repeat (6) @(posedge clk);
    check(!drain && !bist_active, "start bit low returns the banks");
    check(done && fail == expected_fail && cycles == 16'(cycle_count), "results hold after the start bit falls");
    lane_write(7, {8{32'h0F0F_3C3C}});
    lane_check(7, {8{32'h0F0F_3C3C}}, "lane access after BIST");

    // the final state is the 0 word of the checkerboard
    lane_raw_check(4, {64{4'h5}}, "word 4 after a run");
    lane_raw_check(5, {64{4'hA}}, "word 5 after a run");

    // a second run from an idle core, with a fault that only the last read sees
    inject_late_fault = 1'b1;
    full_run("second run", expected_fail | 12'h008);
    inject_late_fault = 1'b0;
    check(cycles >= 1280 && cycles < 1400, $sformatf("run length %0d cycles", cycles));
    $display("bist cycles %0d", cycles);
    set_start(1'b0);
    repeat (6) @(posedge clk);

    // the start bit falling in the middle of a run stops it
    reset_monitor();
    set_start(1'b1);
    repeat (300) @(posedge clk);
    check(bist_active && !done, "run under way");
    set_start(1'b0);
    repeat (6) @(posedge clk);
    check(!bist_active && !drain && !done && !bist_ce, "start bit low stops the run");
    full_run("run after a stopped one", expected_fail);
    set_start(1'b0);
    repeat (6) @(posedge clk);

    // core reset in the middle of a run: done stays low, and the last results stay
    last_fail = fail;
    last_cycles = cycles;
    set_start(1'b1);
    repeat (400) @(posedge clk);
    check(fail == last_fail && cycles == last_cycles, "results of the last run kept while a run is under way");
    #0.1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    check(!bist_active && !drain && !done, "core reset stops the run");
    check(fail == last_fail && cycles == last_cycles, "core reset in a run keeps the last results");
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    check(!bist_active && !drain, "no new run after a core reset while the start bit stays high");
    set_start(1'b0);
    repeat (6) @(posedge clk);
    full_run("run after a core reset", expected_fail);

    // core reset after a finished run clears done alone
    last_fail = fail;
    last_cycles = cycles;
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    check(!done && fail == last_fail && cycles == last_cycles, $sformatf("core reset after a run clears done alone (done %b, fail %03h, %0d cycles)", done, fail, cycles));
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    check(!done && fail == last_fail && cycles == last_cycles, "results kept after the core reset");
    set_start(1'b0);
    repeat (6) @(posedge clk);

    check(active_without_idle == 0, "bist_active rises only after an idle cycle with drain high");
    check(!small_mismatch, "three-lane engine runs the same sequence");
    check(results_moved == 0, $sformatf("fail and cycles change only as done rises (%0d other changes)", results_moved));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL: time-out");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
