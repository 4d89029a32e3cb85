// Distributor and power sequencer unit
module credit_unit
  import doa_pkg::ENGINES;
(
  input logic clk,
  input logic reset,
  input logic beat_valid,
  input logic beat_first,
  input logic beat_last,
  input logic beat_error,
  input logic beat_table,
  input logic [127:0] beat_data,
  output logic beat_ready,
  input logic [31:0] threshold,
  input logic [3:0] max_targets,
  input logic [15:0] psf_scale,
  input logic [ENGINES-1:0] engine_busy,
  input logic [ENGINES-1:0] engine_release,
  output logic [ENGINES-1:0] load_select,
  output logic load_first,
  output logic load_last,
  output logic load_error,
  output logic [127:0] load_data,
  input logic pwr_req,
  input logic pwr_good,
  output logic pwr_ack,
  input logic results_empty,
  input logic fault_sent,
  output logic [ENGINES-1:0] engine_clock_enable,
  output logic [ENGINES-1:0] engine_reset,
  output logic [ENGINES-1:0] clamp_enable,
  output logic engines_running,
  output logic fault
);

  logic dispatch_enable;
  logic engines_idle;

  doa_dispatch u_dispatch (.*);

  doa_power u_power (.*);

endmodule
