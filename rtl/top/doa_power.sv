// Engine power sequencer
module doa_power
  import doa_pkg::ENGINES;
(
  input logic clk,
  input logic reset,

  input logic pwr_req,
  input logic pwr_good,
  output logic pwr_ack,

  input logic engines_idle,
  input logic results_empty,
  input logic fault_sent,

  output logic [ENGINES-1:0] engine_clock_enable,
  output logic [ENGINES-1:0] engine_reset,
  output logic [ENGINES-1:0] clamp_enable,
  output logic dispatch_enable,
  output logic engines_running,
  output logic fault
);

  localparam logic [3:0] WAKE_CYCLES = 4'd15;

  typedef enum logic [2:0] {
    OFF,
    WAKE,
    RUN,
    DRAIN,
    FAULT
  } power_state_t;

  power_state_t state;
  power_state_t state_next;
  logic good_sync;
  logic good_previous;
  logic confirmed_low;
  logic seen_low;
  logic switch_off;
  logic acknowledge;
  logic [3:0] wake_count;
  logic engines_on;

  // Synchronize power-good
  sync_2ff u_good_sync (
    .clk(clk),
    .data_in(pwr_good),
    .data_out(good_sync)
  );

  // Confirm a loss on two samples
  always_ff @(posedge clk) begin
    if (reset) begin
      good_previous <= 1'b1;
    end else begin
      good_previous <= good_sync;
    end
  end

  assign confirmed_low = ~good_sync & ~good_previous;

  // Step through the power states
  always_comb begin
    state_next = state;
    switch_off = 1'b0;
    unique case (state)
      OFF: begin
        if (pwr_req && good_sync && seen_low) begin
          state_next = WAKE;
        end
      end
      WAKE: begin
        if (confirmed_low) begin
          state_next = FAULT;
        end else if (wake_count == WAKE_CYCLES) begin
          state_next = pwr_req ? RUN : OFF;
          switch_off = ~pwr_req;
        end
      end
      RUN: begin
        if (confirmed_low) begin
          state_next = FAULT;
        end else if (!pwr_req) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (confirmed_low) begin
          state_next = FAULT;
        end else if (engines_idle && results_empty) begin
          state_next = OFF;
          switch_off = 1'b1;
        end
      end
      FAULT: begin
        if (fault_sent) begin
          state_next = OFF;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  // Remember a low rail since the last switch-off
  // Chip reset presets the flag, so a rail that is already up is accepted.
  always_ff @(posedge clk) begin
    if (reset) begin
      seen_low <= 1'b1;
    end else if (confirmed_low) begin
      seen_low <= 1'b1;
    end else if (switch_off) begin
      seen_low <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= OFF;
      wake_count <= 4'd0;
    end else begin
      state <= state_next;
      wake_count <= (state == WAKE) ? wake_count + 4'd1 : 4'd0;
    end
  end

  // Register the controls from the next state
  // The engine controls are one flop for each engine so that each can be
  // placed beside its engine.
  assign engines_on = (state_next == RUN) | (state_next == DRAIN);

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_clock_enable <= '0;
      engine_reset <= '1;
      clamp_enable <= '0;
      acknowledge <= 1'b0;
      dispatch_enable <= 1'b0;
      engines_running <= 1'b0;
      fault <= 1'b0;
    end else begin
      engine_clock_enable <= {ENGINES{engines_on | (state_next == WAKE)}};
      engine_reset <= {ENGINES{~engines_on}};
      clamp_enable <= {ENGINES{engines_on}};
      acknowledge <= engines_on;
      dispatch_enable <= state_next == RUN;
      engines_running <= engines_on;
      fault <= state_next == FAULT;
    end
  end

  assign pwr_ack = acknowledge & ~reset;

endmodule
