// Netlist with its result port delayed by eight more core cycles.
module andrias_lpm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        key_valid,
  input  logic [7:0]  key_vrf,
  input  logic [31:0] key_addr,
  output logic        key_ready,
  output logic        result_valid,
  output logic        result_hit,
  output logic        result_error,
  output logic [19:0] result_nexthop,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int DELAY = 8;  // core cycles

  logic [22:0] netlist_result;  // valid, hit, error and next hop
  logic [22:0] delayed [DELAY];

  andrias_lpm_netlist netlist (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .key_valid(key_valid), .key_vrf(key_vrf), .key_addr(key_addr), .key_ready(key_ready),
    .result_valid(netlist_result[22]), .result_hit(netlist_result[21]), .result_error(netlist_result[20]),
    .result_nexthop(netlist_result[19:0]),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata), .irq(irq),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // DELAY LINE
  always_ff @(posedge clk) begin
    for (int stage = 0; stage < DELAY; stage++) begin
      if (!rst_n) begin
        delayed[stage] <= '0;
      end else if (stage == 0) begin
        delayed[stage] <= netlist_result;
      end else begin
        delayed[stage] <= delayed[stage - 1];
      end
    end
  end

  assign result_valid = delayed[DELAY - 1][22];
  assign result_hit = delayed[DELAY - 1][21];
  assign result_error = delayed[DELAY - 1][20];
  assign result_nexthop = delayed[DELAY - 1][19:0];

endmodule
