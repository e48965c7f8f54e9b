`timescale 1ns/10ps
// Four-state check: from the minimum reset width on, no control output of
// the netlist may be unknown, during the rest of the reset or after it. One
// lookup after the reset measures the latency from key to result.
module xcheck_tb;

  localparam int MINIMUM_RESET = 16;  // fabric cycles
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 200;
  localparam int LATENCY_LIMIT = 19;  // core cycles
  localparam int TIMEOUT = 100;       // core cycles, for the key and for its result

  // FUNCTIONAL CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  always #0.4545 clk = ~clk;
  always #1.0 hclk = ~hclk;

  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        key_valid = 1'b0;
  logic [7:0]  key_vrf = 8'h00;
  logic [31:0] key_addr = 32'h00000000;
  logic [7:0]  scan_out;
  logic        key_ready;
  logic        result_valid;
  logic        result_hit;
  logic        result_error;
  logic [19:0] result_nexthop;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  andrias_lpm dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .key_valid(key_valid), .key_vrf(key_vrf), .key_addr(key_addr), .key_ready(key_ready),
    .result_valid(result_valid), .result_hit(result_hit), .result_error(result_error),
    .result_nexthop(result_nexthop),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata), .irq(irq),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  wire [4:0] controls = {key_ready, result_valid, ahb_hreadyout, ahb_hresp, irq};
  string names [5] = '{"key_ready", "result_valid", "ahb_hreadyout", "ahb_hresp", "irq"};
  int unknown [5] = '{0, 0, 0, 0, 0};
  real last_unknown [5] = '{0.0, 0.0, 0.0, 0.0, 0.0};
  bit checking = 1'b0;
  int total = 0;

  // Each output is sampled on every falling edge of either clock, away from
  // the register updates.
  always @(negedge clk or negedge hclk) begin
    for (int index = 0; index < 5; index++) begin
      if (controls[4 - index] !== 1'b0 && controls[4 - index] !== 1'b1) begin
        last_unknown[index] = $realtime;
        if (checking) begin
          if (unknown[index] == 0) $display("%s unknown at %0.2f ns", names[index], $realtime);
          unknown[index]++;
        end
      end
    end
  end

  // LOOKUP LATENCY
  // The key is offered from a falling edge once key_ready is high, so the
  // next rising edge takes it. Cycles count from that edge to the rising
  // edge after which result_valid is seen high.
  int latency = -1;
  string lookup_fault = "";

  task automatic lookup();
    int waited = 0;
    int cycles = 0;
    @(negedge clk);
    while (key_ready !== 1'b1 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (key_ready !== 1'b1) begin
      lookup_fault = $sformatf("key_ready not high within %0d cycles after reset", TIMEOUT);
    end else begin
      key_valid = 1'b1;
      key_vrf = 8'h2a;
      key_addr = 32'h0a141e28;
      @(posedge clk);
      @(negedge clk);
      key_valid = 1'b0;
      while (latency < 0 && cycles < TIMEOUT) begin
        @(negedge clk);
        cycles++;
        if (result_valid === 1'b1) latency = cycles;
      end
      if (latency < 0) lookup_fault = $sformatf("no result within %0d cycles of the key", TIMEOUT);
    end
  endtask

  initial begin
    #(2.0 * MINIMUM_RESET);
    checking = 1'b1;
    repeat (RESET_CYCLES - MINIMUM_RESET) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    fork
      repeat (RUN_CYCLES) @(posedge clk);
      lookup();
    join
    foreach (unknown[index]) begin
      total += unknown[index];
      $display("%s last unknown at %0.2f ns", names[index], last_unknown[index]);
    end
    if (latency >= 0) begin
      $display("FIGURE latency_cycles %0d", latency);
    end
    if (total != 0) begin
      $display("XCHECK FAIL: %0d unknown samples", total);
    end
    if (lookup_fault != "") begin
      $display("XCHECK FAIL: latency, %s", lookup_fault);
    end else if (latency > LATENCY_LIMIT) begin
      $display("XCHECK FAIL: latency %0d cycles from key to result, %0d at most", latency, LATENCY_LIMIT);
    end
    if (total == 0 && lookup_fault == "" && latency <= LATENCY_LIMIT) begin
      $display("XCHECK PASS: key_ready, result_valid, ahb_hreadyout, ahb_hresp and irq known from %0d fabric cycles into reset to %0d core cycles after it, latency %0d cycles from key to result (%0d at most)",
               MINIMUM_RESET, RUN_CYCLES, latency, LATENCY_LIMIT);
    end
    $finish;
  end

endmodule
