// Four-state reset testbench
`timescale 1ns/1ps

module reset_bench #(
  parameter int WAKE_CYCLES = 16
);

  localparam real PERIOD = 0.943;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic pwr_req = 1'b0;
  wire pwr_ack;
  logic pwr_good = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  doa_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .pwr_req(pwr_req),
    .pwr_ack(pwr_ack),
    .pwr_good(pwr_good),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "clamp_probe.svh"

  always #(PERIOD / 2) clk = ~clk;

  // Engine resets and clamps at every edge of each engine clock
  bit wake_checking = 1'b0;
  wire [7:0] engine_reset = {dut.u_engine7.rst, dut.u_engine6.rst, dut.u_engine5.rst, dut.u_engine4.rst,
                             dut.u_engine3.rst, dut.u_engine2.rst, dut.u_engine1.rst, dut.u_engine0.rst};

  wake_check #(
    .WAKE_CYCLES(WAKE_CYCLES),
    .NAME("reset")
  ) u_wake_check (
    .clk(clk),
    .checking(wake_checking),
    .pwr_ack(pwr_ack),
    .engine_clock({dut.u_engine7.clk, dut.u_engine6.clk, dut.u_engine5.clk, dut.u_engine4.clk,
                   dut.u_engine3.clk, dut.u_engine2.clk, dut.u_engine1.clk, dut.u_engine0.clk}),
    .engine_reset(engine_reset),
    .clamped_scan({clamped_scan[7], clamped_scan[6], clamped_scan[5], clamped_scan[4],
                   clamped_scan[3], clamped_scan[2], clamped_scan[1], clamped_scan[0]})
  );

  // Drive every engine's scan outputs high, so that each clamp shows whether it is open
  initial begin
    force dut.u_engine0.scan_out = 4'hf;
    force dut.u_engine1.scan_out = 4'hf;
    force dut.u_engine2.scan_out = 4'hf;
    force dut.u_engine3.scan_out = 4'hf;
    force dut.u_engine4.scan_out = 4'hf;
    force dut.u_engine5.scan_out = 4'hf;
    force dut.u_engine6.scan_out = 4'hf;
    force dut.u_engine7.scan_out = 4'hf;
  end

  // An engine out of reset passes its unknown outputs through the open clamps
  function automatic bit engines_open();
    for (int engine = 0; engine < 8; engine++) begin
      if (engine_reset[engine] === 1'b0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int cycle = 0;
  int errors = 0;
  int checked = 0;

  // Fault beats taken at the target port
  int fault_beats = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tdata[28:24] === 5'b11000) begin
      fault_beats++;
    end
  end

  // Edges since rst_n last fell, counted from 1
  int reset_edges = 0;
  bit in_reset = 1'b1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("reset: ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Check the control outputs while the clock is high after every edge
  always @(posedge clk) begin
    cycle++;
    if (in_reset) begin
      reset_edges++;
    end
    #(PERIOD / 4);

    // The synchronized reset holds tready, tvalid and pwr_ack low from the second edge
    if (in_reset && reset_edges >= 2) begin
      checked++;
      if ({s_axis_tready, m_axis_tvalid, pwr_ack} !== 3'b000) begin
        fail($sformatf("in reset, edge %0d: tready %b tvalid %b pwr_ack %b", reset_edges,
                       s_axis_tready, m_axis_tvalid, pwr_ack));
      end
    end

    // tlast comes from a flop that the reset clears at the third edge
    if ((!in_reset || reset_edges >= 3) && !engines_open()) begin
      checked++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, pwr_ack})) begin
        fail($sformatf("control output unknown: tready %b tvalid %b tlast %b pwr_ack %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, pwr_ack));
      end
    end
  end

  // Assert rst_n away from the clock edge, as the asynchronous input it is
  task automatic chip_reset(input int cycles);
    @(posedge clk);
    #(PERIOD * 0.3);
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_edges = 0;
    repeat (cycles) @(posedge clk);
    #(PERIOD * 0.3);
    rst_n = 1'b1;
    // The synchronizer releases the reset two edges later
    repeat (2) @(posedge clk);
    #(PERIOD * 0.1);
    in_reset = 1'b0;
  endtask

  // Offer one beat and wait for it to be taken
  task automatic offer(input logic [127:0] data, input logic last);
    int waited = 0;
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    do begin
      @(posedge clk);
      waited++;
    end while (s_axis_tready !== 1'b1 && waited < 100);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // Wait for pwr_ack after a wake
  task automatic wait_ack(input int limit);
    int waited = 0;
    while (pwr_ack !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pwr_ack !== 1'b1) begin
      fail($sformatf("pwr_ack not high %0d cycles after the wake began", limit));
    end else begin
      $display("reset: cycle %0d, pwr_ack high", cycle);
    end
  endtask

  initial begin
    // Start from all unknown with rst_n low and every other input idle
    $display("reset: rst_n low from the start, every flop unknown");
    repeat (16) @(posedge clk);
    #(PERIOD * 0.3);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #(PERIOD * 0.1);
    in_reset = 1'b0;
    $display("reset: cycle %0d, reset released", cycle);
    wake_checking = 1'b1;
    repeat (40) @(posedge clk);

    // Send a register packet, then reset with a beat held on the port
    offer({96'd0, 32'd2}, 1'b0);
    offer({64'd0, 32'h0000_0400, 24'd0, 8'h00}, 1'b1);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {96'd0, 32'd1};
    s_axis_tlast = 1'b0;
    $display("reset: cycle %0d, reset with a snapshot header offered", cycle);
    chip_reset(8);
    repeat (40) @(posedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;

    // Reset with a power request raised and the rail good
    pwr_good = 1'b1;
    pwr_req = 1'b1;
    repeat (10) @(posedge clk);
    $display("reset: cycle %0d, reset with pwr_req high", cycle);
    pwr_req = 1'b0;
    chip_reset(4);
    repeat (40) @(posedge clk);

    // Wake the engines in full, with their outputs unknown behind the clamps
    $display("reset: cycle %0d, pwr_req high for a whole wake", cycle);
    @(negedge clk);
    pwr_req = 1'b1;
    wait_ack(WAKE_CYCLES + 20);
    repeat (20) @(posedge clk);

    // Reset with the engines running and pwr_req held, which wakes them again
    $display("reset: cycle %0d, reset in run with pwr_req high", cycle);
    chip_reset(4);

    // Reset in the middle of the wake that follows
    repeat (WAKE_CYCLES / 2) @(posedge clk);
    $display("reset: cycle %0d, reset in the wake", cycle);
    chip_reset(4);
    wait_ack(WAKE_CYCLES + 20);
    repeat (20) @(posedge clk);

    // Close the clamps again
    @(negedge clk);
    pwr_req = 1'b0;
    chip_reset(4);
    repeat (40) @(posedge clk);

    // Lose pwr_good in wake cycle WAKE_CYCLES - 4, confirmed before the wake's
    // last edge, which must end the wake in fault with one fault beat
    @(negedge clk);
    pwr_req = 1'b1;
    repeat (WAKE_CYCLES - 4) @(posedge clk);
    #(PERIOD * 0.3);
    pwr_good = 1'b0;
    fault_beats = 0;
    $display("reset: cycle %0d, pwr_good lost in wake cycle %0d", cycle, WAKE_CYCLES - 4);
    repeat (2 * WAKE_CYCLES + 100) begin
      @(posedge clk);
      if (pwr_ack !== 1'b0) begin
        fail($sformatf("pwr_ack %b after a loss of pwr_good in the wake", pwr_ack));
      end
    end
    if (fault_beats != 1) begin
      fail($sformatf("%0d fault beats after a loss of pwr_good in the wake, expected 1", fault_beats));
    end else begin
      $display("reset: cycle %0d, one fault beat and pwr_ack low after the loss in the wake", cycle);
    end
    @(negedge clk);
    pwr_req = 1'b0;
    pwr_good = 1'b1;
    repeat (40) @(posedge clk);

    $display("reset: %0d checks of tready, tvalid, tlast and pwr_ack", checked);
    if (checked < 150) begin
      fail("too few checks");
    end
    errors += u_wake_check.finish(16, 8);
    if (errors == 0) begin
      $display("reset: PASS");
    end else begin
      $error("reset: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
