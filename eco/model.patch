diff -ruN a/model/ot_messages.m b/model/ot_messages.m
--- a/model/ot_messages.m
+++ b/model/ot_messages.m
@@ -862,7 +862,7 @@
   & (event.kind != EV_LOOKUP | (row_count < ROWS & rsp_count < SNOOPS))
 ==>
 var m : array [entry_t] of boolean; any_match : boolean; row : row_rec_t;
-    skip : boolean;
+    skip : array [entry_t] of boolean;
 begin
   switch event.kind
   case EV_ALLOC:
@@ -881,20 +881,21 @@
     end;
 
   case EV_LOOKUP:
+    -- a lookup whose every match is skipped is answered as if it had none
     any_match := false;
     for e : entry_t do
       m[e] := (pwt[e].state = ALLOCATED | pwt[e].state = COMPLETED) & pwt[e].line = event.line;
-      if m[e] then any_match := true; end;
+      skip[e] := false;
+      if m[e] & ECO & !event.inv & pwt[e].state = ALLOCATED then
+        skip[e] := !pwt[e].sector[event.need] & (!SKIP_ONLY_UNBLOCKED | !row_blocked_on(e));
+      end;
+      if m[e] & !skip[e] then any_match := true; end;
     end;
     if !any_match & !event.wb & !(HOLD_READY_ROWS & ready_row_waiting()) then
       push_response(event.snoop, event.found);
     else
       for e : entry_t do
-        skip := false;
-        if m[e] & ECO & !event.inv then
-          skip := !pwt[e].sector[event.need] & (!SKIP_ONLY_UNBLOCKED | !row_blocked_on(e));
-        end;
-        row.blocked[e] := m[e] & pwt[e].state = ALLOCATED & !skip;
+        row.blocked[e] := m[e] & pwt[e].state = ALLOCATED & !skip[e];
       end;
       if event.wb then
         allocate(event.id, event.line, event.sector, false);
diff -ruN a/model/ot_model.py b/model/ot_model.py
--- a/model/ot_model.py
+++ b/model/ot_model.py
@@ -18,6 +18,10 @@
 UNBLOCKED_LIMIT = 10
 BLOCKED_LIMIT   = 7
 
+# ECO revision: a shared snoop may pass a writeback whose sector bits miss
+# its sector
+ECO_REVISION    = True
+
 FILL_SHARED = 0
 FILL_OWNED  = 1
 UPGRADE     = 2
@@ -905,6 +909,12 @@
         views = tuple(view for view in world[W_VIEWS] if view[0] != serial)
         return world[:W_VIEWS] + (views,)
 
+    # An older snoop of the line that waits on a passed writeback is answered
+    # first, and the line order check holds this snoop behind it, so the
+    # blocked-entry condition of the ECO needs no state of its own here.
+    def passable(self, snoop, sector_bits):
+        return ECO_REVISION and snoop.kind == 0 and not (sector_bits >> snoop.sector) & 1
+
     def check_view(self, cycle, snoop, world, state, sectors, waited):
         view = next((view for view in world[W_VIEWS] if view[0] == snoop.serial), None)
         if view is None or view[1] < 0:
@@ -915,7 +925,7 @@
         if found != state:
             return f"state found should be {found}"
         for emission in world[W_EMIT][:max(0, before - consumed)]:
-            if emission[1] == snoop.tag:
+            if emission[1] == snoop.tag and not self.passable(snoop, emission[3]):
                 return "an earlier command of the line has not left yet"
         if own and before >= consumed:
             return "its own writeback has not left yet"
@@ -930,11 +940,17 @@
         if own:
             matched.append(slot.entries[before])
         for position, entry in enumerate(matched):
+            is_own = own and position == len(matched) - 1
+            passable = not is_own and self.passable(snoop, entry.sector)
             if entry.cpl_cycle is None or entry.cpl_cycle >= cycle:
+                if passable:
+                    continue
                 return f"writeback id {entry.ident} (cycle {entry.wb_cycle}) of the line has not completed"
+            if passable:
+                optional.append(entry.sector)
+                continue
             if entry.cpl_cycle >= snoop.cycle:
                 last_completion = max(last_completion or 0, entry.cpl_cycle)
-            is_own = own and position == len(matched) - 1
             if is_own or (proof is not None and proof < cycle and proof <= entry.cpl_cycle):
                 mandatory |= entry.sector
                 must_wait = True
diff -ruN a/model/ot_pipeline.m b/model/ot_pipeline.m
--- a/model/ot_pipeline.m
+++ b/model/ot_pipeline.m
@@ -470,7 +470,7 @@
       result : word_t; wbneed : boolean; cmd : command_t; ev : boolean;
       found : state_t; gword : word_t; gwb : boolean; gcmd : command_t; gev : boolean;
       gfound : state_t; any_match : boolean; m : array [entry_t] of boolean;
-      skip : boolean; row : row_rec_t; pick : row_t; picked : boolean;
+      skip : array [entry_t] of boolean; row : row_rec_t; pick : row_t; picked : boolean;
       accepted_evt : boolean; position : 0..SNOOPS; i : snoop_t;
       take_notice : boolean; walk_line : line_t;
   begin
@@ -573,21 +573,22 @@
       case EV_LOOKUP:
         if row_count < ROWS & !rsp_valid then
           accepted_evt := true;
+          -- a lookup whose every match is skipped is answered as if it had none
           any_match := false;
           for e : entry_t do
             m[e] := (pwt[e].state = ALLOCATED | pwt[e].state = COMPLETED) & pwt[e].line = event.line;
-            if m[e] then any_match := true; end;
+            skip[e] := false;
+            if m[e] & ECO & !event.inv & pwt[e].state = ALLOCATED then
+              skip[e] := !pwt[e].sector[event.need] & (!SKIP_ONLY_UNBLOCKED | !row_blocked_on(e));
+            end;
+            if m[e] & !skip[e] then any_match := true; end;
           end;
           if !any_match & !event.wb & !(HOLD_READY_ROWS & ready_row_waiting()) then
             rsp_valid := true;
             rsp_snoop := event.snoop;
           else
             for e : entry_t do
-              skip := false;
-              if m[e] & ECO & !event.inv then
-                skip := !pwt[e].sector[event.need] & (!SKIP_ONLY_UNBLOCKED | !row_blocked_on(e));
-              end;
-              row.blocked[e] := m[e] & pwt[e].state = ALLOCATED & !skip;
+              row.blocked[e] := m[e] & pwt[e].state = ALLOCATED & !skip[e];
             end;
             if event.wb then
               pwt[event.id].state := ALLOCATED;
