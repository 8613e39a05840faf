diff --git a/model/gen_cases.py b/model/gen_cases.py
index d1c8ec1..6e9ae12 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,9 +12,11 @@ from pathlib import Path
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 import rmsc_model as model  # noqa: E402
 
-GENERATOR = "model/gen_cases.py"
-CASE_LIMIT = 60000
-TOTAL_LIMIT = 520000
+GENERATOR = "model/gen_cases.py with eco/defect_column_model.patch"
+# The case defects needs nine stripes. packets and defects are never run by one bench, whose twelve
+# runs stay near 535,000 cycles.
+CASE_LIMIT = 85000
+TOTAL_LIMIT = 600000
 TAIL_IDLE = 48
 
 
@@ -144,6 +146,7 @@ class Case:
         self.losses = []
         self.stripe_labels = []
         self.contrasts = []
+        self.probes = []
 
     def mark(self, label):
         self.marks[label] = len(self.cycles)
@@ -199,6 +202,10 @@ class Case:
         """Expect the classes of two stripes to differ at exactly these pair columns, in every output row."""
         self.contrasts.append((first, second, list(columns)))
 
+    def probe(self, label, start, rule, kind="differ"):
+        """Expect the pairs from the packet beat at start to here to change (or not) under another DEFECT rule."""
+        self.probes.append((label, start, len(self.cycles), rule, kind))
+
     def loss(self, label, start, kind):
         """Expect the pairs to change if the beats from start to here were lost."""
         self.losses.append((label, start, len(self.cycles), kind))
@@ -616,6 +623,157 @@ def case_masking(taps):
     return case
 
 
+# Defective column
+DEFECT_STRIPE_HEIGHT = 16
+DEFECT_STEP_HEIGHT = 18
+EDGE_ROW_PHASE = 48
+
+
+def defect_packet(first_index, values):
+    return [model.header_beat(model.TARGET_REGISTERS, first_index)] + [model.data_beat(value) for value in values]
+
+
+def defect_image(rng, height):
+    """Noise at both ends, where the columns near the output region's edges lie, and textures between."""
+    segments = [(32, uniform_noise())] + rich_segments(rng, 300, 40, texture_sources(rng))[:15]
+    segments.append((32, uniform_noise()))
+    return compose(height, segments, rng)
+
+
+def last_bin_image(rng, height):
+    """defect_image whose last 32 columns are constant within each bin, but for a step inside the last bin."""
+    image = defect_image(rng, height)
+    for s in range(height):
+        for x in range(model.WIDTH - 32, model.WIDTH):
+            image[s][x] = image[s - s % 2][x - x % 2]
+    last = height - 2
+    level = image[last][model.WIDTH - 2]
+    bright = level + 500 if level < 512 else level - 500
+    image[last][model.WIDTH - 1] = image[last + 1][model.WIDTH - 1] = bright
+    return image
+
+
+def mark_group(classes, row_phase, col_phase, top, left, flagged):
+    """Set the classes of the 4x4 group at stripe row top and column left; flagged lists (row, column) offsets."""
+    for i in range(4):
+        for j in range(4):
+            value = 1 + (i + j) % 3 if (i, j) in flagged else 0
+            classes[(top + i + row_phase) % 64][(left + j + col_phase) % 64] = value
+
+
+def columns_except(skip):
+    return [(i, j) for i in range(4) for j in range(4) if j != skip]
+
+
+def defect_pdaf(rng):
+    """Groups of the tap colors around columns 7, 8, 1017, 1018 and 1023; pattern rows 48 to 2 stay clear."""
+    classes = empty_pdaf()
+    for _ in range(60):
+        classes[rng.randrange(3, 48)][rng.randrange(64)] = rng.randint(1, 3)
+
+    # Output row 8 of a 16-row stripe takes G and R taps, which rows 8 to 11 hold at these row phases.
+    # column 7, phases 0 and 42: every other pixel of its group flagged
+    mark_group(classes, 0, 42, 8, 6, columns_except(1))
+
+    # column 8, phases 16 and 40: one pixel of its group left
+    mark_group(classes, 16, 40, 8, 8, [offset for offset in columns_except(0) if offset != (2, 2)])
+
+    # columns 1017 and 1023, phases 32 and 8
+    mark_group(classes, 32, 8, 8, 1016, [(0, 0), (1, 1), (2, 3), (3, 2)])
+    mark_group(classes, 32, 8, 8, 1020, columns_except(3))
+    mark_group(classes, 32, 8, 4, 1020, [(1, 1), (2, 3), (3, 0)])
+    mark_group(classes, 32, 8, 12, 1020, [(0, 0), (1, 2)])
+
+    # column 1018, phases 0 and 10
+    mark_group(classes, 0, 10, 8, 1018, [(0, 1), (1, 2), (2, 3), (3, 0)])
+
+    # step stripes see no PDAF pixel
+    for s in range(DEFECT_STEP_HEIGHT + 1):
+        assert not any(classes[(s + EDGE_ROW_PHASE) % 64])
+    return classes
+
+
+def case_defects(taps):
+    case = Case("defects", 1313, taps)
+    rng = case.rng
+
+    def section(first_index, values, more=()):
+        packets = len(case.cycles)
+        case.send(defect_packet(first_index, values) + list(more))
+        return packets
+
+    def column_stripe(label, column, image, packets):
+        start = len(case.cycles)
+        case.labelled(label)
+        case.rows(image)
+        if column == 0:
+            case.probe(f"{label}, off", packets, {"window": (start, len(case.cycles), None)}, "same")
+            return
+        case.probe(f"{label}, off", packets, {"window": (start, len(case.cycles), None)})
+        for other in (column - 1, column + 1):
+            if other < model.WIDTH:
+                case.probe(f"{label}, column {other} instead", packets, {"window": (start, len(case.cycles), other)})
+
+    case.reset(4)
+    case.idle(2)
+    case.tables(defect_pdaf(rng), kernel_table(rng, taps))
+
+    # index 4 right after the four shadowed registers
+    packets = section(0, [0x40, 1000, 0, 42, 0x8007])
+    column_stripe("DEFECT 0x8007, column 7", 7, defect_image(rng, DEFECT_STRIPE_HEIGHT), packets)
+
+    # new phases and DEFECT right after the last pixel beat, frame flag in the next cycle
+    packets = section(2, [16, 40, 0xFC08])
+    column_stripe("DEFECT 0xFC08, column 8", 8, defect_image(rng, DEFECT_STRIPE_HEIGHT), packets)
+    case.probe("DEFECT 0xFC08, bits 14:10 read as column bits", packets, {"wide_column": True})
+    packets = section(2, [32, 8, 0x83F9])
+    column_stripe("DEFECT 0x83F9, column 1017", 1017, defect_image(rng, DEFECT_STRIPE_HEIGHT), packets)
+
+    # indexes 5 to 127 written with 0, which would turn DEFECT off
+    packets = section(2, [0, 10, 0x83FA] + [0] * 123)
+    column_stripe("DEFECT 0x83FA, column 1018", 1018, last_bin_image(rng, DEFECT_STRIPE_HEIGHT), packets)
+    case.probe("DEFECT 0x83FA, writes to indexes 5 to 127 reaching DEFECT", packets, {"any_index": True})
+
+    # The packet right after the last pixel beat flags column 1023, which that beat carries.
+    last_beat = len(case.cycles) - 1
+    case.probe("DEFECT 0x83FA, last pixel beat flagged with the next write's column 1023", packets,
+               {"window": (last_beat, last_beat + 1, 1023)})
+    packets = section(4, [0xFFFF], defect_packet(2, [32, 8]))
+    column_stripe("DEFECT 0xFFFF, column 1023", 1023, defect_image(rng, DEFECT_STRIPE_HEIGHT), packets)
+    case.probe("DEFECT 0xFFFF, bits 14:10 read as column bits", packets, {"wide_column": True})
+    packets = section(2, [0, 22, 0x8000])
+    column_stripe("DEFECT 0x8000, column 0", 0, defect_image(rng, DEFECT_STRIPE_HEIGHT), packets)
+
+    # step at column 501 with DEFECT off by a write that keeps the column, then on, then cleared by reset
+    step = step_image(501)
+    packets = section(0, [0x40, 0x100, EDGE_ROW_PHASE, 42, 0x7DF5])
+    case.labelled("step at column 501, DEFECT 0x7DF5")
+    case.rows(step, 0, DEFECT_STEP_HEIGHT)
+    case.probe("step at column 501, DEFECT 0x7DF5, bit 15 ignored", packets, {"ignore_enable": True})
+    enable = 0x7DF5 if BROKEN["edges"] else 0xFDF5
+    enabled = section(4, [enable])
+    case.labelled(f"step at column 501, DEFECT 0x{enable:04X}")
+    case.rows(step, 0, DEFECT_STEP_HEIGHT)
+    case.probe(f"step at column 501, DEFECT 0x{enable:04X}, bits 14:10 read as column bits", enabled,
+               {"wide_column": True})
+
+    # reset in mid-row with DEFECT on, then a register header in the first cycle after it
+    case.mark("reset in mid-row")
+    case.row(step[DEFECT_STEP_HEIGHT], beats=400)
+    case.reset(3, junk=True)
+    packets = section(0, [0x40, 0x100, EDGE_ROW_PHASE, 42], defect_packet(5, [0x81F5] * 123))
+    case.labelled("step at column 501, DEFECT after reset")
+    case.rows(step, 0, DEFECT_STEP_HEIGHT)
+    case.probe("step at column 501 after reset, DEFECT kept through reset", enabled, {"keep_on_reset": True})
+    case.probe("step at column 501 after reset, writes to indexes 5 to 127 reaching DEFECT", packets,
+               {"any_index": True})
+
+    case.contrast(6, 7, bin_reach(501))
+    case.contrast(8, 7, bin_reach(501))
+    case.contrast(6, 8, [])
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "idle": case_idle,
@@ -629,6 +787,7 @@ CASES = {
     "boundaries": case_boundaries,
     "edges": case_edges,
     "masking": case_masking,
+    "defects": case_defects,
 }
 
 
@@ -758,6 +917,76 @@ def check_classes(case, directory):
     (directory / f"{case.name}.classes.txt").write_text("\n".join(lines) + "\n")
 
 
+# Strength of the DEFECT sections
+
+class DefectProbe(model.Model):
+    """Reference model with one DEFECT rule changed, started from a copy of the reference's state."""
+
+    def __init__(self, state, rule):
+        self.__dict__.update(state)
+        for name in ("pdaf", "kernel", "shadow"):
+            setattr(self, name, list(state[name]))
+        self.pairs = []
+        self.rule = rule
+
+    def reset(self):
+        defect = self.defect
+        super().reset()
+        if self.rule.get("keep_on_reset"):
+            self.defect = defect
+
+    def write_register(self, index, value):
+        if self.rule.get("any_index") and index > model.DEFECT:
+            index = model.DEFECT
+        if self.rule.get("wide_column") and index == model.DEFECT:
+            self.defect = value
+            return
+        super().write_register(index, value)
+
+    def defective_column(self, cycle):
+        window = self.rule.get("window")
+        if window and window[0] <= cycle < window[1]:
+            return window[2]
+        if self.rule.get("ignore_enable"):
+            return self.defect & 0x7FFF
+        if self.rule.get("wide_column"):
+            return self.defect & 0x7FFF if self.defect & model.DEFECT_ENABLE else None
+        return super().defective_column(cycle)
+
+
+def snapshots(case, cycles):
+    """State of the reference model after each of these cycles, each a packet beat."""
+    reference = model.Model(case.taps)
+    states = {}
+    for index, (rst_n, word) in enumerate(case.cycles):
+        reference.step(rst_n, word)
+        if index in cycles:
+            assert word & model.PACKET and reference.stripe is None
+            state = dict(reference.__dict__)
+            for name in ("pdaf", "kernel", "shadow"):
+                state[name] = list(state[name])
+            states[index] = state
+    return states
+
+
+def check_defects(case, pairs):
+    """Fail when a DEFECT section would pass on a block that gets its rule wrong."""
+    if not case.probes:
+        return
+    states = snapshots(case, {start for _, start, _, _, _ in case.probes})
+    expected = [(cycle, value) for cycle, value, _ in pairs]
+    for label, start, end, rule, kind in case.probes:
+        probe = DefectProbe(states[start], rule)
+        probe.run(case.cycles[start + 1:end])
+        reference = {pair for pair in expected if start <= pair[0] < end}
+        other = {(cycle, value) for cycle, value, _ in probe.pairs}
+        differing = len(reference - other) + max(0, len(other) - len(reference))
+        print(f"  {label}: {differing} of {len(reference)} pairs differ")
+        if (kind == "differ") != (differing > 0):
+            raise SystemExit(f"{case.name}: {label}: {differing} pairs differ, "
+                             f"{'some' if kind == 'differ' else 'none'} expected")
+
+
 # Output
 
 def write_case(directory, case, pairs):
@@ -828,6 +1057,7 @@ def main():
         check_flat(case, pairs)
         check_strength(case, pairs)
         check_classes(case, directory)
+        check_defects(case, pairs)
         low, high = saturation(pairs)
         print(f"  classes {class_histogram(pairs)}")
         print(f"  saturated pixels: {low} at 0, {high} at 1023")
diff --git a/model/rmsc_model.py b/model/rmsc_model.py
index 1f5b0ef..a9c21a8 100644
--- a/model/rmsc_model.py
+++ b/model/rmsc_model.py
@@ -45,6 +45,11 @@ RATIO, FLOOR, ROW_PHASE, COL_PHASE = range(4)
 REGISTER_DEFAULTS = (0x40, 0x0100, 0, 0)
 REGISTER_MASKS = (0xFF, 0xFFFF, 0x3E, 0x3E)
 
+# DEFECT has no shadow copy, so it lives beside the four shadowed registers
+DEFECT = 4
+DEFECT_ENABLE = 1 << 15
+DEFECT_COLUMN = 0x3FF
+
 PDAF_WORDS = 128
 PDAF_BEATS = 4
 KERNEL_ENTRIES = 128
@@ -53,7 +58,7 @@ KERNEL_BEATS = 16
 TAP_TABLE = gen_taps.table()
 
 # Set by --break to show that the self-test catches a wrong rule
-BROKEN = {"mean": False}
+BROKEN = {"mean": False, "defect": False}
 
 
 # Beat encoding
@@ -215,6 +220,7 @@ class Model:
     def reset(self):
         self.shadow = list(REGISTER_DEFAULTS)
         self.in_effect = tuple(REGISTER_DEFAULTS)
+        self.defect = 0
         self.stripe = None
         self.end_header()
 
@@ -274,8 +280,7 @@ class Model:
             return
         value = payload & 0xFFFF
         if self.target == TARGET_REGISTERS:
-            if self.address < 4:
-                self.shadow[self.address] = value & REGISTER_MASKS[self.address]
+            self.write_register(self.address, value)
             self.address = (self.address + 1) % 128
             return
         self.word |= value << (16 * self.word_beats)
@@ -290,6 +295,19 @@ class Model:
         self.word = 0
         self.word_beats = 0
 
+    def write_register(self, index, value):
+        if index < 4:
+            self.shadow[index] = value & REGISTER_MASKS[index]
+        elif index == DEFECT:
+            self.defect = value & (DEFECT_ENABLE | DEFECT_COLUMN)
+
+    def defective_column(self, cycle):
+        """Stripe column that DEFECT flags for the beat taken in this cycle, or None."""
+        if not self.defect & DEFECT_ENABLE:
+            return None
+        column = self.defect & DEFECT_COLUMN
+        return column + 1 if BROKEN["defect"] else column
+
     def pdaf_class(self, py, px):
         return (self.pdaf[2 * py + px // 32] >> (2 * (px % 32))) & 3
 
@@ -299,10 +317,11 @@ class Model:
         row = stripe.row
         column = 2 * beat
         py = (row + stripe.row_phase) % 64
+        defective = self.defective_column(cycle)
         for pixel in (0, 1):
             px = (column + pixel + stripe.col_phase) % 64
             stripe.pixels[row][column + pixel] = (word >> (10 * pixel)) & 0x3FF
-            stripe.flags[row][column + pixel] = self.pdaf_class(py, px) != 0
+            stripe.flags[row][column + pixel] = self.pdaf_class(py, px) != 0 or column + pixel == defective
         if row % 2 == 1:
             stripe.add_bin(beat)
         if row >= 15 and beat >= 7:
@@ -428,6 +447,22 @@ def balanced_weights(rng, used):
     return weights + [0] * (16 - used)
 
 
+def defect_flags(writes, reset_after=False):
+    """Flagged columns of every row of a 16-row stripe after these register writes, with no PDAF pixel."""
+    cycles = [(0, 0)] * 3
+    cycles += [(1, beat) for beat in table_packets([0] * PDAF_WORDS, [])]
+    for index, values in writes:
+        cycles += [(1, header_beat(TARGET_REGISTERS, index))] + [(1, data_beat(value)) for value in values]
+    if reset_after:
+        cycles += [(0, 0)] * 2
+    rng = random.Random(len(writes))
+    image = [[rng.randrange(1024) for _ in range(WIDTH)] for _ in range(16)]
+    cycles += [(1, beat) for beat in stripe_beats(image)]
+    block = Model(TAPS_DEFAULT)
+    block.run(cycles)
+    return [sorted(x for x in range(WIDTH) if block.stripe.flags[s][x]) for s in range(16)]
+
+
 def self_test():
     failures = []
 
@@ -488,6 +523,22 @@ def self_test():
         misplaced += orientation(a_signed, b_signed) != sector
     check("orientation is the 45-degree sector of (A, B)", misplaced == 0, f"{misplaced} misplaced")
 
+    # DEFECT flags its column in every row
+    print("checking the DEFECT column")
+    for column in (0, 7, 501, 1018, 1023):
+        rows = defect_flags([(DEFECT, [0x8000 | column])])
+        check(f"DEFECT at column {column} flags that column in all 16 rows", rows == [[column]] * 16,
+              f"row 0 flags {rows[0][:4]}")
+    rows = defect_flags([(DEFECT, [0xFC00 | 517])])
+    check("data bits 14:10 are ignored", rows == [[517]] * 16, f"row 0 flags {rows[0][:4]}")
+    rows = defect_flags([(DEFECT, [0x7FFF])])
+    check("bit 15 clear flags nothing", rows == [[]] * 16, f"row 0 flags {rows[0][:4]}")
+    rows = defect_flags([(0, [0x40, 0x100, 0, 0, 0x8000 | 300, 0x8000 | 301]), (5, [0] * 123)])
+    check("index 4 follows index 3, and indexes 5 to 127 leave DEFECT", rows == [[300]] * 16,
+          f"row 0 flags {rows[0][:4]}")
+    rows = defect_flags([(DEFECT, [0x8000 | 300])], reset_after=True)
+    check("reset clears DEFECT", rows == [[]] * 16, f"row 0 flags {rows[0][:4]}")
+
     # flat fields
     print("running flat fields through the cycle model")
     for taps in (16, 12):
@@ -511,12 +562,14 @@ def main():
     parser = argparse.ArgumentParser(description="Sundial-RMSC reference model")
     parser.add_argument("--self-test", action="store_true", help="check the model's own rules")
     parser.add_argument("--break", dest="broken", action="store_true",
-                        help="truncate the patch mean, so that the self-test must fail")
+                        help="truncate the patch mean and move the DEFECT column by one, so that the self-test "
+                             "must fail")
     parser.add_argument("--input", help="west stream in the in.hex format")
     parser.add_argument("--output", help="write the east pairs in the out.hex format")
     parser.add_argument("--taps", type=int, default=TAPS_DEFAULT)
     arguments = parser.parse_args()
     BROKEN["mean"] = arguments.broken
+    BROKEN["defect"] = arguments.broken
 
     if arguments.self_test:
         sys.exit(0 if self_test() else 1)
