`timescale 1ns/1ps

module nhr_scan_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD_NS = 5.0;

  // top ports
  logic        clk = 0;
  logic        rst_n = 1;
  logic        evt_valid = 0;
  logic [71:0] evt_data = '0;
  wire         evt_ready;
  wire         swp_valid;
  wire  [47:0] swp_data;
  logic        swp_ready = 0;
  logic        aclk = 0;
  logic        aresetn = 1;
  logic        axi_awvalid = 0;
  wire         axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 0;
  wire         axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  wire         axi_bvalid;
  logic        axi_bready = 0;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid = 0;
  wire         axi_arready;
  logic [11:0] axi_araddr = '0;
  wire         axi_rvalid;
  logic        axi_rready = 0;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        tck = 0;
  logic        trst_n = 0;
  logic        tap_tms = 1;
  logic        tap_tdi = 0;
  wire         tap_tdo;
  logic        scan_en = 1;
  logic        scan_mode = 1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  nhr dut (
    .clk(clk),
    .rst_n(rst_n),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready),
    .swp_valid(swp_valid),
    .swp_data(swp_data),
    .swp_ready(swp_ready),
    .aclk(aclk),
    .aresetn(aresetn),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and inversions from the chain definition
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  int given_length;
  int given_invert;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      given_length = 0;
      given_invert = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert) || given_length < 1) begin
        $display("chain %0d: no length or inversion given", chain);
        $display("SCAN FAIL");
        $fatal(1);
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // alternating bits, then a walking one, then a pseudo-random tail, each offset by chain
  logic [31:0] lfsr [CHAINS];

  function automatic logic pattern(int chain, int cycle);
    if (cycle < 64) begin
      return 1'((cycle + chain) % 2);
    end
    if (cycle < 128) begin
      return 1'(cycle % 16 == chain);
    end
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // shift
  // Every bit is strobed just before the rising edge that would replace it, so a chain of n flops
  // returns the bit applied n cycles earlier.
  logic sent [];
  int   cycles;
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  logic expected;
  int   failed = 0;

  initial begin
    #1;
    cycles = 2 * longest + 8;
    sent = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1d4e_5001 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain * cycles + cycle - length[chain]] ^ 1'(invert[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        sent[chain * cycles + cycle] = pattern(chain, cycle);
        scan_in[chain] = sent[chain * cycles + cycle];
      end
      #(HALF_PERIOD_NS);
      clk = 1;
      aclk = 1;
      #(HALF_PERIOD_NS);
      clk = 0;
      aclk = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %s, %0d flops, inversion %0d, %0d bits compared, %0d wrong", chain,
        mismatches[chain] ? "fail" : "pass", length[chain], invert[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] || compared[chain] < length[chain]) begin
        failed++;
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
