// Engine wake check
module wake_check #(
  parameter int WAKE_CYCLES = 16,
  parameter string NAME = "wake"
) (
  input logic clk,
  input logic checking,
  input logic pwr_ack,
  input logic [7:0] engine_clock,
  input logic [7:0] engine_reset,
  input logic [31:0] clamped_scan
);

  int cycle = 0;
  int errors = 0;
  int whole = 0;
  int cut = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%s: ERROR cycle %0d: %s", NAME, cycle, text);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  for (genvar engine = 0; engine < 8; engine++) begin : g_engine
    int held = 0;
    int quiet = 2;
    bit waking = 1'b0;
    logic reset_sample;
    logic [3:0] clamp_sample;
    logic ack_sample;

    // Sample in the middle of the cycle, away from both clocks' edges
    always @(negedge clk) begin
      reset_sample = engine_reset[engine];
      clamp_sample = clamped_scan[4 * engine +: 4];
      ack_sample = pwr_ack;
      quiet++;
      if (checking && $isunknown(engine_clock[engine])) begin
        fail($sformatf("engine %0d clock unknown", engine));
      end
    end

    // Judge each rising edge of the engine's gated clock by the samples before it
    // An edge after a whole cycle without one starts a wake.
    always @(posedge engine_clock[engine]) begin
      if (checking && engine_clock[engine] === 1'b1) begin
        if (quiet >= 2) begin
          if (waking) begin
            cut++;
            $display("%s: cycle %0d, engine %0d wake cut after %0d edges in reset", NAME, cycle, engine, held);
          end
          waking = 1'b1;
          held = 0;
          if (reset_sample !== 1'b1) begin
            fail($sformatf("engine %0d clock started with rst %b", engine, reset_sample));
          end
        end
        if (reset_sample === 1'b1 && waking) begin
          held++;
          if (clamp_sample !== 4'h0) begin
            fail($sformatf("engine %0d clamps open (%b) at edge %0d of the wake, with rst held", engine, clamp_sample, held));
          end
        end else if (reset_sample === 1'b1) begin
          fail($sformatf("engine %0d rst high with its clock running outside a wake", engine));
        end else if (reset_sample === 1'b0 && waking) begin
          waking = 1'b0;
          if (held != WAKE_CYCLES) begin
            fail($sformatf("engine %0d rst released after %0d edges of its clock in wake, expected %0d", engine, held, WAKE_CYCLES));
          end else if (clamp_sample !== 4'hf) begin
            fail($sformatf("engine %0d clamps not open (%b) at the first edge out of reset", engine, clamp_sample));
          end else if (ack_sample !== 1'b1) begin
            fail($sformatf("engine %0d out of reset with pwr_ack %b", engine, ack_sample));
          end else begin
            whole++;
            $display("%s: cycle %0d, engine %0d rst held and clamps closed for %0d edges, then both released", NAME, cycle,
                     engine, held);
          end
        end else if (reset_sample === 1'b0) begin
          if (clamp_sample !== 4'hf) begin
            fail($sformatf("engine %0d clamps not open (%b) in run", engine, clamp_sample));
          end
        end else begin
          fail($sformatf("engine %0d rst unknown with its clock running", engine));
        end
      end
      quiet = 0;
    end
  end

  // Check the count of wakes at the end of the bench
  function automatic int finish(input int whole_wanted, input int cut_wanted);
    $display("%s: %0d whole wakes of %0d edges and %0d cut wakes seen over 8 engines", NAME, whole, WAKE_CYCLES, cut);
    if (whole < whole_wanted) begin
      fail($sformatf("%0d whole wakes, expected at least %0d", whole, whole_wanted));
    end
    if (cut < cut_wanted) begin
      fail($sformatf("%0d cut wakes, expected at least %0d", cut, cut_wanted));
    end
    return errors;
  endfunction

endmodule
