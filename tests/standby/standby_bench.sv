// Four-state standby testbench
`timescale 1ns/1ps

module standby_bench #(
  parameter int WAKE_CYCLES = 16
);

  localparam real PERIOD = 0.943;
  localparam int IN_LINES = 4096;
  localparam int OUT_LINES = 1024;
  localparam logic [63:0] ENGINE_FIELD = 64'h0000_0000_E000_0000;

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

  `include "always_on.svh"
  `include "engine_state.svh"
  `include "clamp_probe.svh"

  always #(PERIOD / 2) clk = ~clk;

  // Engine resets and clamps at every edge of each engine clock
  wake_check #(
    .WAKE_CYCLES(WAKE_CYCLES),
    .NAME("standby")
  ) u_wake_check (
    .clk(clk),
    .checking(checking),
    .pwr_ack(pwr_ack),
    .engine_clock({dut.u_engine7.clk, dut.u_engine6.clk, dut.u_engine5.clk, dut.u_engine4.clk,
                   dut.u_engine3.clk, dut.u_engine2.clk, dut.u_engine1.clk, dut.u_engine0.clk}),
    .engine_reset({dut.u_engine7.rst, dut.u_engine6.rst, dut.u_engine5.rst, dut.u_engine4.rst,
                   dut.u_engine3.rst, dut.u_engine2.rst, dut.u_engine1.rst, dut.u_engine0.rst}),
    .clamped_scan({clamped_scan[7], clamped_scan[6], clamped_scan[5], clamped_scan[4],
                   clamped_scan[3], clamped_scan[2], clamped_scan[1], clamped_scan[0]})
  );

  // Drive every engine's scan outputs high, so that each clamp shows whether it is open
  // The engine's RTL ties them low, and scan_en stays low.
  task automatic probe_clamps();
    force dut.u_engine0.scan_out = 4'hf;
    force dut.u_engine1.scan_out = 4'hf;
    force dut.u_engine2.scan_out = 4'hf;
    force dut.u_engine3.scan_out = 4'hf;
    force dut.u_engine4.scan_out = 4'hf;
    force dut.u_engine5.scan_out = 4'hf;
    force dut.u_engine6.scan_out = 4'hf;
    force dut.u_engine7.scan_out = 4'hf;
  endtask

  int cycle = 0;
  int errors = 0;
  bit checking = 1'b0;
  bit rail_off = 1'b0;
  string phase = "reset";
  int standby_edges = 0;
  int unknown_reports = 0;
  int never_known = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("standby: ERROR cycle %0d (%s): %s", cycle, phase, text);
    end
  endfunction

  // Check for unknowns while the clock is high after every edge
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      #(PERIOD / 4);
      check_known();
    end
  end

  task automatic check_known();
    int lost;
    int never;

    if (rail_off) begin
      standby_edges++;
    end
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, pwr_ack, scan_out, m_axis_tdata})) begin
      fail($sformatf("top output unknown: tready %b tvalid %b tlast %b pwr_ack %b scan_out %b tdata %h",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, pwr_ack, scan_out, m_axis_tdata));
    end
    check_state(lost, never, 2'b00);
    if (lost > 0) begin
      fail($sformatf("%0d always-on flops or clock gates became unknown", lost));
      if (unknown_reports < 2) begin
        unknown_reports++;
        check_state(lost, never, 2'b01);
      end
    end
    never_known = never;
  endtask

  // Case files
  logic [131:0] in_lines [IN_LINES];
  logic [67:0] out_lines [OUT_LINES];
  int in_count;
  int out_count;

  function automatic int count_lines(input string what);
    for (int i = 0; i < IN_LINES; i++) begin
      if (what == "in" && in_lines[i][131:128] === 4'hf) return i;
      if (what == "out" && i < OUT_LINES && out_lines[i][67:64] === 4'hf) return i;
    end
    return -1;
  endfunction

  // Expected beats, in order within each cell tag
  logic [64:0] expected [logic [31:0]][$];
  int expected_total = 0;
  int received = 0;

  task automatic load_case(input string name);
    int file;
    string path;

    path = {name, ".in.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      $finish;
    end
    $fclose(file);
    $readmemh(path, in_lines);
    in_count = count_lines("in");

    path = {name, ".out.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      $finish;
    end
    $fclose(file);
    $readmemh(path, out_lines);
    out_count = count_lines("out");
    if (in_count <= 0 || out_count <= 0) begin
      fail({"no end marker in ", name});
      $finish;
    end
    $display("standby: %s, %0d ingress beats, %0d result beats", name, in_count, out_count);
  endtask

  task automatic expect_results();
    expected.delete();
    for (int i = 0; i < out_count; i++) begin
      expected[out_lines[i][63:32]].push_back({out_lines[i][64], out_lines[i][63:0] & ~ENGINE_FIELD});
    end
    expected_total = out_count;
    received = 0;
  endtask

  // Drive ingress beats from the negative edge, one packet range at a time
  task automatic send(input int first, input int last);
    int position;
    int waited;
    bit taken;

    position = first;
    waited = 0;
    while (position < last) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = in_lines[position][127:0];
      s_axis_tlast = in_lines[position][128];
      #(PERIOD * 0.4);
      taken = s_axis_tready === 1'b1;
      @(posedge clk);
      if (taken) begin
        position++;
        waited = 0;
      end else if (++waited > 200000) begin
        fail($sformatf("ingress beat %0d not taken", position));
        break;
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
  endtask

  // Drive one register packet: header and one write, committed by tlast
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    in_lines[IN_LINES - 2] = {4'h0, 96'd0, 32'd2};
    in_lines[IN_LINES - 1] = {4'h1, 64'd0, value, 24'd0, address};
    send(IN_LINES - 2, IN_LINES);
  endtask

  // Take result beats, sampled before the edge that transfers them
  always @(negedge clk) begin
    logic [64:0] beat;
    logic [31:0] tag;

    #(PERIOD / 8);
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      tag = m_axis_tdata[63:32];
      beat = {m_axis_tlast, m_axis_tdata & ~ENGINE_FIELD};
      received++;
      if (!expected.exists(tag) || expected[tag].size() == 0) begin
        fail($sformatf("unexpected result beat %h last %b", m_axis_tdata, m_axis_tlast));
      end else if (beat !== expected[tag][0]) begin
        fail($sformatf("result beat %h last %b, expected %h last %b", m_axis_tdata, m_axis_tlast,
                       expected[tag][0][63:0], expected[tag][0][64]));
        void'(expected[tag].pop_front());
      end else begin
        void'(expected[tag].pop_front());
      end
    end
  end

  task automatic wait_results(input int limit);
    int waited = 0;
    while (received < expected_total && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (received < expected_total) begin
      fail($sformatf("%0d of %0d result beats after %0d cycles", received, expected_total, limit));
    end else begin
      $display("standby: cycle %0d, all %0d result beats taken", cycle, expected_total);
    end
  endtask

  task automatic wait_ack(input logic level, input int limit);
    int waited = 0;
    while (pwr_ack !== level && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pwr_ack !== level) begin
      fail($sformatf("pwr_ack not %b after %0d cycles", level, limit));
    end else begin
      $display("standby: cycle %0d, pwr_ack %b", cycle, level);
    end
  endtask

  // Collapse the engine rail: every engine output, register and memory word unknown
  task automatic rail_down();
    collapse_engines();
    rail_off = 1'b1;
    $display("standby: cycle %0d, VDD_AE off, engine state forced unknown", cycle);
  endtask

  task automatic rail_up();
    restore_engines();
    probe_clamps();
    rail_off = 1'b0;
    $display("standby: cycle %0d, VDD_AE on, engine state released (still unknown)", cycle);
  endtask

  string before_case;
  string after_case;

  initial begin
    if (!$value$plusargs("before=%s", before_case)) begin
      before_case = "tests/cases/sequence/seg0";
    end
    if (!$value$plusargs("after=%s", after_case)) begin
      after_case = "tests/cases/sequence/seg2";
    end

    // Start from all unknown with the engine rail off
    rail_down();
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    checking = 1'b1;
    $display("standby: cycle %0d, reset released, checking for unknowns", cycle);

    // Bring the engines up
    phase = "power-up";
    repeat (4) @(posedge clk);
    @(negedge clk);
    pwr_good = 1'b1;
    repeat (2) @(posedge clk);
    rail_up();
    @(negedge clk);
    pwr_req = 1'b1;
    wait_ack(1'b1, 200);

    // Write the channel table and run cells under back-pressure
    phase = "before";
    load_case(before_case);
    expect_results();
    fork
      send(0, in_count);
      for (int i = 0; received < expected_total && i < 200000; i++) begin
        @(negedge clk);
        m_axis_tready = (i % 5) != 0;
      end
    join
    @(negedge clk);
    m_axis_tready = 1'b1;
    wait_results(200000);

    // Enter standby
    phase = "drain";
    @(negedge clk);
    pwr_req = 1'b0;
    wait_ack(1'b0, 100000);
    @(posedge clk);
    #(PERIOD / 2);
    $display("standby: %0d always-on flops were never loaded since reset:", never_known);
    begin
      int lost;
      int never;
      check_state(lost, never, 2'b10);
    end
    phase = "standby";
    rail_down();
    repeat (4) @(posedge clk);
    @(negedge clk);
    pwr_good = 1'b0;

    // Keep the always-on logic busy while the rail is off
    repeat (50) @(posedge clk);
    write_register(8'h00, 32'h0000_0400);
    write_register(8'h01, 32'd8);
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      m_axis_tready = i[2];
    end
    @(negedge clk);
    m_axis_tready = 1'b1;
    repeat (50) @(posedge clk);
    $display("standby: cycle %0d, %0d edges checked with the rail off", cycle, standby_edges);

    // Restore the rail and wake the engines
    phase = "wake";
    @(negedge clk);
    pwr_good = 1'b1;
    repeat (3) @(posedge clk);
    rail_up();
    @(negedge clk);
    pwr_req = 1'b1;
    wait_ack(1'b1, 200);

    // Write the table again and check the cells' targets
    phase = "after";
    load_case(after_case);
    expect_results();
    send(0, in_count);
    $display("standby: cycle %0d, %0d ingress beats sent after the wake", cycle, in_count);
    wait_results(200000);
    repeat (20) @(posedge clk);

    if (standby_edges < 300) begin
      fail($sformatf("only %0d edges checked with the rail off", standby_edges));
    end
    $display("standby: %0d always-on flops and %0d clock gates checked at every edge, %0d never loaded",
             ALWAYS_ON_FLOPS, ALWAYS_ON_GATES, never_known);
    $display("standby: %0d registers and %0d memory words of each engine forced unknown while off",
             ENGINE_REGISTERS, ENGINE_MEMORY_WORDS);
    errors += u_wake_check.finish(16, 0);
    if (errors == 0) begin
      $display("standby: PASS");
    end else begin
      $error("standby: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
