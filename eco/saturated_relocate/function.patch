diff --git a/model/cases.py b/model/cases.py
index 5aba845..2425906 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -7,7 +7,9 @@ from .pvc import (
     BEATS,
     PASS,
     RELOCATE,
+    RELOCATE_RESET,
     REPROGRAM,
+    REPROGRAM_RESET,
     pages_from_states,
 )
 from .stimulus import Case, fill_words, random_pages, read_beats
@@ -96,7 +98,7 @@ LIMIT_READS = {
         ({2: 300, 3: 300}, PASS),
         ({4: 300}, RELOCATE),
         ({5: 300}, REPROGRAM),
-        ({6: 1100}, PASS),
+        ({6: 1100}, RELOCATE),
         ({7: 64}, PASS),
         ({7: 65}, REPROGRAM),
         ({2: 301, 6: 700}, REPROGRAM),
@@ -118,6 +120,16 @@ LIMIT_READS = {
 }
 
 
+def masked_over_thresholds(record):
+    for state, count in enumerate(record.counts):
+        if LIMIT_CHECK_MASK >> (8 * record.ref + state) & 1:
+            continue
+        reprogram, relocate = LIMIT_THRESHOLDS.get((record.ref, state), (REPROGRAM_RESET, RELOCATE_RESET))
+        if count > max(reprogram, relocate):
+            return True
+    return False
+
+
 def build_limits():
     case = Case("limits", 23, GENERATOR)
     partitions = [(0, 1), (2, 3), (6, 6), (7, 0)]
@@ -145,7 +157,7 @@ def build_limits():
     seen = {(r.partition, r.ref, r.slot, r.page): r.verdict for r in case.records}
     for key, verdict in intended:
         assert seen[key] == verdict, (key, seen[key], verdict)
-    assert any(r.saturated and r.verdict == PASS for r in case.records)
+    assert any(masked_over_thresholds(r) and not r.saturated and r.verdict == PASS for r in case.records)
     assert {data >> 6 for _, data in case.entries} == {REPROGRAM, RELOCATE}
     return case
 
diff --git a/model/pvc.py b/model/pvc.py
index 6cbc2c6..67419d3 100644
--- a/model/pvc.py
+++ b/model/pvc.py
@@ -105,16 +105,18 @@ def compare(pages, page, beats):
 
 
 def codeword_verdict(counts, thresholds, checked):
+    # a saturated count relocates whatever the check mask
+    if any(count > COUNT_MAX for count in counts):
+        return RELOCATE
+
     verdict = PASS
     for state in range(STATES):
         if not checked[state]:
             continue
-        saturated = counts[state] > COUNT_MAX
-        count = min(counts[state], COUNT_MAX)
         reprogram, relocate = thresholds[state]
-        if saturated or count > relocate:
+        if counts[state] > relocate:
             return RELOCATE
-        if saturated or count > reprogram:
+        if counts[state] > reprogram:
             verdict = REPROGRAM
     return verdict
 
diff --git a/model/test_pvc.py b/model/test_pvc.py
index 9cbe544..0901b95 100644
--- a/model/test_pvc.py
+++ b/model/test_pvc.py
@@ -148,9 +148,19 @@ class VerdictTest(unittest.TestCase):
     def test_check_mask(self):
         unchecked = [True] * 8
         unchecked[6] = False
-        self.assertEqual(self.verdict(6, 2000, 0, 0, unchecked), PASS)
+        self.assertEqual(self.verdict(6, 1023, 0, 0, unchecked), PASS)
+        self.assertEqual(self.verdict(6, 2000, 0, 0, unchecked), RELOCATE)
         self.assertEqual(self.verdict(5, 1, 0, 0, unchecked), RELOCATE)
 
+    def test_saturated_state_whatever_the_mask(self):
+        counts = [0, 0, 1024, 0, 0, 0, 0, 10]
+        thresholds = [(1023, 1023)] * 8
+        thresholds[7] = (9, 1023)
+        for checked in ([True] * 8, [False] * 8, [state != 2 for state in range(8)]):
+            self.assertEqual(codeword_verdict(counts, thresholds, checked), RELOCATE)
+        counts[2] = 1023
+        self.assertEqual(codeword_verdict(counts, thresholds, [state != 2 for state in range(8)]), REPROGRAM)
+
     def test_mask_per_reference(self):
         top = Top()
         top.apb_write(0x010, 0xFFFF & ~(1 << 8))
@@ -188,10 +198,73 @@ class SaturationTest(unittest.TestCase):
         fill(partition, 0, pages)
         record = read(partition, 1, 0, 0, 0, flipped(pages, 0, range(5000)))
         self.assertTrue(record.saturated)
-        self.assertEqual(record.verdict, PASS)
+        self.assertEqual(record.verdict, RELOCATE)
         self.assertEqual(record.zero_to_one, 5000)
 
 
+class SaturatedMaskTest(unittest.TestCase):
+    # cells 0 to 4095 in state ER, masked at both references; cells 4096 to 8191 in state C
+    masked = 0
+    checked = 3
+    check_mask = 0xFFFF & ~(1 << 0) & ~(1 << 8)
+
+    def setUp(self):
+        self.pages = pages_from_states([self.masked] * 4096 + [self.checked] * 4096)
+        self.partition = Partition()
+        self.partition.configure(16, self.check_mask)
+        for ref in range(2):
+            self.partition.configure(8 * ref + self.masked, 0)
+            self.partition.configure(8 * ref + self.checked, (1023 << 10) | 100)
+        fill(self.partition, 2, self.pages)
+
+    def cells(self, masked_flips, checked_flips):
+        return list(range(masked_flips)) + list(range(4096, 4096 + checked_flips))
+
+    def codeword(self, lane, page, ref, masked_flips, checked_flips, length=BEATS):
+        beats = flipped(self.pages, page, self.cells(masked_flips, checked_flips), length)
+        return read(self.partition, lane, 2, page, ref, beats)
+
+    def test_verdicts(self):
+        reads = [
+            (1024, 100, RELOCATE, True),
+            (1024, 101, RELOCATE, True),
+            (1023, 100, PASS, False),
+            (1023, 101, REPROGRAM, False),
+            (0, 1024, RELOCATE, True),
+            (0, 1023, REPROGRAM, False),
+        ]
+        for lane in range(2):
+            for ref in range(2):
+                for index, (masked_flips, checked_flips, verdict, saturated) in enumerate(reads):
+                    record = self.codeword(lane, index % 2, ref, masked_flips, checked_flips)
+                    self.assertEqual((record.verdict, record.saturated), (verdict, saturated), (lane, ref, index))
+                    self.assertEqual(record.counts[self.masked], min(masked_flips, 1023))
+
+    def test_malformed_codeword(self):
+        for lane in range(2):
+            for ref in range(2):
+                for page, length in ((0, BEATS - 1), (1, BEATS + 1), (3, BEATS)):
+                    record = self.codeword(lane, page, ref, 1100, 0, length)
+                    self.assertTrue(record.length_error)
+                    self.assertEqual(record.verdict, RELOCATE)
+        slot = self.partition.slots[2]
+        self.assertEqual((slot.state, slot.done, slot.worst), (READY, 0, PASS))
+        read_all(self.partition, 2, self.pages)
+        self.assertEqual(list(self.partition.entries), [(PASS, 2)])
+
+    def test_slot_with_one_such_codeword(self):
+        for lane in range(2):
+            for ref in range(2):
+                top = Top()
+                top.apb_write(0x010, self.check_mask)
+                partition = top.partitions[4]
+                fill(partition, 2, self.pages)
+                for page, other in PAIRS:
+                    flips = self.cells(1024, 0) if (page, other) == (1, ref) else []
+                    read(partition, lane, 2, page, other, flipped(self.pages, page, flips))
+                self.assertEqual(top.drain(), [(True, (RELOCATE << 6) | (4 << 3) | 2)])
+
+
 class RecordTest(unittest.TestCase):
     def test_field_positions(self):
         counts = [0] * 8
diff --git a/rtl/pvc_verdict.sv b/rtl/pvc_verdict.sv
index c090d20..32fcd63 100644
--- a/rtl/pvc_verdict.sv
+++ b/rtl/pvc_verdict.sv
@@ -58,7 +58,7 @@ module pvc_verdict (
     end
   end
 
-  // codeword verdict, a saturated count exceeds every threshold
+  // codeword verdict, a saturated count in any state relocates
   logic [1:0][7:0] over_reprogram;
   logic [1:0][7:0] over_relocate;
   logic [1:0][1:0] verdict_next;
@@ -71,7 +71,7 @@ module pvc_verdict (
         over_relocate[l][s] = check[result_reference[l]][s] &&
                               (result_saturated[l][s] || result_count[l][s] > relocate[result_reference[l]][s]);
       end
-      if (over_relocate[l] != '0) begin
+      if (over_relocate[l] != '0 || result_saturated[l] != '0) begin
         verdict_next[l] = pvc_pkg::VERDICT_RELOCATE;
       end else if (over_reprogram[l] != '0) begin
         verdict_next[l] = pvc_pkg::VERDICT_REPROGRAM;
diff --git a/tb/pvc_tb.sv b/tb/pvc_tb.sv
index fe5349d..77ff972 100644
--- a/tb/pvc_tb.sv
+++ b/tb/pvc_tb.sv
@@ -716,6 +716,90 @@ module pvc_tb;
     settle();
   endtask
 
+  task automatic expect_verdict(int c, int verdict, string what);
+    if (env.last_record[c][11:10] !== 2'(verdict))
+      env.fail($sformatf("%s: channel %0d verdict %0d, expected %0d", what, c, env.last_record[c][11:10], verdict));
+  endtask
+
+  // saturated counts against the check mask. half of every page is ER, masked at both
+  // references, and the other half is C, checked, whose relocate threshold only a
+  // saturated count can exceed
+  localparam int MASKED_FLIPS [6] = '{1024, 1024, 1023, 1023, 0, 0};
+  localparam int CHECKED_FLIPS [6] = '{100, 101, 100, 101, 1024, 1023};
+  localparam int MASKED_VERDICTS [6] = '{2, 2, 0, 1, 2, 1};
+
+  task automatic saturated_masked(int p);
+    int actions;
+    int releases;
+
+    reg_write(12'(ADDR_CHECK_MASK), 32'h0000_FEFE);
+    for (int r = 0; r < 2; r++) begin
+      set_threshold(r, 0, 0, 0);
+      set_threshold(r, 3, 100, 1023);
+    end
+    config_settle();
+    for (int s = 0; s < SLOTS; s++)
+      env.queue_fill(p, s, DATA_HALVES);
+    filled();
+
+    // slot 0 on lane 0 and slot 1 on lane 1, pages 0 and 1, then clean reads of page 2 complete them
+    for (int lane = 0; lane < 2; lane++)
+      for (int r = 0; r < 2; r++)
+        for (int i = 0; i < 6; i++) begin
+          env.queue_exact_two(2 * p + lane, codeword(lane, i % 2, r), 0, MASKED_FLIPS[i], 3, CHECKED_FLIPS[i]);
+          settle(4);
+          expect_verdict(2 * p + lane, MASKED_VERDICTS[i],
+                         $sformatf("%0d masked and %0d checked flips at reference %0d", MASKED_FLIPS[i],
+                                   CHECKED_FLIPS[i], r));
+        end
+    actions = env.seen_actions;
+    for (int lane = 0; lane < 2; lane++)
+      for (int r = 0; r < 2; r++)
+        env.queue_codeword(2 * p + lane, codeword(lane, 2, r, FLIP_NONE));
+    settle();
+    if (env.seen_actions != actions + 2)
+      env.fail($sformatf("p%0d slots 0 and 1: %0d actions, expected 2", p, env.seen_actions - actions));
+
+    // malformed codewords on slots 2 and 3 leave them as they were, so six clean reads pass
+    actions = env.seen_actions;
+    releases = env.seen_releases;
+    for (int lane = 0; lane < 2; lane++)
+      for (int r = 0; r < 2; r++) begin
+        int page = (lane == r) ? 3 : 2 * lane;
+        int length = (lane == r) ? CODEWORD_BEATS : CODEWORD_BEATS - 1 + 2 * lane;
+        env.queue_exact_two(2 * p + lane, codeword(2 + lane, page, r, FLIP_EXACT, 0, length), 0, 1100, 3, 0);
+        settle(4);
+        if (env.last_record[2 * p + lane][12] !== 1'b1)
+          env.fail($sformatf("channel %0d: malformed codeword without the length-error flag", 2 * p + lane));
+        expect_verdict(2 * p + lane, 2,
+                       $sformatf("malformed codeword with a saturated masked state at reference %0d", r));
+      end
+    env.queue_slot_reads(2 * p, 2, FLIP_NONE);
+    env.queue_slot_reads(2 * p + 1, 3, FLIP_NONE);
+    settle();
+    if (env.seen_actions != actions || env.seen_releases != releases + 2)
+      env.fail($sformatf("p%0d slots 2 and 3 after malformed codewords: %0d actions and %0d releases, expected 0 and 2",
+                         p, env.seen_actions - actions, env.seen_releases - releases));
+
+    // one valid codeword with a saturated masked state makes its slot relocate
+    for (int lane = 0; lane < 2; lane++)
+      for (int r = 0; r < 2; r++) begin
+        int s = 4 + 2 * lane + r;
+        actions = env.seen_actions;
+        for (int pair = 0; pair < 6; pair++) begin
+          int index = (lane == 0) ? 5 - pair : pair;
+          if (index == 2 + r)
+            env.queue_exact_two(2 * p + lane, codeword(s, index / 2, index % 2), 0, 1024, 3, 0);
+          else
+            env.queue_codeword(2 * p + lane, codeword(s, index / 2, index % 2, FLIP_NONE));
+        end
+        settle();
+        if (env.seen_actions != actions + 1 || env.act_open_data !== {2'd2, 3'(p), 3'(s)})
+          env.fail($sformatf("p%0d slot %0d: %0d actions, last %s, expected one relocate", p, s,
+                             env.seen_actions - actions, env.entry_text(env.act_open_data)));
+      end
+  endtask
+
   task automatic test_hazards();
     env.watchdog_cycles = 150000;
     env.scramble_tags = 1'b1;
@@ -891,7 +975,11 @@ module pvc_tb;
     config_settle();
     env.queue_codeword(12, codeword(1, 2, 0, FLIP_ALL));
     settle(4);
+    env.queue_codeword(12, codeword(0, 2, 1, FLIP_ALL));
+    settle(4);
+    expect_verdict(12, 2, "every cell of an erased page flipped, no state checked");
 
+    saturated_masked(0);
     lane_limits();
     for (int s = 0; s < SLOTS; s += 2)
       refill_in_flight(s, s + 1);
@@ -918,6 +1006,10 @@ module pvc_tb;
     for (int f = 0; f < 5; f++)
       if (env.seen_flag[f] == 0)
         env.fail($sformatf("no record carried flag bit %0d", 12 + f));
+    for (int lane = 0; lane < 2; lane++)
+      for (int r = 0; r < 2; r++)
+        if (env.seen_saturated_masked[lane][r] == 0)
+          env.fail($sformatf("no lane %0d record at reference %0d had a saturated count in a masked state", lane, r));
   endtask
 
   // a core reset starting in pclk cycle edge_index of one apb access
@@ -1494,6 +1586,13 @@ module pvc_tb;
   // vector cases
   logic [159:0] case_ops [0:65535];
   logic [159:0] case_expected [0:8191];
+  // the patched copy's cases, from the project root
+  string        case_root = "build/eco/saturated_relocate/source/tests/cases/";
+
+  initial begin
+    if ($value$plusargs("cases=%s", case_root) && case_root.substr(case_root.len() - 1, case_root.len() - 1) != "/")
+      case_root = {case_root, "/"};
+  end
 
   task automatic run_case(string name);
     int index = 0;
@@ -1504,8 +1603,8 @@ module pvc_tb;
       case_ops[i] = '1;
     foreach (case_expected[i])
       case_expected[i] = '1;
-    $readmemh({"tests/cases/", name, "/ops.memh"}, case_ops);
-    $readmemh({"tests/cases/", name, "/expected.memh"}, case_expected);
+    $readmemh({case_root, name, "/ops.memh"}, case_ops);
+    $readmemh({case_root, name, "/expected.memh"}, case_expected);
     if (case_ops[0][159:156] == 4'hF || case_expected[0][159:156] == 4'hF) begin
       env.fail($sformatf("case %s: files missing or empty", name));
       return;
diff --git a/tb/pvc_tb_pkg.sv b/tb/pvc_tb_pkg.sv
index c0be60b..be86b0d 100644
--- a/tb/pvc_tb_pkg.sv
+++ b/tb/pvc_tb_pkg.sv
@@ -56,6 +56,7 @@ package pvc_tb_pkg;
   localparam int DATA_RANDOM = 0;
   localparam int DATA_ONES = 1;
   localparam int DATA_ZEROS = 2;
+  localparam int DATA_HALVES = 3;
 
   typedef struct packed {
     logic [15:0] gap;
@@ -79,6 +80,7 @@ package pvc_tb_pkg;
     logic [127:0] mask;
     longint       last_cycle;
     int           group;
+    bit           saturated_masked;
   } expected_record_t;
 
   typedef struct packed {
@@ -290,6 +292,7 @@ package pvc_tb_pkg;
     // seen at the outputs
     int seen_flag [5];
     int seen_verdict [4];
+    int seen_saturated_masked [2][2];
     int seen_actions;
     int seen_releases;
 
@@ -469,16 +472,26 @@ package pvc_tb_pkg;
       bit reprogram = 1'b0;
       bit relocate = 1'b0;
       for (int s = 0; s < STATES; s++) begin
+        // a saturated count relocates whatever the check mask
+        if (counts[s] > COUNT_MAX)
+          relocate = 1'b1;
         if (check_mask[8 * reference + s]) begin
-          if (counts[s] > COUNT_MAX || counts[s] > int'(relocate_threshold[reference][s]))
+          if (counts[s] > int'(relocate_threshold[reference][s]))
             relocate = 1'b1;
-          if (counts[s] > COUNT_MAX || counts[s] > int'(reprogram_threshold[reference][s]))
+          if (counts[s] > int'(reprogram_threshold[reference][s]))
             reprogram = 1'b1;
         end
       end
       return relocate ? 2 : (reprogram ? 1 : 0);
     endfunction
 
+    function bit saturated_masked(int reference, int counts [STATES]);
+      for (int s = 0; s < STATES; s++)
+        if (counts[s] > COUNT_MAX && !check_mask[8 * reference + s])
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
     function bit slot_usable(int p, int s);
       return slot_state[p][s] == READY || slot_state[p][s] == VERIFYING;
     endfunction
@@ -608,6 +621,7 @@ package pvc_tb_pkg;
         e.mask[14] = 1'b0;
       e.last_cycle = cycle;
       e.group = group;
+      e.saturated_masked = !codeword_data_free[c] && saturated_masked(reference, counts);
       expected_records[c].push_back(e);
       records_pushed[c]++;
       codeword_last_cycle[c] = cycle;
@@ -738,6 +752,8 @@ package pvc_tb_pkg;
       if ($isunknown(r & e.mask) || difference != '0)
         fail($sformatf("channel %0d record, bits %h differ\n  expected %s\n  seen     %s", c, difference,
                        record_text(e.value), record_text(r)));
+      else if (e.saturated_masked)
+        seen_saturated_masked[c % 2][r[9]]++;
       if (e.group >= 0) begin
         tie_ones[e.group] += int'(r[14]);
         tie_seen[e.group]++;
@@ -1080,6 +1096,16 @@ package pvc_tb_pkg;
       queue_codeword(c, codeword(slot, page, reference, FLIP_EXACT));
     endfunction
 
+    function void queue_exact_two(int c, codeword_t request, int first, int first_flips, int second,
+                                  int second_flips);
+      for (int s = 0; s < STATES; s++)
+        exact_flips[s] = 0;
+      exact_flips[first] = first_flips;
+      exact_flips[second] = second_flips;
+      request.flip_mode = 4'(FLIP_EXACT);
+      queue_codeword(c, request);
+    endfunction
+
     function void queue_fill(int p, int slot, int pattern = DATA_RANDOM, int length = PACKET_BEATS,
                              int gap_max = 0, int first_gap = 0);
       for (int i = 0; i < length; i++) begin
@@ -1087,6 +1113,7 @@ package pvc_tb_pkg;
         case (pattern)
           DATA_ONES: beat.data = '1;
           DATA_ZEROS: beat.data = '0;
+          DATA_HALVES: beat.data = (i % WORDS < WORDS / 2) ? '1 : '0;
           default: beat.data = {$urandom(), $urandom(), $urandom(), $urandom()};
         endcase
         beat.dest = 3'(p);
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index e419fa2..2b08ed6 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -13,6 +13,11 @@ reference model with ``make vectors`` (``python3 -m model.cases tests/cases``)
 and must not be edited by hand. ``make model`` fails when the files differ from
 what the model writes.
 
+The ``vectors`` run reads the case folders from ``tests/cases/`` under its
+working folder. The plusarg ``+cases=DIR`` names another folder that holds them,
+for example a patched copy, while the simulator still runs from the project's
+root.
+
 A case starts after a core reset, with every register at its reset value and no
 slot ever filled.
 
diff --git a/tests/cases/limits/expected.memh b/tests/cases/limits/expected.memh
index 829abd7..e63c950 100644
--- a/tests/cases/limits/expected.memh
+++ b/tests/cases/limits/expected.memh
@@ -19,7 +19,7 @@
 1000000000000800000000000000000007fe8b18
 1000000000960258000000000096258000000132
 1000000000fa00000000000000fa00000000033a
-1000000002260000007fe0000000000000008166
+1000000002260000007fe0000000000000008966
 1000000003000000007fe0000000000000008b6e
 10000000015e025a00578000000025a000000507
 1000000000960000001901e0500000000000070f
