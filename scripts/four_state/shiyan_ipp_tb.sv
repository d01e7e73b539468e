`timescale 1ps / 1fs

`define PORT_SIGNALS(n) \
  logic lnk``n``_valid = 1'b0; \
  logic lnk``n``_first = 1'b0; \
  logic lnk``n``_last = 1'b0; \
  logic [255:0] lnk``n``_data = '0; \
  logic xbr``n``_ready = 1'b0; \
  wire crd``n``_init; \
  wire crd``n``_valid; \
  wire [1:0] crd``n``_vl; \
  wire xbr``n``_valid; \
  wire xbr``n``_last; \
  wire xbr``n``_abort; \
  wire [255:0] xbr``n``_data;

`define PORT_CHECKS(n) \
  control(`"crd``n``_init`", crd``n``_init); \
  control(`"crd``n``_valid`", crd``n``_valid); \
  control(`"crd``n``_vl`", crd``n``_vl, 2); \
  control(`"xbr``n``_valid`", xbr``n``_valid); \
  control(`"xbr``n``_last`", xbr``n``_last); \
  control(`"xbr``n``_abort`", xbr``n``_abort); \
  data(`"xbr``n``_data`", xbr``n``_valid, xbr``n``_data);

module four_state_top_tb;

  localparam realtime CORE_PERIOD = 941.176;
  localparam realtime CFG_DELAY = 40;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 16;

  // cfg_clk rises with the odd core_clk edges, or with +cfg_phase=1 the even ones
  bit cfg_phase;
  initial cfg_phase = $test$plusargs("cfg_phase=1");

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Inputs idle, outputs split into control and data. Data is checked only while its valid is 1. The scan
  // outputs show the last flop of each chain, which may be an unreset data register, and are not checked.
  `PORT_SIGNALS(0)
  `PORT_SIGNALS(1)
  `PORT_SIGNALS(2)
  `PORT_SIGNALS(3)

  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_rready = 1'b0;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [1:0] axi_rresp;
  wire [31:0] axi_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  shiyan_ipp dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  int core_edges = 0;
  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges % 2 != cfg_phase) begin
      cfg_clk <= #(CFG_DELAY) 1'b1;
      cfg_clk <= #(CFG_DELAY + CORE_PERIOD) 1'b0;
    end
  end

  int cycle;
  int unknown = 0;

  task automatic control(string name, logic [1:0] value, int width = 1);
    if ($isunknown(value)) begin
      $display("cycle %0d after reset: %s is unknown (%s)", cycle, name,
               width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value));
      unknown++;
    end
  endtask

  task automatic data(string name, logic valid, logic [255:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      $display("cycle %0d after reset: %s has unknown bits while its valid is 1", cycle, name);
      unknown++;
    end
  endtask

  // Both resets are low from the start for exactly their minimum, 8 core_clk cycles and 4 cfg_clk cycles,
  // and rise together.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      `PORT_CHECKS(0)
      `PORT_CHECKS(1)
      `PORT_CHECKS(2)
      `PORT_CHECKS(3)
      control("axi_awready", axi_awready);
      control("axi_wready", axi_wready);
      control("axi_bvalid", axi_bvalid);
      control("axi_bresp", axi_bresp, 2);
      control("axi_arready", axi_arready);
      control("axi_rvalid", axi_rvalid);
      control("axi_rresp", axi_rresp, 2);
      data("axi_rdata", axi_rvalid, axi_rdata);
    end

    if (unknown != 0) begin
      $error("FOUR STATE FAIL: %0d unknown outputs in %0d cycles after reset", unknown, CHECK_CYCLES);
    end else begin
      $display("FOUR STATE PASS: every control output known in %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
