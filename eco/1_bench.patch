diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,6 +19,9 @@
 # reset, which takes a few apb_pclk cycles. 20 edges (100 ns) leaves room for both synchronizers.
 RESET_READ_WAIT = 20
 MARGIN = 60
+# The bench's register access reaches the core 9 cycles after its WAIT. An exact access is placed
+# there in every model run, for checks that hold only inside a drain.
+WAIT_LANDING = 9
 STAGE_FLIP = (1 << 192) - 1
 MERGE_BUDGET = 80
 
@@ -202,16 +205,17 @@
         return rise, fall
 
     # APB
-    def at(self, cycle):
+    def at(self, cycle, exact=False):
         if cycle < self.cursor:
             raise CaseError('%s: APB command at %d overruns the schedule (%d)' % (self.name, cycle, self.cursor))
-        self.commands.append(Command(mds.OP_WAIT, param=cycle))
+        lands = cycle + WAIT_LANDING if exact else None
+        self.commands.append(Command(mds.OP_WAIT, param=cycle, lands=lands))
         self.checks.append(None)
         self.cursor = cycle
 
-    def command(self, command, check, budget=ACCESS_CYCLES, at=None):
+    def command(self, command, check, budget=ACCESS_CYCLES, at=None, exact=False):
         if at is not None:
-            self.at(at)
+            self.at(at, exact)
         self.commands.append(command)
         self.checks.append(check)
         self.cursor += budget
@@ -220,7 +224,7 @@
     # unchecked: a core reset may cut the write, so its response is not checked and its word
     # reads back old or new
     def write(self, address, data, strobe=0xF, at=None, error=False, budget=ACCESS_CYCLES,
-              abort=None, unchecked=False):
+              abort=None, unchecked=False, exact=False):
         flags = mds.FLAG_ERROR if error else 0
         param = 0
         if abort is not None:
@@ -229,14 +233,15 @@
         if unchecked:
             flags = mds.FLAG_UNCHECKED
         check = dict(kind='write', error=error, abort=abort is not None or unchecked)
-        return self.command(Command(mds.OP_WRITE, address, strobe, flags, data, 0, param), check, budget, at)
+        return self.command(Command(mds.OP_WRITE, address, strobe, flags, data, 0, param), check, budget, at, exact)
 
     # or_error: the read may end in an error, and otherwise must return expect under mask.
     # wait_bound: apb_pclk edges of the access phase up to and including the one with apb_pready.
     # at_once: after an abort, the next access starts as the APB reset ends
+    # exact: the model places the access where the bench does, in every run
     def read(self, address, mask=0xFFFFFFFF, at=None, error=None, budget=ACCESS_CYCLES, either=False,
              unchecked=False, abort=None, known_only=False, expect=None, or_error=False, wait_bound=None,
-             at_once=False):
+             at_once=False, exact=False):
         if or_error and expect is None:
             raise CaseError('%s: a read that may fail needs its expected value' % self.name)
         if wait_bound is not None and either:
@@ -254,7 +259,7 @@
         if wait_bound is not None:
             param = wait_bound
         resolved = address if isinstance(address, int) else 0
-        return self.command(Command(mds.OP_READ, resolved, 0xF, flags, 0, mask, param), check, budget, at)
+        return self.command(Command(mds.OP_READ, resolved, 0xF, flags, 0, mask, param), check, budget, at, exact)
 
     # at_once: the next access starts its setup phase on the edge at which apb_presetn rises
     def apb_reset(self, cycles, at=None, at_once=False):
@@ -1472,6 +1477,11 @@
 ENABLE_HOLD = 8         # apb_pclk cycles of APB reset
 CUT_LEAD = 11           # core cycles from the WAIT to the drain end
 CUT_DATA = 0x00A55A00
+STATS_BUSY = 1 << 3
+ENABLE_DRAIN_LEAD = 5   # core cycles from the WAIT to the fall
+FALL_READ_LEAD = 8      # core cycles from the WAIT to the fall
+FALL_PHASE = 3          # idle cycles that put the APB clock's phase on the fall
+DRAIN_DATA = 0x04000400
 
 
 def run_stats_follow(case):
@@ -1536,16 +1546,17 @@
         case.read(stats_address(SPARE_ZONE, 1, index), expect=rise)
     case.notes.append(('periodic', (periodic, periodic_rises)))
 
-    # A statistics write cut by a merge between its read and its write
+    # A statistics write late in a drain in which STATS_EN is set
     case.write(mds.CTRL, 0x1, at=max(case.cursor, case.now))
     case.settle(zone=zone.number)
     case.idle(mds.ZONE_AGE + mds.LOAD_CYCLES)
     rise, fall = case.sector(sector_data(case, zone, 400, scale=1.5), zone.number)
     case.idle(mds.DRAIN_CYCLES + MERGE_BUDGET)
 
-    # STATS_EN is set in the drain, so STATS_BUSY stays low until the merge starts and the RTL lets
-    # the write through. The APB reset delays the enabling write in the bench only. Every model
-    # placement of it is then ahead of the drain end, and the RTL takes it after the fall.
+    # STATS_EN is set in the drain. Where STATS_BUSY stays low until the merge starts, the write
+    # goes through and the merge start cuts it. The APB reset delays the enabling write in the
+    # bench only. Every model placement of it is then ahead of the drain end, and the RTL takes it
+    # after the fall.
     case.apb_reset(ENABLE_HOLD, at=fall - ENABLE_LEAD)
     case.write(mds.CTRL, 0x3, budget=20)
 
@@ -1555,9 +1566,57 @@
                at=fall + mds.DRAIN_CYCLES - CUT_LEAD)
     case.read_stats(zone.number, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
     case.notes.append(('cut', (zone, fall)))
+    accesses_in_drain(case, zone)
     case.finish()
 
 
+def drained_sector(case, zone, enable, control=0x1, phase=0):
+    case.write(mds.CTRL, control, at=max(case.cursor, case.now))
+    case.settle()
+    case.idle(phase)
+    rise, fall = case.sector(sector_data(case, zone, 400, scale=1.5), zone.number)
+    case.idle(mds.DRAIN_CYCLES + MERGE_BUDGET)
+    if enable:
+        case.write(mds.CTRL, 0x3, at=fall - ENABLE_DRAIN_LEAD, budget=20, exact=True)
+    return fall
+
+
+# STATS_EN is clear at each fall, and the first three sectors set it in the drain, so each merges.
+# The access that follows the enabling write reaches the core in the drain: a STATUS read, a
+# statistics read, which returns the merged row, and a statistics write, which lands after the
+# merge. The fourth sector has no merge, and STATUS is read in its drain.
+def accesses_in_drain(case, zone):
+    falls = []
+    fall = drained_sector(case, zone, True)
+    case.read(mds.STATUS, mask=STATS_BUSY, expect=STATS_BUSY)
+    case.read(mds.STATUS, mask=STATS_BUSY, expect=0, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET + MARGIN)
+    falls.append(fall)
+
+    fall = drained_sector(case, zone, True)
+    read = case.read(stats_address(zone.number, 0, 0))
+    case.read(stats_address(zone.number, 0, 1))
+    falls.append(fall)
+
+    fall = drained_sector(case, zone, True)
+    case.write(stats_address(zone.number, 0, 0), DRAIN_DATA)
+    case.read(stats_address(zone.number, 0, 0), expect=DRAIN_DATA, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
+    case.read(stats_address(zone.number, 0, 1))
+    falls.append(fall)
+
+    fall = drained_sector(case, zone, False)
+    case.read(mds.STATUS, mask=STATS_BUSY, expect=STATS_BUSY, at=fall + 2, exact=True)
+    case.read(mds.STATUS, mask=STATS_BUSY, expect=0, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET + MARGIN)
+    case.read_stats(zone.number, rows=(0,))
+    falls.append(fall)
+
+    # STATS_EN set throughout, and a statistics read that reaches the core in the RTL's fall cycle.
+    # Only the fall term of STATS_BUSY holds it there, a cycle before the hold register is set.
+    fall = drained_sector(case, zone, False, control=0x3, phase=FALL_PHASE)
+    at_fall = case.read(stats_address(zone.number, 0, 0), at=fall - FALL_READ_LEAD, exact=True)
+    falls.append(fall)
+    case.notes.append(('drain', (zone, falls, [read, at_fall])))
+
+
 # The second part begins with a core reset, so the first part's accesses end before it
 def run_profile_commit(case):
     rewrite_with_commit(case)
@@ -1628,8 +1687,10 @@
      'dropped count past 2,048'),
     ('stats_follow', run_stats_follow, 1212,
      'one window judged before and after merges raise its variance, alternating data that leaves '
-     'two patterns without hits over four merges, a statistics write in a rise cycle, and one '
-     'that a merge cuts between its read and its write'),
+     'two patterns without hits over four merges, a statistics write in a rise cycle, one late '
+     'in a drain with STATS_EN set after the fall, and STATUS, a statistics read and a '
+     'statistics write early in such drains, STATUS in one with STATS_EN clear, and a statistics '
+     'read in a fall cycle'),
 ]
 
 
@@ -1813,6 +1874,28 @@
     if (final >> 96) & 0x00FFFF00 != CUT_DATA:
         raise CaseError('stats_follow: the cut write is missing from the variance row %#x' % final)
 
+    zone, falls, reads = dict(case.notes)['drain']
+    expected = [fall + mds.DRAIN_CYCLES for fall in falls[:3] + falls[4:]]
+    for variant in case.models:
+        merged = [cycle for cycle, number, _, _ in variant.merges if number == zone.number and cycle > falls[0]]
+        if merged != expected:
+            raise CaseError('stats_follow: the drained sectors merge at %s, not %s' % (merged, expected))
+    for read, merge_cycle in zip(reads, (expected[1], expected[3])):
+        before = [rows[0][0] for cycle, _, rows, _ in model.merges if cycle == merge_cycle][0]
+        if case.commands[read].data == before & 0xFFFFFFFF:
+            raise CaseError('stats_follow: the merge at %d leaves the word read before it as it was' % merge_cycle)
+    # Had the write in the drain landed ahead of the merge, the merge would have moved its fields.
+    sector = [sector for cycle, _, _, sector in model.merges if cycle == expected[2]][0]
+    shift = model.registers[mds.MERGE_CFG] & 0xF
+    moved = []
+    for pattern in range(2):
+        hits = sector.result.sums[3][pattern]
+        stored = (DRAIN_DATA >> (16 * pattern)) & 0xFFFF
+        if hits and mds.merge_value(stored, mds.moment(sector.result.sums[0][pattern], hits), shift) != stored:
+            moved.append(pattern)
+    if not moved:
+        raise CaseError('stats_follow: a merge after the drained write would keep its fields')
+
 
 SCENARIO_CHECKS = {
     'workload': check_workload,
@@ -1836,7 +1919,8 @@
 ``python3 model/gen_cases.py`` from the project root. The seeds are fixed, so the output is the
 same on every run.
 
-Each run has its own folder, read by the testbench with ``+test=NAME``.
+Each run has its own folder, read by the testbench with ``+test=NAME``. The testbench reads the
+folders under ``tests/cases``, or under the folder that the define ``MDS_CASES`` names.
 
 .. list-table::
    :header-rows: 1
@@ -1886,10 +1970,17 @@
 ``apb_presetn`` rises and high at the fourth. Two of these edges belong to the APB reset
 synchronizer and two to the interrupt synchronizer.
 
-In ``stats_follow`` one statistics write is timed so that the RTL loses its write cycle to a merge
-that starts in it. The bench's clock phases are fixed, so this repeats in every run, but the model
-cannot see it. The model places the write on both sides of the merge, and its bytes lie in fields
-that the merge keeps, so the row read back is the same in all of its runs.
+In ``stats_follow`` one statistics write is issued late in a drain in which ``STATS_EN`` is set
+after the fall. An RTL that lets it through there loses its write cycle to the merge start. The
+model places the write on both sides of the merge, and its bytes lie in fields that the merge
+keeps, so the row read back is the same in all of its runs.
+
+The last five sectors of ``stats_follow`` need accesses that reach the core inside the 40-cycle
+drain, which is narrower than the model's spread, and one that reaches it in the fall cycle
+itself. Their ``WAIT`` is placed exactly: the bench's access reaches the core 9 cycles after it,
+and the model places the access there in all of its runs. The bench's clock phases are fixed, so
+this repeats in every run. A change to the stimulus ahead of these sectors can still move the
+read at the fall. A cycle earlier it fails, and any later it passes without testing the fall cycle.
 
 .. list-table::
    :header-rows: 1
diff -ruN a/model/mds_model.py b/model/mds_model.py
--- a/model/mds_model.py
+++ b/model/mds_model.py
@@ -384,7 +384,7 @@
 
 # CYCLE MODEL
 class Command:
-    def __init__(self, op, address=0, strobe=0xF, flags=0, data=0, mask=0, param=0):
+    def __init__(self, op, address=0, strobe=0xF, flags=0, data=0, mask=0, param=0, lands=None):
         self.op = op
         self.address = address
         self.strobe = strobe
@@ -392,6 +392,7 @@
         self.data = data
         self.mask = mask
         self.param = param
+        self.lands = lands      # WAIT only, the cycle at which the next access reaches the core
 
     def word(self):
         value = (self.op & 0xFF) << 120
@@ -1027,7 +1028,9 @@
         while self.apb_index < len(self.commands):
             command = self.commands[self.apb_index]
             if command.op == OP_WAIT:
-                self.apb_earliest = max(self.apb_earliest, command.param + self.apb_delay)
+                # A WAIT that gives the cycle its access lands in places it there in every run.
+                start = command.param + self.apb_delay if command.lands is None else command.lands
+                self.apb_earliest = max(self.apb_earliest, start)
                 self.apb_index += 1
                 continue
             if command.op in (OP_MARK, OP_END, OP_APB_RESET, OP_GROUP):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -263,6 +263,68 @@
     case.build()
 
 
+# STATISTICS BUSY
+# A recorded sector with STATS_EN clear at its fall. The enabling write, if any, lands in the drain.
+def drained_case(enable):
+    case = gen.Case('probe', 1)
+    zone = gen.Zone(0x10, case.rng)
+    case.begin(zone.number)
+    case.configure([zone])
+    case.write(mds.CTRL, 0x1)
+    case.settle()
+    rise, fall = case.sector(gen.sector_data(case, zone, 300), zone.number)
+    case.idle(400)
+    if enable:
+        case.write(mds.CTRL, 0x3, at=fall - 5, budget=20, exact=True)
+    return case, zone, fall
+
+
+def test_exact_access_lands_in_the_same_cycle_in_every_run():
+    case, zone, fall = drained_case(False)
+    index = case.read(mds.STATUS, at=fall + 2, exact=True)
+    case.finish()
+    cycles = {case.simulate(**variant).responses[index].cycle for variant in gen.VARIANTS}
+    assert cycles == {fall + 2 + gen.WAIT_LANDING}
+
+
+def test_stats_busy_from_the_fall_when_stats_en_is_set_in_the_drain():
+    case, zone, fall = drained_case(True)
+    status = case.read(mds.STATUS, mask=gen.STATS_BUSY)
+    case.finish()
+    for variant in gen.VARIANTS:
+        model = case.simulate(**variant)
+        assert model.responses[status].value & gen.STATS_BUSY
+        assert [cycle for cycle, _, _, _ in model.merges] == [fall + mds.DRAIN_CYCLES]
+
+
+def test_stats_read_in_the_drain_returns_the_merged_row():
+    case, zone, fall = drained_case(True)
+    index = case.read(gen.stats_address(zone.number, 0, 0))
+    case.finish()
+    model = case.build()
+    before = model.merges[0][2][0][0] & 0xFFFFFFFF
+    assert case.commands[index].data == model.stats[0].value[zone.number] & 0xFFFFFFFF != before
+
+
+def test_stats_write_in_the_drain_lands_after_the_merge():
+    case, zone, fall = drained_case(True)
+    case.write(gen.stats_address(zone.number, 0, 0), gen.DRAIN_DATA)
+    case.finish()
+    model = case.build()
+    assert model.stats[0].value[zone.number] & 0xFFFFFFFF == gen.DRAIN_DATA
+    assert model.responses[len(case.commands) - 2].cycle >= fall + mds.DRAIN_CYCLES + 14
+
+
+def test_stats_busy_ends_with_the_drain_without_a_merge():
+    case, zone, fall = drained_case(False)
+    during = case.read(mds.STATUS, mask=gen.STATS_BUSY, at=fall + 2, budget=30, exact=True)
+    after = case.read(mds.STATUS, mask=gen.STATS_BUSY, at=fall + mds.DRAIN_CYCLES, exact=True)
+    case.finish()
+    model = case.build()
+    assert case.commands[during].data == gen.STATS_BUSY and case.commands[after].data == 0
+    assert model.merges == []
+
+
 # RESETS
 def test_core_reset_follows_the_pin_by_two_cycles():
     case = gen.Case('probe', 1)
diff -ruN a/tb/edenton_mds_tb.sv b/tb/edenton_mds_tb.sv
--- a/tb/edenton_mds_tb.sv
+++ b/tb/edenton_mds_tb.sv
@@ -32,6 +32,14 @@
 
   localparam logic [15:0] SECTOR_SAMPLES = 16'h0028;
 
+  // A copy of the project reads its own cases, named by MDS_CASES from the project's root.
+`define MDS_QUOTE(text) `"text`"
+`ifdef MDS_CASES
+  localparam string CASES = `MDS_QUOTE(`MDS_CASES);
+`else
+  localparam string CASES = "tests/cases";
+`endif
+
   // PORTS
   logic core_clk = 1'b0;
   logic core_rst_n = 1'b0;
@@ -121,7 +129,7 @@
 
   // CASE LOADING
   function automatic string case_path(input string file);
-    return $sformatf("tests/cases/%s/%s", run_name, file);
+    return $sformatf("%s/%s/%s", CASES, run_name, file);
   endfunction
 
   task automatic check_length(input string file, input int unsigned words, input int unsigned expected,
