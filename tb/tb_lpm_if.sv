interface tb_lpm_if (
  input logic clk,
  input logic hclk
);
  timeunit 1ns;
  timeprecision 1ps;

  // RESETS
  logic        rst_n = 0;
  logic        hresetn = 0;

  // KEY AND RESULT
  logic        key_valid = 0;
  logic [7:0]  key_vrf = 0;
  logic [31:0] key_addr = 0;
  logic        key_ready;
  logic        result_valid;
  logic        result_hit;
  logic        result_error;
  logic [19:0] result_nexthop;
  logic        key_ready_pin;
  logic        result_valid_pin;
  logic        result_hit_pin;
  logic        result_error_pin;
  logic [19:0] result_nexthop_pin;

  // AHB
  logic        hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        hreadyout_pin;
  logic        hresp_pin;
  logic [31:0] hrdata_pin;
  logic        irq_pin;
  logic        other_stall = 0;   // another slave holds hready low

  // OUTPUT SAMPLING
  // The design's outputs change only just after a rising edge. The bench reads
  // them as they were in the middle of the cycle before, so its reads right
  // after an edge never depend on the order in which the simulator runs the
  // design's registers and the bench's processes in that time step.
  always @(negedge clk) begin
    key_ready <= key_ready_pin;
    result_valid <= result_valid_pin;
    result_hit <= result_hit_pin;
    result_error <= result_error_pin;
    result_nexthop <= result_nexthop_pin;
  end

  always @(negedge hclk) begin
    hreadyout <= hreadyout_pin;
    hresp <= hresp_pin;
    hrdata <= hrdata_pin;
    irq <= irq_pin;
  end

  // INPUT STAGING
  // The bench assigns inputs just after a rising edge. They reach the design
  // at the falling edge that follows, as from a neighbour's register, so no
  // simulator's order of events within the rising edge's time step decides
  // whether a register sees the old or the new value; the design still takes
  // them at the next rising edge. In a netlist, registers are clocked through
  // assigns and clock gates, and Verilator (5.046) ran them after the bench's
  // assignments of the same time step: every read of the synthesized netlist
  // returned the value of the next address phase. rst_n stays direct, since
  // it is asynchronous and tests assert it at any time.
  logic        hresetn_pin = 0;
  logic        key_valid_pin = 0;
  logic [7:0]  key_vrf_pin = 0;
  logic [31:0] key_addr_pin = 0;
  logic        hsel_pin = 0;
  logic [11:0] haddr_pin = 0;
  logic [1:0]  htrans_pin = 0;
  logic        hwrite_pin = 0;
  logic [2:0]  hsize_pin = 3'd2;
  logic [31:0] hwdata_pin = 0;
  logic        other_stall_pin = 0;

  always @(negedge clk) begin
    key_valid_pin <= key_valid;
    key_vrf_pin <= key_vrf;
    key_addr_pin <= key_addr;
  end

  always @(negedge hclk) begin
    hresetn_pin <= hresetn;
    hsel_pin <= hsel;
    haddr_pin <= haddr;
    htrans_pin <= htrans;
    hwrite_pin <= hwrite;
    hsize_pin <= hsize;
    hwdata_pin <= hwdata;
    other_stall_pin <= other_stall;
  end

endinterface
