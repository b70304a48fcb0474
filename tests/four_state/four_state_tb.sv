// ============================================================================
// four_state_tb.sv
// Unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_HALF     = 6.4;
  localparam real CAN_HALF      = 12.5;
  localparam real HCLK_HALF     = 10.0;
  localparam real SAMPLE_EARLY  = 0.1;
  localparam int  SWEEP_CYCLES  = 1024;
  localparam int  SWEEP_MARGIN  = 64;
  localparam int  READ_TIMEOUT  = 64;
  localparam int  TAIL_CYCLES   = 64;
  localparam int  REPORT_LIMIT  = 10;
  localparam real WATCHDOG_NS   = 100000.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        can_clk    = 1'b0;
  logic        can_rst_n  = 1'b0;
  logic        hclk       = 1'b0;
  logic        hresetn    = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [9:0]  scan_in    = '0;
  logic [9:0]  scan_out;

  logic        sw_in_valid  = 1'b0;
  logic        sw_in_ready;
  logic [31:0] sw_in_data   = '0;
  logic        sw_in_sop    = 1'b0;
  logic        sw_in_eop    = 1'b0;
  logic [1:0]  sw_in_bytes  = '0;
  logic [7:0]  sw_in_pdu    = '0;
  logic [7:0]  sw_in_offset = '0;
  logic        sw_in_last   = 1'b0;

  logic        can_in_valid  = 1'b0;
  logic        can_in_ready;
  logic [31:0] can_in_data   = '0;
  logic        can_in_sop    = 1'b0;
  logic        can_in_eop    = 1'b0;
  logic [1:0]  can_in_bytes  = '0;
  logic [7:0]  can_in_pdu    = '0;
  logic [7:0]  can_in_offset = '0;
  logic        can_in_last   = 1'b0;

  // Egress readies stay low, so an unknown output register is never
  // reloaded from known data and stays visible.
  logic        eth_bb_valid;
  logic        eth_bb_ready = 1'b0;
  logic [31:0] eth_bb_data;
  logic        eth_bb_sop;
  logic        eth_bb_eop;
  logic [1:0]  eth_bb_bytes;
  logic [7:0]  eth_bb_pdu;

  logic        eth_loc_valid;
  logic        eth_loc_ready = 1'b0;
  logic [31:0] eth_loc_data;
  logic        eth_loc_sop;
  logic        eth_loc_eop;
  logic [1:0]  eth_loc_bytes;
  logic [7:0]  eth_loc_pdu;

  logic        can_out_valid;
  logic        can_out_ready = 1'b0;
  logic [31:0] can_out_data;
  logic        can_out_sop;
  logic        can_out_eop;
  logic [1:0]  can_out_bytes;
  logic [7:0]  can_out_pdu;

  logic        hsel   = 1'b0;
  logic [15:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic        hready = 1'b1;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  sukhona_zgw dut (.*);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  always #(CORE_HALF) core_clk = !core_clk;
  always #(CAN_HALF)  can_clk  = !can_clk;
  always #(HCLK_HALF) hclk     = !hclk;

  real reset_ns = 250.0;
  bit  checking = 1'b0;

  // core_rst_n and can_rst_n are released off any edge, hresetn just after
  // an hclk edge, as AHB-Lite requires.
  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    #(reset_ns);
    #3.3 core_rst_n = 1'b1;
    #4.4 can_rst_n  = 1'b1;
    @(posedge hclk);
    #1.0 hresetn = 1'b1;
    $display("FOUR-STATE reset released at %0.1f ns", $realtime);
    checking = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  typedef enum int {
    SW_IN_READY,
    ETH_BB_VALID,
    ETH_LOC_VALID,
    SCAN_OUT,
    ETH_BB_DATA,
    ETH_BB_TAG,
    ETH_LOC_DATA,
    ETH_LOC_TAG,
    CAN_IN_READY,
    CAN_OUT_VALID,
    CAN_OUT_DATA,
    CAN_OUT_TAG,
    HREADYOUT,
    HRESP,
    HRDATA,
    OUTPUTS
  } output_t;

  string names [OUTPUTS] = '{
    "sw_in_ready", "eth_bb_valid", "eth_loc_valid", "scan_out",
    "eth_bb_data", "eth_bb_tag", "eth_loc_data", "eth_loc_tag",
    "can_in_ready", "can_out_valid", "can_out_data", "can_out_tag",
    "hreadyout", "hresp", "hrdata"
  };

  int samples  [OUTPUTS];
  int unknowns [OUTPUTS];
  int errors = 0;

  task automatic check(input output_t index, input logic [31:0] value, input int width, input string clock);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    samples[index] += 1;
    if ($isunknown(value & mask)) begin
      unknowns[index] += 1;
      errors += 1;
      if (unknowns[index] <= REPORT_LIMIT) begin
        $display("FOUR-STATE X %s = %0b at %0.1f ns (%s)", names[index], value & mask, $realtime, clock);
      end
    end
  endtask

  // Every output is sampled just before each rising edge of its clock,
  // where the neighbour's register takes it.
  always @(negedge core_clk) begin
    #(CORE_HALF - SAMPLE_EARLY);
    if (checking) begin
      check(SW_IN_READY,   sw_in_ready,   1,  "core_clk");
      check(ETH_BB_VALID,  eth_bb_valid,  1,  "core_clk");
      check(ETH_LOC_VALID, eth_loc_valid, 1,  "core_clk");
      check(SCAN_OUT,      scan_out,      10, "core_clk");
      if (eth_bb_valid === 1'b1) begin
        check(ETH_BB_DATA, eth_bb_data, 32, "core_clk");
        check(ETH_BB_TAG,  {20'd0, eth_bb_sop, eth_bb_eop, eth_bb_bytes, eth_bb_pdu}, 12, "core_clk");
      end
      if (eth_loc_valid === 1'b1) begin
        check(ETH_LOC_DATA, eth_loc_data, 32, "core_clk");
        check(ETH_LOC_TAG,  {20'd0, eth_loc_sop, eth_loc_eop, eth_loc_bytes, eth_loc_pdu}, 12, "core_clk");
      end
    end
  end

  always @(negedge can_clk) begin
    #(CAN_HALF - SAMPLE_EARLY);
    if (checking) begin
      check(CAN_IN_READY,  can_in_ready,  1, "can_clk");
      check(CAN_OUT_VALID, can_out_valid, 1, "can_clk");
      if (can_out_valid === 1'b1) begin
        check(CAN_OUT_DATA, can_out_data, 32, "can_clk");
        check(CAN_OUT_TAG,  {20'd0, can_out_sop, can_out_eop, can_out_bytes, can_out_pdu}, 12, "can_clk");
      end
    end
  end

  always @(negedge hclk) begin
    #(HCLK_HALF - SAMPLE_EARLY);
    if (checking) begin
      check(HREADYOUT, hreadyout, 1, "hclk");
      check(HRESP,     hresp,     1, "hclk");
    end
  end

  // ==========================================================================
  // Register reads after the sweep
  // ==========================================================================

  // Every control register, the unused offsets and every statistic, with
  // the value it must hold after core_rst_n and the sweep.
  localparam int REGISTERS = 33;

  logic [15:0] addresses      [REGISTERS];
  logic [31:0] expected       [REGISTERS];
  string       register_names [REGISTERS];
  bit          read_done = 1'b0;

  task automatic expect_register(input int index, input logic [15:0] address,
                                 input logic [31:0] value, input string name);
    addresses[index]      = address;
    expected[index]       = value;
    register_names[index] = name;
  endtask

  initial begin
    expect_register(0,  16'h0000, 32'h5A47_5701, "ID");
    expect_register(1,  16'h0004, 32'h0000_2001, "STATUS");
    expect_register(2,  16'h0008, 32'h0000_0040, "AGE_LIMIT");
    expect_register(3,  16'h000C, 32'h0010_2020, "BUS_LIMIT");
    expect_register(4,  16'h0010, 32'h0000_0400, "EGRESS_TIMEOUT");
    for (int index = 5; index < 16; index++) begin
      expect_register(index, 16'h0014 + 16'(4 * (index - 5)), 32'h0, "unused");
    end
    expect_register(16, 16'h0040, 32'h0, "SW_PDUS");
    expect_register(17, 16'h0044, 32'h0, "CAN_PDUS");
    expect_register(18, 16'h0048, 32'h0, "CRC_ERRORS");
    expect_register(19, 16'h004C, 32'h0, "NO_ROUTE");
    expect_register(20, 16'h0050, 32'h0, "CTR_ERRORS");
    expect_register(21, 16'h0054, 32'h0, "SEG_ERRORS");
    expect_register(22, 16'h0058, 32'h0, "NO_SLOT");
    expect_register(23, 16'h005C, 32'h0, "AGED");
    expect_register(24, 16'h0060, 32'h0, "BB_SENT");
    expect_register(25, 16'h0064, 32'h0, "LOC_SENT");
    expect_register(26, 16'h0068, 32'h0, "CAN_SENT");
    expect_register(27, 16'h006C, 32'h0, "BB_LIMIT_DROPS");
    expect_register(28, 16'h0070, 32'h0, "LOC_LIMIT_DROPS");
    expect_register(29, 16'h0074, 32'h0, "CAN_LIMIT_DROPS");
    expect_register(30, 16'h0078, 32'h0, "BB_TIMEOUT_DROPS");
    expect_register(31, 16'h007C, 32'h0, "LOC_TIMEOUT_DROPS");
    expect_register(32, 16'h0080, 32'h0, "CAN_TIMEOUT_DROPS");
  end

  task automatic before_hclk_edge();
    @(negedge hclk);
    #(HCLK_HALF - SAMPLE_EARLY);
  endtask

  task automatic wait_hreadyout(output int waited);
    waited = 0;
    before_hclk_edge();
    while (hreadyout !== 1'b1 && waited < READ_TIMEOUT) begin
      waited += 1;
      before_hclk_edge();
    end
  endtask

  // One single NONSEQ read, address phase then data phase.
  task automatic read_register(input int index);
    logic [15:0] address;
    string       name;
    int          waited;
    bit          started;

    address = addresses[index];
    name    = register_names[index];
    wait_hreadyout(waited);
    @(posedge hclk);
    #1.0;
    haddr  = address;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize  = 3'd2;
    before_hclk_edge();
    started = (hreadyout === 1'b1);
    @(posedge hclk);
    #1.0;
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = '0;
    if (!started) begin
      $display("FOUR-STATE FAIL %s read not started (hreadyout = %b)", name, hreadyout);
      errors += 1;
      return;
    end

    wait_hreadyout(waited);
    if (hreadyout !== 1'b1) begin
      $display("FOUR-STATE FAIL %s read not done after %0d hclk cycles (hreadyout = %b)",
               name, waited, hreadyout);
      errors += 1;
      return;
    end
    check(HRDATA, hrdata, 32, "hclk");
    if (hresp !== 1'b0) begin
      $display("FOUR-STATE FAIL %s read answered with hresp = %b", name, hresp);
      errors += 1;
    end
    if (hrdata !== expected[index]) begin
      $display("FOUR-STATE FAIL %s (0x%h) = %h, expected %h", name, address,
               hrdata, expected[index]);
      errors += 1;
    end
    $display("FOUR-STATE %s (0x%h) = %h after %0d wait states at %0.1f ns", name,
             address, hrdata, waited, $realtime);
  endtask

  initial begin
    wait (checking);
    repeat (SWEEP_CYCLES + SWEEP_MARGIN) @(posedge core_clk);
    for (int index = 0; index < REGISTERS; index++) begin
      read_register(index);
    end
    read_done = 1'b1;
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    wait (read_done);
    repeat (TAIL_CYCLES) @(posedge can_clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("FOUR-STATE %-14s %6d samples %6d unknown", names[index], samples[index], unknowns[index]);
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS at %0.1f ns", $realtime);
    end else begin
      $display("FOUR-STATE FAIL %0d errors at %0.1f ns", errors, $realtime);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FOUR-STATE FAIL time-out at %0.1f ns", $realtime);
    $finish;
  end

endmodule
