module slab_tb;

  parameter int FRACTION_BITS = 7;
  parameter int LATENCY = 7;
  parameter int MAX_CASES = 1 << 17;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [511:0] node = '0;
  logic [255:0] ray = '0;
  logic         result_valid;
  logic [1:0]   result_child;
  logic         result_hit;
  logic [31:0]  result_t_entry;

  always #0.5555 clk = ~clk;

  slab_test #(
    .RP_FRACTION_BITS (FRACTION_BITS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .node           (node),
    .ray            (ray),
    .result_valid   (result_valid),
    .result_child   (result_child),
    .result_hit     (result_hit),
    .result_t_entry (result_t_entry)
  );

  // case word: node, ray, hit flags (child 3 first), t_entry of children 3 to 0
  logic [899:0] cases [MAX_CASES];
  int           case_count;
  string        path;

  // expected result by cycle: case index * 4 + child
  int cycle = 0;
  int expected [int];
  int passed = 0;
  int failed = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (expected.exists(cycle)) begin
      automatic int index = expected[cycle] / 4;
      automatic int child = expected[cycle] % 4;
      automatic logic hit = cases[index][128 + child];
      automatic logic [31:0] entry = cases[index][32 * child +: 32];
      if (result_valid === 1'b1 && result_child === 2'(child)
          && result_hit === hit && result_t_entry === entry) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL case %0d child %0d: valid %b child %0d hit %b t_entry %08x, expected hit %b t_entry %08x",
                   index, child, result_valid, result_child, result_hit, result_t_entry, hit, entry);
        end
      end
      expected.delete(cycle);
    end else if (result_valid !== 1'b0) begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: result_valid %b with no result due", cycle, result_valid);
      end
    end
  end

  task automatic issue(input int index);
    node = cases[index][899:388];
    ray = cases[index][387:132];
    start = 1'b1;
    for (int child = 0; child < 4; child++) begin
      expected[cycle + LATENCY + child] = 4 * index + child;
    end
    @(negedge clk);
    start = 1'b0;
  endtask

  // node and ray change four cycles after start, to the next case or to noise
  task automatic scramble();
    node = {16{$urandom}};
    ray = {8{$urandom}};
  endtask

  initial begin
    int    reset_case;
    int    file;
    string line;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/slab_vectors.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    case_count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 225 || line.substr(0, 1) == "//") begin
        continue;
      end
      if (case_count == MAX_CASES || $sscanf(line, "%h", cases[case_count]) != 1) begin
        $fatal(1, "unreadable case line %0d in %s", case_count + 1, path);
      end
      case_count++;
    end
    $fclose(file);
    if (case_count == 0) begin
      $fatal(1, "no cases read from %s", path);
    end
    reset_case = case_count / 2;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int index = 0; index < case_count; index++) begin
      issue(index);
      if (index == reset_case) begin
        // reset in mid-flight drops the results due; the case is issued again
        @(negedge clk);
        rst_n = 1'b0;
        for (int due = cycle + 1; due <= cycle + LATENCY + 4; due++) begin
          expected.delete(due);
        end
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        issue(index);
      end
      repeat (3) @(negedge clk);
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(5)) begin
          scramble();
          @(negedge clk);
        end
      end
    end
    scramble();
    repeat (LATENCY + 8) @(negedge clk);

    if (expected.size() != 0) begin
      failed += expected.size();
      $display("FAIL %0d results never checked", expected.size());
    end
    $display("%0d cases from %s", case_count, path);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "slab test failed");
    end
    $finish;
  end

endmodule
