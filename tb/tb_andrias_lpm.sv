module tb_andrias_lpm;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_lpm_tests::*;

  // CLOCKS
  real  clk_period = 0.909;
  real  hclk_period = 2.0;
  logic clk = 0;
  logic hclk = 0;

  // The period comes in picoseconds, so that 0.909 ns stays exact
  initial begin
    int period_ps;
    real low;
    real high;
    void'($value$plusargs("period_ns=%f", clk_period));
    period_ps = int'(clk_period * 1000.0);
    low = real'(period_ps / 2) / 1000.0;
    high = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low);
      clk = 1;
      #(high);
      clk = 0;
    end
  end

  // The fabric clock starts at an odd phase and stays asynchronous to clk
  initial begin
    #(0.37);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // DEVICE UNDER TEST
  tb_lpm_if bus (
    .clk  (clk),
    .hclk (hclk)
  );

  logic [7:0] scan_out;
  logic       hready;

  // With one slave on the bus, hready is its own hreadyout
  assign hready = bus.hreadyout_pin && !bus.other_stall_pin;

  andrias_lpm dut (
    .clk            (clk),
    .rst_n          (bus.rst_n),
    .hclk           (hclk),
    .hresetn        (bus.hresetn_pin),
    .key_valid      (bus.key_valid_pin),
    .key_vrf        (bus.key_vrf_pin),
    .key_addr       (bus.key_addr_pin),
    .key_ready      (bus.key_ready_pin),
    .result_valid   (bus.result_valid_pin),
    .result_hit     (bus.result_hit_pin),
    .result_error   (bus.result_error_pin),
    .result_nexthop (bus.result_nexthop_pin),
    .ahb_hsel       (bus.hsel_pin),
    .ahb_haddr      (bus.haddr_pin),
    .ahb_htrans     (bus.htrans_pin),
    .ahb_hwrite     (bus.hwrite_pin),
    .ahb_hsize      (bus.hsize_pin),
    .ahb_hwdata     (bus.hwdata_pin),
    .ahb_hready     (hready),
    .ahb_hreadyout  (bus.hreadyout_pin),
    .ahb_hresp      (bus.hresp_pin),
    .ahb_hrdata     (bus.hrdata_pin),
    .irq            (bus.irq_pin),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // TESTS
  initial begin
    lpm_tests tests;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    #(0.001);
    tests = new(bus, clk_period, hclk_period);
    tests.run(name);
  end

endmodule
