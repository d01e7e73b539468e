`timescale 1ps / 1fs

module four_state_port_tb;

  localparam realtime CORE_PERIOD = 941.176;

  // rst_n comes from a register at the top behind the two-stage core synchronizer, so from an unknown start
  // it is unknown for three cycles and then low for the 8 cycles of core_rst_n
  localparam int UNKNOWN_CYCLES = 3;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 16;

  logic core_clk = 1'b0;
  logic rst_n = 1'bx;

  // inputs idle
  logic lnk_valid = 1'b0;
  logic lnk_first = 1'b0;
  logic lnk_last = 1'b0;
  logic [255:0] lnk_data = '0;
  logic xbr_ready = 1'b0;
  logic upd_in_valid = 1'b0;
  logic [1:0] upd_in_op = '0;
  logic [8:0] upd_in_addr = '0;
  logic [511:0] upd_in_data = '0;
  logic sts_in_valid = 1'b0;
  logic [31:0] sts_in_data = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  // control outputs
  wire crd_init;
  wire crd_valid;
  wire [1:0] crd_vl;
  wire xbr_valid;
  wire xbr_last;
  wire xbr_abort;
  wire upd_out_valid;
  wire [1:0] upd_out_op;
  wire sts_out_valid;

  // Data outputs, checked only while their valid is 1. The scan outputs show the last flop of each chain,
  // which may be an unreset data register, and are not checked.
  wire [255:0] xbr_data;
  wire [8:0] upd_out_addr;
  wire [511:0] upd_out_data;
  wire [31:0] sts_out_data;
  wire [7:0] scan_out;

  ipp_port dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  int cycle;
  int unknown = 0;

  task automatic control(string name, logic [1:0] value, int width = 1);
    if ($isunknown(value)) begin
      $display("cycle %0d after reset: %s is unknown (%s)", cycle, name,
               width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value));
      unknown++;
    end
  endtask

  task automatic data(string name, logic valid, logic [511:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      $display("cycle %0d after reset: %s has unknown bits while its valid is 1", cycle, name);
      unknown++;
    end
  endtask

  initial begin
    repeat (UNKNOWN_CYCLES) @(posedge core_clk);
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    rst_n <= 1'b1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      control("crd_init", crd_init);
      control("crd_valid", crd_valid);
      control("crd_vl", crd_vl, 2);
      control("xbr_valid", xbr_valid);
      control("xbr_last", xbr_last);
      control("xbr_abort", xbr_abort);
      control("upd_out_valid", upd_out_valid);
      control("upd_out_op", upd_out_op, 2);
      control("sts_out_valid", sts_out_valid);
      data("xbr_data", xbr_valid, xbr_data);
      data("upd_out_addr", upd_out_valid, upd_out_addr);
      data("upd_out_data", upd_out_valid, upd_out_data);
      data("sts_out_data", sts_out_valid, sts_out_data);
    end

    if (unknown != 0) begin
      $error("FOUR STATE FAIL: %0d unknown outputs in %0d cycles after reset", unknown, CHECK_CYCLES);
    end else begin
      $display("FOUR STATE PASS: every control output known in %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
