// Ingress and configuration unit
module config_unit (
  input logic clk,
  input logic reset,
  input logic [127:0] s_axis_tdata,
  input logic s_axis_tvalid,
  input logic s_axis_tlast,
  output logic s_axis_tready,
  output logic beat_valid,
  output logic beat_first,
  output logic beat_last,
  output logic beat_error,
  output logic beat_table,
  output logic [127:0] beat_data,
  input logic beat_ready,
  output logic [31:0] threshold,
  output logic [3:0] max_targets,
  output logic [15:0] psf_scale
);

  logic register_write;
  logic [7:0] register_address;
  logic [31:0] register_value;
  logic register_commit;
  logic defaults_commit;

  doa_ingress u_ingress (.*);

  doa_config u_config (.*);

endmodule
