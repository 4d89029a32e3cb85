018 Release sign-off from a clean checkout
==========================================

``make release`` (``make signoff`` with sign-off's release bars) ran at commit
6ddc584 in a fresh clone with an empty build folder, at ``THREADS=8``. It
rebuilt both levels to GDS, ran the whole sign-off of each level with
``--release`` and then every check of the project's own. The layout took 10
minutes for the engine and 3 for the top, the engine's sign-off 55 minutes,
the top's 49 and the own checks 4, so the run took 2 hours in all. Both
levels say SIGNOFF PASS, and all 19 steps passed.

The rebuilt layouts equal those of run 014. Synthesis, the placed and routed
DEF, the final netlists, the parasitics and the engine's LEF and Liberty
views are byte for byte the same apart from their date lines, so nothing in
the flow depends on an input that is not committed, a seed, a date or the
build folder's history. The engine's record of run 014 and the top's,
written by its own run 014, were both compared by this run and passed.

Engine
------

.. code-block:: text

   PASS  slack        54 of 54 items passed, 411 s
   PASS  rtl          7 of 7 items passed, 1316 s
   PASS  drc          3 of 3 items passed, 2168 s
   PASS  mutants      2 of 2 items passed, 2623 s
   PASS  gatesim      22 of 22 items passed, 2719 s
   PASS  power        3 of 3 items passed, 3116 s
   PASS  ir           2 of 2 items passed, 3286 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS doa_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top
---

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 142 s
   PASS  gatesim      24 of 24 items passed, 316 s
   PASS  slack        51 of 51 items passed, 742 s
   PASS  power        3 of 3 items passed, 759 s
   PASS  mutants      2 of 2 items passed, 956 s
   PASS  ir           3 of 3 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 2904 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS doa_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Lock is not applicable in a clone that stands alone, since the locked limits
are compared only where the project sits beside them. The goals are the
frozen outlines (engine 18,984 um², top 198,930 um²), met at 18,983.7 and
198,929.9 um².

Against run 014
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 014
     - run 018
     - cause
   * - setup at SS, engine and top
     - +25.1, +18.9 ps
     - +25.1, +18.9 ps
     -
   * - hold at FF, engine and top
     - +11.8, +7.7 ps
     - +11.8, +7.7 ps
     -
   * - power, engine and top
     - 86.5, 696.2 mW
     - 86.5, 696.2 mW
     -
   * - IR drop, engine and top (VDD_AE)
     - 0.30%, 1.42%
     - 0.30%, 1.42%
     -
   * - placed cells, engine and top
     - 51,801, 10,033
     - 51,801, 10,033
     -
   * - flat timing, SS setup and FF hold
     - +17.1, +9.3 ps (run 013)
     - +17.1, +9.3 ps
     -
   * - engine mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - ``pacing`` run (015)
   * - top mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - ``cutoff`` run (016)
   * - bench time, top
     - 28.4 s
     - 30.9 s
     - ``pacing`` and ``cutoff`` runs
   * - engine compare points on random cycles
     - 2,232 of 18,872
     - 2,232 of 18,872
     - see below

An earlier try of the engine's release run, on the same layout while other
jobs loaded the machine (a load average of 37 on 15 cores), left 5,901
compare points of the RTL check to random cycles instead of 2,232. The
check's proof was then run with a conflict limit of 100 in place of 3,000
(its command line in the run folder), so its effort depends on the load. The check still
passed. That try was stopped before it ended, and the run above was made
with the machine free of other work, so run the release alone to repeat
its figures.

Worst paths
-----------

Times in ps from the clock edge at ``clk``.

Engine setup at SS. The magnitude squarer's first stage: the partial product
of ``spectrum_q[31:16]`` and ``spectrum_q[15:0]``. The input bit fans out to
26 loads through one OR gate (61 ps), and seven full adders of the
reduction then take most of the path.

.. code-block:: text

   Startpoint: g_lane[0].u_lane.spectrum_q[17]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.u_magnitude.q_high_low[23]$_DFF_P_
        217.9  ^ g_lane[0].u_lane.spectrum_q[17]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_SL)
        280.2  v g_lane[0].u_lane.spectrum_q[17]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
        318.2  ^ _056960_/Y (XNOR2x2_ASAP7_75t_SL)
        379.0  ^ _057134_/Y (OR2x2_ASAP7_75t_SL)
          ...
       1065.2  ^ _089864_/Y (XOR2x2_ASAP7_75t_L)
       1065.3  ^ g_lane[0].u_lane.u_magnitude.q_high_low[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       1129.3  ^ g_lane[0].u_lane.u_magnitude.q_high_low[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       1101.3  clock uncertainty (-28.0)
       1124.5  clock reconvergence pessimism (+23.2)
       1090.3  library setup time (-34.1)
         25.1  slack

Engine hold at FF. A scan hop with no logic from lane 2 to lane 0, whose
capture clock arrives 23 ps after its launch clock.

.. code-block:: text

   Startpoint: g_lane[2].u_lane.candidate_i[19]$_DFF_P_
   Endpoint: g_lane[0].u_lane.candidate_i[19]$_DFF_P_
        107.9  ^ g_lane[2].u_lane.candidate_i[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        146.9  v g_lane[2].u_lane.candidate_i[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        147.1  v g_lane[0].u_lane.candidate_i[19]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        131.1  ^ g_lane[0].u_lane.candidate_i[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        139.1  clock uncertainty (+8.0)
        130.6  clock reconvergence pessimism (-8.5)
        135.3  library hold time (+4.7)
         11.8  slack

Top setup at SS. An ingress input, whose budget counts from the reference
register ``u_power.u_good_sync.first_stage`` (561 ps, the first line) plus
613 ps. Four hold buffers (120 ps) and the port buffer follow the pin, and
the capturing register is clocked 85 ps before the reference.

.. code-block:: text

   Startpoint: s_axis_tdata[20]
   Endpoint: u_ingress.entry_data[1][20]$_DFFE_PP_
        561.2  ^ u_power.u_good_sync.first_stage$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       1243.9  v hold2821/Y (BUFx4_ASAP7_75t_R)
       1263.0  v hold2822/Y (BUFx2_ASAP7_75t_SL)
       1287.4  v hold2823/Y (BUFx4_ASAP7_75t_SL)
          ...
       1355.4  v port_buffer_s_axis_tdata_20_/Y (BUFx4_ASAP7_75t_R)
       1355.6  v u_ingress.entry_data[1][20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       1418.6  ^ u_ingress.entry_data[1][20]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       1390.6  clock uncertainty (-28.0)
       1390.6  clock reconvergence pessimism (+0.0)
       1374.5  library setup time (-16.2)
         18.9  slack

Top hold at FF. A scan hop with no logic inside ``u_station1``.

.. code-block:: text

   Startpoint: u_station1.load_out_data[51]$_DFF_P_
   Endpoint: u_station1.load_out_data[9]$_DFF_P_
        308.7  ^ u_station1.load_out_data[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        346.1  v u_station1.load_out_data[51]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        346.2  v u_station1.load_out_data[9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        356.1  ^ u_station1.load_out_data[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        364.1  clock uncertainty (+8.0)
        330.6  clock reconvergence pessimism (-33.5)
        338.5  library hold time (+7.9)
          7.7  slack

Flat setup at SS. The magnitude's second stage in ``u_engine6``, lane 3,
where the sum of the partial products ripples through full adders. It is
8 ps worse than the engine's own worst path, which starts its clocks at the
engine's pin.

.. code-block:: text

   Startpoint: u_engine6/g_lane[3].u_lane.u_magnitude.q_low_low[0]$_DFF_P_
   Endpoint: u_engine6/g_lane[3].u_lane.u_magnitude.magnitude[30]$_DFF_P_
        553.6  ^ u_engine6/g_lane[3].u_lane.u_magnitude.q_low_low[0]$_DFF_P_/CLK (SDFHx1_ASAP7_
        627.4  v u_engine6/g_lane[3].u_lane.u_magnitude.q_low_low[0]$_DFF_P_/QN (SDFHx1_ASAP7_7
        657.1  v u_engine6/_058694_/Y (OR2x2_ASAP7_75t_SL)
        677.9  ^ u_engine6/_058696_/CON (FAx1_ASAP7_75t_SL)
          ...
       1406.5  ^ u_engine6/_069554_/Y (INVx1_ASAP7_75t_L)
       1406.6  ^ u_engine6/g_lane[3].u_lane.u_magnitude.magnitude[30]$_DFF_P_/D (SDFHx1_ASAP7_7
       1417.1  ^ u_engine6/g_lane[3].u_lane.u_magnitude.magnitude[30]$_DFF_P_/CLK (SDFHx1_ASAP7
       1389.1  clock uncertainty (-28.0)
       1457.1  clock reconvergence pessimism (+68.0)
       1423.7  library setup time (-33.4)
         17.1  slack

Flat hold at FF. The same scan hop as the top's own worst hold path.

.. code-block:: text

   Startpoint: u_station1.load_out_data[51]$_DFF_P_
   Endpoint: u_station1.load_out_data[9]$_DFF_P_
        301.7  ^ u_station1.load_out_data[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        339.5  v u_station1.load_out_data[51]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        339.6  v u_station1.load_out_data[9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        347.2  ^ u_station1.load_out_data[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        355.2  clock uncertainty (+8.0)
        322.4  clock reconvergence pessimism (-32.8)
        330.3  library hold time (+7.9)
          9.3  slack

Not covered
-----------

* DRC ran on 41 of the engine's 204 windows and 412 of the top's 2,059, and
  the markers in rules that stock blocks break too are not judged.
* 2,232 compare points of the engine's RTL check rest on random cycles. Run
  017 proves 2,062 of them by the project's own jobs.
* Top mutants 21, 24, 90 and 105 and engine mutant 91 survive sign-off's
  bench. Run 016 proves 24 and 90 equal to the design and catches the other
  three with the probes of ``make bench``, which sign-off cannot build.
* The SRAMs' views are typical-only, and their power is Liberty's plus 1.5
  mW each, so every SRAM-touching figure is an estimate.
