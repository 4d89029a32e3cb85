diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -109,6 +109,34 @@
 a file differs, is missing or is not generated. After a change to the model
 or the generator, regenerate with ``--out`` and commit the cases with it.
 
+Release 1.3
+-----------
+
+With the patches of release 1.3 applied (``make eco3-source``), the model
+writes the peak of an empty cell into its empty beat: the bin and the level
+of the first peak, which lies below the threshold. A cell whose peaks all
+tie at zero still gives the empty beat of release 1.2. The model also holds
+the power sequencer edge by edge (``PowerSequencer`` and ``power_trace``),
+with a wake of 64 cycles, so that the tests and the case notes can derive
+when a wake ends and whether a loss of ``pwr_good`` is taken in wake or in
+run.
+
+The generator then writes four kinds of folders:
+
+* the released cases and those of release 1.2 under ``range/``, with the
+  empty beats of release 1.2 (no peak), as the earlier releases' testbenches
+  read them,
+* ``wake/sequence``, the cases of the 64-cycle wake,
+* ``peak/early``, empty cells at both edge azimuths and every elevation, with
+  and without the dynamic-range stop,
+* ``peak_results/config`` and ``peak_results/early``, release 1.3's expected
+  results of the released ``config`` and ``early`` streams, whose empty
+  beats now carry a peak. No other released stream has such a beat, and the
+  generator stops if one gains one.
+
+Run ``make eco3-cases`` to write them and ``make eco3-cases-check`` to
+compare every folder under ``tests/cases`` with the generator.
+
 Tests
 -----
 
diff -ruN a/model/doa_model.py b/model/doa_model.py
--- a/model/doa_model.py
+++ b/model/doa_model.py
@@ -159,7 +159,7 @@
 def extract_targets(spec_i, spec_q, resp_i, resp_q, threshold, max_targets, dynamic_range=0, ending=None):
     """Returns the targets found as (azimuth, elevation, magnitude).
 
-    ending, where given, receives what ended the cell and the last peak seen.
+    ending, where given, receives what ended the cell and the last peak seen, with its bin.
     """
     limit = effective_max_targets(max_targets)
     floor = (threshold & 0xFFFF_FFFF) << 16
@@ -179,7 +179,7 @@
                 cause = "max_targets"
         if cause:
             if ending is not None:
-                ending.update(cause=cause, peak=peak_mag)
+                ending.update(cause=cause, peak=peak_mag, bin=peak)
             return targets
         spec_i, spec_q = subtract(spec_i, spec_q, resp_i, resp_q, peak)
 
@@ -204,9 +204,11 @@
     }
 
 
-def cell_beats(tag, targets):
+def cell_beats(tag, targets, peak=(0, 0, 0)):
+    """Beats of a cell; an empty cell's beat carries its peak (azimuth, elevation, magnitude)."""
     if not targets:
-        return [(1, result_beat(tag, RESULT_EMPTY))]
+        azimuth, elevation, mag = peak
+        return [(1, result_beat(tag, RESULT_EMPTY, 0, elevation, azimuth, level(mag)))]
     beats = []
     for index, (azimuth, elevation, mag) in enumerate(targets):
         last = 1 if index == len(targets) - 1 else 0
@@ -360,7 +362,7 @@
     def snapshot(self, packet):
         tag = (packet[0] >> 32) & 0xFFFF_FFFF
         threshold, max_targets, dynamic_range = header_fields(forwarded_header(tag, self.committed))
-        ending = {"cause": None, "peak": None}
+        ending = {"cause": None, "peak": None, "bin": None}
         targets = []
         if len(packet) != SNAPSHOT_BEATS + 1:
             outcome = "refused, malformed"
@@ -372,7 +374,8 @@
             sample_i, sample_q = unpack_samples(packet[1:])
             targets = self.engine.process(sample_i, sample_q, threshold, max_targets, dynamic_range, ending)
             outcome = f"{len(targets)} target{'s' if len(targets) > 1 else ''}" if targets else "empty"
-            beats = cell_beats(tag, targets)
+            peak = (0, 0, 0) if targets else (*ending["bin"], ending["peak"])
+            beats = cell_beats(tag, targets, peak)
         self.cells.append({"tag": tag, "threshold": threshold, "max_targets": max_targets,
                            "dynamic_range": dynamic_range, "outcome": outcome, "beats": beats,
                            "targets": targets, "ended": ending["cause"], "stop_peak": ending["peak"]})
@@ -380,6 +383,96 @@
         return beats
 
 
+# Power sequencer
+
+
+WAKE_CYCLES = 64
+
+
+class PowerSequencer:
+    """The power states of the interface, edge by edge, as seen at the ports.
+
+    Each step is one rising edge of clk and takes the inputs as they were
+    just before it. pwr_good passes two synchronizer flops, and a loss is
+    confirmed on two synchronized samples in a row. The engines are on in
+    run and drain, and their clock also runs in wake.
+    """
+
+    def __init__(self):
+        self.synchronizer = [1, 1]
+        self.reset()
+
+    def reset(self):
+        """Chip reset: off, with a low rail taken as seen. The synchronizer keeps its samples."""
+        self.state = "off"
+        self.wake_count = 0
+        self.previous = 1
+        self.seen_low = True
+        self.pwr_ack = 0
+        self.clock = 0
+        self.engine_reset = 1
+
+    def step(self, pwr_req, pwr_good, idle=True, fault_sent=True):
+        good = self.synchronizer[1]
+        confirmed = not good and not self.previous
+        state = self.state
+        switch_off = False
+        if state == "off":
+            if pwr_req and good and self.seen_low:
+                state = "wake"
+        elif state == "wake":
+            if confirmed:
+                state = "fault"
+            elif self.wake_count == WAKE_CYCLES - 1:
+                state = "run" if pwr_req else "off"
+                switch_off = not pwr_req
+        elif state in ("run", "drain"):
+            if confirmed:
+                state = "fault"
+            elif state == "run" and not pwr_req:
+                state = "drain"
+            elif state == "drain" and idle:
+                state = "off"
+                switch_off = True
+        elif state == "fault" and fault_sent:
+            state = "off"
+
+        if confirmed:
+            self.seen_low = True
+        elif switch_off:
+            self.seen_low = False
+        self.wake_count = self.wake_count + 1 if self.state == "wake" else 0
+        self.previous = good
+        self.synchronizer = [1 if pwr_good else 0, self.synchronizer[0]]
+        self.state = state
+        on = state in ("run", "drain")
+        self.pwr_ack = int(on)
+        self.clock = int(on or state == "wake")
+        self.engine_reset = int(not on)
+        return state
+
+
+def power_trace(edges, changes, start=None):
+    """Runs the sequencer for a number of edges and returns the state after each.
+
+    changes maps an edge number (from 1) to the inputs that hold from just
+    before that edge on, for example {1: {"pwr_req": 1}}; "reset" holds the
+    synchronized chip reset.
+    """
+    sequencer = start or PowerSequencer()
+    inputs = {"pwr_req": 0, "pwr_good": 1, "reset": 0}
+    trace = []
+    for edge in range(1, edges + 1):
+        inputs.update(changes.get(edge, {}))
+        if inputs["reset"]:
+            sequencer.reset()
+            sequencer.synchronizer = [inputs["pwr_good"], sequencer.synchronizer[0]]
+        else:
+            sequencer.step(inputs["pwr_req"], inputs["pwr_good"])
+        trace.append((sequencer.state, sequencer.pwr_ack, sequencer.clock, sequencer.engine_reset))
+    return trace
+
+
 # Packet building
 
 
@@ -466,7 +559,7 @@
     field = unpack_result(beat)
     kind = ["target", "empty", "refused", "fault"][field["kind"]]
     text = f"tag 0x{field['tag']:08x} {kind} index {field['index']}"
-    if field["kind"] == RESULT_TARGET:
+    if field["kind"] in (RESULT_TARGET, RESULT_EMPTY):
         text += f" az {field['azimuth']} el {field['elevation']} level 0x{field['level']:04x}"
     return text
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -22,6 +22,7 @@
     "workload": 0x1, "config": 0x2, "table": 0x3, "malformed": 0x4, "early": 0x5,
     "standby": 0x6, "reset": 0x7, "backpressure": 0x8, "fault": 0x9, "sequence": 0xA, "pacing": 0xB,
     "cutoff": 0xC, "range/config": 0xD, "range/standby": 0xE, "range/reset": 0xF,
+    "wake/sequence": 0x10, "peak/early": 0x11,
 }
 
 
@@ -1101,6 +1102,202 @@
 }
 
 
+# Cases of release 1.3: the wake of 64 cycles and the empty-cell peak
+
+
+RELEASE13_HEADLINE = ("Generated by model/gen_cases.py with the patches in eco/ and eco/eco3/ applied, from fixed "
+                      "seeds. Do not edit; run make eco3-cases.")
+
+
+def released_form(beats):
+    """Result beats as releases 1.0 to 1.2 give them, whose empty beat carries no peak."""
+    return [(last, beat & ~0xFF_FFFF if (beat >> 27) & 3 == dm.RESULT_EMPTY else beat) for last, beat in beats]
+
+
+def peak_text(beat):
+    field = dm.unpack_result(beat)
+    return f"peak at ({field['azimuth']}, {field['elevation']}), level 0x{field['level']:04x}"
+
+
+def wake_events():
+    """Outcomes of the wake procedure's power steps, from the model of the sequencer.
+
+    Each entry gives the step, its inputs by edge from the wake's first edge,
+    and the edges after which pwr_ack is high and the fault is taken.
+    """
+    events = []
+    steps = [("loss of pwr_good in wake cycle 1", {2: {"pwr_good": 0}}),
+             ("loss of pwr_good in wake cycle 17", {18: {"pwr_good": 0}}),
+             ("loss of pwr_good in wake cycle 60", {61: {"pwr_good": 0}}),
+             ("loss of pwr_good in wake cycle 63", {64: {"pwr_good": 0}}),
+             ("loss of pwr_good in the first cycle of run", {66: {"pwr_good": 0}}),
+             ("loss of pwr_good in the third cycle of run", {68: {"pwr_good": 0}}),
+             ("pwr_req falls in wake cycle 10, the rail goes off in wake cycle 40", {11: {"pwr_req": 0},
+                                                                                    41: {"pwr_good": 0}}),
+             ("pwr_req falls in wake cycle 20, the rail goes off in wake cycle 100", {21: {"pwr_req": 0},
+                                                                                     101: {"pwr_good": 0}}),
+             ("chip reset in wake cycle 30, released four edges later", {31: {"reset": 1}, 35: {"reset": 0}})]
+    for text, changes in steps:
+        trace = dm.power_trace(200, {1: {"pwr_req": 1}, **changes})
+        acks = [edge for edge, step in enumerate(trace, 1) if step[1]]
+        faults = [edge for edge, step in enumerate(trace, 1) if step[0] == "fault"]
+        events.append((text, acks, faults[:1]))
+    return events
+
+
+def wake_outcome(acks, faults):
+    if not acks:
+        ack = "pwr_ack stays low"
+    elif faults:
+        ack = f"pwr_ack rises at edge {acks[0]} and falls at edge {acks[-1] + 1}"
+    else:
+        ack = f"pwr_ack rises at edge {acks[0]}"
+    fault = f"the fault is taken at edge {faults[0]} and one fault beat follows" if faults else "no fault"
+    return f"{ack}, {fault}"
+
+
+def case_wake_sequence():
+    rng = random.Random(181)
+    seg0 = RangeSegment("wake/sequence", 0)
+    seg0.clear()
+    seg0.scene(ARRAY_A, dense_scene(rng), rng)
+    seg0.table(ARRAY_A)
+    plain_cells(seg0, rng, 3)
+
+    # leave a configuration that the chip reset must undo, because seg1 has no clear
+    seg0.registers([(0x00, 0x7FFF_FFFF), (0x01, 1), (0x03, 15)])
+    seg1 = RangeSegment("wake/sequence", 1)
+    seg1.table(ARRAY_A)
+    plain_cells(seg1, rng, 3)
+
+    events = wake_events()
+    lines = [f"- {text}: {wake_outcome(acks, faults)}" for text, acks, faults in events]
+    text = ("The wake of 64 cycles (release 1.3), run by the wake procedure of the sequence run. Edge 1 is the "
+            "edge at which the sequencer first takes pwr_req high with the rail seen good, so wake cycle n lies "
+            "between edges n - 1 and n, and the engines run from edge 65. seg0 is offered while the engines are "
+            "off: its clear lands at once, and its first snapshot waits at its header through the whole wake. It "
+            "then reaches an engine whose table is not valid and is refused with reason 0, and the table and "
+            "three cells follow. seg0 ends by committing threshold 0x7FFFFFFF, max_targets 1 and dynamic_range "
+            "15, and seg1 has no clear, so its cells find the defaults only if the chip reset restored them. With pwr_req held high, pwr_good is then lost in wake cycles 1, 17 and 60, "
+            "each loss confirmed in wake, and in wake cycle 63 and the first and third cycles of run, "
+            "confirmed after pwr_ack rose; the rail returns after each fault beat. Next pwr_req falls in wake cycle 10 and the "
+            "rail goes off in wake cycle 40, while the wake still runs, and on the next wake pwr_req falls in "
+            "wake cycle 20 and the rail goes off after the wake has ended in off, which is no fault. Last, rst_n "
+            "falls in wake cycle 30 of the next wake, with pwr_req and the rail up. The sequencer returns to "
+            "off, a whole wake follows the reset, and seg1 is sent from the first cycle after it and must match "
+            "in full, at the default configuration. The model of the sequencer "
+            "gives, with edges counted from the first edge of each wake:\n\n" + "\n".join(lines))
+
+    def check(segment, model):
+        outcomes = [cell["outcome"] for cell in model.cells]
+        if segment.number == 0:
+            assert outcomes[0] == "refused, table not valid" and all("target" in o for o in outcomes[1:]), outcomes
+        else:
+            assert all("target" in o for o in outcomes), outcomes
+        if segment.number == 1:
+            results = {text: (acks, faults) for text, acks, faults in events}
+            assert results["loss of pwr_good in wake cycle 60"] == ([], [64])
+            assert results["loss of pwr_good in wake cycle 63"] == ([65, 66], [67])
+            assert results["loss of pwr_good in the first cycle of run"] == ([65, 66, 67, 68], [69])
+            assert results["loss of pwr_good in the third cycle of run"] == ([65, 66, 67, 68, 69, 70], [71])
+            assert results["pwr_req falls in wake cycle 10, the rail goes off in wake cycle 40"] == ([], [44])
+            assert results["pwr_req falls in wake cycle 20, the rail goes off in wake cycle 100"] == ([], [])
+            assert results["chip reset in wake cycle 30, released four edges later"][0][0] == 35 + 64
+
+    return text, [seg0, seg1], [check]
+
+
+def below_threshold(seg, rng, bin_, amplitude, text=""):
+    """One plane wave at a bin, with the threshold one step above the cell's peak there."""
+    for _ in range(50):
+        scene = [(bin_[0], bin_[1], amplitude, rng.randrange(128))]
+        samples = synthesize(ARRAY_A, scene, rng)
+        mag = dm.magnitude(*A_ENGINE.spectrum(np.array(samples[0]), np.array(samples[1])))
+        if dm.find_peak(mag) == bin_:
+            break
+    else:
+        raise AssertionError(f"no scene with its peak at {bin_}")
+    seg.registers([(0x00, (int(mag[bin_]) >> 16) + 1)])
+    return seg.snapshot(samples, scene_text(scene) + ", threshold one step above its peak" + text)
+
+
+def case_peak_early():
+    rng = random.Random(191)
+    seg = RangeSegment("peak/early", 0)
+    seg.clear()
+    seg.table(ARRAY_A)
+    empty = []
+
+    # both edge azimuths at every elevation, without the stop
+    for number, bin_ in enumerate([(0, 0), (0, 1), (0, 2), (0, 3), (127, 0), (127, 1), (127, 2), (127, 3)]):
+        empty.append(below_threshold(seg, rng, bin_, [150, 400, 1200, 3000][number % 4]))
+
+    # a flat spectrum, whose peak is bin (0, 0) by the tie rule, and a level below 2**9
+    impulse_i = [0] * 192
+    impulse_i[0] = 20000
+    seg.registers([(0x00, 0x20000)])
+    empty.append(seg.snapshot((impulse_i, [0] * 192), "channel 0 only, so every bin ties, threshold 0x20000"))
+    tiny_i = [0] * 192
+    tiny_q = [0] * 192
+    for n, value in [(3, 2), (60, -3), (130, 1)]:
+        tiny_i[n] = value
+        tiny_q[n] = value
+    seg.registers([(0x00, 1)])
+    empty.append(seg.snapshot((tiny_i, tiny_q), "a few channels of +-1 to +-3, threshold 1"))
+
+    # the same bins and others with the stop set, which no target arms
+    seg.registers([(0x03, 15)])
+    for bin_, amplitude in [((127, 3), 2500), ((0, 0), 900), ((1, 2), 300), ((126, 1), 1800)]:
+        empty.append(below_threshold(seg, rng, bin_, amplitude, ", dynamic_range 15"))
+    seg.registers([(0x03, 1), (0x00, 0xFFFF_FFFF)])
+    scene = dense_scene(rng)
+    empty.append(seg.scene(ARRAY_A, scene, rng))
+    for bin_, amplitude in [((0, 3), 2000), ((127, 0), 700), ((64, 1), 1500), ((63, 2), 200)]:
+        empty.append(below_threshold(seg, rng, bin_, amplitude, ", dynamic_range 1"))
+
+    # both edge azimuths at the inner elevations with the stop set
+    for bin_, amplitude in [((0, 1), 1100), ((0, 2), 450), ((127, 1), 2200), ((127, 2), 650)]:
+        empty.append(below_threshold(seg, rng, bin_, amplitude, ", dynamic_range 1"))
+
+    # a cell with targets beside them, ended by the stop
+    seg.registers([(0x00, 0x10), (0x03, 2)])
+    scene, samples = residue_scene(rng, 2, 0x10, True)
+    seg.snapshot(samples, offgrid_text(scene))
+    text = ("Empty cells carry their peak (release 1.3). One segment on array A, run by the early procedure, so its "
+            "last eight cells wait until the engines have been idle. Each cell is one plane wave with the "
+            "threshold written one step above the magnitude of its peak, so it is empty, and its beat must give "
+            "the bin and level of that peak: both edge azimuths 0 and 127 at every elevation, with dynamic_range "
+            "0; a flat spectrum from channel 0 alone, whose peak is bin (0, 0) by the tie rule; a tiny signal with "
+            "threshold 1, whose level is below 2**9; then edge and inner bins with dynamic_range 15 and 1, which "
+            "no target arms, so that both edge azimuths are met at every elevation with the stop set too, and a "
+            "dense scene under threshold 0xFFFFFFFF. The last cell has targets and is ended "
+            "by the dynamic-range stop at D = 2, and its beats are as in release 1.2.")
+
+    def check(segment, model):
+        by_tag = {cell["tag"]: cell for cell in model.cells}
+        assert all(by_tag[tag]["outcome"] == "empty" for tag in empty), [by_tag[t]["outcome"] for t in empty]
+        peaks = [dm.unpack_result(by_tag[tag]["beats"][0][1]) for tag in empty]
+        assert {(p["azimuth"], p["elevation"]) for p in peaks[:8]} == {(m, e) for m in (0, 127) for e in range(4)}
+        assert (peaks[8]["azimuth"], peaks[8]["elevation"]) == (0, 0) and peaks[8]["level"] >> 9 >= 9
+        assert 0 < peaks[9]["level"] >> 9 < 9
+        assert all(p["level"] != 0 for p in peaks)
+        stopped = {(p["azimuth"], p["elevation"]) for tag, p in zip(empty, peaks) if by_tag[tag]["dynamic_range"]}
+        assert {(m, e) for m in (0, 127) for e in range(4)} <= stopped, sorted(stopped)
+        assert model.cells[-1]["ended"] == "dynamic range"
+
+    return text, [seg], [check]
+
+
+WAKE_CASES = {"wake/sequence": case_wake_sequence}
+PEAK_CASES = {"peak/early": case_peak_early}
+
+# Release 1.3's results of released streams whose empty beats now carry a
+# peak, which the testbench reads in place of the folder's own for its first
+# case root
+RESULTS = ["config", "early"]
+RESULTS_CASES = {f"peak_results/{name}": name for name in RESULTS}
+
+
 CASES = {
     "workload": case_workload,
     "config": case_config,
@@ -1115,7 +1312,9 @@
     "pacing": case_pacing,
     "cutoff": case_cutoff,
 }
-ALL_CASES = {**CASES, **RANGE_CASES}
+ALL_CASES = {**CASES, **RANGE_CASES, **WAKE_CASES, **PEAK_CASES}
+RELEASED = {**CASES, **RANGE_CASES}
+GROUPS = {"range": RANGE_CASES, "wake": WAKE_CASES, "peak": PEAK_CASES, "peak_results": RESULTS_CASES}
 
 
 # Output
@@ -1139,9 +1338,19 @@
             f"dynamic_range {cell['dynamic_range']}): {text}; result: {range_outcome(cell)}")
 
 
+def peak_event_line(event, cells):
+    line = range_event_line(event, cells)
+    if not isinstance(event, str) and cells[event[0]]["outcome"] == "empty":
+        line += ", " + peak_text(cells[event[0]]["beats"][0][1])
+    return line
+
+
 def generate(name, folder):
+    if name in RESULTS_CASES:
+        generate_results(name, folder)
+        return
     text, segments, checks = ALL_CASES[name]()
-    headline = RANGE_HEADLINE if name in RANGE_CASES else HEADLINE
+    headline = RANGE_HEADLINE if name in RANGE_CASES else RELEASE13_HEADLINE if name not in CASES else HEADLINE
     os.makedirs(folder, exist_ok=True)
     for old in os.listdir(folder):
         if old.startswith("seg") and old.endswith(".hex") or old == "notes.txt":
@@ -1158,13 +1367,21 @@
 
         with open(os.path.join(folder, f"seg{segment.number}.in.hex"), "w") as handle:
             handle.write(dm.format_in(segment.beats))
+        # Released folders keep release 1.2's empty beat. A stream whose
+        # results change has release 1.3's in a results folder of its own.
+        if name in RELEASED:
+            if released_form(results) != results and name not in RESULTS:
+                raise AssertionError(f"{name} seg{segment.number}: its empty beats change, so list it in RESULTS")
+            results = released_form(results)
         with open(os.path.join(folder, f"seg{segment.number}.out.hex"), "w") as handle:
             handle.write(dm.format_out(results))
 
         by_tag = {cell["tag"]: cell for cell in model.cells}
         notes.append(f"seg{segment.number}: {len(segment.beats)} ingress beats, {len(model.cells)} snapshots, "
                      f"{len(results)} result beats.")
-        if name in RANGE_CASES:
+        if name in WAKE_CASES or name in PEAK_CASES:
+            notes += [peak_event_line(event, by_tag) for event in segment.events]
+        elif name in RANGE_CASES:
             notes += [range_event_line(event, by_tag) for event in segment.events]
         else:
             notes += [event_line(event, by_tag) for event in segment.events]
@@ -1182,6 +1399,34 @@
         handle.write("\n".join(notes))
 
 
+def generate_results(name, folder):
+    source = RESULTS_CASES[name]
+    _, segments, _ = CASES[source]()
+    os.makedirs(folder, exist_ok=True)
+    for old in os.listdir(folder):
+        if old.startswith("seg") and old.endswith(".hex") or old == "notes.txt":
+            os.remove(os.path.join(folder, old))
+
+    notes = [RELEASE13_HEADLINE, "",
+             f"Release 1.3's expected results of the streams in {source}/, which the testbench reads in place of that "
+             f"folder's own. They differ only in the empty beats, which carry the peak of their cell.", ""]
+    changed = 0
+    for segment in segments:
+        results = dm.DoaModel().run(segment.beats)
+        with open(os.path.join(folder, f"seg{segment.number}.out.hex"), "w") as handle:
+            handle.write(dm.format_out(results))
+        notes.append(f"seg{segment.number}: {len(results)} result beats.")
+        for line, ((last, beat), (_, released)) in enumerate(zip(results, released_form(results)), 1):
+            if beat != released:
+                changed += 1
+                notes.append(f"- line {line}, tag 0x{beat >> 32:08x}: empty, {peak_text(beat)}")
+        notes.append("")
+        print(f"  {name} seg{segment.number}: {len(results)} beats out")
+    assert changed, f"{name}: no empty beat changes, so {source} needs no results folder"
+    with open(os.path.join(folder, "notes.txt"), "w") as handle:
+        handle.write("\n".join(notes))
+
+
 def generate_all(out, names):
     for name in names:
         print(f"gen_cases: {name}")
@@ -1221,9 +1466,10 @@
     action = parser.add_mutually_exclusive_group(required=True)
     action.add_argument("--out", help="write the cases into this folder (tests/cases)")
     action.add_argument("--check", help="regenerate into a temporary folder and compare with this one")
-    parser.add_argument("--case", action="append", choices=sorted(ALL_CASES), help="only this case (repeatable)")
+    parser.add_argument("--case", action="append", choices=sorted([*ALL_CASES, *RESULTS_CASES]),
+                        help="only this case (repeatable)")
     args = parser.parse_args()
-    names = args.case or list(ALL_CASES)
+    names = args.case or [*ALL_CASES, *RESULTS_CASES]
 
     if args.out:
         generate_all(args.out, names)
@@ -1237,11 +1483,12 @@
     try:
         generate_all(fresh, names)
         problems = compare_trees(args.check, fresh, names)
-        known = set(CASES) | {"range"}
+        known = set(CASES) | set(GROUPS)
         strays = sorted(set(os.listdir(args.check)) - known) if not args.case else []
-        if not args.case and os.path.isdir(os.path.join(args.check, "range")):
-            known = {name.split("/")[1] for name in RANGE_CASES}
-            strays += sorted(f"range/{n}" for n in set(os.listdir(os.path.join(args.check, "range"))) - known)
+        for group, members in GROUPS.items():
+            if not args.case and os.path.isdir(os.path.join(args.check, group)):
+                known = {name.split("/")[1] for name in members}
+                strays += sorted(f"{group}/{n}" for n in set(os.listdir(os.path.join(args.check, group))) - known)
         for stray in strays:
             print(f"gen_cases: {stray} in {args.check} is not a generated case")
             problems += 1
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -285,6 +285,109 @@
     assert ending["cause"] == "max_targets"
 
 
+def test_empty_beat_carries_the_peak():
+    # a plane wave below the threshold, at the last azimuth bin and the last row
+    samples = plane_waves([(127, 3, 60, 0.7)])
+    engine = dm.Engine()
+    engine.load_table(UNIT_TABLE, dm.DEFAULT_PSF_SCALE)
+    mag = dm.magnitude(*engine.spectrum(*samples))
+    assert dm.find_peak(mag) == (127, 3)
+    peak = int(mag[127, 3])
+    threshold = (peak >> 16) + 1
+
+    # the beat is the same whatever the dynamic range, since no target arms the stop
+    for dynamic_range in [0, 1, 15]:
+        stream = dm.table_packet(UNIT_TABLE) + dm.register_packet([(0x00, threshold), (0x03, dynamic_range)])
+        stream += dm.snapshot_packet(0xE0, *samples)
+        model = dm.DoaModel()
+        results = model.run(stream)
+        assert results == [(1, dm.result_beat(0xE0, dm.RESULT_EMPTY, 0, 3, 127, dm.level(peak)))], results
+        assert model.cells[0]["outcome"] == "empty" and model.cells[0]["ended"] == "threshold"
+
+    # one step lower the same peak is a target, and its beat is as before
+    stream = dm.table_packet(UNIT_TABLE) + dm.register_packet([(0x00, threshold - 1)])
+    stream += dm.snapshot_packet(0xE1, *samples)
+    results = dm.DoaModel().run(stream)
+    assert results[0] == (1, dm.result_beat(0xE1, dm.RESULT_TARGET, 0, 3, 127, dm.level(peak))), results
+
+    # all-zero samples tie at bin (0, 0) with a level of zero, which is release 1.2's empty beat
+    stream = dm.table_packet(UNIT_TABLE) + dm.snapshot_packet(0xE2, np.zeros(192, int), np.zeros(192, int))
+    assert dm.DoaModel().run(stream) == [(1, dm.result_beat(0xE2, dm.RESULT_EMPTY))]
+    assert dm.cell_beats(0xE3, []) == [(1, dm.result_beat(0xE3, dm.RESULT_EMPTY))]
+
+
+def states(trace):
+    return [step[0] for step in trace]
+
+
+def edges_where(trace, test):
+    return [edge for edge, step in enumerate(trace, 1) if test(step)]
+
+
+def test_wake_holds_64_cycles():
+    # pwr_req sampled high at edge 1 on a rail that is up
+    trace = dm.power_trace(80, {1: {"pwr_req": 1}})
+    assert edges_where(trace, lambda step: step[0] == "wake") == list(range(1, 65))
+    assert edges_where(trace, lambda step: step[1])[0] == 65
+    assert all(trace[edge - 1][2:] == (1, 1) for edge in range(1, 65))
+    assert trace[64][2:] == (1, 0)
+
+    # pwr_good taken through the synchronizer: the wake starts at the second edge after it is sampled
+    trace = dm.power_trace(100, {1: {"pwr_good": 0}, 5: {"pwr_req": 1}, 10: {"pwr_good": 1}})
+    assert edges_where(trace, lambda step: step[0] == "wake")[0] == 12
+    assert edges_where(trace, lambda step: step[1])[0] == 76
+
+    # the rail settles up to 40 ns (43 cycles) after power-good and needs 16 reset edges
+    settling = math.ceil(40.0 / 0.943)
+    assert settling == 43 and dm.WAKE_CYCLES - settling == 21 >= 16
+
+
+def test_wake_ends_in_off_after_64_cycles():
+    # pwr_req falls in wake cycle 10: the wake still runs 64 cycles and ends in off
+    trace = dm.power_trace(200, {1: {"pwr_req": 1}, 11: {"pwr_req": 0}})
+    assert states(trace)[63:65] == ["wake", "off"]
+    assert not edges_where(trace, lambda step: step[1])
+
+    # the rail then seen up is not taken again until it has been seen low
+    trace = dm.power_trace(300, {1: {"pwr_req": 1}, 11: {"pwr_req": 0}, 100: {"pwr_req": 1}})
+    assert set(states(trace)[99:]) == {"off"}
+
+    # a rail-off in wake cycle 40 after pwr_req fell is a loss in wake
+    trace = dm.power_trace(200, {1: {"pwr_req": 1}, 11: {"pwr_req": 0}, 41: {"pwr_good": 0}})
+    assert edges_where(trace, lambda step: step[0] == "fault") == [44]
+
+    # a rail-off after the 64 cycles is none
+    trace = dm.power_trace(200, {1: {"pwr_req": 1}, 11: {"pwr_req": 0}, 81: {"pwr_good": 0}})
+    assert "fault" not in states(trace)
+
+
+def test_loss_of_power_good_in_wake_and_run():
+    # a loss in wake cycle n is confirmed at the fourth edge after it
+    for cycle in range(1, 64):
+        trace = dm.power_trace(120, {1: {"pwr_req": 1}, cycle + 1: {"pwr_good": 0}})
+        faults = edges_where(trace, lambda step: step[0] == "fault")
+        acks = edges_where(trace, lambda step: step[1])
+        assert faults[0] == cycle + 4, (cycle, faults)
+        if cycle <= 61:
+            assert not acks, cycle
+        else:
+            assert acks == list(range(65, cycle + 4)), (cycle, acks)
+
+    # losses in the first three cycles of run
+    for cycle in range(1, 4):
+        trace = dm.power_trace(120, {1: {"pwr_req": 1}, 65 + cycle: {"pwr_good": 0}})
+        assert edges_where(trace, lambda step: step[1]) == list(range(65, 68 + cycle)), cycle
+        assert edges_where(trace, lambda step: step[0] == "fault")[0] == 68 + cycle, cycle
+
+
+def test_chip_reset_in_wake():
+    # the reset in wake cycle 30 returns the sequencer to off, and a whole wake follows it
+    trace = dm.power_trace(200, {1: {"pwr_req": 1}, 31: {"reset": 1}, 35: {"reset": 0}})
+    assert states(trace)[29:34] == ["wake"] + ["off"] * 4
+    assert edges_where(trace, lambda step: step[0] == "wake")[30:] == list(range(35, 99))
+    assert edges_where(trace, lambda step: step[1])[0] == 99
+
+
 def main():
     tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
     failed = 0
