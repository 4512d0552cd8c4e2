module bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int GROUPS = 16;
  localparam int GROUP_BITS = 256 / GROUPS;

  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;
  logic         pattern_even;
  logic         pattern_odd;
  logic [255:0] pattern;

  // test word, whose checkerboard bit is 1 where bit index and address have equal parity
  assign pattern_even = bist_value ^ (bist_checker & ~bist_addr[0]);
  assign pattern_odd = bist_value ^ (bist_checker & bist_addr[0]);
  assign pattern = {128{pattern_odd, pattern_even}};

  // memory ports
  assign ram_ce = bist_active ? bist_ce : ce;
  assign ram_we = bist_active ? bist_we : we;
  assign ram_addr = bist_active ? bist_addr : addr;
  assign ram_wdata = bist_active ? pattern : wdata;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  assign rdata = ram_rdata;

  // expected word of a test read
  logic check;
  logic expect_even;
  logic expect_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= bist_active & bist_ce & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    expect_even <= pattern_even;
    expect_odd <= pattern_odd;
  end

  // compare in groups, so only an XOR and a short OR load the read data before a register
  logic [255:0]        expected;
  logic [GROUPS-1:0]   mismatch;

  assign expected = {128{expect_odd, expect_even}};

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (!rst_n) begin
        mismatch[group] <= 1'b0;
      end else begin
        mismatch[group] <= check & (|(ram_rdata[group*GROUP_BITS +: GROUP_BITS] ^ expected[group*GROUP_BITS +: GROUP_BITS]));
      end
    end
  end

  // sticky fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (|mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
