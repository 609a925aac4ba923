diff -ruN a/model/scg_model_pkg.sv b/model/scg_model_pkg.sv
--- a/model/scg_model_pkg.sv	2026-12-21 21:09:21.491846676 +0000
+++ b/model/scg_model_pkg.sv	2026-12-21 21:10:52.323171325 +0000
@@ -203,66 +203,167 @@
   endfunction
 
   // DROP SCHEDULE
-  // Bounds on the edge at which each candidate leaves its queue. Slice n is gathered once the
-  // rec_slice_end of slice n - 1 has gone out, its candidates are loaded in release and bin order
-  // under the load and in-flight rules, and one still queued at the write of slice n + 2's first
-  // word is dropped. The earliest bound takes every step as soon as the rules allow. The latest
-  // bound adds DROP_SLACK to every load and slice end and loads one per edge after the sixth of a
-  // release, because the specification leaves open how a load follows a slice end and how a bulk
-  // release is timed. A fate that the two bounds do not settle is open.
+  // Bounds on the edges at which each candidate is loaded and leaves the partition. A maximum
+  // leaves when its record is loaded into the rec_ output register, any other candidate when its
+  // engine would register a record, 7 edges after its load. Slice n is loaded once slice n - 1
+  // has sent its rec_slice_end or was cut, in release and bin order under the load, engine and
+  // in-flight rules. At S, the write of slice n + 2's first word, every candidate of slice n still
+  // inside is dropped, none is loaded at S itself, and an unsent rec_slice_end of slice n is
+  // never sent.
+  //
+  // The earliest bound takes every step as soon as the rules allow. The latest bound adds
+  // DROP_SLACK where the specification leaves the timing open (how a slice end follows its last
+  // record, and how fast a cut slice's queued candidates leave the queue heads ahead of the next
+  // slice's), loads one per edge after the sixth of a release, and lets a candidate whose reads
+  // can meet another word on a bank port, or the writer, before S wait READ_WAIT edges more. A
+  // fate that the two bounds do not settle is open and is taken as the bench saw it: a maximum
+  // by its record, a slice end by rec_slice_end.
   typedef enum int {DROP_KEPT, DROP_DROPPED, DROP_OPEN} drop_fate_t;
+  typedef enum int {STAGE_QUEUED, STAGE_LOADED, STAGE_READING, STAGE_TREE, STAGE_RECORD, STAGE_BUFFER,
+                    STAGE_UNSURE} drop_stage_t;
 
+  localparam int     DROP_STAGES     = 7;
   localparam int     DROP_SLACK      = 2;
+  localparam int     READ_WAIT       = 12;
   localparam int     LOAD_TO_RECORD  = 9;
   localparam int     PLAIN_IN_FLIGHT = 8;
+  localparam int     PLAIN_LEAVE     = 7;
   localparam int     IN_FLIGHT       = 8;
+  localparam int     ENGINE_COUNT    = 4;
   localparam longint NEVER           = 64'h0000_0fff_ffff_ffff;
 
+  function automatic string stage_name(input drop_stage_t stage);
+    case (stage)
+      STAGE_QUEUED:  return "queued";
+      STAGE_LOADED:  return "loaded before its reads";
+      STAGE_READING: return "reading";
+      STAGE_TREE:    return "maximum test, decode or sum";
+      STAGE_RECORD:  return "engine record register";
+      STAGE_BUFFER:  return "record buffer";
+      default:       return "stage not settled";
+    endcase
+  endfunction
+
+  // Stage at S of a candidate loaded at an exact edge, from the cluster path schedule: reads are
+  // sampled at load + 1 to load + 4, the maximum test is registered at load + 5, the sum at
+  // load + 6, the record register at load + 7, and the record enters the buffer at load + 8.
+  function automatic drop_stage_t stage_at(input longint load, input longint cut);
+    longint distance = cut - load;
+    if (distance <= 0)
+      return STAGE_QUEUED;
+    if (distance == 1)
+      return STAGE_LOADED;
+    if (distance <= 5)
+      return STAGE_READING;
+    if (distance <= 7)
+      return STAGE_TREE;
+    if (distance == 8)
+      return STAGE_RECORD;
+    return STAGE_BUFFER;
+  endfunction
+
+  // Bank port and word of every cell that one read batch asks for, by the Bank contention rules.
+  // Ports are numbered {row[0], column[0], row[1] ^ column[2]}, port A when the last bit is 0.
+  function automatic void batch_reads(input int bin, input bit half, input bit second, output int ports [$],
+                                      output int words [$]);
+    int row    = bin / GRID;
+    int column = bin % GRID;
+    int rows [$];
+    ports.delete();
+    words.delete();
+    if (row == GRID - 1)
+      rows = second ? '{row} : '{row - 1};
+    else if (second)
+      rows = '{row + 1};
+    else if (row > 0)
+      rows = '{row - 1, row};
+    else
+      rows = '{row};
+    foreach (rows[index])
+      for (int step = -1; step <= 1; step++) begin
+        int cell_column = column + step;
+        int port;
+        if (cell_column < 0 || cell_column >= GRID)
+          continue;
+        port = 4 * (rows[index] % 2) + 2 * (cell_column % 2) + (((rows[index] >> 1) ^ (cell_column >> 2)) & 1);
+        ports.push_back(port);
+        words.push_back(int'(half) * 128 + (rows[index] >> 1) * 8 + (cell_column >> 2));
+      end
+  endfunction
+
   class scg_drop_schedule;
 
     typedef struct {
-      int         slice;
-      int         bin;
-      bit         maximum;
-      longint     release_edge;
-      longint     earliest;
-      longint     latest;
-      drop_fate_t fate;
-      bit         dropped;
+      int          slice;
+      int          bin;
+      bit          maximum;
+      longint      release_edge;
+      longint      earliest;        // load edge
+      longint      latest;
+      longint      leave_earliest;  // rec_ load of a maximum, or load + 7
+      longint      leave_latest;
+      drop_fate_t  fate;
+      bit          dropped;
+      drop_stage_t stage;
     } candidate_t;
 
     longint     start_edge [$];
     longint     close_edge [$];
     bit         short_slice [$];
+    longint     write_edge [$];   // every write, in edge order
+    int         write_row [$];
+    int         write_word [$];
     candidate_t candidates [$];
     int         first_candidate [$];
+    int         index_of [int];
     bit         seen_dropped [int];
+    longint     seen_end [int];
+    bit         contended [int];
+    longint     end_earliest [$];
+    longint     end_latest [$];
+    drop_fate_t end_fate [$];
     int         dropped;
     int         kept;
     int         open;
     int         open_unseen;
+    int         open_plain;
+    int         open_plain_dropped;
     int         unreleased;
+    int         stage_count [DROP_STAGES];
+    int         stage_maxima [DROP_STAGES];
+    int         ends_sent;
+    int         ends_cut;
+    int         ends_open;
+
+    function int key_of(input int slice, input int bin);
+      return slice * SECTOR_BINS + bin;
+    endfunction
 
     // Write edges (E + 3) of the words the slice wrote, word 0 first.
-    function void add_slice(input sector_cells_t cells, input sector_cells_t thresholds, input longint write_edge [$]);
-      int            written = (write_edge.size() > SECTOR_WORDS) ? SECTOR_WORDS : write_edge.size();
+    function void add_slice(input sector_cells_t cells, input sector_cells_t thresholds, input longint edges [$]);
+      int            written = (edges.size() > SECTOR_WORDS) ? SECTOR_WORDS : edges.size();
       record_queue_t maxima  = sector_records(cells, thresholds, 2'd0, written);
       bit            is_maximum [int];
       int            slice   = start_edge.size();
 
       foreach (maxima[index])
         is_maximum[record_bin(maxima[index])] = 1'b1;
-      start_edge.push_back(write_edge[0]);
-      close_edge.push_back(write_edge[written - 1]);
+      for (int word = 0; word < written; word++) begin
+        write_edge.push_back(edges[word]);
+        write_row.push_back(word / 16);
+        write_word.push_back((slice % 2) * 128 + (word / 32) * 8 + (word % 16) / 2);
+      end
+      start_edge.push_back(edges[0]);
+      close_edge.push_back(edges[written - 1]);
       short_slice.push_back(written < SECTOR_WORDS);
       first_candidate.push_back(candidates.size());
 
-      // A short slice's unreleased candidates wait for the next slice's first write.
+      // The next slice's first write closes a short slice and releases its last candidates.
       if (slice > 0 && short_slice[slice - 1]) begin
-        close_edge[slice - 1] = write_edge[0];
+        close_edge[slice - 1] = edges[0];
         for (int index = first_candidate[slice - 1]; index < first_candidate[slice]; index++)
           if (candidates[index].release_edge == NEVER)
-            candidates[index].release_edge = write_edge[0];
+            candidates[index].release_edge = edges[0];
       end
 
       for (int bin = 0; bin < 2 * written; bin++) begin
@@ -273,180 +374,421 @@
         candidate.slice        = slice;
         candidate.bin          = bin;
         candidate.maximum      = is_maximum.exists(bin);
-        candidate.release_edge = (word < written) ? write_edge[word] : NEVER;
+        candidate.release_edge = (word < written) ? edges[word] : NEVER;
         candidate.fate         = DROP_KEPT;
         candidate.dropped      = 1'b0;
+        candidate.stage        = STAGE_UNSURE;
+        index_of[key_of(slice, bin)] = candidates.size();
         candidates.push_back(candidate);
       end
     endfunction
 
-    // Outcome of a maximum as the bench saw it, used where the bounds leave its fate open.
+    // What the bench saw of a maximum, and of a slice end (NEVER when none came before S).
     function void observe(input int slice, input int bin, input bit was_dropped);
-      seen_dropped[slice * SECTOR_BINS + bin] = was_dropped;
+      seen_dropped[key_of(slice, bin)] = was_dropped;
+    endfunction
+
+    function void observe_end(input int slice, input longint clock_edge);
+      seen_end[slice] = clock_edge;
     endfunction
 
     function longint deadline(input int slice);
       return (slice + 2 < start_edge.size()) ? start_edge[slice + 2] : NEVER;
     endfunction
 
-    // First edge at which a load fits beside the earlier loads. Candidates loaded before the edge
-    // count as in flight until their end.
-    static function longint load_edge(input longint from, input longint loads [$], input longint leaves [$]);
+    // Row 31 has its own queue.
+    static function int queue_of(input int bin);
+      return (bin / GRID == GRID - 1) ? 1 : 0;
+    endfunction
+
+    function int find(input int slice, input int bin);
+      return index_of.exists(key_of(slice, bin)) ? index_of[key_of(slice, bin)] : -1;
+    endfunction
+
+    // First edge from the given one at which a load fits beside the earlier loads: two per edge,
+    // a free engine, and a credit. A candidate holds its engine until it is free and its credit
+    // until it leaves.
+    static function longint load_edge(input longint from, input longint loads [$], input longint leaves [$],
+                                      input longint frees [$]);
       longint cycle = from;
       forever begin
         int on_edge   = 0;
         int in_flight = 0;
-        foreach (loads[index])
+        int busy      = 0;
+        foreach (loads[index]) begin
           if (loads[index] == cycle)
             on_edge++;
-        foreach (leaves[index])
-          if (loads[index] < cycle && leaves[index] > cycle)
+          else if (loads[index] < cycle && leaves[index] > cycle)
             in_flight++;
-        if (on_edge == 0 && in_flight < IN_FLIGHT || on_edge == 1 && in_flight < IN_FLIGHT - 1)
+          if (loads[index] < cycle && frees[index] > cycle)
+            busy++;
+        end
+        if (on_edge < 2 && in_flight + on_edge < IN_FLIGHT && busy + on_edge < ENGINE_COUNT)
           return cycle;
         cycle++;
       end
     endfunction
 
+    // Loads that can no longer hold a credit or an engine at the given edge are let go.
+    static function void prune(input longint from, inout longint loads [$], inout longint leaves [$],
+                               inout longint frees [$]);
+      for (int index = loads.size() - 1; index >= 0; index--)
+        if (leaves[index] < from && frees[index] < from) begin
+          loads.delete(index);
+          leaves.delete(index);
+          frees.delete(index);
+        end
+    endfunction
+
     function void run();
-      longint end_earliest = -NEVER;
-      longint end_latest   = -NEVER;
-      dropped     = 0;
-      kept        = 0;
-      open        = 0;
-      open_unseen = 0;
-      unreleased  = 0;
+      for (int pass = 0; pass < 8; pass++) begin
+        int marked = contended.num();
+        run_pass();
+        mark_contention();
+        if (contended.num() == marked)
+          break;
+      end
+      tally();
+    endfunction
+
+    function void run_pass();
+      longint retire_earliest = -NEVER;
+      longint retire_latest   = -NEVER;
+      longint clear_earliest  = -NEVER;
+      longint clear_latest    = -NEVER;
+      longint drain_earliest [2] = '{-NEVER, -NEVER};
+      longint drain_latest    = -NEVER;
+      longint loads_earliest [$];
+      longint leaves_earliest [$];
+      longint frees_earliest [$];
+      longint loads_latest [$];
+      longint leaves_latest [$];
+      longint frees_latest [$];
+
+      end_earliest.delete();
+      end_latest.delete();
+      end_fate.delete();
+      unreleased = 0;
 
       for (int slice = 0; slice < start_edge.size(); slice++) begin
         int     first = first_candidate[slice];
         int     stop  = (slice + 1 < start_edge.size()) ? first_candidate[slice + 1] : candidates.size();
         int     order [$];
         longint limit = deadline(slice);
-        longint loads_earliest [$];
-        longint leaves_earliest [$];
-        longint loads_latest [$];
-        longint leaves_latest [$];
-        longint record_earliest = -NEVER;
-        longint record_latest   = -NEVER;
-        longint plain_latest    = -NEVER;
-        longint previous_latest = -NEVER;
-        longint group_release   = -1;
-        int     group_position  = 0;
-        int     lost = 0;
+        longint from_earliest = retire_earliest + 1;
+        longint from_latest   = retire_latest + 1;
+        longint queue_floor   = NEVER;
+        longint previous_earliest = -NEVER;
+        longint previous_latest   = -NEVER;
+        longint chain_earliest = -NEVER;
+        longint chain_latest   = -NEVER;
+        longint group_release  = -1;
+        int     group_position = 0;
+        bit     surely_cut     = 1'b0;
+        bit     maybe_cut      = 1'b0;
+        int     held_back      = 0;
+        int     surely_queued [2] = '{0, 0};
+        longint end_first;
+        longint end_last;
 
         for (int index = first; index < stop; index++)
           order.push_back(index);
         order.sort() with (candidates[item].release_edge * SECTOR_BINS + candidates[item].bin);
 
-        // LOADS
+        // QUEUE DRAIN
+        // Dropped entries leave their queue one per edge, from their own S at the earliest, and
+        // every entry of this slice waits behind those of its queue. The earliest bound counts
+        // only the entries that were surely queued at their S, queue by queue, and the latest one
+        // every entry that may have been, in one chain for both queues.
+        foreach (order[position])
+          if (candidates[order[position]].release_edge != NEVER
+              && drain_earliest[queue_of(candidates[order[position]].bin)] < queue_floor)
+            queue_floor = drain_earliest[queue_of(candidates[order[position]].bin)];
+        if (queue_floor != NEVER && from_earliest < queue_floor)
+          from_earliest = queue_floor;
+        if (from_latest < drain_latest + 1 + DROP_SLACK)
+          from_latest = drain_latest + 1 + DROP_SLACK;
+
+        // LOADS AND LEAVES
         foreach (order[position]) begin
           candidate_t candidate = candidates[order[position]];
-          int         key = slice * SECTOR_BINS + candidate.bin;
+          int         key  = key_of(slice, candidate.bin);
+          int         delay = contended.exists(key) ? READ_WAIT : 0;
           longint     earliest;
           longint     latest;
-          bit         counted_earliest;
+          longint     normal_earliest;
 
-          // A short slice that no slice follows keeps its last candidates queued.
           if (candidate.release_edge == NEVER) begin
             unreleased++;
             continue;
           end
 
           earliest = candidate.release_edge + 1;
-          if (earliest < end_earliest + 1)
-            earliest = end_earliest + 1;
-          if (loads_earliest.size() > 0 && earliest < loads_earliest[$])
-            earliest = loads_earliest[$];
-          earliest = load_edge(earliest, loads_earliest, leaves_earliest);
+          if (earliest < from_earliest)
+            earliest = from_earliest;
+          if (earliest < previous_earliest)
+            earliest = previous_earliest;
+          prune(earliest, loads_earliest, leaves_earliest, frees_earliest);
+          earliest = load_edge(earliest, loads_earliest, leaves_earliest, frees_earliest);
 
           if (candidate.release_edge != group_release) begin
             group_release  = candidate.release_edge;
             group_position = 0;
           end
           group_position++;
-          latest = candidate.release_edge + 1;
-          if (latest < end_latest + 1)
-            latest = end_latest + 1;
-          latest += DROP_SLACK + ((group_position <= 6) ? (group_position - 1) / 2 : group_position - 4);
+          latest = candidate.release_edge + 1 + ((group_position <= 6) ? (group_position - 1) / 2 : group_position - 4);
+          if (latest < from_latest)
+            latest = from_latest;
           if (latest < previous_latest)
             latest = previous_latest;
-          latest = load_edge(latest, loads_latest, leaves_latest);
-          previous_latest = latest;
-
+          prune(latest, loads_latest, leaves_latest, frees_latest);
+          latest = load_edge(latest, loads_latest, leaves_latest, frees_latest);
+          previous_earliest = earliest;
+          previous_latest   = latest;
+
+          // Records of one slice leave one per edge in any order, so a record's own earliest edge
+          // is its ready edge. The chains give the edges at which credits come back, the earliest
+          // one over the records surely sent and the latest one over every record that may be.
+          if (candidate.maximum) begin
+            normal_earliest          = earliest + LOAD_TO_RECORD;
+            candidate.leave_earliest = normal_earliest;
+            candidate.leave_latest   = (latest + LOAD_TO_RECORD + delay > chain_latest) ? latest + LOAD_TO_RECORD + delay
+                                                                                        : chain_latest + 1;
+          end else begin
+            normal_earliest          = earliest + PLAIN_IN_FLIGHT;
+            candidate.leave_earliest = earliest + PLAIN_LEAVE;
+            candidate.leave_latest   = latest + PLAIN_LEAVE + delay;
+          end
           candidate.earliest = earliest;
           candidate.latest   = latest;
-          if (earliest > limit)
+
+          if (earliest >= limit || candidate.leave_earliest >= limit)
             candidate.fate = DROP_DROPPED;
-          else if (latest < limit)
+          else if (latest < limit && candidate.leave_latest < limit)
             candidate.fate = DROP_KEPT;
           else
             candidate.fate = DROP_OPEN;
-
-          // An open fate is taken as the bench saw it. One not seen counts both ways in the bounds:
-          // dropped in the earliest and gathered in the latest.
-          if (candidate.fate == DROP_OPEN) begin
-            open++;
-            if (!seen_dropped.exists(key))
-              open_unseen++;
-          end
           if (candidate.fate == DROP_OPEN && seen_dropped.exists(key))
             candidate.dropped = seen_dropped[key];
           else
             candidate.dropped = candidate.fate == DROP_DROPPED;
-          counted_earliest = !candidate.dropped && (candidate.fate != DROP_OPEN || seen_dropped.exists(key));
-          if (candidate.fate == DROP_OPEN && !seen_dropped.exists(key))
-            lost++;
-          else if (candidate.dropped) begin
-            dropped++;
-            lost++;
-          end else
-            kept++;
+          if (candidate.maximum && candidate.fate != DROP_DROPPED)
+            chain_latest = candidate.leave_latest;
+          if (candidate.maximum && !candidate.dropped && (candidate.fate == DROP_KEPT || seen_dropped.exists(key)))
+            chain_earliest = (normal_earliest > chain_earliest) ? normal_earliest : chain_earliest + 1;
 
-          if (counted_earliest) begin
+          if (candidate.fate == DROP_DROPPED || candidate.dropped)
+            surely_cut = 1'b1;
+          if (candidate.fate == DROP_OPEN && !seen_dropped.exists(key))
+            maybe_cut = 1'b1;
+          if (latest >= limit)
+            held_back++;
+          if (earliest >= limit)
+            surely_queued[queue_of(candidate.bin)]++;
+
+          // A dropped candidate holds its engine and credit until it would have left. The earliest
+          // bound loads only what is surely loaded, and the latest one holds every credit that
+          // might be taken until the candidate's latest leave.
+          if (latest < limit) begin
             loads_earliest.push_back(earliest);
-            if (candidate.maximum) begin
-              record_earliest = (earliest + LOAD_TO_RECORD > record_earliest) ? earliest + LOAD_TO_RECORD
-                                                                             : record_earliest + 1;
-              leaves_earliest.push_back(record_earliest);
-            end else
-              leaves_earliest.push_back(earliest + PLAIN_IN_FLIGHT);
+            if (candidate.maximum && !candidate.dropped && candidate.fate == DROP_KEPT)
+              leaves_earliest.push_back(chain_earliest);
+            else
+              leaves_earliest.push_back(normal_earliest);
+            frees_earliest.push_back(earliest + 2);
           end
-          if (!candidate.dropped) begin
-            loads_latest.push_back(latest);
-            if (candidate.maximum) begin
-              record_latest = (latest + LOAD_TO_RECORD > record_latest) ? latest + LOAD_TO_RECORD : record_latest + 1;
-              leaves_latest.push_back(record_latest + 1);
-            end else begin
-              leaves_latest.push_back(latest + PLAIN_IN_FLIGHT + 1);
-              if (latest + LOAD_TO_RECORD > plain_latest)
-                plain_latest = latest + LOAD_TO_RECORD;
-            end
+          if (earliest < limit) begin
+            longint load = (latest < limit) ? latest : limit - 1;
+            loads_latest.push_back(load);
+            leaves_latest.push_back(candidate.maximum ? candidate.leave_latest + 1
+                                                      : latest + PLAIN_IN_FLIGHT + delay + 1);
+            frees_latest.push_back(load + 2 + delay);
           end
+
+          if (loads_earliest.size() > 0 && leaves_earliest[$] > clear_earliest)
+            clear_earliest = leaves_earliest[$];
+          if (loads_latest.size() > 0 && leaves_latest[$] > clear_latest)
+            clear_latest = leaves_latest[$];
           candidates[order[position]] = candidate;
         end
 
         // SLICE END
-        // rec_slice_end takes an edge of its own after the slice's last record.
-        end_earliest = end_earliest + 1;
-        if (end_earliest < close_edge[slice] + 1)
-          end_earliest = close_edge[slice] + 1;
-        if (end_earliest < record_earliest + 1)
-          end_earliest = record_earliest + 1;
-
-        end_latest = end_latest + 1;
-        if (end_latest < close_edge[slice] + 1)
-          end_latest = close_edge[slice] + 1;
-        if (end_latest < record_latest + 1)
-          end_latest = record_latest + 1;
-        if (end_latest < plain_latest + 1)
-          end_latest = plain_latest + 1;
-        // Dropped candidates leave their queue one per edge at most from the deadline on.
-        if (lost > 0 && end_latest < limit + lost + 1)
-          end_latest = limit + lost + 1;
-        end_latest += DROP_SLACK;
+        // rec_slice_end takes an edge of its own after the slice is closed, once the slice
+        // before has ended or was cut and every credit has come back, dropped candidates' too.
+        end_first = close_edge[slice] + 1;
+        if (end_first < retire_earliest + 1)
+          end_first = retire_earliest + 1;
+        if (end_first < clear_earliest + 1)
+          end_first = clear_earliest + 1;
+        foreach (drain_earliest[queue])
+          if (end_first < drain_earliest[queue])
+            end_first = drain_earliest[queue];
+        end_last = close_edge[slice] + 1;
+        if (end_last < retire_latest + 1)
+          end_last = retire_latest + 1;
+        if (end_last < clear_latest)
+          end_last = clear_latest;
+        if (end_last < drain_latest + 1)
+          end_last = drain_latest + 1;
+        end_last += DROP_SLACK;
+        end_earliest.push_back(end_first);
+        end_latest.push_back(end_last);
+
+        if (seen_end.exists(slice)) begin
+          end_fate.push_back((seen_end[slice] == NEVER) ? DROP_DROPPED : DROP_KEPT);
+          retire_earliest = (seen_end[slice] == NEVER) ? limit : seen_end[slice];
+          retire_latest   = retire_earliest;
+        end else if (surely_cut || end_first >= limit) begin
+          end_fate.push_back(DROP_DROPPED);
+          retire_earliest = limit;
+          retire_latest   = limit;
+        end else if (!maybe_cut && end_last < limit) begin
+          end_fate.push_back(DROP_KEPT);
+          retire_earliest = end_first;
+          retire_latest   = end_last;
+        end else begin
+          end_fate.push_back(DROP_OPEN);
+          retire_earliest = end_first;
+          retire_latest   = (end_last < limit) ? end_last : limit;
+        end
+
+        // entries left to drain after the cut
+        if (end_fate[slice] != DROP_KEPT && held_back > 0)
+          drain_latest = ((drain_latest > limit) ? drain_latest : limit) + held_back;
+        if (end_fate[slice] == DROP_DROPPED)
+          foreach (drain_earliest[queue])
+            if (surely_queued[queue] > 0)
+              drain_earliest[queue] = ((drain_earliest[queue] > limit) ? drain_earliest[queue] : limit)
+                                      + surely_queued[queue];
+      end
+    endfunction
+
+    // A candidate is contended when one of its read batches can meet, before its own S, a
+    // different word on the same port from another candidate or from the writer. A batch that
+    // may wait is taken to ask in every edge of its window.
+    function void mark_contention();
+      typedef struct {
+        int     owner;
+        longint first;
+        longint last;
+        longint limit;
+        int     ports [$];
+        int     words [$];
+      } batch_t;
+      batch_t batches [$];
+      int     next_write = 0;
+
+      foreach (candidates[index]) begin
+        candidate_t candidate = candidates[index];
+        longint     limit = deadline(candidate.slice);
+        int         delay  = contended.exists(key_of(candidate.slice, candidate.bin)) ? READ_WAIT : 0;
+        if (candidate.release_edge == NEVER || candidate.earliest >= limit)
+          continue;
+        for (int second = 0; second < 2; second++) begin
+          batch_t batch;
+          batch.owner = index;
+          batch.first = candidate.earliest + 1 + second;
+          batch.last  = ((candidate.latest < limit) ? candidate.latest : limit - 1) + 1 + second + delay;
+          batch.limit = limit;
+          batch_reads(candidate.bin, 1'(candidate.slice), second, batch.ports, batch.words);
+          batches.push_back(batch);
+        end
+      end
+      batches.sort() with (item.first);
+
+      foreach (batches[one]) begin
+        candidate_t owner = candidates[batches[one].owner];
+
+        // writer
+        while (next_write < write_edge.size() && write_edge[next_write] < batches[one].first)
+          next_write++;
+        for (int write = next_write; write < write_edge.size() && write_edge[write] <= batches[one].last; write++) begin
+          if (write_edge[write] >= batches[one].limit)
+            continue;
+          foreach (batches[one].ports[entry])
+            if (batches[one].ports[entry] / 4 == write_row[write] % 2
+                && (batches[one].ports[entry] % 2 == 0 || batches[one].words[entry] == write_word[write]))
+              contended[key_of(owner.slice, owner.bin)] = 1'b1;
+        end
+
+        // other engines
+        for (int other = one + 1; other < batches.size() && batches[other].first <= batches[one].last; other++) begin
+          longint overlap_first = batches[other].first;
+          longint overlap_last  = (batches[other].last < batches[one].last) ? batches[other].last : batches[one].last;
+          bit     meet = 1'b0;
+          if (batches[other].owner == batches[one].owner)
+            continue;
+          foreach (batches[one].ports[entry])
+            foreach (batches[other].ports[other_entry])
+              if (batches[one].ports[entry] == batches[other].ports[other_entry]
+                  && batches[one].words[entry] != batches[other].words[other_entry])
+                meet = 1'b1;
+          if (!meet)
+            continue;
+          if (overlap_first < batches[one].limit)
+            contended[key_of(owner.slice, owner.bin)] = 1'b1;
+          if (overlap_first < batches[other].limit)
+            contended[key_of(candidates[batches[other].owner].slice, candidates[batches[other].owner].bin)] = 1'b1;
+        end
       end
     endfunction
 
+    // Counts, and the stage at S of every dropped candidate.
+    function void tally();
+      dropped            = 0;
+      kept               = 0;
+      open               = 0;
+      open_unseen        = 0;
+      open_plain         = 0;
+      open_plain_dropped = 0;
+      ends_sent          = 0;
+      ends_cut           = 0;
+      ends_open          = 0;
+      foreach (stage_count[stage]) begin
+        stage_count[stage]  = 0;
+        stage_maxima[stage] = 0;
+      end
+
+      foreach (candidates[index]) begin
+        candidate_t candidate = candidates[index];
+        int         key   = key_of(candidate.slice, candidate.bin);
+        longint     limit = deadline(candidate.slice);
+        if (candidate.release_edge == NEVER)
+          continue;
+        if (candidate.fate == DROP_OPEN) begin
+          open++;
+          if (!candidate.maximum)
+            open_plain++;
+          else if (!seen_dropped.exists(key))
+            open_unseen++;
+        end
+        if (candidate.fate == DROP_OPEN && (!candidate.maximum || !seen_dropped.exists(key)))
+          continue;
+        if (!candidate.dropped) begin
+          kept++;
+          continue;
+        end
+        dropped++;
+        if (candidate.earliest >= limit)
+          candidate.stage = STAGE_QUEUED;
+        else if (candidate.earliest == candidate.latest && !contended.exists(key))
+          candidate.stage = stage_at(candidate.earliest, limit);
+        else
+          candidate.stage = STAGE_UNSURE;
+        stage_count[candidate.stage]++;
+        if (candidate.maximum)
+          stage_maxima[candidate.stage]++;
+        candidates[index] = candidate;
+      end
+
+      foreach (end_fate[slice])
+        case (end_fate[slice])
+          DROP_KEPT:    ends_sent++;
+          DROP_DROPPED: ends_cut++;
+          default:      ends_open++;
+        endcase
+    endfunction
+
   endclass
 
   // CHIP SCHEDULE
diff -ruN a/tb/scg_sector_tb.sv b/tb/scg_sector_tb.sv
--- a/tb/scg_sector_tb.sv	2026-12-21 21:09:21.491679880 +0000
+++ b/tb/scg_sector_tb.sv	2026-12-21 21:11:40.199735839 +0000
@@ -130,9 +130,12 @@
     int            plan_index = -1;   // slice of the drop schedule, if any
     record_queue_t maxima;
     int            open_bins [$];
+    longint        first_write = NEVER;
+    bit            cut;
   endclass
 
   slice_state open_slices [$];
+  slice_state slice_list [$];         // every slice by number
   slice_state current_slice;
   int         slice_number = 0;
   bit         next_half = 1'b0;
@@ -205,6 +208,7 @@
       current_slice.number     = slice_number++;
       current_slice.half       = next_half;
       current_slice.check_path = !previous_short;
+      slice_list.push_back(current_slice);
       if (drop_plan_first >= 0 && current_slice.number - drop_plan_first < drop_plan_edges.size()) begin
         current_slice.plan_index = current_slice.number - drop_plan_first;
         drop_plan_slices.push_back(current_slice);
@@ -227,6 +231,8 @@
         current_slice.thresholds[2 * word]     = ram_image[word][7:0];
         current_slice.thresholds[2 * word + 1] = ram_image[word][15:8];
         current_slice.sample_edge[word]        = edge_count + 1;
+        if (word == 0)
+          current_slice.first_write = edge_count + 4;
       end
       if (word == SECTOR_WORDS)
         expected_long++;
@@ -387,6 +393,7 @@
         fail("cfg_ack during reset");
     end
     else begin
+      cut_slices();
       if (cfg_ack === 1'b1 && !cfg_waiting)
         fail("cfg_ack without a request");
       if ($isunknown({rec_valid, rec_slice_end, stat_short, stat_long, stat_drop, cfg_ack}))
@@ -397,7 +404,7 @@
         seen_long++;
       if (stat_drop === 1'b1) begin
         seen_drop++;
-        while (drops_due < drop_deadlines.size() && drop_deadlines[drops_due] < edge_count)
+        while (drops_due < drop_deadlines.size() && drop_deadlines[drops_due] <= edge_count)
           drops_due++;
         if (seen_drop > drops_due)
           fail($sformatf("stat_drop pulse %0d, but only %0d candidates can have been dropped by now", seen_drop,
@@ -488,12 +495,23 @@
     end
   endfunction
 
+  // At S, the write of slice n + 2's first word, slice n is cut: what it has sent is all it sends,
+  // and its rec_slice_end never comes.
+  function automatic void cut_slices();
+    while (open_slices.size() > 0) begin
+      slice_state slice = open_slices[0];
+      if (slice.number + 2 >= slice_list.size() || edge_count < slice_list[slice.number + 2].first_write)
+        break;
+      void'(open_slices.pop_front());
+      slice.cut = 1'b1;
+      if (slice.plan_index >= 0)
+        drop_schedule.observe_end(slice.plan_index, NEVER);
+      check_slice(slice);
+    end
+  endfunction
+
   function automatic void end_slice(input bit half);
     slice_state slice;
-    int         missing = 0;
-    int         unexpected = 0;
-    int         wrong = 0;
-    bit         matched [$];
     if (open_slices.size() == 0) begin
       fail($sformatf("rec_slice_end for half %0d with no slice open", half));
       return;
@@ -509,6 +527,16 @@
                      slice.words_sent));
       return;
     end
+    if (slice.plan_index >= 0)
+      drop_schedule.observe_end(slice.plan_index, edge_count);
+    check_slice(slice);
+  endfunction
+
+  function automatic void check_slice(input slice_state slice);
+    int missing = 0;
+    int unexpected = 0;
+    int wrong = 0;
+    bit matched [$];
 
     foreach (slice.received[index]) begin
       record_t record = slice.received[index];
@@ -550,12 +578,13 @@
 
     slices_checked++;
     records_checked += slice.received.size();
-    if (int'(edge_count - slice.complete_edge) > slice_end_latency_maximum)
+    if (!slice.cut && int'(edge_count - slice.complete_edge) > slice_end_latency_maximum)
       slice_end_latency_maximum = int'(edge_count - slice.complete_edge);
-    last_end_edge = edge_count;
-    $display("slice %0d half %0d: %0d words, %0d records expected, %0d received, %0d missing, %0d unexpected, %0d wrong",
+    if (!slice.cut)
+      last_end_edge = edge_count;
+    $display("slice %0d half %0d: %0d words, %0d records expected, %0d received, %0d missing, %0d unexpected, %0d wrong%s",
              slice.number, slice.half, slice.words_sent, slice.expected.size(), slice.received.size(), missing,
-             unexpected, wrong);
+             unexpected, wrong, slice.cut ? ", cut without rec_slice_end" : "");
   endfunction
 
   // A complete slice must end within this many cycles, or it is reported as hung.
@@ -578,10 +607,15 @@
         fail($sformatf("slice %0d never ended", open_slices[index].number));
   endtask
 
-  // The schedule runs again with the outcome of every maximum, which settles the fates it left open.
+  // The schedule runs again with the outcome of every maximum and slice end, which settles the
+  // fates it left open. Every record is then held to its own candidate's bounds, every slice end
+  // to its slice's, and stat_drop to the number of candidates dropped.
   function automatic void judge_drops(input string test_name);
     int settled = 0;
     int candidates = drop_schedule.candidates.size();
+    longint end_earliest [$];
+    longint end_latest [$];
+    drop_fate_t end_fate [$];
 
     foreach (drop_plan_slices[index]) begin
       slice_state slice = drop_plan_slices[index];
@@ -595,29 +629,83 @@
     if (drop_schedule.unreleased > 0)
       fail($sformatf("bench set-up: %0d candidates are never released", drop_schedule.unreleased));
 
+    // The slice ends are judged against the bounds before they are taken as seen.
+    end_earliest = drop_schedule.end_earliest;
+    end_latest   = drop_schedule.end_latest;
+    end_fate     = drop_schedule.end_fate;
     drop_schedule.run();
+
     foreach (drop_schedule.candidates[index]) begin
       scg_drop_schedule::candidate_t candidate = drop_schedule.candidates[index];
-      int key = candidate.slice * SECTOR_BINS + candidate.bin;
+      int key = drop_schedule.key_of(candidate.slice, candidate.bin);
       if (candidate.fate == DROP_DROPPED)
         settled++;
       if (candidate.fate != DROP_OPEN && drop_schedule.seen_dropped.exists(key)
           && drop_schedule.seen_dropped[key] != (candidate.fate == DROP_DROPPED))
-        fail($sformatf("slice %0d: maximum %s %s, but the drop schedule %s it (loaded at edge %0d to %0d, slice %0d starts at %0d)",
+        fail($sformatf("slice %0d: maximum %s %s, but the drop schedule %s it (loaded at edge %0d to %0d, record due at %0d to %0d, slice %0d starts at %0d)",
                        drop_plan_first + candidate.slice, cell_name(candidate.bin),
                        drop_schedule.seen_dropped[key] ? "gave no record" : "gave its record",
                        (candidate.fate == DROP_DROPPED) ? "drops" : "gathers", candidate.earliest, candidate.latest,
-                       drop_plan_first + candidate.slice + 2, drop_schedule.deadline(candidate.slice)));
+                       candidate.leave_earliest, candidate.leave_latest, drop_plan_first + candidate.slice + 2,
+                       drop_schedule.deadline(candidate.slice)));
     end
+
+    foreach (drop_plan_slices[index]) begin
+      slice_state slice = drop_plan_slices[index];
+      int         plan  = slice.plan_index;
+      longint     limit = drop_schedule.deadline(plan);
+      longint     seen  = drop_schedule.seen_end.exists(plan) ? drop_schedule.seen_end[plan] : -1;
+
+      // records by slice, half and timing
+      foreach (slice.received[record_index]) begin
+        int     candidate_index = drop_schedule.find(plan, record_bin(slice.received[record_index]));
+        longint clock_edge      = slice.received_edge[record_index];
+        if (candidate_index < 0)
+          continue;
+        if (clock_edge >= limit)
+          fail($sformatf("slice %0d: record %s at edge %0d, at or after the first write of slice %0d at %0d",
+                         slice.number, record_text(slice.received[record_index]), clock_edge, slice.number + 2, limit));
+        else if (clock_edge < drop_schedule.candidates[candidate_index].leave_earliest
+                 || clock_edge > drop_schedule.candidates[candidate_index].leave_latest)
+          fail($sformatf("slice %0d: record %s at edge %0d, the drop schedule gives %0d to %0d (loaded at %0d to %0d)",
+                         slice.number, record_text(slice.received[record_index]), clock_edge,
+                         drop_schedule.candidates[candidate_index].leave_earliest,
+                         drop_schedule.candidates[candidate_index].leave_latest,
+                         drop_schedule.candidates[candidate_index].earliest,
+                         drop_schedule.candidates[candidate_index].latest));
+      end
+
+      // slice end
+      if (seen < 0)
+        fail($sformatf("slice %0d: neither a rec_slice_end nor the first write of slice %0d was seen", slice.number,
+                       slice.number + 2));
+      else if (seen == NEVER && end_fate[plan] == DROP_KEPT)
+        fail($sformatf("slice %0d: no rec_slice_end before slice %0d started at edge %0d, the drop schedule sends it at %0d to %0d",
+                       slice.number, slice.number + 2, limit, end_earliest[plan], end_latest[plan]));
+      else if (seen != NEVER && end_fate[plan] == DROP_DROPPED)
+        fail($sformatf("slice %0d: rec_slice_end at edge %0d, but the drop schedule cuts the slice at %0d",
+                       slice.number, seen, limit));
+      else if (seen != NEVER && (seen < end_earliest[plan] || seen > end_latest[plan] || seen >= limit))
+        fail($sformatf("slice %0d: rec_slice_end at edge %0d, the drop schedule gives %0d to %0d before the cut at %0d",
+                       slice.number, seen, end_earliest[plan], end_latest[plan], limit));
+    end
+
     if (drop_schedule.open_unseen > 0)
-      fail($sformatf("%0d candidates without a record have an open fate, so the drop count cannot be judged",
+      fail($sformatf("%0d maxima have an open fate and no outcome, so the drop count cannot be judged",
                      drop_schedule.open_unseen));
-    if (seen_drop != drop_schedule.dropped)
-      fail($sformatf("stat_drop pulsed %0d times, the drop schedule drops %0d candidates", seen_drop,
-                     drop_schedule.dropped));
-    $display("%s: %0d slices, %0d candidates, %0d dropped (%0d settled by the schedule, %0d open and seen dropped), %0d gathered, %0d open maxima missing, stat_drop pulsed %0d times",
+    if (seen_drop < drop_schedule.dropped || seen_drop > drop_schedule.dropped + drop_schedule.open_plain)
+      fail($sformatf("stat_drop pulsed %0d times, the drop schedule drops %0d candidates and leaves %0d others open",
+                     seen_drop, drop_schedule.dropped, drop_schedule.open_plain));
+    $display("%s: %0d slices, %0d candidates, %0d dropped (%0d settled by the schedule, %0d open maxima seen dropped), %0d gathered, %0d open maxima missing, stat_drop pulsed %0d times",
              test_name, drop_plan_edges.size(), candidates, drop_schedule.dropped, settled,
              drop_schedule.dropped - settled, drop_schedule.kept, open_missing, seen_drop);
+    $display("%s: open fates %0d (%0d maxima settled by their records, %0d other candidates counted only through stat_drop), slice ends %0d sent, %0d cut, %0d open before the bench saw them",
+             test_name, drop_schedule.open, drop_schedule.open - drop_schedule.open_plain - drop_schedule.open_unseen,
+             drop_schedule.open_plain, drop_schedule.ends_sent, drop_schedule.ends_cut,
+             end_fate.find() with (item == DROP_OPEN).size());
+    for (int stage = 0; stage < DROP_STAGES; stage++)
+      $display("%s: dropped at S while %s: %0d (%0d maxima)", test_name, stage_name(drop_stage_t'(stage)),
+               drop_schedule.stage_count[stage], drop_schedule.stage_maxima[stage]);
   endfunction
 
   task automatic finish_run(input string test_name);
@@ -1214,9 +1302,60 @@
     plan_slice(cells, 16, gap);
   endtask
 
+  // A 16-word slice holds maxima at (0, 4) and (0, 6), each with a lower candidate to its right,
+  // and the next slice's first word releases all four at W. The first two are loaded at W + 1 and
+  // the other two at W + 2, and their reads never meet on a bank port. The slice after that
+  // writes its first word, S, distance edges after the first loads, which finds the four at a
+  // known stage of the cluster path schedule. The middle slice's maximum gives its record and
+  // its slice end after the cut.
+  task automatic plan_stage_group(input int distance);
+    sector_cells_t cells;
+    clear_cells(cells);
+    cells[bin_of(0, 4)] = peak_code();
+    cells[bin_of(0, 5)] = shoulder_code();
+    cells[bin_of(0, 6)] = peak_code();
+    cells[bin_of(0, 7)] = shoulder_code();
+    plan_slice(cells, 16, 8);
+    clear_cells(cells);
+    cells[0] = peak_code();
+    plan_slice(cells, 1, distance + 1);
+    clear_cells(cells);
+    cells[1] = peak_code();
+    plan_slice(cells, 1, 40);
+  endtask
+
+  // Every nonzero cell passes the uniform threshold, as every nonzero cell does with thresholds of 0.
+  task automatic dense_candidates(output sector_cells_t cells);
+    foreach (cells[bin])
+      cells[bin] = (random_below(100) < 15) ? 8'd0 : random_code(int'(GROUP_THRESHOLD) + 1, 'hff);
+  endtask
+
+  // A dense slice A is cut by one-word slices B, C and D 2 cycles apart, so its dropped entries
+  // drain at the queue heads for up to about 30 edges while the entries of B, C and D wait behind
+  // them. The slice end of D must wait for that drain. Had it gone out early, D's entry would
+  // block the head, neither ready nor dropped, and E and F would fill the main queue.
+  task automatic plan_drain_group(input int cut_words, input int long_words, input int last_words);
+    sector_cells_t cells;
+    dense_candidates(cells);
+    plan_slice(cells, cut_words, 2);
+    for (int slice = 0; slice < 3; slice++) begin
+      dense_candidates(cells);
+      plan_slice(cells, 1, 2);
+    end
+    dense_candidates(cells);
+    plan_slice(cells, long_words, 8);
+    dense_candidates(cells);
+    plan_slice(cells, last_words, 40);
+  endtask
+
   task automatic plan_drop_stress();
     sector_cells_t cells;
 
+    // every stage at S, twice
+    for (int round = 0; round < 2; round++)
+      for (int distance = 1; distance <= 12; distance++)
+        plan_stage_group(distance);
+
     // one-word slices 2 cycles apart behind one that a slice 6 or 7 cycles later releases
     for (int group = 0; group < 60; group++) begin
       int gaps [$];
@@ -1270,8 +1409,16 @@
       plan_slice(cells, 1, 40);
     end
 
+    // slice ends held behind dropped entries at the queue heads, the last with both queues
+    plan_drain_group(17, 17, 40);
+    plan_drain_group(17, 33, 64);
+    plan_drain_group(500, 17, 40);
+
+    // full slices again
     isolated_peaks(cells, GROUP_THRESHOLD, 20);
     plan_slice(cells, SECTOR_WORDS, 8);
+    isolated_peaks(cells, GROUP_THRESHOLD, 30);
+    plan_slice(cells, SECTOR_WORDS, 8);
   endtask
 
   // A candidate loaded a few edges before slice n + 2 starts reads its cells after that slice has
@@ -1341,6 +1488,12 @@
     $display("%s: %0d slices planned, %0d candidates, the drop schedule drops %0d, gathers %0d and leaves %0d open",
              test_name, plan_cells.size(), drop_schedule.candidates.size(), drop_schedule.dropped,
              drop_schedule.kept, drop_schedule.open);
+    if (test_name == "drop_stress"
+        && (drop_schedule.stage_count[STAGE_QUEUED] == 0 || drop_schedule.stage_count[STAGE_LOADED] == 0
+            || drop_schedule.stage_count[STAGE_READING] == 0 || drop_schedule.stage_count[STAGE_TREE] == 0
+            || drop_schedule.stage_count[STAGE_RECORD] + drop_schedule.stage_count[STAGE_BUFFER] == 0
+            || drop_schedule.ends_cut == 0))
+      fail("bench set-up: the plan does not drop a candidate at every stage and cut a slice end");
 
     // STREAM
     foreach (plan_cells[slice])
