`timescale 1ns/1ps

module nhr_xprop_tb;

  localparam real CLK_HALF_NS = 0.588;
  localparam real TCK_HALF_NS = 20.0;
  localparam real TRST_NS = 40.0;
  localparam int RST_CYCLES = 8;
  localparam int ARESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 800;

  // top ports
  logic        clk = 0;
  logic        rst_n = 1;
  logic        evt_valid = 0;
  logic [71:0] evt_data = '0;
  wire         evt_ready;
  wire         swp_valid;
  wire  [47:0] swp_data;
  logic        swp_ready = 1;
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
  logic        axi_bready = 1;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid = 0;
  wire         axi_arready;
  logic [11:0] axi_araddr = '0;
  wire         axi_rvalid;
  logic        axi_rready = 1;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        tck = 0;
  logic        trst_n = 1;
  logic        tap_tms = 1;
  logic        tap_tdi = 0;
  wire         tap_tdo;
  logic        scan_en = 0;
  logic        scan_mode = 0;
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

  // clocks
  // aclk is switched in the same step as clk, so its rising edge meets every second clk rising edge
  // without a delta cycle between them.
  initial begin
    forever begin
      #(CLK_HALF_NS);
      clk = 1;
      aclk = !aclk;
      #(CLK_HALF_NS);
      clk = 0;
    end
  end

  always #(TCK_HALF_NS) tck = !tck;

  // resets at their minimum lengths, all asserted together after a start from unknown state
  logic released = 0;

  initial begin
    #1;
    rst_n = 0;
    aresetn = 0;
    trst_n = 0;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (ARESET_CYCLES) @(posedge aclk);
        @(negedge aclk);
        aresetn = 1;
      end
      begin
        #(TRST_NS);
        trst_n = 1;
      end
    join
    released = 1;
  end

  // tap: to Shift-DR with IDCODE selected, shift, then back to Run-Test/Idle
  localparam logic [15:0] TMS_SEQUENCE = 16'b0000_0110_0000_0010;

  initial begin
    wait (released);
    for (int step = 0; step < 16; step++) begin
      @(negedge tck);
      tap_tms = TMS_SEQUENCE[step];
    end
    @(negedge tck);
    tap_tms = 0;
  end

  // every control output known from the end of the last reset on
  logic [7:0] controls;
  int failures = 0;
  int tdo_high = 0;

  assign controls = {evt_ready, swp_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, tap_tdo};

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (released);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        if (failures < 10) begin
          $display("%t: unknown control output: evt_ready %b swp_valid %b awready %b wready %b bvalid %b arready %b rvalid %b tdo %b",
            $realtime, evt_ready, swp_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, tap_tdo);
        end
        failures++;
      end
      if (tap_tdo === 1'b1) begin
        tdo_high++;
      end
    end
    $display("%0d clk cycles checked after reset, %0d with an unknown control output", CHECK_CYCLES, failures);
    // the IDCODE shift must show its first bit, or the window never covered Shift-DR
    if (!tdo_high) begin
      $display("tap_tdo never rose while IDCODE was shifted");
      failures++;
    end
    if (failures) begin
      $display("XPROP FAIL");
      $fatal(1);
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
