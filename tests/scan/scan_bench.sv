// Engine scan shift testbench
`timescale 1ns/1ps

module scan_bench;

  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Only the scan ports matter in shift
  doa_engine dut (
    .clk(clk),
    .rst(1'b1),
    .load_valid(1'b0),
    .load_first(1'b0),
    .load_last(1'b0),
    .load_error(1'b0),
    .load_data(128'd0),
    .result_ready(1'b0),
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
