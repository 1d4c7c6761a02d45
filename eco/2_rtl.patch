diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -342,7 +342,7 @@
      - [7:0] oldest word of the held ring, the write pointer when its event completed
      - 0
 
-``EVENTS`` bits are set by the events named and cleared by writing 1. ``RECORD`` is set by every record written. ``apb_irq`` is high while any ``EVENTS`` bit is set with its ``IRQ_ENABLE`` bit, a few cycles of both clocks after the event. ``ARMED`` is high while a ring records, and ``FROZEN`` while a completed event is held for APB. ``SECTOR_ACTIVE`` is high from a processed sector's rise cycle to the end of its drain. ``STATS_BUSY`` is high from a recorded sector's fall cycle to the end of its merge. The counters in ``SECTORS`` are taken at the rise cycle.
+``EVENTS`` bits are set by the events named and cleared by writing 1. ``RECORD`` is set by every record written. ``apb_irq`` is high while any ``EVENTS`` bit is set with its ``IRQ_ENABLE`` bit, a few cycles of both clocks after the event. ``ARMED`` is high while a ring records, and ``FROZEN`` while a completed event is held for APB. ``SECTOR_ACTIVE`` is high from a processed sector's rise cycle to the end of its drain. ``STATS_BUSY`` is high from a recorded sector's fall cycle to the end of its drain, and on to the end of its merge when there is one. It rises at the fall whether ``STATS_EN`` is set or not, since the merge takes ``STATS_EN`` only at the drain's end. The counters in ``SECTORS`` are taken at the rise cycle.
 
 Memory windows
 --------------
@@ -407,7 +407,7 @@
      - The load has priority. An APB access that arrives during a load waits for its end. A load that starts while an APB access is using the memories waits for that access, which takes at most 3 cycles. ``PROFILE_COMMIT`` abandons a running load and writes the staged profile two cycles later, before a new load can start.
    * - statistics memories
      - merge, variance read at a rise, and APB access
-     - The merge has priority, then the variance read. An APB access that arrives while ``STATS_BUSY`` is high waits for the merge to end, so a read in that time returns the merged row and a write lands after the merge. An APB access waits one cycle for the variance read. A write that loses its write cycle to a merge starting in that cycle reads its row again after the merge.
+     - The merge has priority, then the variance read. An APB access that arrives while ``STATS_BUSY`` is high waits for the merge to end, so a read in that time returns the merged row and a write lands after the merge. With ``STATS_EN`` clear at the drain's end there is no merge, and the access waits for the drain's end and then finds the row unchanged. An APB access waits one cycle for the variance read. A write that loses its write cycle to a merge starting in that cycle reads its row again after the merge.
    * - defect map
      - detector write, east read, APB read
      - One access per cycle. The detector's write comes first, and the east fetch and an APB read take turns, so an APB read is served in its fourth cycle at the latest, even with two-pair windows that all flag while the east port drains.
diff -ruN a/rtl/mds_statistics.sv b/rtl/mds_statistics.sv
--- a/rtl/mds_statistics.sv
+++ b/rtl/mds_statistics.sv
@@ -249,7 +249,7 @@
     fall = valid_last && !pair_valid;
     merge_start = drain_end && sector_recorded && stats_en;
     issue = merging && step < 6'(SUMS);
-    stats_busy = (fall && sector_recorded && stats_en) || busy_hold || merge_start || merging;
+    stats_busy = (fall && sector_recorded) || busy_hold || merge_start || merging;
     pending = busy_hold || merge_start || merging;
     // A sector's variance read waits for a merge and for an APB write already in its data
     // cycle, and goes ahead of any later APB access.
@@ -281,7 +281,7 @@
       issue_row <= '0;
     end else begin
       valid_last <= pair_valid;
-      if (fall && sector_recorded && stats_en) begin
+      if (fall && sector_recorded) begin
         busy_hold <= 1'b1;
       end else if (drain_end) begin
         busy_hold <= 1'b0;
