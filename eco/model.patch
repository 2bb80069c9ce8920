--- a/model/frs_model.py
+++ b/model/frs_model.py
@@ -1,3 +1,5 @@
+import bisect
+
 MASK32 = 0xFFFFFFFF
 
 OP_READ, OP_SUSPEND, OP_RESUME, OP_CANCEL = 0, 1, 2, 3
@@ -17,6 +19,14 @@
 JOIN_CYCLES = 5        # a hint seen this close to its READ was applied after the pick
 DEMAND_HOLD = 2000     # a request for a sector never filled waits no longer on a die with no read in flight
 PAUSE_HISTORY = 8192
+LOOKUP_MARGIN = 8      # core cycles between a port event and the lookup seeing it
+REPLAY_START = 3       # a retire at the ports replays its waiters this many cycles later at the earliest
+REPLAY_SPREAD = 12     # and within this many cycles more, plus 3 for each other recent replay or retire
+ENQUEUE_CYCLES = 8     # a demand enqueue is answered this long after the last one at the latest
+DROP_WINDOW = 12       # a retire this close after a miss may take its enqueue back
+SLOTS = 16
+DIE_ENTRIES = 6
+DEMANDS = 0x1D
 
 # Counters whose value the bench can predict from the ports alone
 EXACT_COUNTERS = {
@@ -73,6 +83,9 @@
         self.started = 0
         self.suspend_out = False
         self.cancel_out = False
+        self.ended = None
+        self.final_cycle = None
+        self.cancel_cycle = None
 
 
 class ErrorRecord:
@@ -91,7 +104,9 @@
         self.line = line
         self.cycle = cycle
         self.first_status = None
+        self.first_beat = None
         self.beats = 0
+        self.state = "new"
 
 
 class BlockModel:
@@ -105,6 +120,7 @@
         self.core_edges = []
         self.responses = 0
         self.commands = 0
+        self.core_in_reset = False
         self.reset_core()
 
     def fail(self, message):
@@ -134,9 +150,11 @@
         self.fill_open = False
         self.pending_counters = []
         self.events = {name: [] for name in EXACT_COUNTERS.values()}
+        self.reset_demands()
 
     def core_reset(self, asserted):
         self.core_edges.append(self.cycle)
+        self.core_in_reset = asserted
         if asserted:
             self.settle_counters(final=True)
             self.reset_core()
@@ -236,9 +254,11 @@
         self.host_busy = self.cycle
         self.events["requests"].append(self.cycle)
         self.demand_open[address] = self.cycle
+        self.request_seen[address] = self.cycle
         page, die, _ = split_address(address)
         self._pause(die, 2)
         self._anchor_page(die, page)
+        self._lookup(self.requests[tag], self.cycle + 1, self.cycle + 1, self.cycle + 1 - LOOKUP_MARGIN, None)
 
     def _waiting(self, address):
         return any(r.address == address for r in self.requests.values())
@@ -274,6 +294,7 @@
             self.fail("tag %d beat %d out of order" % (tag, beat))
         if beat == 0:
             request.first_status = status
+            request.first_beat = self.cycle
             self.open_response = tag
             flags = self.fills.get(request.address, 0)
             if status == RSP_OK and not flags & 1:
@@ -378,6 +399,10 @@
         read.demand = self._has_waiter(die, read)
         self.reads[die] = read
         self.idle_since.pop(die, None)
+        self.read_history.setdefault(die, []).append(read)
+        self._sure_entries_left(die, page, mask)
+        if not resumed:
+            self._demand_entries_read(die, page, mask)
         self.last[die] = (page, mask)
         for sector in range(4):
             if (mask >> sector) & 1:
@@ -389,10 +414,13 @@
                     self.anchored.discard(address)
                     self.refresh.pop(address, None)
 
-    def _retire(self, die):
+    def _retire(self, die, final=True):
         waiters = sum(1 for r in self.requests.values() if split_address(r.address)[1] == die)
         self._pause(die, 1 + waiters)
         read = self.reads.pop(die)
+        read.ended = self.cycle
+        if final:
+            self._replay_waiters(die, read)
         self.retired_at[die] = self.cycle
         self.idle_since[die] = self.cycle
         if self.resume_step.get(die) == 2:
@@ -467,6 +495,7 @@
                 read.suspend_out = True
             else:
                 read.cancel_out = True
+                read.cancel_cycle = self.cycle
 
     def completion(self, die, status, mask):
         read = self.reads.get(die)
@@ -480,10 +509,11 @@
                 self.fail("SUSPENDED on die %d without a SUSPEND outstanding" % die)
             self.parked[die] = (read.page, read.mask)
             self.resume_step[die] = 1
-            self._retire(die)
+            self._retire(die, final=False)
             return
         read.final = status
         read.final_mask = mask
+        read.final_cycle = self.cycle
         read.suspend_out = False
         read.cancel_out = False
         if status == CPL_ERROR and read.mask & ~mask:
@@ -494,6 +524,7 @@
     def fill_start(self, address):
         page, die, sector = split_address(address)
         self.fill_open = True
+        self.fill_starts.append(self.cycle)
         read = self.reads.get(die)
         if read is not None and read.page == page:
             read.started |= 1 << sector
@@ -504,6 +535,7 @@
         self.events["fills"].append(self.cycle)
         self.fills[address] = self.fills.get(address, 0) | (2 if bad else 1)
         self.fills_at[address] = self.cycle
+        self.fill_times.setdefault(address, []).append(self.cycle)
         read = self.reads.get(die)
         if read is None or read.page != page:
             self.fail("fill of %09x with no such read on die %d" % (address, die))
@@ -512,14 +544,248 @@
         if read.final is not None and read.filled & read.final_mask == read.final_mask:
             self._retire(die)
 
+    # DEMANDS
+    # Every lookup of a request is kept as a record and judged once the trace has passed its window. A lookup
+    # that surely misses, with no refusal or retire that could take its enqueue back, adds to the low count.
+    # Every lookup that may miss adds to the high count.
+    def reset_demands(self):
+        self.lookups = []
+        self.lookup_times = []
+        self.demand_low = []
+        self.demand_high = []
+        self.demand_entries = {}
+        self.sure_entries = {}
+        self.read_history = {}
+        self.final_retires = {}
+        self.fill_starts = []
+        self.fill_times = {}
+        self.request_seen = {}
+
+    def _recent(self, times, start):
+        while times and times[0] < self.cycle - 4096:
+            times.pop(0)
+        return sum(1 for t in times if t >= start)
+
+    def _buffered(self, address, known, last):
+        # A sector leaves its slot only when a later sector's first beat takes it, and never while a slot is free.
+        for filled in self.fill_times.get(address, []):
+            if filled > known:
+                continue
+            if len(self.fill_starts) <= SLOTS:
+                return True
+            if bisect.bisect_right(self.fill_starts, last) == bisect.bisect_right(self.fill_starts, filled):
+                return True
+        return False
+
+    def _may_miss_now(self, address):
+        page, die, sector = split_address(address)
+        if self._buffered(address, self.cycle, self.cycle):
+            return False
+        read = self.reads.get(die)
+        return not (read is not None and read.page == page and (read.mask >> sector) & 1 and read.cancel_cycle is None)
+
+    def _refusal_risk(self, die, page, sector, replay):
+        entries = self.demand_entries.get(die, {})
+        others = sum(1 for other in entries if other != page)
+        in_flight = die in self.reads
+        if not replay:
+            in_flight = in_flight or self.cycle - self.retired_at.get(die, -10**9) <= LOOKUP_MARGIN
+        picked = any(sector_other != sector for sector_other in entries.get(page, {})) or any(
+            split_address(address)[1] == die for address in self.claim_until)
+        used = others + (1 if in_flight else 0) + (1 if die in self.parked else 0) + (1 if picked else 0)
+        return used >= DIE_ENTRIES
+
+    # Every entry of the die is surely a demand, issued or suspended, and none can take the sector.
+    def _surely_refused(self, die, page, sector):
+        if page in self.demand_entries.get(die, {}):
+            return False
+        if any(make_address(page, die, s) in self.claim_until for s in range(4)):
+            return False
+        read = self.reads.get(die)
+        parked = self.parked.get(die)
+        for held_page, held_mask in ((read.page, read.mask) if read else (None, 0), parked or (None, 0)):
+            if held_page == page and (held_mask >> sector) & 1:
+                return False
+        used = sum(1 for other in self.sure_entries.get(die, {}) if other != page)
+        return used + (1 if read else 0) + (1 if parked else 0) >= DIE_ENTRIES
+
+    def _lookup(self, request, first, last, known, retired, failed=False, possible_only=False):
+        page, die, sector = split_address(request.address)
+        recent = self._recent(self.lookup_times, first - 64)
+        self.lookup_times.append(first)
+        self.lookups.append({
+            "request": request, "first": first, "last": last, "known": known, "replay": retired is not None,
+            "sole": retired is not None and self._sole_source(request, retired), "retired": self.cycle,
+            "failed": failed,
+            "possible_only": possible_only, "risk": self._refusal_risk(die, page, sector, retired is not None),
+            "refused": self._surely_refused(die, page, sector),
+            "lag": ENQUEUE_CYCLES * (1 + recent)})
+        if self._may_miss_now(request.address):
+            self.demand_entries.setdefault(die, {}).setdefault(page, {})[sector] = self.cycle
+
+    # The read that retires asked for the sector and ended without it, and no hint, other request or suspended
+    # read holds the sector. A READ of it after the retire then comes from the waiter's own replay, which
+    # therefore missed.
+    def _sole_source(self, request, read):
+        page, die, sector = split_address(request.address)
+        if read.page != page or not (read.mask >> sector) & 1 or (read.final_mask >> sector) & 1:
+            return False
+        if request.address in self.claim_until:
+            return False
+        parked = self.parked.get(die)
+        if parked is not None and parked[0] == page and (parked[1] >> sector) & 1:
+            return False
+        return not any(other is not request and other.address == request.address for other in self.requests.values())
+
+    def _sure_entries_left(self, die, page, mask):
+        sure = self.sure_entries.get(die, {})
+        if page in sure:
+            sure[page] &= ~mask
+            if not sure[page]:
+                sure.pop(page)
+
+    def _demand_entries_read(self, die, page, mask):
+        entries = self.demand_entries.get(die, {})
+        sectors = entries.get(page)
+        if sectors is None:
+            return
+        for sector in range(4):
+            if (mask >> sector) & 1:
+                sectors.pop(sector, None)
+        if not sectors:
+            entries.pop(page)
+
+    def _replay_waiters(self, die, read):
+        self.final_retires.setdefault(die, []).append(self.cycle)
+        self._sure_entries_left(die, read.page, read.mask)
+        failed = read.mask & ~read.final_mask if read.final == CPL_ERROR else 0
+        busy = sum(len(times) for times in self.final_retires.values() if times and times[-1] >= self.cycle - 32)
+        busy += self._recent(self.lookup_times, self.cycle - 64)
+        first = self.cycle + REPLAY_START
+        last = first + REPLAY_SPREAD + 3 * busy
+        for request in self.requests.values():
+            page, request_die, sector = split_address(request.address)
+            if request_die != die:
+                continue
+            self._lookup(request, first, last, self.cycle, read, failed=page == read.page and (failed >> sector) & 1,
+                         possible_only=request.cycle >= self.cycle - 1)
+        # Entries of sectors whose requests are gone and that no READ took are dropped after a while.
+        for page, sectors in list(self.demand_entries.get(die, {}).items()):
+            for sector, since in list(sectors.items()):
+                if since < self.cycle - 4096 and not self._waiting(make_address(page, die, sector)):
+                    sectors.pop(sector)
+            if not sectors:
+                self.demand_entries[die].pop(page)
+
+    def _filled_since(self, address, start):
+        return any(filled >= start for filled in self.fill_times.get(address, []))
+
+    # An answer with data and no fill of the sector since the lookup can only come from a hit.
+    def _answered_by_hit(self, record):
+        request = record["request"]
+        return (request.first_beat is not None and request.first_status in (RSP_OK, RSP_DATA_ERROR)
+                and not self._filled_since(request.address, record["first"] - LOOKUP_MARGIN))
+
+    def _judge(self, record):
+        request = record["request"]
+        page, die, sector = split_address(request.address)
+        first, last = record["first"], record["last"]
+        if self._answered_by_hit(record):
+            return True, True, False, False
+        hit_possible = any(filled <= last for filled in self.fill_times.get(request.address, []))
+        hit_sure = self._buffered(request.address, record["known"], last)
+        sole = record["sole"] and self.request_seen.get(request.address, -1) <= record["retired"]
+        wait_possible = wait_sure = False
+        for read in self.read_history.get(die, []):
+            if read.page != page or not (read.mask >> sector) & 1:
+                continue
+            if sole and read.issue > record["retired"]:
+                continue
+            if record["replay"] and read.ended is not None and read.ended <= record["retired"]:
+                continue
+            cancelled = (read.cancel_cycle is not None and read.cancel_cycle <= first - 2
+                         and (read.final_cycle is None or read.final_cycle > last))
+            if read.issue <= last and (read.ended is None or read.ended + LOOKUP_MARGIN >= first) and not cancelled:
+                wait_possible = True
+            if (read.issue < first and (read.ended is None or read.ended >= last)
+                    and (read.cancel_cycle is None or read.cancel_cycle > last
+                         or (read.final_cycle is not None and read.final_cycle <= first - LOOKUP_MARGIN))):
+                wait_sure = True
+        miss_possible = not hit_sure and not wait_sure
+        miss_sure = not hit_possible and not wait_possible
+        return hit_possible, hit_sure, miss_possible, miss_sure
+
+    def _resolve(self, record):
+        request = record["request"]
+        if record["replay"] and request.state in ("hit", "failed"):
+            return
+        possible_only = record["possible_only"] or request.state == "maybe"
+        if record["failed"]:
+            request.state = "maybe" if possible_only else "failed"
+            return
+        hit_possible, hit_sure, miss_possible, miss_sure = self._judge(record)
+        page, die, sector = split_address(request.address)
+        retires = self.final_retires.get(die, [])
+        dropped = any(record["first"] - 1 <= t <= record["last"] + DROP_WINDOW for t in retires)
+        if (record["refused"] and miss_sure and not possible_only
+                and not any(record["first"] - 1 <= t <= record["last"] + record["lag"] + DROP_WINDOW for t in retires)):
+            request.state = "wait"
+            return
+        if miss_possible:
+            self.demand_high.append(record["first"])
+        if miss_sure and not possible_only and not record["risk"] and not dropped:
+            self.demand_low.append(record["last"] + record["lag"])
+            # A read of the sector since the lookup has taken or ended the entry already, and a suspended read
+            # that holds it is counted as such.
+            parked = self.parked.get(die)
+            if not (parked is not None and parked[0] == page and (parked[1] >> sector) & 1) and not any(
+                    read.page == page and (read.mask >> sector) & 1
+                    and (read.issue >= record["first"] - LOOKUP_MARGIN or read.ended is None
+                         or read.ended >= record["first"] - LOOKUP_MARGIN)
+                    for read in self.read_history.get(die, [])):
+                entry = self.sure_entries.setdefault(die, {})
+                entry[page] = entry.get(page, 0) | (1 << sector)
+        if hit_sure and not possible_only:
+            request.state = "hit"
+        elif not hit_possible and not possible_only:
+            request.state = "wait"
+        else:
+            request.state = "maybe"
+
+    def _resolvable(self, record):
+        request = record["request"]
+        if self.cycle <= record["last"] + DROP_WINDOW:
+            return False
+        if not any(filled <= record["last"] for filled in self.fill_times.get(request.address, [])):
+            return True
+        return (request.first_beat is not None or self.requests.get(request.tag) is not request
+                or self._filled_since(request.address, record["first"] - LOOKUP_MARGIN))
+
+    def _resolve_lookups(self, final=False):
+        while self.lookups and (final or self._resolvable(self.lookups[0])):
+            self._resolve(self.lookups.pop(0))
+
+    def _demands_known(self, until):
+        return not any(record["first"] <= until for record in self.lookups)
+
     # REGISTER RING
     def counter_read(self, address, status, value, request_cycle):
-        if address not in EXACT_COUNTERS:
+        if address not in EXACT_COUNTERS and address != DEMANDS:
             return
         if status == RING_CORE_IN_RESET and value != 0:
             self.fail("counter %x answered CORE_IN_RESET with data" % address)
         if any(request_cycle - RESET_EDGE_CYCLES <= edge <= self.cycle for edge in self.core_edges):
             return
+        if address == DEMANDS:
+            if status == RING_OK and self.core_in_reset:
+                self.fail("DEMANDS read during a core reset answered OK")
+            elif status == RING_CORE_IN_RESET and not self.core_in_reset:
+                self.fail("DEMANDS read with the core running answered CORE_IN_RESET")
+            elif status not in (RING_OK, RING_CORE_IN_RESET):
+                self.fail("DEMANDS read answered status %d" % status)
+            if status == RING_OK and not self.core_in_reset:
+                self.pending_counters.append((address, value, 0, self.cycle, request_cycle))
+            return
         if status != RING_OK:
             return
         times = self.events[EXACT_COUNTERS[address]]
@@ -527,8 +793,18 @@
         self.pending_counters.append((address, value, low, self.cycle, request_cycle))
 
     def settle_counters(self, final=False):
+        self._resolve_lookups(final)
         keep = []
         for address, value, low, response_cycle, request_cycle in self.pending_counters:
+            if address == DEMANDS:
+                if not final and not self._demands_known(response_cycle + COUNTER_SLACK):
+                    keep.append((address, value, low, response_cycle, request_cycle))
+                    continue
+                low = sum(1 for t in self.demand_low if t <= request_cycle - COUNTER_SLACK)
+                high = sum(1 for t in self.demand_high if t <= response_cycle + COUNTER_SLACK)
+                if not low <= value <= high:
+                    self.fail("DEMANDS = %d, expected %d to %d" % (value, low, high))
+                continue
             if not final and self.cycle <= response_cycle + COUNTER_SLACK:
                 keep.append((address, value, low, response_cycle, request_cycle))
                 continue
