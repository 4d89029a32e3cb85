// Power probes inside the design

// Compile only with DOA_TB_PROBES, which make bench defines. They reach
// inside dut by name, so the sign-off bench, the gate-level runs and the
// mutant runs on a flattened copy leave them out.
`ifdef DOA_TB_PROBES
module doa_tb_engine_probe
  import doa_tb_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input logic clk,
  input int cycle,
  input logic armed,
  input logic engine_off,
  input logic engine_clk,
  input logic rst,
  input logic [14:0] enables,
  input logic [3:0] response_write,
  input logic [6:0] response_address [4]
);

  bit rst_before = 0;
  bit written [4] = '{default: 0};
  logic [6:0] written_address [4];
  int clock_faults = 0;
  int enable_faults = 0;
  int write_faults = 0;

  // The clock gate is closed while the engine is off
  always @(posedge engine_clk) begin
    if (armed && engine_off) begin
      clock_faults++;
      if (clock_faults == 1) begin
        fail($sformatf("probe: engine %0d's clock ran at cycle %0d while the engine was off", ENGINE, cycle));
      end
    end
  end

  // No SRAM is enabled in reset from the first edge on, and a fill writes
  // each response word once
  always @(posedge engine_clk) begin
    if (armed && rst && rst_before && enables != '0) begin
      enable_faults++;
      if (enable_faults == 1) begin
        fail($sformatf("probe: engine %0d enabled SRAMs %b at cycle %0d in reset", ENGINE, enables, cycle));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        written[lane] = 0;
      end else if (response_write[lane]) begin
        if (armed && written[lane] && written_address[lane] == response_address[lane]) begin
          write_faults++;
          if (write_faults == 1) begin
            fail($sformatf("probe: engine %0d wrote response word %0d of lane %0d twice in a row at cycle %0d",
                           ENGINE, response_address[lane], lane, cycle));
          end
        end
        written[lane] = 1;
        written_address[lane] = response_address[lane];
      end
    end
    rst_before = rst;
  end

endmodule
`endif
