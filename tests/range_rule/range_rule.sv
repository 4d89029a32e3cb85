// Dynamic-range stop, bound form against exponent form
module range_rule #(
  parameter int BOUND_OFFSET = 0
) (
  input logic [63:0] peak,
  input logic [5:0] first_exponent,
  input logic [3:0] dynamic_range,
  output logic mismatch
);

  logic [6:0] range_exponent;
  logic range_armed;
  logic [63:0] range_bound;
  logic bound_stop;
  logic [5:0] peak_exponent;
  logic exponent_stop;

  // bound form, as the loop controller registers it at the first target
  assign range_exponent = {1'b0, first_exponent} - {2'd0, dynamic_range, 1'b0};
  assign range_armed = dynamic_range != 4'd0 && !range_exponent[6] && range_exponent != 7'd0;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      range_bound[b] = 7'(b) >= range_exponent + 7'(BOUND_OFFSET);
    end
  end

  assign bound_stop = range_armed && (peak & range_bound) == 64'd0;

  // exponent form, with e(0) = 0
  always_comb begin
    peak_exponent = 6'd0;
    for (int b = 1; b < 64; b++) begin
      if (peak[b]) begin
        peak_exponent = 6'(b);
      end
    end
  end

  assign exponent_stop = dynamic_range != 4'd0
                         && {1'b0, peak_exponent} + {2'd0, dynamic_range, 1'b0} < {1'b0, first_exponent};

  assign mismatch = bound_stop != exponent_stop;

endmodule
