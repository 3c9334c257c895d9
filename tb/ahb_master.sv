// ============================================================================
// ahb_master.sv : AHB-Lite master for the configuration registers
// ============================================================================

module ahb_master
  import l1d_reference_pkg::*;
(
  input  logic          hclk,
  input  logic          hresetn,

  output logic          hsel,
  output logic [11:0]   haddr,
  output logic [1:0]    htrans,
  output logic          hwrite,
  output logic [2:0]    hsize,
  output logic [2:0]    hburst,
  output logic [3:0]    hprot,
  output logic [31:0]   hwdata,
  output logic          hready,
  input  logic          hreadyout,
  input  logic          hresp,
  input  logic [31:0]   hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int WAIT_LIMIT = 4000;

  // Single slave: the bus's ready is the slave's own
  assign hready = hreadyout;

  bit   trace;

  initial begin
    hsel        = 1'b0;
    haddr       = '0;
    htrans      = IDLE;
    hwrite      = 1'b0;
    hsize       = 3'd2;
    hburst      = 3'd0;
    hprot       = 4'b0011;
    hwdata      = '0;
    trace       = $test$plusargs("ahb_trace");
  end

  // ---------------------------------------------------------------------------
  // One single transfer, driven at the falling edge
  // ---------------------------------------------------------------------------
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata);
    int waits;

    // Write data is defined only in a write's data phase, so the bus carries
    // other values outside it
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize  = size;
    hburst = 3'd0;
    hwdata = ~hwdata;

    waits = 0;
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end

    // data phase
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    if (write)
      hwdata = wdata;

    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end

    if (waits >= WAIT_LIMIT)
      fail($sformatf("AHB %s of 0x%h still waiting after %0d cycles", write ? "write" : "read", address, waits));
    if (hresp !== 1'b0)
      fail($sformatf("AHB %s of 0x%h answered with hresp %b", write ? "write" : "read", address, hresp));
    rdata = hrdata;
    if (trace)
      $display("%t AHB %s 0x%h: 0x%h, %0d wait states", $realtime, write ? "write" : "read ", address,
               write ? wdata : rdata, waits);
    if (!write && $isunknown(rdata))
      fail($sformatf("AHB read of 0x%h returned unknown data", address));

    // let the transfer complete at the next rising edge
    @(posedge hclk);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    transfer(1'b1, address, data, size, unused);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, '0, 3'd2, data);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("AHB read of %s (0x%h): 0x%h, expected 0x%h", what, address, data, expected));
  endtask

  // Address phase of a write held while the slave is in reset; it must be ignored
  task automatic write_in_reset(input logic [11:0] address, input logic [31:0] data, input int cycles);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize  = 3'd2;
    hwdata = data;
    repeat (cycles)
      @(negedge hclk);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

endmodule
