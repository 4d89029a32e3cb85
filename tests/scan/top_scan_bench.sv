// Top scan shift testbench
`timescale 1ns/1ps

module top_scan_bench;

  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Hold the functional inputs still, with reset and power-good released
  doa_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tdata(128'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tready(1'b0),
    .pwr_req(1'b0),
    .pwr_ack(),
    .pwr_good(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shifter #(.CHAINS(4)) u_shifter (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
