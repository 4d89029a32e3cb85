// Nizwa-DOA top testbench
module doa_tb;

  import doa_tb_pkg::*;

  // clock and cycle count
  real period_ns = 0.943;
  logic clk = 1'b0;
  int cycle = 0;

  // ports of the design
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic pwr_req;
  logic pwr_ack;
  logic pwr_good;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic [3:0] scan_out;

  // The bench's copy of the two-flop reset synchronizer. It starts released,
  // so that the first two edges are not judged.
  logic reset_stage1 = 1'b1;
  logic reset_stage2 = 1'b1;
  logic in_reset;
  logic armed = 1'b0;

  assign in_reset = !reset_stage2;

  // run control
  string test = "";
  string cases = "tests/cases";
  int watchdog = 1500000;
  int stall_limit = 80000;
  int progress_mark = 0;
  bit run_complete = 0;

  // eight-target cell at 4 lanes
  localparam int CELL_CYCLES_LIMIT = 25700;

  // idle spell before the last eight cells of early, longer than any cell
  localparam int IDLE_CYCLES = 30000;

  // The response fill keeps every engine busy after a table packet, so the
  // workload holds its first snapshot back until the fill must be over.
  localparam int FILL_ALLOWANCE = 25700;

  // The cutoff run pulses rst_n this long after the table's last beat: 13
  // cycles to the fill, the fill's 24,576, 10 more to the filters and 24,574
  // steps of the filter, less the four edges from here to the engines' last
  // clock edge. The latencies were measured on the RTL.
  localparam int CUTOFF_CYCLES = 49169;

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

  doa_tb_source u_source (
    .clk(clk),
    .cycle(cycle),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready)
  );

  doa_tb_sink u_sink (
    .clk(clk),
    .cycle(cycle),
    .in_reset(in_reset),
    .armed(armed),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  doa_tb_protocol u_protocol (
    .clk(clk),
    .cycle(cycle),
    .in_reset(in_reset),
    .armed(armed),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .pwr_ack(pwr_ack),
    .scan_out(scan_out)
  );

  doa_tb_power u_power (
    .clk(clk),
    .cycle(cycle),
    .in_reset(in_reset),
    .armed(armed),
    .pwr_ack(pwr_ack),
    .pwr_req(pwr_req),
    .pwr_good(pwr_good)
  );

`ifdef DOA_TB_PROBES
  // Power probes on the RTL (make bench only, see doa_tb_probes.sv). An
  // engine is off once the rail has been down for six edges in a row (two
  // to synchronize pwr_good, two to confirm the loss, and the registered
  // enable), or once pwr_req and pwr_ack have both been low for 24, which
  // covers a wake of 16 cycles that pwr_req left during its course.
  int rail_down_edges = 0;
  int released_edges = 0;
  logic engine_off;

  assign engine_off = rail_down_edges >= 6 || released_edges >= 24;

  always @(posedge clk) begin
    rail_down_edges <= (!scan_en && pwr_good === 1'b0) ? rail_down_edges + 1 : 0;
    released_edges <= (!scan_en && pwr_req === 1'b0 && pwr_ack === 1'b0) ? released_edges + 1 : 0;
  end

  `define DOA_TB_LANE(E, L) dut.u_engine``E.g_lane[L].u_lane.g_row[0].g_memory
  `define DOA_TB_PROBE(E) \
    doa_tb_engine_probe #(.ENGINE(E)) u_probe``E ( \
      .clk(clk), \
      .cycle(cycle), \
      .armed(armed), \
      .engine_off(engine_off), \
      .engine_clk(dut.u_clock_gate``E.clk_gated), \
      .rst(dut.u_engine``E.rst), \
      .enables({dut.u_engine``E.u_load.u_snapshot0.enable, dut.u_engine``E.u_load.u_snapshot1.enable, \
                dut.u_engine``E.u_load.u_channel_table.enable, \
                `DOA_TB_LANE(E, 0).u_spectrum.read_enable, `DOA_TB_LANE(E, 0).u_spectrum.write_enable, \
                `DOA_TB_LANE(E, 0).u_response.enable, \
                `DOA_TB_LANE(E, 1).u_spectrum.read_enable, `DOA_TB_LANE(E, 1).u_spectrum.write_enable, \
                `DOA_TB_LANE(E, 1).u_response.enable, \
                `DOA_TB_LANE(E, 2).u_spectrum.read_enable, `DOA_TB_LANE(E, 2).u_spectrum.write_enable, \
                `DOA_TB_LANE(E, 2).u_response.enable, \
                `DOA_TB_LANE(E, 3).u_spectrum.read_enable, `DOA_TB_LANE(E, 3).u_spectrum.write_enable, \
                `DOA_TB_LANE(E, 3).u_response.enable}), \
      .response_write({`DOA_TB_LANE(E, 3).u_response.enable & `DOA_TB_LANE(E, 3).u_response.write_enable, \
                       `DOA_TB_LANE(E, 2).u_response.enable & `DOA_TB_LANE(E, 2).u_response.write_enable, \
                       `DOA_TB_LANE(E, 1).u_response.enable & `DOA_TB_LANE(E, 1).u_response.write_enable, \
                       `DOA_TB_LANE(E, 0).u_response.enable & `DOA_TB_LANE(E, 0).u_response.write_enable}), \
      .response_address('{`DOA_TB_LANE(E, 0).u_response.address, `DOA_TB_LANE(E, 1).u_response.address, \
                          `DOA_TB_LANE(E, 2).u_response.address, `DOA_TB_LANE(E, 3).u_response.address}) \
    );

  `DOA_TB_PROBE(0)
  `DOA_TB_PROBE(1)
  `DOA_TB_PROBE(2)
  `DOA_TB_PROBE(3)
  `DOA_TB_PROBE(4)
  `DOA_TB_PROBE(5)
  `DOA_TB_PROBE(6)
  `DOA_TB_PROBE(7)
`endif

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    u_power.quarter_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
    if (!in_reset && u_protocol.reset_edges > 0) begin
      armed <= 1'b1;
    end
  end

  // watchdog
  always @(posedge clk) begin
    int latest;

    latest = progress_mark;
    if (u_source.last_handshake > latest) begin
      latest = u_source.last_handshake;
    end
    if (u_sink.last_handshake > latest) begin
      latest = u_sink.last_handshake;
    end
    if (cycle > watchdog) begin
      stop($sformatf("watchdog: the run passed %0d cycles", watchdog));
    end else if (cycle - latest > stall_limit) begin
      stop($sformatf("watchdog: no transfer for %0d cycles at cycle %0d (%s: %0d of %0d beats sent; %s: %0d of %0d cells received, missing%s; pwr_req %b pwr_good %b pwr_ack %b)",
                     stall_limit, cycle, u_source.name, u_source.position, u_source.count, u_sink.name,
                     u_sink.received, u_sink.bursts, u_sink.missing(), pwr_req, pwr_good, pwr_ack));
    end
  end

  task automatic stop(input string text);
    fail(text);
    $finish;
  endtask

  // Case files

  function automatic string segment_path(input int number, input string direction);
    return $sformatf("%s/%s/seg%0d.%s.hex", cases, test, number, direction);
  endfunction

  function automatic bit segment_exists(input int number);
    int file;
    file = $fopen(segment_path(number, "in"), "r");
    if (file == 0) begin
      return 0;
    end
    $fclose(file);
    return 1;
  endfunction

  task automatic load_source(input int number);
    bit ok;
    u_source.load(segment_path(number, "in"), $sformatf("seg%0d", number), ok);
    if (!ok) begin
      stop($sformatf("%s seg%0d: cannot read the ingress beats", test, number));
    end
    note($sformatf("seg%0d: %0d ingress beats in %0d packets", number, u_source.count, u_source.packets));
  endtask

  task automatic load_sink(input int number);
    bit ok;
    u_sink.load(segment_path(number, "out"), $sformatf("seg%0d", number), ok);
    if (!ok) begin
      stop($sformatf("%s seg%0d: cannot read the expected results", test, number));
    end
    note($sformatf("seg%0d: %0d cells, %0d result beats expected", number, u_sink.bursts, u_sink.count));
  endtask

  // Waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    progress_mark = cycle;
  endtask

  task automatic wait_sent();
    while (!u_source.done()) begin
      @(posedge clk);
    end
    note($sformatf("%s: every beat taken by cycle %0d", u_source.name, cycle));
  endtask

  task automatic wait_results();
    while (!u_sink.complete()) begin
      @(posedge clk);
    end
    note($sformatf("%s: all %0d cells received by cycle %0d", u_sink.name, u_sink.bursts, cycle));
  endtask

  task automatic wait_ack(input logic level, input int limit, input string what);
    int start;
    start = cycle;
    while (pwr_ack !== level) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        stop($sformatf("%s: pwr_ack not %b within %0d cycles (pwr_req %b pwr_good %b)", what, level, limit,
                       pwr_req, pwr_good));
      end
    end
    progress_mark = cycle;
  endtask

  // Hold pwr_ack at a level for a number of cycles.
  task automatic hold_ack(input logic level, input int count, input string what);
    repeat (count) begin
      @(posedge clk);
      if (pwr_ack !== level) begin
        fail($sformatf("%s: pwr_ack is %b at cycle %0d, expected %b (pwr_req %b pwr_good %b)", what, pwr_ack,
                       cycle, level, pwr_req, pwr_good));
        break;
      end
    end
    progress_mark = cycle;
  endtask

  // Reset and power

  // Drive rst_n a quarter period after an edge, as an asynchronous input.
  task automatic drive_reset(input logic level);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = level;
  endtask

  task automatic bench_start(input bit rail_up);
    if (rail_up) begin
      u_power.pwr_good = 1'b1;
      u_power.pwr_req = 1'b1;
    end
    wait_cycles(8);
    drive_reset(1'b1);
    while (in_reset || u_protocol.reset_edges == 0) begin
      @(posedge clk);
    end
    note($sformatf("reset released, first cycle after it is %0d", cycle));
  endtask

  task automatic power_up();
    wait_cycles(4);
    u_power.rail(1'b1);
    wait_cycles(8);
    u_power.request(1'b1);
    wait_ack(1'b1, 400, "power-up");
  endtask

  // Take the rail down after pwr_ack has fallen, then up again.
  task automatic rail_cycle(input int off_cycles);
    wait_cycles(20);
    u_power.rail(1'b0);
    wait_cycles(off_cycles);
    u_power.rail(1'b1);
    wait_cycles(20);
  endtask

  // Pulse rst_n and hold s_axis_tvalid high across it. The source is
  // switched to the next stream while the design is in reset, and the cycle
  // in which that stream's first beat is taken is returned.
  task automatic reset_pulse(input int next_segment, output int first_cycle);
    int release_cycle;

    if (s_axis_tvalid !== 1'b1) begin
      fail($sformatf("reset at cycle %0d: s_axis_tvalid is not high", cycle));
    end
    note($sformatf("rst_n falls after cycle %0d", cycle));
    drive_reset(1'b0);
    while (!in_reset) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    load_source(next_segment);
    u_source.start();
    load_sink(next_segment);
    u_sink.stall_burst = -1;
    u_sink.stalled = 0;
    wait_cycles(12);
    drive_reset(1'b1);
    while (in_reset) begin
      @(posedge clk);
    end
    wait_cycles(4);
    release_cycle = u_protocol.release_cycle;
    note($sformatf("rst_n rose, first cycle after the reset is %0d", release_cycle));
    first_cycle = u_source.accepted_cycle[0];
    if (first_cycle != release_cycle) begin
      fail($sformatf("seg%0d: first beat taken at cycle %0d, not in the first cycle after the reset (%0d)",
                     next_segment, first_cycle, release_cycle));
    end
    if (pwr_req !== 1'b1 || pwr_good !== 1'b1) begin
      fail("reset: pwr_req or pwr_good did not stay high");
    end
    wait_ack(1'b1, 400, "engines after reset");
  endtask

  // Every cell of the drained segment arrives, and pwr_ack falls only after the last one.
  task automatic check_drain(input string what);
    int latest;
    int last_tag;

    wait_cycles(2);
    repeat (500) begin
      if (u_sink.complete()) begin
        break;
      end
      @(posedge clk);
    end
    if (!u_sink.complete()) begin
      fail($sformatf("%s: %0d of %0d cells arrived in the drain, missing%s", what, u_sink.received, u_sink.bursts,
                     u_sink.missing()));
      return;
    end
    latest = -1;
    last_tag = 0;
    for (int b = 0; b < u_sink.bursts; b++) begin
      if (u_sink.burst_cycle[b] > latest) begin
        latest = u_sink.burst_cycle[b];
        last_tag = u_sink.burst_tag[b];
      end
    end
    if (latest >= u_power.ack_fall_cycle) begin
      fail($sformatf("%s: pwr_ack fell at cycle %0d, but the last beat of cell %08h was taken at cycle %0d",
                     what, u_power.ack_fall_cycle, last_tag, latest));
    end else begin
      note($sformatf("%s: all %0d cells arrived by cycle %0d, pwr_ack fell at cycle %0d", what, u_sink.bursts,
                     latest, u_power.ack_fall_cycle));
    end
  endtask

  // Segments

  task automatic run_segment(input int number);
    load_source(number);
    load_sink(number);
    u_source.start();
    wait_sent();
    wait_results();
  endtask

  task automatic run_all();
    int number;
    number = 0;
    while (segment_exists(number)) begin
      run_segment(number);
      number++;
    end
    if (number == 0) begin
      stop($sformatf("no segments in %s/%s", cases, test));
    end
  endtask

  // Wait for traffic to settle and check that nothing more leaves.
  task automatic quiet_tail(input int count);
    int beats_before;
    beats_before = u_sink.beats_total;
    wait_cycles(count);
    if (u_sink.beats_total != beats_before || u_sink.open_length != 0) begin
      fail($sformatf("%0d result beats after the last expected cell", u_sink.beats_total - beats_before));
    end
  endtask

  // Runs

  task automatic run_workload();
    bench_start(0);
    power_up();
    u_source.table_hold = FILL_ALLOWANCE;
    run_all();
    workload_figures();
  endtask

  task automatic run_plain();
    bench_start(0);
    power_up();
    run_all();
  endtask

  // Hold the last eight snapshots until the engines have been idle for a while.
  task automatic run_early();
    int snapshots;
    int held;

    bench_start(0);
    power_up();
    load_source(0);
    load_sink(0);
    snapshots = 0;
    held = -1;
    for (int p = u_source.packets - 1; p >= 0 && snapshots < 8; p--) begin
      if (u_source.packet_kind[p] == 4'd1) begin
        snapshots++;
        held = p;
      end
    end
    u_source.pause_line = u_source.packet_first[held];
    u_source.start();
    while (u_sink.received < u_sink.bursts - 8) begin
      @(posedge clk);
    end
    note($sformatf("seg0: %0d cells received by cycle %0d, the last eight held for %0d cycles", u_sink.received,
                   cycle, IDLE_CYCLES));
    wait_cycles(IDLE_CYCLES);
    u_source.pause_line = -1;
    wait_sent();
    wait_results();
  endtask

  // The last cell and the header alone behind it must go to the engine that took the first snapshot.
  task automatic run_pacing();
    int snapshots [$];
    int chosen [3];
    int engines [3];
    int b;

    bench_start(0);
    power_up();
    run_segment(0);

    // engines of the first snapshot, the last cell and the last snapshot
    for (int p = 0; p < u_source.packets; p++) begin
      if (u_source.packet_kind[p] == 4'd1) begin
        snapshots.push_back(p);
      end
    end
    chosen[0] = snapshots[0];
    chosen[1] = snapshots[snapshots.size() - 2];
    chosen[2] = snapshots[snapshots.size() - 1];
    for (int i = 0; i < 3; i++) begin
      b = u_sink.find_burst(u_source.packet_tag[chosen[i]]);
      engines[i] = (b >= 0 && u_sink.burst_seen[b]) ? u_sink.burst_engine[b] : -1;
    end
    if (engines[0] < 0 || engines[1] != engines[0] || engines[2] != engines[0]) begin
      fail($sformatf("pacing: the first snapshot, the last cell and the last snapshot went to engines %0d, %0d and %0d",
                     engines[0], engines[1], engines[2]));
    end else begin
      note($sformatf("pacing: the last cell and the header behind it both went to engine %0d", engines[0]));
    end
  endtask

  task automatic run_backpressure();
    bench_start(0);
    power_up();
    u_sink.ready_mode = 1;
    u_sink.ready_percent = 55;
    u_source.gap_percent = 20;
    run_all();
  endtask

  task automatic run_standby();
    bench_start(0);
    power_up();

    // standby entry while seg0's cells are in process
    load_source(0);
    load_sink(0);
    u_source.start();
    wait_sent();
    wait_cycles(64);
    if (u_sink.received != 0) begin
      fail("standby: seg0 cells finished before standby entry");
    end
    u_power.request(1'b0);
    load_source(1);
    u_source.start();
    wait_ack(1'b0, 120000, "drain");
    check_drain("standby");
    load_sink(1);

    // rail off and on, then wake
    rail_cycle(200);

    // check that the clear and register writes ahead of seg1's table landed in standby
    if (u_source.position < u_source.first_forwarded()) begin
      fail($sformatf("standby: %0d of the %0d beats ahead of seg1's table were taken while the engines were off",
                     u_source.position, u_source.first_forwarded()));
    end else begin
      note($sformatf("standby: the %0d beats ahead of seg1's table were taken while the engines were off",
                     u_source.first_forwarded()));
    end
    u_power.request(1'b1);
    wait_ack(1'b1, 400, "wake");
    wait_sent();
    wait_results();

    // A request while the rail is still up after standby must wait for the rail to cycle.
    u_power.request(1'b0);
    wait_ack(1'b0, 2000, "idle standby");
    u_power.request(1'b1);
    hold_ack(1'b0, 400, "request before the rail went down");
    u_power.rail(1'b0);
    wait_cycles(100);
    u_power.rail(1'b1);
    wait_ack(1'b1, 400, "wake after the rail cycled");
    run_segment(1);
  endtask

  task automatic run_reset();
    int first_cycle;
    int middle;

    bench_start(0);
    power_up();

    // reset while seg0's snapshots stream in
    load_source(0);
    load_sink(0);
    u_source.start();
    middle = u_source.packet_first[u_source.packets / 2] + 20;
    while (u_source.position < middle) begin
      @(posedge clk);
    end
    reset_pulse(0, first_cycle);
    note($sformatf("seg0 restarted, first beat taken at cycle %0d", first_cycle));

    // reset while a result burst is open and seg1 waits at the table
    wait_sent();
    load_source(1);
    u_source.start();
    u_sink.stall_burst = u_sink.bursts_total + 2;
    while (!u_sink.stalled) begin
      @(posedge clk);
    end
    wait_cycles(3);
    note($sformatf("seg0: %0d of %0d cells received before the reset", u_sink.received, u_sink.bursts));
    reset_pulse(1, first_cycle);
    note($sformatf("seg1 restarted, first beat taken at cycle %0d", first_cycle));
    wait_sent();
    wait_results();
  endtask

  // Pulse rst_n so that the engines' last clock edge leaves every matched
  // filter two channels short of its end. seg0's eight cells are queued
  // while the response fill runs, so every filter starts as the fill ends,
  // CUTOFF_CYCLES after the table's last beat is taken.
  task automatic run_cutoff();
    int table_cycle;
    int first_cycle;

    bench_start(0);
    power_up();
    load_source(0);
    load_sink(0);
    u_source.start();
    wait_sent();
    table_cycle = u_source.accepted_cycle[u_source.packet_last[1]];
    note($sformatf("cutoff: table's last beat taken at cycle %0d", table_cycle));

    // offer seg1, whose table waits at its header
    load_source(1);
    u_source.start();
    while (cycle < table_cycle + CUTOFF_CYCLES) begin
      @(posedge clk);
    end
    reset_pulse(1, first_cycle);
    note($sformatf("seg1 restarted, first beat taken at cycle %0d", first_cycle));
    wait_sent();
    wait_results();
  endtask

  task automatic run_fault();
    int acks;
    int fault_cycle;
    int held_packet;
    logic [31:0] held_tag;
    int b;

    bench_start(0);
    power_up();

    // seg0 with a one-sample glitch while the cells are processed
    load_source(0);
    load_sink(0);
    u_source.start();
    wait_sent();
    acks = u_power.ack_falls;
    wait_cycles(500);
    u_power.glitch();
    wait_results();
    if (u_power.ack_falls != acks) begin
      fail("fault: pwr_ack fell after a one-sample glitch");
    end

    // seg1: hold the last snapshot after its 20th data beat
    load_source(1);
    load_sink(1);
    held_packet = u_source.packets - 1;
    held_tag = u_source.packet_tag[held_packet];
    u_source.pause_line = u_source.packet_first[held_packet] + 21;
    u_source.start();
    while (u_source.position < u_source.pause_line) begin
      @(posedge clk);
    end
    note($sformatf("seg1: snapshot %08h held after 20 data beats at cycle %0d", held_tag, cycle));

    // drop pwr_good while a burst is open on m_axis
    u_sink.stall_burst = u_sink.bursts_total;
    while (!u_sink.stalled) begin
      @(posedge clk);
    end
    u_sink.fault_armed = 1;
    u_power.rail(1'b0);
    fault_cycle = cycle;
    wait_cycles(8);
    u_sink.stalled = 0;
    u_sink.stall_burst = -1;
    while (u_sink.fault_beats == 0) begin
      @(posedge clk);
      if (cycle - fault_cycle > 2000) begin
        stop("fault: no fault beat within 2000 cycles of the loss of pwr_good");
      end
    end
    wait_cycles(4);
    if (pwr_ack !== 1'b0) begin
      fail($sformatf("fault: pwr_ack still high at cycle %0d after the fault beat", cycle));
    end
    if (u_sink.cut == 0) begin
      note("fault: no burst was cut; the open burst left whole");
    end
    note($sformatf("seg1: %0d of %0d cells whole, %0d cut", u_sink.received - u_sink.cut, u_sink.bursts, u_sink.cut));

    quiet_tail(300);

    // Restart with pwr_req held high. The rest of the held snapshot follows
    // only now, so that a restarted engine would see it if it were forwarded.
    u_power.rail(1'b1);
    wait_ack(1'b1, 400, "restart after the fault");
    u_source.pause_line = -1;
    wait_sent();
    quiet_tail(300);
    b = u_sink.find_burst(held_tag);
    if (b >= 0 && u_sink.burst_seen[b]) begin
      fail($sformatf("fault: snapshot %08h, forwarded when the fault came, was answered", held_tag));
    end
    run_segment(2);
  endtask

  task automatic run_sequence();
    int fault_cycle;
    int acks;

    // cold start with the rail already up
    bench_start(1);
    wait_ack(1'b1, 400, "cold start with the rail up");

    // pwr_req rises again during the drain
    load_source(0);
    load_sink(0);
    u_source.start();
    wait_sent();
    wait_cycles(64);
    u_power.request(1'b0);
    wait_cycles(300);
    if (pwr_ack !== 1'b1 || u_sink.complete()) begin
      fail("sequence: the drain was not under way when pwr_req rose again");
    end
    u_power.request(1'b1);
    wait_ack(1'b0, 120000, "drain with pwr_req high again");
    check_drain("sequence");
    hold_ack(1'b0, 300, "off with the rail not yet cycled");
    rail_cycle(100);
    wait_ack(1'b1, 400, "wake after the drain");
    run_segment(1);

    // standby with every engine idle
    u_power.request(1'b0);
    wait_ack(1'b0, 2000, "idle standby");
    rail_cycle(100);
    u_power.request(1'b1);
    wait_ack(1'b1, 400, "wake from idle standby");

    // loss of pwr_good during a drain
    load_source(2);
    load_sink(2);
    u_source.start();
    wait_sent();
    wait_cycles(64);
    u_power.request(1'b0);
    wait_cycles(200);
    u_sink.fault_armed = 1;
    u_power.rail(1'b0);
    fault_cycle = cycle;
    while (u_sink.fault_beats == 0) begin
      @(posedge clk);
      if (cycle - fault_cycle > 2000) begin
        stop("sequence: no fault beat within 2000 cycles of the loss of pwr_good in drain");
      end
    end
    wait_cycles(4);
    if (pwr_ack !== 1'b0) begin
      fail($sformatf("sequence: pwr_ack still high at cycle %0d after the fault beat", cycle));
    end
    note($sformatf("seg2: %0d of %0d cells received before the fault", u_sink.received, u_sink.bursts));
    quiet_tail(300);
    u_power.rail(1'b1);
    wait_cycles(50);
    u_power.request(1'b1);
    wait_ack(1'b1, 400, "wake after the fault in drain");

    // pwr_req falls again during the wake
    u_power.request(1'b0);
    wait_ack(1'b0, 2000, "idle standby before a short wake");
    rail_cycle(100);
    u_power.request(1'b1);
    wait_cycles(6);
    u_power.request(1'b0);
    hold_ack(1'b0, 100, "wake with pwr_req fallen");
    rail_cycle(100);

    // loss of pwr_good during the wake
    acks = u_power.ack_rises;
    u_sink.fault_beats = 0;
    u_sink.fault_armed = 1;
    u_power.request(1'b1);
    wait_cycles(4);
    u_power.rail(1'b0);
    fault_cycle = cycle;
    while (u_sink.fault_beats == 0) begin
      @(posedge clk);
      if (cycle - fault_cycle > 2000) begin
        stop("sequence: no fault beat within 2000 cycles of the loss of pwr_good in wake");
      end
    end
    note($sformatf("sequence: fault beat %0d cycles after the loss of pwr_good in wake", cycle - fault_cycle));
    quiet_tail(100);
    if (u_power.ack_rises != acks) begin
      fail("sequence: pwr_ack rose during a wake that lost pwr_good");
    end

    // restart and run seg2 in full
    u_power.rail(1'b1);
    wait_ack(1'b1, 400, "wake after the fault in wake");
    run_segment(2);
  endtask

  // Cells of the last segment by engine, and the refusals of malformed snapshots among them
  task automatic engine_summary();
    int cells [8];
    int malformed [8];
    logic [63:0] first;
    string text;

    for (int e = 0; e < 8; e++) begin
      cells[e] = 0;
      malformed[e] = 0;
    end
    for (int b = 0; b < u_sink.bursts; b++) begin
      if (u_sink.burst_seen[b]) begin
        first = u_sink.lines[u_sink.burst_first[b]][63:0];
        cells[u_sink.burst_engine[b]]++;
        if (first[28:24] == {2'd2, 3'd1}) begin
          malformed[u_sink.burst_engine[b]]++;
        end
      end
    end
    text = "";
    for (int e = 0; e < 8; e++) begin
      text = {text, $sformatf(" %0d/%0d", cells[e], malformed[e])};
    end
    note($sformatf("%s: cells/malformed by engine 0 to 7:%s", u_sink.name, text));
  endtask

  // Workload figures

  task automatic workload_figures();
    int worst;
    int cells;
    int header;
    int last;
    int earlier;
    int finished;
    int b;
    bit eight;
    longint total;
    int first;
    int samples;

    worst = -1;
    cells = 0;
    for (int p = 0; p < u_source.packets; p++) begin
      if (u_source.packet_kind[p] != 4'd1) begin
        continue;
      end
      header = u_source.accepted_cycle[u_source.packet_first[p]];
      last = u_source.accepted_cycle[u_source.packet_last[p]];

      // cells accepted and not yet completed when this header was taken
      earlier = 0;
      for (int q = 0; q < u_source.packets; q++) begin
        if (u_source.packet_kind[q] == 4'd1 && u_source.accepted_cycle[u_source.packet_first[q]] < header) begin
          earlier++;
        end
      end
      finished = 0;
      for (int c = 0; c < u_sink.completions; c++) begin
        if (u_sink.completion_cycle[c] <= header) begin
          finished++;
        end
      end

      b = u_sink.find_burst(u_source.packet_tag[p]);
      if (b < 0 || !u_sink.burst_seen[b] || u_sink.burst_cut[b]) begin
        continue;
      end
      eight = u_sink.burst_length[b] == 8;
      for (int k = 0; k < u_sink.burst_length[b]; k++) begin
        if (u_sink.lines[u_sink.burst_first[b] + k][28:27] != 2'd0) begin
          eight = 0;
        end
      end
      if (eight && earlier - finished < 8) begin
        cells++;
        if (u_sink.burst_cycle[b] - last > worst) begin
          worst = u_sink.burst_cycle[b] - last;
        end
        note($sformatf("cell %08h: engine %0d, %0d cells in the engines at its header, %0d cycles",
                       u_source.packet_tag[p], u_sink.burst_engine[b], earlier - finished,
                       u_sink.burst_cycle[b] - last));
      end
    end
    if (cells == 0) begin
      fail("workload: no eight-target cell arrived while an engine was idle");
    end else begin
      $display("FIGURE cell_cycles %0d", worst);
      note($sformatf("cell_cycles over %0d cells, limit %0d", cells, CELL_CYCLES_LIMIT));
      if (worst > CELL_CYCLES_LIMIT) begin
        fail($sformatf("workload: cell_cycles %0d exceeds %0d", worst, CELL_CYCLES_LIMIT));
      end
    end

    // Eight times the mean spacing of completions, after the first wave of eight.
    if (u_sink.completions < 9) begin
      fail($sformatf("workload: %0d cells completed, too few for a sustained rate", u_sink.completions));
    end else begin
      first = u_sink.completions >= 17 ? 8 : 0;
      total = 0;
      samples = 0;
      for (int j = first; j + 8 < u_sink.completions; j++) begin
        total += longint'(u_sink.completion_cycle[j + 8]) - longint'(u_sink.completion_cycle[j]);
        samples++;
      end
      $display("FIGURE sustained_cycles %0d", total / longint'(samples));
      note($sformatf("sustained_cycles over %0d spans of eight completions", samples));
    end
  endtask

  // Main

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      stop("no +test=NAME given");
    end
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("watchdog=%d", watchdog));
    note($sformatf("run %s from %s, clock %0.3f ns", test, cases, period_ns));

    case (test)
      "workload": run_workload();
      "config", "table", "malformed": run_plain();
      "early": run_early();
      "backpressure": run_backpressure();
      "pacing": run_pacing();
      "cutoff": run_cutoff();
      "standby": run_standby();
      "reset": run_reset();
      "fault": run_fault();
      "sequence": run_sequence();
      default: stop($sformatf("unknown test %s", test));
    endcase

    quiet_tail(500);
    engine_summary();
    note($sformatf("%s done at cycle %0d: %0d bursts, %0d beats received, %0d cycles with an unknown output", test,
                   cycle, u_sink.bursts_total, u_sink.beats_total, u_protocol.unknown_cycles));
    run_complete = 1;
    $finish;
  end

  final begin
    if (!run_complete && failure_total == 0) begin
      fail("the run ended before its last step");
    end
    foreach (failures[i]) begin
      $error("%s", failures[i]);
    end
    if (failure_total > failures.size()) begin
      $error("%0d more mismatches", failure_total - failures.size());
    end
    if (failure_total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
