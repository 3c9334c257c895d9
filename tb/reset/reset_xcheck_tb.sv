// ============================================================================
// reset_xcheck_tb.sv : control outputs known after reset from power-up
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  // The level's define comes from the run's level file
  `include "level.svh"

  localparam real CLK_PERIOD   = 0.7407;
  localparam real HCLK_PERIOD  = 2.5;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 200;

  // --------------------------------------------------------------------------
  // Clocks, resets and test
  // --------------------------------------------------------------------------
  logic clk       = 1'b0;
  logic hclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic hresetn   = 1'b0;
  logic scan_en   = 1'b0;
  logic test_mode = 1'b0;

  always #(CLK_PERIOD / 2)  clk  = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // --------------------------------------------------------------------------
  // Ports, idle
  // --------------------------------------------------------------------------
  // Valid, select and credit inputs are idle, and every other input is
  // unknown, so that no control output can lean on a data field.
`ifdef TOP_LEVEL
  logic [19:0]   scan_in = 'x;
  wire  [19:0]   scan_out;

`define CORE_PORTS(K) \
  logic          c``K``_req_valid   = 1'b0; \
  wire           c``K``_req_ready; \
  logic          c``K``_req_write   = 'x; \
  logic [39:0]   c``K``_req_addr    = 'x; \
  logic [3:0]    c``K``_req_sectors = 'x; \
  logic [5:0]    c``K``_req_id      = 'x; \
  logic [255:0]  c``K``_req_wdata   = 'x; \
  logic [31:0]   c``K``_req_wstrb   = 'x; \
  wire           c``K``_rsp_valid; \
  wire           c``K``_rsp_write; \
  wire  [5:0]    c``K``_rsp_id; \
  wire  [3:0]    c``K``_rsp_sectors; \
  wire  [1023:0] c``K``_rsp_data;

  `CORE_PORTS(0)
  `CORE_PORTS(1)
  `CORE_PORTS(2)
  `CORE_PORTS(3)

  wire           l2_req_valid;
  wire           l2_req_write;
  wire  [34:0]   l2_req_addr;
  wire  [3:0]    l2_req_sectors;
  wire  [4:0]    l2_req_tag;
  wire  [255:0]  l2_req_wdata;
  wire  [31:0]   l2_req_wstrb;
  logic          l2_req_credit = 1'b0;
  logic          l2_rsp_valid  = 1'b0;
  logic [4:0]    l2_rsp_tag    = 'x;
  logic [1:0]    l2_rsp_sector = 'x;
  logic [255:0]  l2_rsp_data   = 'x;
  wire           l2_rsp_credit;
  wire           l2_link_reset;

  logic          ahb_hsel   = 1'b0;
  logic [11:0]   ahb_haddr  = 'x;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 'x;
  logic [2:0]    ahb_hsize  = 'x;
  logic [2:0]    ahb_hburst = 'x;
  logic [3:0]    ahb_hprot  = 'x;
  logic [31:0]   ahb_hwdata = 'x;
  logic          ahb_hready = 1'b1;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;

  lorgues_l1d dut (.*);
`else
  logic [3:0]    scan_in = 'x;
  wire  [3:0]    scan_out;

  logic          c_req_valid   = 1'b0;
  wire           c_req_ready;
  logic          c_req_write   = 'x;
  logic [39:0]   c_req_addr    = 'x;
  logic [3:0]    c_req_sectors = 'x;
  logic [5:0]    c_req_id      = 'x;
  logic [255:0]  c_req_wdata   = 'x;
  logic [31:0]   c_req_wstrb   = 'x;
  wire           c_rsp_valid;
  wire           c_rsp_write;
  wire  [5:0]    c_rsp_id;
  wire  [3:0]    c_rsp_sectors;
  wire  [1023:0] c_rsp_data;

  wire           sp_req_valid;
  wire           sp_req_write;
  wire  [39:0]   sp_req_addr;
  wire  [3:0]    sp_req_sectors;
  wire  [5:0]    sp_req_id;
  wire  [255:0]  sp_req_wdata;
  wire  [31:0]   sp_req_wstrb;
  logic          sp_req_credit = 1'b0;

  logic          lc_valid   = 1'b0;
  logic [2:0]    lc_op      = 'x;
  logic [5:0]    lc_set     = 'x;
  logic [1:0]    lc_way     = 'x;
  logic [3:0]    lc_sectors = 'x;
  logic [5:0]    lc_id      = 'x;
  logic [1:0]    lc_slot    = 'x;
  wire           lc_credit;

  logic [2:0]    rc_valid   = 3'b000;
  logic [17:0]   rc_set     = 'x;
  logic [5:0]    rc_way     = 'x;
  logic [11:0]   rc_sectors = 'x;
  logic [5:0]    rc_dest    = 'x;
  logic [5:0]    rc_slot    = 'x;
  wire  [2:0]    rc_credit;

  wire           ro_valid;
  wire  [1:0]    ro_dest;
  wire  [1:0]    ro_slot;
  wire  [3:0]    ro_sectors;
  wire  [1023:0] ro_data;
  logic          ro_taken = 1'b0;

  logic [3:0]    ri_valid = 4'b0000;
  logic [1:0]    ri_slot  = 'x;
  logic [1023:0] ri_data  = 'x;

  wire           fc_release;
  wire  [1:0]    fc_slot;
  wire           fc_returned;

  l1d_partition dut (.*);
`endif

  // --------------------------------------------------------------------------
  // Outputs under check
  // --------------------------------------------------------------------------
  // Control outputs, and the header fields that are reset with them. Data
  // fields are left out, since they are unknown until first loaded. The RTL
  // loads l2_req_addr with the write data, without reset, so it counts as
  // data here.
  string names [$];
  int    first_unknown [string];
  int    checks;

  task automatic check(input string name, input logic [63:0] value, input int cycle);
    if ($isunknown(value) && !first_unknown.exists(name)) begin
      first_unknown[name] = cycle;
    end
  endtask

`ifdef TOP_LEVEL
`define CORE_CHECKS(K, CYCLE) \
  check(`"c``K``_req_ready`",   c``K``_req_ready,   CYCLE); \
  check(`"c``K``_rsp_valid`",   c``K``_rsp_valid,   CYCLE); \
  check(`"c``K``_rsp_write`",   c``K``_rsp_write,   CYCLE); \
  check(`"c``K``_rsp_id`",      c``K``_rsp_id,      CYCLE); \
  check(`"c``K``_rsp_sectors`", c``K``_rsp_sectors, CYCLE);

  task automatic check_clk(input int cycle);
    `CORE_CHECKS(0, cycle)
    `CORE_CHECKS(1, cycle)
    `CORE_CHECKS(2, cycle)
    `CORE_CHECKS(3, cycle)
    check("l2_req_valid",   l2_req_valid,   cycle);
    check("l2_req_write",   l2_req_write,   cycle);
    check("l2_req_sectors", l2_req_sectors, cycle);
    check("l2_req_tag",     l2_req_tag,     cycle);
    check("l2_rsp_credit",  l2_rsp_credit,  cycle);
    check("l2_link_reset",  l2_link_reset,  cycle);
  endtask

  task automatic check_hclk(input int cycle);
    check("ahb_hreadyout", ahb_hreadyout, cycle);
    check("ahb_hresp",     ahb_hresp,     cycle);
  endtask
`else
  task automatic check_clk(input int cycle);
    check("c_req_ready",    c_req_ready,    cycle);
    check("c_rsp_valid",    c_rsp_valid,    cycle);
    check("c_rsp_write",    c_rsp_write,    cycle);
    check("c_rsp_id",       c_rsp_id,       cycle);
    check("c_rsp_sectors",  c_rsp_sectors,  cycle);
    check("sp_req_valid",   sp_req_valid,   cycle);
    check("sp_req_write",   sp_req_write,   cycle);
    check("sp_req_addr",    sp_req_addr,    cycle);
    check("sp_req_sectors", sp_req_sectors, cycle);
    check("sp_req_id",      sp_req_id,      cycle);
    check("lc_credit",      lc_credit,      cycle);
    check("rc_credit",      rc_credit,      cycle);
    check("ro_valid",       ro_valid,       cycle);
    check("ro_dest",        ro_dest,        cycle);
    check("ro_slot",        ro_slot,        cycle);
    check("ro_sectors",     ro_sectors,     cycle);
    check("fc_release",     fc_release,     cycle);
    check("fc_slot",        fc_slot,        cycle);
    check("fc_returned",    fc_returned,    cycle);
  endtask

  task automatic check_hclk(input int cycle);
  endtask
`endif

  // --------------------------------------------------------------------------
  // Reset, then checks on every falling edge
  // --------------------------------------------------------------------------
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  end

  initial begin
    wait (rst_n && hresetn);
    fork
      for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
        @(negedge clk);
        check_clk(cycle);
        checks++;
      end
      for (int cycle = 1; cycle <= CHECK_CYCLES * CLK_PERIOD / HCLK_PERIOD; cycle++) begin
        @(negedge hclk);
        check_hclk(cycle);
      end
    join

    // Results
    foreach (first_unknown[name]) begin
      $display("UNKNOWN %s from cycle %0d after reset", name, first_unknown[name]);
    end
    if (first_unknown.num() > 0) begin
      $error("%0d outputs unknown after reset", first_unknown.num());
      $display("RESET FAIL");
    end
    else begin
      $display("RESET PASS %0d cycles checked", checks);
    end
    $finish;
  end

endmodule
