diff -ruN a/model/doa_model.py b/model/doa_model.py
--- a/model/doa_model.py
+++ b/model/doa_model.py
@@ -22,11 +22,13 @@
 ADDR_THRESHOLD = 0x00
 ADDR_MAX_TARGETS = 0x01
 ADDR_PSF_SCALE = 0x02
+ADDR_DYNAMIC_RANGE = 0x03
 ADDR_CLEAR = 0xFF
 
 DEFAULT_THRESHOLD = 0x0000_0400
 DEFAULT_MAX_TARGETS = 8
 DEFAULT_PSF_SCALE = 0x00AB
+DEFAULT_DYNAMIC_RANGE = 0
 
 RESULT_TARGET = 0
 RESULT_EMPTY = 1
@@ -124,6 +126,16 @@
     return (exponent << 9) | mantissa
 
 
+def exponent(mag):
+    return level(mag) >> 9
+
+
+def range_stop(peak_mag, first_mag, dynamic_range):
+    """The dynamic-range stop for a peak after the cell's first target."""
+    dynamic_range &= 0xF
+    return dynamic_range != 0 and exponent(peak_mag) + 2 * dynamic_range < exponent(first_mag)
+
+
 def subtract(spec_i, spec_q, resp_i, resp_q, peak):
     azimuth, elevation = peak
     amp_i = spec_i[azimuth, elevation]
@@ -144,8 +156,11 @@
     return MAX_TARGETS if value == 0 or value > MAX_TARGETS else value
 
 
-def extract_targets(spec_i, spec_q, resp_i, resp_q, threshold, max_targets):
-    """Returns the targets found as (azimuth, elevation, magnitude)."""
+def extract_targets(spec_i, spec_q, resp_i, resp_q, threshold, max_targets, dynamic_range=0, ending=None):
+    """Returns the targets found as (azimuth, elevation, magnitude).
+
+    ending, where given, receives what ended the cell and the last peak seen.
+    """
     limit = effective_max_targets(max_targets)
     floor = (threshold & 0xFFFF_FFFF) << 16
     targets = []
@@ -153,10 +168,18 @@
         mag = magnitude(spec_i, spec_q)
         peak = find_peak(mag)
         peak_mag = int(mag[peak])
+        cause = None
         if peak_mag < floor:
-            return targets
-        targets.append((peak[0], peak[1], peak_mag))
-        if len(targets) == limit:
+            cause = "threshold"
+        elif targets and range_stop(peak_mag, targets[0][2], dynamic_range):
+            cause = "dynamic range"
+        else:
+            targets.append((peak[0], peak[1], peak_mag))
+            if len(targets) == limit:
+                cause = "max_targets"
+        if cause:
+            if ending is not None:
+                ending.update(cause=cause, peak=peak_mag)
             return targets
         spec_i, spec_q = subtract(spec_i, spec_q, resp_i, resp_q, peak)
 
@@ -238,9 +261,9 @@
         x_i, x_q = calibrate(sample_i, sample_q, coef_i, coef_q)
         return matched_filter(x_i, x_q, *self.weights)
 
-    def process(self, sample_i, sample_q, threshold, max_targets):
+    def process(self, sample_i, sample_q, threshold, max_targets, dynamic_range=0, ending=None):
         spec_i, spec_q = self.spectrum(sample_i, sample_q)
-        return extract_targets(spec_i, spec_q, *self.response, threshold, max_targets)
+        return extract_targets(spec_i, spec_q, *self.response, threshold, max_targets, dynamic_range, ending)
 
 
 # Top: packet parsing and configuration
@@ -251,6 +274,7 @@
         self.threshold = DEFAULT_THRESHOLD
         self.max_targets = DEFAULT_MAX_TARGETS
         self.psf_scale = DEFAULT_PSF_SCALE
+        self.dynamic_range = DEFAULT_DYNAMIC_RANGE
 
     def write(self, address, value):
         if address == ADDR_THRESHOLD:
@@ -259,6 +283,8 @@
             self.max_targets = value & 0xF
         elif address == ADDR_PSF_SCALE:
             self.psf_scale = value & 0xFFFF
+        elif address == ADDR_DYNAMIC_RANGE:
+            self.dynamic_range = value & 0xF
         elif address == ADDR_CLEAR:
             self.__init__()
 
@@ -268,6 +294,17 @@
         return other
 
 
+def forwarded_header(tag, registers):
+    """Snapshot header as the distributor stamps it for an engine."""
+    return (KIND_SNAPSHOT | registers.max_targets << 4 | registers.dynamic_range << 8
+            | (tag & 0xFFFF_FFFF) << 32 | registers.threshold << 64)
+
+
+def header_fields(header):
+    """The configuration that an engine takes from a forwarded snapshot header."""
+    return (header >> 64) & 0xFFFF_FFFF, (header >> 4) & 0xF, (header >> 8) & 0xF
+
+
 def split_packets(beats):
     """Groups (tlast, data) beats into packets; every packet ends at its tlast."""
     packet = []
@@ -322,8 +359,9 @@
 
     def snapshot(self, packet):
         tag = (packet[0] >> 32) & 0xFFFF_FFFF
-        threshold = self.committed.threshold
-        max_targets = self.committed.max_targets
+        threshold, max_targets, dynamic_range = header_fields(forwarded_header(tag, self.committed))
+        ending = {"cause": None, "peak": None}
+        targets = []
         if len(packet) != SNAPSHOT_BEATS + 1:
             outcome = "refused, malformed"
             beats = [(1, result_beat(tag, RESULT_REFUSED, REASON_MALFORMED))]
@@ -332,11 +370,12 @@
             beats = [(1, result_beat(tag, RESULT_REFUSED, REASON_TABLE))]
         else:
             sample_i, sample_q = unpack_samples(packet[1:])
-            targets = self.engine.process(sample_i, sample_q, threshold, max_targets)
+            targets = self.engine.process(sample_i, sample_q, threshold, max_targets, dynamic_range, ending)
             outcome = f"{len(targets)} target{'s' if len(targets) > 1 else ''}" if targets else "empty"
             beats = cell_beats(tag, targets)
         self.cells.append({"tag": tag, "threshold": threshold, "max_targets": max_targets,
-                           "outcome": outcome, "beats": beats})
+                           "dynamic_range": dynamic_range, "outcome": outcome, "beats": beats,
+                           "targets": targets, "ended": ending["cause"], "stop_peak": ending["peak"]})
         self.say(f"cell 0x{tag:08x}: {outcome}")
         return beats
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -3,6 +3,7 @@
 
 import argparse
 import difflib
+import math
 import os
 import random
 import shutil
@@ -20,7 +21,7 @@
 CASE_NUMBERS = {
     "workload": 0x1, "config": 0x2, "table": 0x3, "malformed": 0x4, "early": 0x5,
     "standby": 0x6, "reset": 0x7, "backpressure": 0x8, "fault": 0x9, "sequence": 0xA, "pacing": 0xB,
-    "cutoff": 0xC,
+    "cutoff": 0xC, "range/config": 0xD, "range/standby": 0xE, "range/reset": 0xF,
 }
 
 
@@ -683,6 +684,423 @@
         "reset would give. seg1 follows after the wake, with its own table, and must match in full."))
 
 
+# Cases of the dynamic-range stop
+
+
+RANGE_HEADLINE = ("Generated by model/gen_cases.py with the patches in eco/ applied, from fixed seeds. Do not edit; "
+                  "run make eco-cases.")
+
+RANGE_REGISTERS = {0x00: "threshold", 0x01: "max_targets", 0x02: "psf_scale", 0x03: "dynamic_range", 0xFF: "clear"}
+
+
+class RangeSegment(Segment):
+    def registers(self, writes, reserved=0, text=None):
+        if text is None and writes:
+            text = "registers: " + ", ".join(
+                RANGE_REGISTERS.get(a, f"unknown 0x{a:02x}") + ("" if a == 0xFF else f" = 0x{v:x}") for a, v in writes)
+        super().registers(writes, reserved, text)
+
+
+# Two groups of 96 channels at x = 0 and x = 64, y = 0, all with calibration (2047, 0). Every spectrum on this
+# table holds one real value at every even azimuth bin and another at every odd one, and with psf_scale 0x00AC
+# the response is 32767 at even bins and 0 at odd ones, so each subtraction leaves an exact, known residue.
+ARRAY_T = Array("T", [(0, 0)] * 6 + [(64, 0)] * 6, [0] * 16, calibration=(2047, 0))
+T_PSF_SCALE = 0x00AC
+T_ENGINE = dm.Engine()
+T_ENGINE.load_table(ARRAY_T.table, T_PSF_SCALE)
+
+T_TEXT = ("Table T: 96 channels at x = 0 and 96 at x = 64, every y = 0 and every calibration value (2047, 0), "
+          "loaded with psf_scale 0x00AC. Every spectrum on it is real, with one value E at every even azimuth bin "
+          "and another V at every odd one, so the first target is (0, 0) with magnitude E * E. The response is "
+          "32767 at even bins and 0 at odd ones, so a subtraction at an even bin leaves ceil(E / 32768) at the "
+          "other even bins for E > 0 and -floor(-E / 32768) for E < 0, and leaves the odd bins alone. The later "
+          "peaks are therefore V * V at (1, 0) and then residues of 0 or 1 (or a little more for large E).")
+
+
+def calibrated(sample):
+    return (sample * (2047 << 4)) >> 15
+
+
+def sample_for(value):
+    """A sample that calibrates to the value on a channel of table T."""
+    sample = value * 32768 // 32752
+    while calibrated(sample) < value:
+        sample += 1
+    while calibrated(sample) > value:
+        sample -= 1
+    assert calibrated(sample) == value and -32768 <= sample <= 32767, value
+    return sample
+
+
+def spread(total, count=96):
+    base, extra = divmod(total, count)
+    values = [base + 1] * extra + [base] * (count - extra)
+    assert max(abs(v) for v in values) <= 32751, total
+    return values
+
+
+def two_level(even, odd):
+    """Samples whose spectrum on table T is even at even azimuth bins and odd at odd ones, or None."""
+
+    # find group sums for both values with the same parity
+    def sums(value):
+        return [x for x in range(value - 2, value + abs(value) // 32767 + 3) if (32767 * x) >> 15 == value]
+
+    for total in sums(even):
+        for difference in sums(odd):
+            if (total - difference) % 2 == 0:
+                values = spread((total + difference) // 2) + spread((total - difference) // 2)
+                samples = ([sample_for(v) for v in values], [0] * dm.CHANNELS)
+                spec_i, spec_q = T_ENGINE.spectrum(np.array(samples[0]), np.array(samples[1]))
+                assert int(spec_i[0, 0]) == even and int(spec_i[1, 0]) == odd and not spec_q.any()
+                return samples
+    return None
+
+
+def find_pair(gap, low, high, smallest_second=1 << 12):
+    """Values E > V > 0 with exponents of E * E and V * V gap apart and (E / V)^2 in (low, high]."""
+    for odd in range(math.isqrt(smallest_second), 1 << 18):
+        middle = odd * math.sqrt((low + high) / 2)
+        for even in (math.floor(middle), math.ceil(middle)):
+            first = even * even
+            second = odd * odd
+            if (even < 6_000_000 and low < first / second <= high
+                    and dm.exponent(first) - dm.exponent(second) == gap and two_level(even, odd)):
+                return even, odd
+    raise AssertionError(f"no pair for gap {gap}")
+
+
+def synthesize_offgrid(array, targets, rng, noise=12):
+    """Like synthesize, with azimuths that may fall between bins."""
+    sample_i = []
+    sample_q = []
+    for n in range(dm.CHANNELS):
+        value = 0
+        for azimuth, elevation, amplitude, phase in targets:
+            angle = 2 * math.pi * (array.pos_x[n] * azimuth + 32 * array.pos_y[n] * elevation + phase
+                                   + array.phase[n]) / 128
+            value += amplitude * array.gain[n] / 1000 * complex(math.cos(angle), math.sin(angle))
+        value_i = round(value.real) + sum(rng.randint(-noise, noise) for _ in range(3))
+        value_q = round(value.imag) + sum(rng.randint(-noise, noise) for _ in range(3))
+        sample_i.append(min(max(value_i, -32768), 32767))
+        sample_q.append(min(max(value_q, -32768), 32767))
+    return sample_i, sample_q
+
+
+A_ENGINE = dm.Engine()
+A_ENGINE.load_table(ARRAY_A.table, dm.DEFAULT_PSF_SCALE)
+
+
+def residue_scene(rng, dynamic_range, threshold, fires):
+    """A strong target on or between bins, whose residues extraction reports, and one or two weaker ones on the grid.
+
+    With fires the rule must end the cell at dynamic_range; otherwise it must be armed and leave the cell whole.
+    """
+    for _ in range(400):
+        strong = (rng.randrange(128) + rng.choice([0.0, 0.05, 0.1, 0.2, 0.3]), rng.randrange(4),
+                  rng.randint(12000, 26000), rng.randrange(128))
+        weak = [(m, e, rng.randint(40, 2500), rng.randrange(128))
+                for m, e in distinct_bins(rng, rng.randint(1, 2), [(int(strong[0]), strong[1])])]
+        scene = [strong] + weak
+        samples = synthesize_offgrid(ARRAY_A, scene, rng)
+        spectrum = A_ENGINE.spectrum(np.array(samples[0]), np.array(samples[1]))
+        whole = dm.extract_targets(*spectrum, *A_ENGINE.response, threshold, 8)
+        ending = {}
+        found = dm.extract_targets(*spectrum, *A_ENGINE.response, threshold, 8, dynamic_range, ending)
+        real = {(int(round(m)) % 128, e) for m, e, _, _ in scene}
+        residues = [(m, e) for m, e, _ in whole if (m, e) not in real]
+        armed = dm.exponent(whole[0][2]) > 2 * dynamic_range
+        if not residues or not armed or len(whole) < 3:
+            continue
+        if fires and ending["cause"] == "dynamic range" and len(found) < len(whole):
+            return scene, samples
+        if not fires and found == whole:
+            return scene, samples
+    raise AssertionError(f"no residue scene for dynamic_range {dynamic_range}")
+
+
+def offgrid_text(scene):
+    parts = [f"({m:g}, {e}) amplitude {a}" for m, e, a, _ in scene]
+    return f"{len(scene)} plane waves: " + ", ".join(parts)
+
+
+def residue_cells(seg, rng, settings, threshold):
+    """One residue cell for each (dynamic_range, fires); writes dynamic_range ahead of each that changes it."""
+    current = None
+    for dynamic_range, fires in settings:
+        if dynamic_range != current and current is not None:
+            seg.registers([(0x03, dynamic_range)])
+        current = dynamic_range
+        scene, samples = residue_scene(rng, dynamic_range, threshold, fires)
+        seg.snapshot(samples, offgrid_text(scene))
+
+
+def range_outcome(cell):
+    if cell["ended"] is None:
+        return cell["outcome"]
+    ending = {"dynamic range": "the dynamic-range stop", "threshold": "the threshold",
+              "max_targets": "max_targets"}[cell["ended"]]
+    return f"{cell['outcome']}, ended by {ending}"
+
+
+def outcome_with(cell, engine, samples, dynamic_range):
+    """Targets of a cell's samples under another dynamic_range, for checks that a value really mattered."""
+    return engine.process(np.array(samples[0]), np.array(samples[1]), cell["threshold"], cell["max_targets"],
+                          dynamic_range)
+
+
+def case_range_config():
+    seg = RangeSegment("range/config", 0)
+    pairs = {}
+    samples = {}
+
+    def cell(name, even, odd, segment=seg):
+        samples[name] = two_level(even, odd)
+        assert samples[name], (name, even, odd)
+        pairs[segment.snapshot(samples[name], f"table T, E = {even}, V = {odd}")] = name
+
+    # refused before any table
+    seg.clear()
+    seg.registers([(0x03, 6)])
+    cell("no table", 4000, 100)
+
+    # table T with threshold 0
+    seg.registers([(0x02, T_PSF_SCALE), (0x00, 0), (0x03, 5)])
+    seg.table(ARRAY_T)
+
+    # exponent and ratio boundaries at D = 5 and 10
+    cell("fires, gap 2D + 1 above 2 x 4^D", *find_pair(11, 2 * 4 ** 5, 2.2 * 4 ** 5))
+    seg.registers([(0x03, 10)])
+    cell("fires, gap 2D + 1 in the band", *find_pair(21, 4 ** 10, 2 * 4 ** 10))
+    seg.registers([(0x03, 5)])
+    cell("holds, gap 2D at or below 4^D", *find_pair(10, 0.9 * 4 ** 5, 4 ** 5))
+    seg.registers([(0x03, 10)])
+    cell("holds, gap 2D in the band", *find_pair(20, 4 ** 10, 2 * 4 ** 10))
+
+    # smallest first targets
+    seg.registers([(0x03, 1)])
+    cell("fires on 0, e(M1) = 2D + 1", -3, 0)
+    cell("holds on 0, e(M1) = 2D", -2, 0)
+    seg.registers([(0x03, 2)])
+    cell("fires on 1, e(M1) = 2D + 1", 6, 0)
+
+    # D = 15
+    seg.registers([(0x03, 15)])
+    cell("fires on 1 at D = 15", -50000, 0)
+    cell("holds on 1 at D = 15, e(M1) = 2D", -40000, 0)
+
+    # max_targets and the threshold
+    seg.registers([(0x01, 2), (0x03, 3)])
+    cell("fires at max_targets", *find_pair(7, 2 * 4 ** 3, 4 * 4 ** 3))
+    cell("max_targets first", *find_pair(6, 4 ** 2, 4 ** 3))
+    seg.registers([(0x01, 8), (0x00, 0x10000), (0x03, 4)])
+    cell("fires above the threshold", *find_pair(9, 2 * 4 ** 4, 4 * 4 ** 4, 1 << 32))
+    seg.registers([(0x00, 0x80000)])
+    cell("threshold first", *find_pair(8, 4 ** 3, 4 ** 4, 1 << 32))
+
+    # malformed with D = 4
+    tag = seg.next_tag()
+    seg.raw(snapshot_words(tag, two_level(4000, 100))[:21], "short snapshot, tlast on data beat 19", tag)
+    pairs[tag] = "malformed"
+
+    # clear while cells wait, then the staged default
+    seg.clear()
+    cell("after the clear", 1 << 22, 1 << 14)
+    seg.registers([(0x00, 0)])
+    cell("after the clear, threshold 0", -60000, 0)
+
+    # bound bits 30 and 31, with k = 31 at D = 6
+    seg1 = RangeSegment("range/config", 1)
+    seg1.clear()
+    seg1.registers([(0x02, T_PSF_SCALE), (0x00, 0), (0x03, 6)])
+    seg1.table(ARRAY_T)
+    cell("holds at k = 31", *find_pair(12, 2 * 4 ** 5, 2 * 4 ** 6, 1 << 31), segment=seg1)
+    cell("fires at k = 31", *find_pair(13, 2 * 4 ** 6, 4 * 4 ** 6, 1 << 30), segment=seg1)
+
+    text = ("Dynamic-range stop at its boundaries. One segment: a snapshot with dynamic_range 6 before any table "
+            "(refused, reason 0), then table T with threshold 0 and 16 snapshots sent while its fill runs, so "
+            "that round robin puts the first eight and the last eight into the two halves of the engines with "
+            "dynamic_range written between headers. The cells put a second peak exactly 2D + 1 exponent steps "
+            "below the first (it stops the cell) and exactly 2D steps below (it does not), at D = 5 and 10, with "
+            "M1/M* just above 2 x 4^D, in the band between 4^D and 2 x 4^D, and at or just below 4^D. First "
+            "targets of 9 and 36 with D = 1 and 2 stop on later peaks of 0 and 1 (the smallest armed bound), and "
+            "first targets of 4 with D = 1 and of 40000 * 40000 with D = 15 (e(M1) = 2D) never stop. At D = 15 a "
+            "peak of 1 stops a first target of 50000 * 50000. With max_targets 2 the rule stops the second peak "
+            "before max_targets ends the cell, and without it max_targets ends it. With a threshold the rule "
+            "stops a peak above the threshold, and the threshold stops one that the rule keeps. A short snapshot "
+            "is refused with dynamic_range 4. A clear packet then lands while the cells wait, and the two cells "
+            "after it must use dynamic_range 0, the first with the default threshold and the second after a "
+            "write of the threshold alone, which commits the staged value that the clear restored. seg1 loads "
+            "table T again with dynamic_range 6 and sends two cells whose first target has exponent 43, so that "
+            "k = 31. A second peak of exponent 31 (the lowest bit of the bound) is kept and one of exponent 30 "
+            "stops the cell.")
+
+    def check(segment, model):
+        by_name = {pairs[cell["tag"]]: cell for cell in model.cells}
+
+        # the peaks that decide each boundary cell
+        def peaks(name):
+            cell = by_name[name]
+            first = cell["targets"][0][2]
+            second = cell["stop_peak"] if len(cell["targets"]) == 1 else cell["targets"][1][2]
+            return first, second, dm.exponent(first) - dm.exponent(second)
+
+        if segment.number == 1:
+            for name, count, second_exponent in [("holds at k = 31", 2, 31), ("fires at k = 31", 1, 30)]:
+                cell = by_name[name]
+                first, second, _ = peaks(name)
+                assert (len(cell["targets"]), cell["ended"], cell["dynamic_range"]) == (count, "dynamic range", 6), \
+                    (name, cell["outcome"], cell["ended"])
+                assert (dm.exponent(first), dm.exponent(second)) == (43, second_exponent), (name, first, second)
+            return
+
+        assert by_name["no table"]["outcome"] == "refused, table not valid" and by_name["no table"]["dynamic_range"] == 6
+        assert by_name["malformed"]["outcome"] == "refused, malformed"
+        assert by_name["malformed"]["dynamic_range"] == 4
+        for name, count, ended, dynamic_range in [
+                ("fires, gap 2D + 1 above 2 x 4^D", 1, "dynamic range", 5),
+                ("fires, gap 2D + 1 in the band", 1, "dynamic range", 10),
+                ("holds, gap 2D at or below 4^D", 2, "dynamic range", 5),
+                ("holds, gap 2D in the band", 2, "dynamic range", 10),
+                ("fires on 0, e(M1) = 2D + 1", 1, "dynamic range", 1),
+                ("holds on 0, e(M1) = 2D", 8, "max_targets", 1),
+                ("fires on 1, e(M1) = 2D + 1", 1, "dynamic range", 2),
+                ("fires on 1 at D = 15", 1, "dynamic range", 15),
+                ("holds on 1 at D = 15, e(M1) = 2D", 8, "max_targets", 15),
+                ("fires at max_targets", 1, "dynamic range", 3),
+                ("max_targets first", 2, "max_targets", 3),
+                ("fires above the threshold", 1, "dynamic range", 4),
+                ("threshold first", 1, "threshold", 4),
+                ("after the clear", 2, "threshold", 0),
+                ("after the clear, threshold 0", 8, "max_targets", 0)]:
+            cell = by_name[name]
+            assert (len(cell["targets"]), cell["ended"], cell["dynamic_range"]) == (count, ended, dynamic_range), \
+                (name, cell["outcome"], cell["ended"], cell["dynamic_range"])
+
+        first, second, gap = peaks("fires, gap 2D + 1 above 2 x 4^D")
+        assert gap == 11 and 2 * 4 ** 5 < first / second
+        first, second, gap = peaks("fires, gap 2D + 1 in the band")
+        assert gap == 21 and 4 ** 10 < first / second <= 2 * 4 ** 10
+        first, second, gap = peaks("holds, gap 2D at or below 4^D")
+        assert gap == 10 and first / second <= 4 ** 5
+        first, second, gap = peaks("holds, gap 2D in the band")
+        assert gap == 20 and 4 ** 10 < first / second <= 2 * 4 ** 10
+        for name, first_exponent in [("fires on 0, e(M1) = 2D + 1", 3), ("holds on 0, e(M1) = 2D", 2),
+                                     ("fires on 1, e(M1) = 2D + 1", 5), ("fires on 1 at D = 15", 31),
+                                     ("holds on 1 at D = 15, e(M1) = 2D", 30)]:
+            first, second, _ = peaks(name)
+            assert dm.exponent(first) == first_exponent and second == (0 if "on 0" in name else 1), (name, second)
+        assert by_name["holds on 0, e(M1) = 2D"]["targets"][1][2] == 0
+        floor = 0x10000 << 16
+        assert peaks("fires above the threshold")[1] >= floor
+        assert peaks("threshold first")[1] < 0x80000 << 16 and peaks("threshold first")[2] == 8
+
+        # the two halves of each engine hold different values
+        ranges = [cell["dynamic_range"] for cell in model.cells[1:]]
+        assert all(ranges[c] != ranges[c + 8] for c in range(8)), ranges
+
+        # the clear mattered
+        for name in ["after the clear", "after the clear, threshold 0"]:
+            cell = by_name[name]
+            assert outcome_with(cell, T_ENGINE, samples[name], 4) != cell["targets"], name
+
+    return text, [seg, seg1], [check]
+
+
+def case_range_standby():
+    rng = random.Random(152)
+    seg0 = RangeSegment("range/standby", 0)
+    seg0.clear()
+    seg0.registers([(0x03, 7), (0x00, 0x10)])
+
+    seg1 = RangeSegment("range/standby", 1)
+    seg1.clear()
+    seg1.registers([(0x03, 3), (0x00, 0x10)])
+    seg1.table(ARRAY_A)
+    residue_cells(seg1, rng, [(3, True), (1, True), (4, True), (6, True), (8, True), (10, False), (12, False),
+                              (14, False)], 0x10)
+    text = ("Register writes in standby. seg0 commits dynamic_range 7 and threshold 0x10 and sends no cell, so "
+            "the engines are idle when pwr_req falls. seg1 is offered while the engines drain and are off: its "
+            "clear and its register packet (dynamic_range 3, threshold 0x10) must land in standby, and its table "
+            "waits at its header until the engines run again. Its first cell after the wake must use "
+            "dynamic_range 3, which gives a result different from 7 and from 0. The other seven cells follow "
+            "with dynamic_range 1, 4, 6, 8, 10, 12 and 14 written between headers. Every cell is a strong plane "
+            "wave on or between bins, whose residues extraction reports as targets, and one or two weaker plane "
+            "waves on the grid. Up to dynamic_range 8 the rule ends each cell before residues that the "
+            "cell would otherwise report, and from 10 on it is armed and ends none. seg1 runs twice.")
+
+    def check(segment, model):
+        if segment.number == 0:
+            assert not model.cells
+            return
+        cells = model.cells
+        assert [c["dynamic_range"] for c in cells] == [3, 1, 4, 6, 8, 10, 12, 14]
+        first = cells[0]
+        assert first["ended"] == "dynamic range"
+        packets = [p for p in dm.split_packets(segment.beats) if p[0] & 0xF == dm.KIND_SNAPSHOT]
+        first_samples = dm.unpack_samples(packets[0][1:])
+        for other in [7, 0]:
+            assert outcome_with(first, A_ENGINE, first_samples, other) != first["targets"], other
+
+    return text, [seg0, seg1], [check]
+
+
+def case_range_reset():
+    rng = random.Random(163)
+    seg0 = RangeSegment("range/reset", 0)
+    seg0.clear()
+    seg0.registers([(0x03, 15), (0x00, 0x10), (0x01, 8)])
+    seg0.table(ARRAY_A)
+    residue_cells(seg0, rng, [(15, False), (13, False)] * 4, 0x10)
+    seg0.registers([(0x03, 2), (0x00, 0x100)])
+
+    # seg1 relies on the defaults that the reset commits
+    seg1 = RangeSegment("range/reset", 1)
+    seg1.table(ARRAY_A)
+    default_cells = []
+    for _ in range(2):
+        scene, samples = residue_scene(rng, 2, dm.DEFAULT_THRESHOLD, True)
+        default_cells.append((seg1.snapshot(samples, offgrid_text(scene)), samples))
+    seg1.registers([(0x01, 8)])
+    scene, samples = residue_scene(rng, 2, dm.DEFAULT_THRESHOLD, True)
+    default_cells.append((seg1.snapshot(samples, offgrid_text(scene)), samples))
+    seg1.registers([(0x03, 2)])
+    residue_cells(seg1, rng, [(2, True), (5, True), (7, True), (9, False), (11, False)], dm.DEFAULT_THRESHOLD)
+    text = ("Chip reset in mid-traffic with dynamic_range set. seg0 commits dynamic_range 15, threshold 0x10 and "
+            "max_targets 8 before table A, sends four cells with dynamic_range 15 and four with 13 written "
+            "between headers, and ends with a register packet of dynamic_range 2 and threshold 0x100, so that "
+            "both the staging and the committed registers hold them when the reset comes. rst_n is pulsed while "
+            "seg0 is in traffic and again while its third result burst is held open and the other engines are "
+            "in their cells, so seg0's later results are lost, and seg0.out.hex lists every result that a run "
+            "without the reset would give. seg1 follows with an access in the first cycle after the reset and "
+            "must match in full. It starts without a clear: its first two cells use the committed defaults, "
+            "and a register packet that writes only max_targets commits the staged defaults for the third. "
+            "dynamic_range 2 would end each of these three cells early. The last five cells use dynamic_range "
+            "2, 5, 7, 9 and 11, written between headers. Every cell is a strong plane wave on or between bins "
+            "with its residues and one or two weaker plane waves.")
+
+    def check(segment, model):
+        cells = model.cells
+        if segment.number == 0:
+            assert [c["dynamic_range"] for c in cells] == [15, 13] * 4
+            assert all(c["ended"] != "dynamic range" for c in cells)
+            return
+        assert [c["dynamic_range"] for c in cells] == [0, 0, 0, 2, 5, 7, 9, 11]
+        assert [c["threshold"] for c in cells] == [dm.DEFAULT_THRESHOLD] * 8
+        for (tag, samples), cell in zip(default_cells, cells):
+            assert cell["tag"] == tag
+            assert outcome_with(cell, A_ENGINE, samples, 2) != cell["targets"], hex(tag)
+
+    return text, [seg0, seg1], [check]
+
+
+RANGE_CASES = {
+    "range/config": case_range_config,
+    "range/standby": case_range_standby,
+    "range/reset": case_range_reset,
+}
+
+
 CASES = {
     "workload": case_workload,
     "config": case_config,
@@ -697,6 +1115,7 @@
     "pacing": case_pacing,
     "cutoff": case_cutoff,
 }
+ALL_CASES = {**CASES, **RANGE_CASES}
 
 
 # Output
@@ -711,14 +1130,24 @@
             f"{text}; result: {cell['outcome']}")
 
 
+def range_event_line(event, cells):
+    if isinstance(event, str):
+        return f"- {event}"
+    tag, text = event
+    cell = cells[tag]
+    return (f"- snapshot 0x{tag:08x} (threshold 0x{cell['threshold']:x}, max_targets {cell['max_targets']}, "
+            f"dynamic_range {cell['dynamic_range']}): {text}; result: {range_outcome(cell)}")
+
+
 def generate(name, folder):
-    text, segments, checks = CASES[name]()
+    text, segments, checks = ALL_CASES[name]()
+    headline = RANGE_HEADLINE if name in RANGE_CASES else HEADLINE
     os.makedirs(folder, exist_ok=True)
     for old in os.listdir(folder):
         if old.startswith("seg") and old.endswith(".hex") or old == "notes.txt":
             os.remove(os.path.join(folder, old))
 
-    notes = [HEADLINE, "", text, ""]
+    notes = [headline, "", text, ""]
     for segment in segments:
         model = dm.DoaModel()
         results = model.run(segment.beats)
@@ -735,7 +1164,10 @@
         by_tag = {cell["tag"]: cell for cell in model.cells}
         notes.append(f"seg{segment.number}: {len(segment.beats)} ingress beats, {len(model.cells)} snapshots, "
                      f"{len(results)} result beats.")
-        notes += [event_line(event, by_tag) for event in segment.events]
+        if name in RANGE_CASES:
+            notes += [range_event_line(event, by_tag) for event in segment.events]
+        else:
+            notes += [event_line(event, by_tag) for event in segment.events]
         notes.append("")
         print(f"  {name} seg{segment.number}: {len(segment.beats)} beats in, {len(model.cells)} cells, "
               f"{len(results)} beats out")
@@ -743,6 +1175,9 @@
     if name not in ("table",):
         notes.append(ARRAY_A.describe())
         notes.append("")
+    if name == "range/config":
+        notes.append(T_TEXT)
+        notes.append("")
     with open(os.path.join(folder, "notes.txt"), "w") as handle:
         handle.write("\n".join(notes))
 
@@ -786,9 +1221,9 @@
     action = parser.add_mutually_exclusive_group(required=True)
     action.add_argument("--out", help="write the cases into this folder (tests/cases)")
     action.add_argument("--check", help="regenerate into a temporary folder and compare with this one")
-    parser.add_argument("--case", action="append", choices=sorted(CASES), help="only this case (repeatable)")
+    parser.add_argument("--case", action="append", choices=sorted(ALL_CASES), help="only this case (repeatable)")
     args = parser.parse_args()
-    names = args.case or list(CASES)
+    names = args.case or list(ALL_CASES)
 
     if args.out:
         generate_all(args.out, names)
@@ -802,8 +1237,11 @@
     try:
         generate_all(fresh, names)
         problems = compare_trees(args.check, fresh, names)
-        known = set(CASES)
+        known = set(CASES) | {"range"}
         strays = sorted(set(os.listdir(args.check)) - known) if not args.case else []
+        if not args.case and os.path.isdir(os.path.join(args.check, "range")):
+            known = {name.split("/")[1] for name in RANGE_CASES}
+            strays += sorted(f"range/{n}" for n in set(os.listdir(os.path.join(args.check, "range"))) - known)
         for stray in strays:
             print(f"gen_cases: {stray} in {args.check} is not a generated case")
             problems += 1
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -216,6 +216,75 @@
     assert results[1] == (1, 0x12345678_11000000)
 
 
+def test_dynamic_range_register_and_header():
+    registers = dm.Registers()
+    assert registers.dynamic_range == 0
+    registers.write(dm.ADDR_DYNAMIC_RANGE, 0x1F5)
+    assert registers.dynamic_range == 5
+    header = dm.forwarded_header(0xCAFEF00D, registers)
+    assert (header >> 8) & 0xF == 5 and (header >> 12) & 0xF_FFFF == 0, hex(header)
+    assert dm.header_fields(header) == (dm.DEFAULT_THRESHOLD, dm.DEFAULT_MAX_TARGETS, 5)
+    registers.write(dm.ADDR_CLEAR, 0)
+    assert registers.dynamic_range == 0
+
+    # committed with its packet, restored by a clear packet
+    samples = plane_waves([(20, 0, 1500, 0.0), (60, 1, 1200, 1.0)])
+    stream = dm.table_packet(UNIT_TABLE) + dm.register_packet([(0x03, 7)])
+    stream += dm.snapshot_packet(1, *samples) + dm.register_packet([(0x00, 0x800)])
+    stream += dm.snapshot_packet(2, *samples) + dm.clear_packet() + dm.snapshot_packet(3, *samples)
+    model = dm.DoaModel()
+    model.run(stream)
+    assert [cell["dynamic_range"] for cell in model.cells] == [7, 7, 0]
+
+
+def test_range_rule_exponent_form():
+    # a first target of 4 has exponent 2, so with D = 1 nothing stops the cell, not even a peak of 0
+    assert not dm.range_stop(0, 4, 1)
+    assert dm.range_stop(0, 8, 1) and dm.range_stop(1, 8, 1) and not dm.range_stop(2, 8, 1)
+    assert not any(dm.range_stop(peak, (1 << 64) - 1, 0) for peak in [0, 1, 1 << 20])
+    assert dm.range_stop((1 << 32) - 1, (1 << 63), 15) and not dm.range_stop(1 << 33, 1 << 63, 15)
+
+    # for peaks of 1 and more: never at a ratio of 4^D or less, always above 2 x 4^D
+    for dynamic_range in range(1, 16):
+        for first in [1 << 62, (1 << 63) - 1, 3 << 40, 12345678901234]:
+            for scale in [0.999, 1.0, 1.999, 2.0, 2.001]:
+                peak = int(first / (scale * 4 ** dynamic_range))
+                if peak < 1:
+                    continue
+                ratio = first / peak
+                if ratio <= 4 ** dynamic_range:
+                    assert not dm.range_stop(peak, first, dynamic_range), (dynamic_range, first, peak)
+                if ratio > 2 * 4 ** dynamic_range:
+                    assert dm.range_stop(peak, first, dynamic_range), (dynamic_range, first, peak)
+
+
+def test_range_stop_in_extraction():
+    # with no response the loop only zeroes each peak, so the peaks come in order of size
+    spec_i, spec_q = empty_spectrum()
+    spec_i[3, 1] = 1000
+    spec_i[70, 2] = 30
+    spec_q[90, 0] = -10
+    zero_i, zero_q = empty_spectrum()
+    results = {}
+    for dynamic_range in [0, 4, 5, 7, 9, 10]:
+        ending = {}
+        found = dm.extract_targets(spec_i, spec_q, zero_i, zero_q, 0, 8, dynamic_range, ending)
+        results[dynamic_range] = (bins(found), ending["cause"], ending["peak"])
+    assert results[0] == ([(3, 1), (70, 2), (90, 0)] + [(0, 0)] * 5, "max_targets", 0)
+    assert results[4] == ([(3, 1)], "dynamic range", 900)
+    assert results[5] == ([(3, 1), (70, 2)], "dynamic range", 100)
+    assert results[7] == ([(3, 1), (70, 2), (90, 0)], "dynamic range", 0)
+    assert results[9] == results[7] and results[10] == results[0]
+
+    # the threshold is decided first, and the rule before max_targets
+    ending = {}
+    assert bins(dm.extract_targets(spec_i, spec_q, zero_i, zero_q, 0, 2, 4, ending)) == [(3, 1)]
+    assert ending["cause"] == "dynamic range"
+    ending = {}
+    assert bins(dm.extract_targets(spec_i, spec_q, zero_i, zero_q, 0, 2, 5, ending)) == [(3, 1), (70, 2)]
+    assert ending["cause"] == "max_targets"
+
+
 def main():
     tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
     failed = 0
