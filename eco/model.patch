--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -31,9 +31,8 @@
 QUEUE_LIMIT       = 40
 RESULT_FIFO_LIMIT = 5
 
-# The design is built with two lanes, whose lane and set ignore hash bit 1
+# The design is built with two lanes
 LANES             = 2
-TWO_LANE_BUCKET   = 0x3FD
 
 # Three bins per bank, not four, because the entry of a bin being written may still hold its
 # place in the merge buffer while a new hit to that bin takes another.
@@ -310,6 +309,8 @@
     histograms:  dict = field(default_factory=dict)
     percentiles: list = field(default_factory=list)
     shared_sets: bool = False
+    # A case of the release 1.0 set fault holds for release 1.1 alone
+    releases:    tuple = model.RELEASES
 
     def lead_in(self, ports=(0, 1, 2, 3)):
         # The parser drops everything up to its first tlast after ready, so each port opens
@@ -375,7 +376,6 @@
     port:   int
     index:  int
     ready:  int
-    bucket: int
     lane:   int
     grant:  int = 0
 
@@ -473,7 +473,18 @@
             and second.record.message_type in kinds and spans[first.record.key] <= 1)
 
 
-def check_order(case, events):
+def lane_set(key, release):
+    return model.lane_of(key, LANES), model.set_of(key, LANES, release)
+
+
+def replay(config, events, lanes, release=model.RELEASE):
+    """Counter words and results of the events in grant order."""
+    table   = model.Lanes(config, lanes, release)
+    results = [result for event in events for result in table.process(event.record).results]
+    return table.counter_words(), sorted(results, key=repr)
+
+
+def check_order(case, events, release):
     spans  = {}
     bounds = defaultdict(list)
     for event in events:
@@ -483,10 +494,10 @@
     for key, values in bounds.items():
         spans[key] = max(values) - min(values)
 
-    buckets = defaultdict(list)
+    places = defaultdict(list)
     for event in events:
-        buckets[event.bucket].append(event)
-    for bucket, members in buckets.items():
+        places[lane_set(event.record.key, release)].append(event)
+    for members in places.values():
         members.sort(key=lambda event: event.grant)
         for i, first in enumerate(members):
             for second in members[i + 1:]:
@@ -495,7 +506,8 @@
                 if first.port == second.port or commutative(first, second, spans):
                     continue
                 raise CaseError(f"{case.name}: order of events at cycles {first.grant} and "
-                                f"{second.grant} in one lane set depends on timing")
+                                f"{second.grant} in one lane set of release {release} depends "
+                                f"on timing")
 
         if case.shared_sets:
             continue
@@ -506,7 +518,8 @@
         ordered = sorted(intervals.values())
         for (_, high), (low, _) in zip(ordered, ordered[1:]):
             if low - high < ORDER_MARGIN:
-                raise CaseError(f"{case.name}: two live entries share a lane set near cycle {low}")
+                raise CaseError(f"{case.name}: two live entries share a lane set of release "
+                                f"{release} near cycle {low}")
 
 
 def check_dms(case, events, traces):
@@ -532,7 +545,7 @@
                             f"settled value")
 
 
-def check_jitter(case, config, events, reference):
+def check_jitter(case, config, events, reference, release):
     for run in range(JITTER_RUNS):
         randomizer = random.Random(run)
         spread     = ORDER_MARGIN / 2
@@ -548,14 +561,9 @@
                        key=lambda p: moved[id(per_port[p][heads[p]])])
             order.append(per_port[port][heads[port]])
             heads[port] += 1
-        lanes   = model.Lanes(config, LANES)
-        results = []
-        for event in order:
-            results.extend(lanes.process(event.record).results)
-        outcome = (lanes.counter_words(), sorted(results, key=repr))
-        if outcome != reference:
-            raise CaseError(f"{case.name}: results change when events move by "
-                            f"{ORDER_MARGIN // 2} cycles")
+        if replay(config, order, LANES, release) != reference:
+            raise CaseError(f"{case.name}: results of release {release} change when events "
+                            f"move by {ORDER_MARGIN // 2} cycles")
 
 
 # -----------------------------------------------------------------------------
@@ -589,6 +597,7 @@
     fifo_depth:  int
     probe:       object
     config:      object
+    others:      dict
 
 
 def evaluate(case):
@@ -608,9 +617,8 @@
             if last_record is not None and frame.end - last_record < 2:
                 raise CaseError(f"{case.name}: two records on port {port} within two cycles")
             last_record = frame.end
-            hash_value  = model.key_hash(record.key)
             events.append(Event(record, port, len(events), frame.end + PUSH_LATENCY,
-                                hash_value & TWO_LANE_BUCKET, hash_value & (LANES - 1)))
+                                model.lane_of(record.key, LANES)))
 
     # Lane order from the crossbar estimate
     queue_depth = estimate_grants(events, LANES)
@@ -618,20 +626,29 @@
         raise CaseError(f"{case.name}: a record queue reaches {max(queue_depth)} entries")
     events.sort(key=lambda event: (event.grant, event.lane))
 
-    # Pairing and the timing conditions
-    traces  = [probe.lanes.process(event.record) for event in events]
-    results = [result for trace in traces for result in trace.results]
-    check_order(case, events)
+    # Pairing and the timing conditions, under each release that the case holds for
+    assert model.RELEASE in case.releases
+    traces    = [probe.lanes.process(event.record) for event in events]
+    results   = [result for trace in traces for result in trace.results]
+    reference = (probe.lanes.counter_words(), sorted(results, key=repr))
+    for release in case.releases:
+        check_order(case, events, release)
     check_dms(case, events, traces)
-    check_jitter(case, config, events,
-                 (probe.lanes.counter_words(), sorted(results, key=repr)))
-    # Same answers at four lanes
-    narrow = model.Lanes(config, 4)
-    paired = [result for event in events for result in narrow.process(event.record).results]
-    if (narrow.counter_words(), sorted(paired, key=repr)) != \
-            (probe.lanes.counter_words(), sorted(results, key=repr)):
+    for release in case.releases:
+        check_jitter(case, config, events, reference, release)
+    if replay(config, events, 4) != reference:
         raise CaseError(f"{case.name}: results differ at four lanes")
 
+    # A case of the set fault must fail on the releases it leaves out
+    others = {}
+    for release in model.RELEASES:
+        if release == model.RELEASE:
+            continue
+        others[release] = replay(config, events, LANES, release)
+        if (others[release] == reference) != (release in case.releases):
+            raise CaseError(f"{case.name}: release {release} gives "
+                            f"{'the same' if others[release] == reference else 'other'} results")
+
     fifo_depth = result_fifo_depth(events, traces, LANES)
     if fifo_depth > RESULT_FIFO_LIMIT:
         raise CaseError(f"{case.name}: a lane result FIFO reaches {fifo_depth} entries")
@@ -661,7 +678,8 @@
     words       = probe.expect_words()
     percentiles = [(stream, rank, probe.statistics.percentile(stream, rank))
                    for stream, rank in case.percentiles]
-    return Outcome(words, percentiles, events, traces, queue_depth, fifo_depth, probe, config)
+    return Outcome(words, percentiles, events, traces, queue_depth, fifo_depth, probe, config,
+                   others)
 
 
 def write_case(case, outcome, root):
@@ -696,6 +714,11 @@
                  + f"   queue {outcome.queue_depth} result fifo {outcome.fifo_depth}")
     if outcome.events:
         lines.append(f"  last grant at cycle {max(event.grant for event in outcome.events)}")
+    given = sum(len(trace.results) for trace in outcome.traces)
+    for release, (counters, results) in outcome.others.items():
+        if release not in case.releases:
+            lines.append(f"  release {release} evictions {counters[1]} unmatched {counters[2]} "
+                         f"results {len(results)} of {given}")
     return "\n".join(lines)
 
 
@@ -1356,11 +1379,12 @@
 
 
 class KeyPlanner:
-    """Picks sequenceIds so that no two live keys share a lane set.
+    """Picks sequenceIds so that no two live keys share a lane set under either release.
 
-    At two lanes the set ignores hash bit 1, so sequenceIds n and n + 2 of one source meet in
+    Release 1.0 ignores hash bit 1 at two lanes, so sequenceIds n and n + 2 of one source meet in
     one set. They are kept apart like any other pair of keys, because at full load a port can lag
-    far enough for the next but one Sync to evict an entry whose copies are still waiting."""
+    far enough for the next but one Sync to evict an entry whose copies are still waiting. Keys
+    that meet only in release 1.1 are kept apart too, so the cases run on the RTL of both."""
 
     def __init__(self):
         self.busy     = defaultdict(list)
@@ -1374,14 +1398,16 @@
         owner    = (domain, source)
         sequence = self.counters[owner]
         while True:
-            hash_value = model.key_hash((domain << 96) | (source << 16) | sequence)
+            key        = (domain << 96) | (source << 16) | sequence
+            hash_value = model.key_hash(key)
+            places     = [hash_value] + [(release, lane_set(key, release))
+                                         for release in model.RELEASES]
             spread     = lanes_used is None or (hash_value & 3) not in lanes_used
-            if (spread and self._free(hash_value, low, high)
-                    and self._free(("two", hash_value & TWO_LANE_BUCKET), low, high)):
+            if spread and all(self._free(place, low, high) for place in places):
                 break
             sequence = (sequence + 1) & 0xFFFF
-        self.busy[hash_value].append((low, high, owner))
-        self.busy[("two", hash_value & TWO_LANE_BUCKET)].append((low, high, owner))
+        for place in places:
+            self.busy[place].append((low, high, owner))
         self.counters[owner] = (sequence + 1) & 0xFFFF
         if lanes_used is not None:
             lanes_used.add(hash_value & 3)
@@ -1570,6 +1596,73 @@
 
 
 # -----------------------------------------------------------------------------
+# Cases: lagging_port and lagging_follow_up
+# -----------------------------------------------------------------------------
+
+LAG_SYNCS = 5
+
+
+def case_lagging(name, follow_up_only):
+    """One master at line rate with consecutive sequenceIds, port 1 lagging five Sync intervals.
+
+    Release 1.0 puts Syncs n and n + 2 in one lane set, so the next but one Sync replaces entry
+    n before port 1's copy joins it. With the whole port late, the replacement is silent and the
+    residence results of ports 1 and 2 are lost. With only the Follow_Up late, entry n is still
+    waiting and counts an eviction, and the late Follow_Up counts as unmatched."""
+    case = Case(name, releases=("1.1",))
+    randomizer  = random.Random(11 if follow_up_only else 10)
+    first_delay = 540
+    syncs       = 24
+    filters = [filter_word([RESIDENCE_ERROR], 0x2), filter_word([RESIDENCE_ERROR], 0x4),
+               filter_word([RESIDENCE_ERROR], 0x8), filter_word([RESIDENCE_ERROR]),
+               filter_word([TIME_ERROR], 0x2), filter_word([TIME_ERROR], 0xD),
+               filter_word([TIME_ERROR, RESIDENCE_ERROR], 0x2), filter_word([TIME_ERROR])]
+    base_registers(case, [None] * 4, topology_word({1: 0, 2: 1, 3: 2}),
+                   [ns(first_delay)] * 4, filters)
+    starts = line_rate_starts(2 * syncs + 2 * LAG_SYNCS + 1)
+    for port in range(4):
+        case.ports[port].add(filler_frame(random.Random(port), port, 128, "udp"), at=starts[0])
+
+    # Each port's frames go in by cycle, because port 1's late Follow_Ups fall between later Syncs
+    frames = [[] for _ in range(4)]
+    origin = (EPOCH_SECONDS + 90) * model.BILLION + 250_000_000
+    for index in range(syncs):
+        sequence   = 0x0140 + index
+        residences = [1_200 + randomizer.randrange(0, 400) for _ in range(3)]
+        errors     = [randomizer.choice((-3, 4)) * NS_SCALE + fraction(randomizer)
+                      for _ in range(3)]
+        claims     = cumulative([ns(r) + e for r, e in zip(residences, errors)])
+        captures   = capture_times(origin, first_delay + randomizer.randrange(-8, 9), residences)
+        sync       = ptp_message(SYNC, 0, GM_DOMAIN0, sequence, 0, (0, 0), True)
+        follow     = [ptp_message(FOLLOW_UP, 0, GM_DOMAIN0, sequence, claims[port], split(origin))
+                      for port in range(4)]
+        for port in range(4):
+            encapsulation, vlan = WORKLOAD_ENCAPSULATIONS[port]
+            sync_lag   = 2 * LAG_SYNCS if port == 1 and not follow_up_only else 0
+            follow_lag = 2 * LAG_SYNCS if port == 1 else 0
+            frames[port].append((starts[1 + 2 * index + sync_lag],
+                                 ptp_frame(sync, encapsulation, port, 128, vlan), captures[port]))
+            frames[port].append((starts[2 + 2 * index + follow_lag],
+                                 ptp_frame(follow[port], encapsulation, port, 128, vlan),
+                                 captures[port] + 37))
+        origin += 7_812_500
+    for port in range(4):
+        for cycle, data, stamp in sorted(frames[port]):
+            case.ports[port].add(data, split(stamp), at=cycle)
+
+    case.percentiles = [(0, 500), (1, 500), (1, 999), (3, 250), (4, 500)]
+    return case
+
+
+def case_lagging_port():
+    return case_lagging("lagging_port", follow_up_only=False)
+
+
+def case_lagging_follow_up():
+    return case_lagging("lagging_follow_up", follow_up_only=True)
+
+
+# -----------------------------------------------------------------------------
 # Case: partial_load
 # -----------------------------------------------------------------------------
 
@@ -1639,6 +1732,8 @@
     "same_set":         case_same_set,
     "pairing_rules":    case_pairing_rules,
     "large_errors":     case_large_errors,
+    "lagging_port":     case_lagging_port,
+    "lagging_follow_up": case_lagging_follow_up,
     "histogram_bank":   case_histogram_bank,
     "workload":         case_workload,
     "partial_load":     case_partial_load,
--- a/model/loss_rate.py
+++ b/model/loss_rate.py
@@ -0,0 +1,143 @@
+# =============================================================================
+# loss_rate.py
+# Lane losses at full load under each release's set function
+# =============================================================================
+
+import argparse
+import heapq
+import os
+import random
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import ptpm_model as model
+from ptpm_model import DELAY_REQ, DELAY_RESP, FOLLOW_UP, SYNC, Record
+
+LANES   = 2
+PORTS   = 4
+SECONDS = 1_700_000_000
+
+
+class CountingLanes(model.Lanes):
+    """Lanes that also count silent replacements: a wide entry dropped while not waiting,
+    although copies of its key are still to come."""
+
+    def __init__(self, config, release, last_event):
+        super().__init__(config, LANES, release)
+        self.last_event = last_event
+        self.index      = 0
+        self.silent     = 0
+
+    def _evict(self, ways, counter, indices):
+        victims = {id(ways[index]): ways[index] for index in indices if ways[index] is not None}
+        for entry in victims.values():
+            if not entry.waiting() and self.last_event[entry.key] > self.index:
+                self.silent += 1
+        super()._evict(ways, counter, indices)
+
+
+def traffic(sources, lag_slots, events, seed):
+    """Records in the order the lanes take them.
+
+    Every port runs at line rate, one record a slot. Each period of four slots carries a Sync and
+    its Follow_Up from one master, copied to all four ports, then on each port a Delay_Req of a
+    slave in that master's domain and the master's Delay_Resp to that port's previous request.
+    Masters take the periods in turn and count their sequenceIds up from a random start, as do
+    slaves. Each port's copies lag by a walk of whole slots between 0 and lag_slots."""
+    randomizer = random.Random(seed)
+    masters    = [(randomizer.getrandbits(64) << 16) | 1 for _ in range(sources)]
+    slaves     = [[(randomizer.getrandbits(64) << 16) | 1 for _ in range(sources)]
+                  for _ in range(PORTS)]
+    sequence   = {identity: randomizer.getrandbits(16)
+                  for identity in masters + [s for row in slaves for s in row]}
+    lag        = [0] * PORTS
+    last_slot  = [-1] * PORTS
+    pending    = [[None] * sources for _ in range(PORTS)]
+    arrivals   = []
+    period     = 0
+
+    def take(identity):
+        value = sequence[identity]
+        sequence[identity] = (value + 1) & 0xFFFF
+        return value
+
+    def send(port, slot, record):
+        # A port keeps its own order and takes at most one record a slot
+        slot = max(slot, last_slot[port] + 1)
+        last_slot[port] = slot
+        heapq.heappush(arrivals, (slot, port, len(arrivals), record))
+
+    while len(arrivals) < events:
+        master = period % sources
+        start  = 4 * period
+        key    = take(masters[master])
+        for port in range(PORTS):
+            lag[port] = min(max(lag[port] + randomizer.choice((-1, 0, 1)), 0), lag_slots)
+            send(port, start + lag[port],
+                 Record(SYNC, port, True, master, masters[master], key, SECONDS, 1_000, 0))
+            send(port, start + 1 + lag[port],
+                 Record(FOLLOW_UP, port, False, master, masters[master], key, SECONDS, 900, 0))
+            request = take(slaves[port][master])
+            send(port, start + 2 + lag[port],
+                 Record(DELAY_REQ, port, False, master, slaves[port][master], request,
+                        SECONDS, 2_000, 0))
+            answered = pending[port][master]
+            if answered is not None:
+                send(port, start + 3 + lag[port],
+                     Record(DELAY_RESP, port, False, master, slaves[port][master], answered,
+                            SECONDS, 2_500, 0))
+            pending[port][master] = request
+        period += 1
+
+    return [heapq.heappop(arrivals)[3] for _ in range(len(arrivals))]
+
+
+def losses(records, release):
+    last_event = {}
+    for index, record in enumerate(records):
+        last_event[record.key] = index
+    lanes = CountingLanes(model.Config(), release, last_event)
+    for index, record in enumerate(records):
+        lanes.index = index
+        lanes.process(record)
+    counters = lanes.counter_words()
+    return {"events": counters[0], "evictions": counters[1], "silent": lanes.silent,
+            "unmatched": counters[2]}
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Lane losses per million events at full load")
+    parser.add_argument("--sources", type=int, nargs="+", default=[1, 2, 4, 8, 16])
+    parser.add_argument("--lags", type=int, nargs="+", default=[16, 64],
+                        help="largest lag of a port, in slots")
+    parser.add_argument("--events", type=int, default=50_000, help="events of one run")
+    parser.add_argument("--seeds", type=int, default=8, help="runs, each with its own identities")
+    arguments = parser.parse_args()
+
+    print(f"{arguments.seeds} runs of {arguments.events} events for each line, "
+          f"rates per million events")
+    print(f"{'lag':>4} {'sources':>7} {'release':>7} {'evictions':>10} {'silent':>10} "
+          f"{'unmatched':>10}")
+    for lag in arguments.lags:
+        for sources in arguments.sources:
+            totals = {release: dict.fromkeys(("events", "evictions", "silent", "unmatched"), 0)
+                      for release in model.RELEASES}
+            for seed in range(arguments.seeds):
+                records = traffic(sources, lag, arguments.events, seed)
+                for release in model.RELEASES:
+                    counts = losses(records, release)
+                    if counts["events"] != len(records):
+                        sys.exit(f"loss_rate: {counts['events']} events counted of "
+                                 f"{len(records)}")
+                    for name, value in counts.items():
+                        totals[release][name] += value
+            for release, counts in totals.items():
+                rates = [1e6 * counts[name] / counts["events"]
+                         for name in ("evictions", "silent", "unmatched")]
+                print(f"{lag:4d} {sources:7d} {release:>7} "
+                      + " ".join(f"{rate:10.0f}" for rate in rates))
+
+
+if __name__ == "__main__":
+    main()
--- a/model/ptpm_model.py
+++ b/model/ptpm_model.py
@@ -182,8 +182,18 @@
     return key_hash(key) & (lanes - 1)
 
 
-def set_of(key):
-    return key_hash(key) >> 2
+# Release 1.0 drops hash bit 1 at two lanes, so a source's sequenceIds n and
+# n + 2 share a lane set. Release 1.1 folds it into the top set bit.
+RELEASES = ("1.0", "1.1")
+RELEASE  = "1.1"
+
+
+def set_of(key, lanes, release=RELEASE):
+    assert release in RELEASES
+    hash_value = key_hash(key)
+    if lanes == 2 and release == "1.1":
+        return (((hash_value >> 9) ^ (hash_value >> 1)) & 1) << 7 | (hash_value >> 2) & 0x7F
+    return hash_value >> 2
 
 
 # -----------------------------------------------------------------------------
@@ -396,10 +406,11 @@
 class Lanes:
     """All match lanes; events must be given in the order the lanes take them."""
 
-    def __init__(self, config, lanes=4):
+    def __init__(self, config, lanes=4, release=RELEASE):
         assert lanes in (2, 4)
         self.config    = config
         self.lanes     = lanes
+        self.release   = release
         self.tables    = [[[None, None] for _ in range(SETS)] for _ in range(lanes)]
         self.counters  = [LaneCounters() for _ in range(lanes)]
         self.dms       = [[None] * SLOTS for _ in range(PORTS)]
@@ -407,9 +418,10 @@
     def process(self, record):
         key     = record.key
         lane    = lane_of(key, self.lanes)
-        ways    = self.tables[lane][set_of(key)]
+        index   = set_of(key, self.lanes, self.release)
+        ways    = self.tables[lane][index]
         counter = self.counters[lane]
-        trace   = EventTrace(lane, set_of(key))
+        trace   = EventTrace(lane, index)
         counter.events = wrap(counter.events + 1, 32)
 
         if record.message_type == SYNC:
@@ -657,10 +669,10 @@
 
 class Probe:
 
-    def __init__(self, config, lanes=4):
+    def __init__(self, config, lanes=4, release=RELEASE):
         self.config     = config
         self.front_ends = [FrontEnd(port, config) for port in range(PORTS)]
-        self.lanes      = Lanes(config, lanes)
+        self.lanes      = Lanes(config, lanes, release)
         self.statistics = Statistics(config)
 
     def capture(self, port, frame, seconds, nanoseconds):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -200,7 +200,40 @@
     assert model.key_hash(key(0, 1, 0)) == 0x040
     assert model.lane_of(key(0xFF, 0, 0), 4) == 3
     assert model.lane_of(key(0xFF, 0, 0), 2) == 1
-    assert model.set_of(key(0xFF, 0, 0)) == 0xF3
+    assert model.set_of(key(0xFF, 0, 0), 4, "1.0") == 0xF3
+    assert model.set_of(key(0xFF, 0, 0), 4, "1.1") == 0xF3
+
+
+def test_set_of_known_keys_in_each_release():
+    # Hash 0x3CF has bits 9 and 1 set, so release 1.1 clears the top set bit
+    assert model.set_of(key(0xFF, 0, 0), 2, "1.0") == 0xF3
+    assert model.set_of(key(0xFF, 0, 0), 2, "1.1") == 0x73
+    assert model.set_of(key(0, 1, 0), 2, "1.0") == 0x10
+    assert model.set_of(key(0, 1, 0), 2, "1.1") == 0x10
+    assert model.set_of(key(0, 0, 0x0202), 2, "1.0") == 0x80
+    assert model.set_of(key(0, 0, 0x0202), 2, "1.1") == 0x00
+
+
+def closest_meeting(source, lanes, release):
+    """Fewest sequenceIds, with wrap, between two keys of one source in one lane set."""
+    members = {}
+    for sequence in range(1 << 16):
+        whole = key(0, source, sequence)
+        place = (model.lane_of(whole, lanes), model.set_of(whole, lanes, release))
+        members.setdefault(place, []).append(sequence)
+    closest = 1 << 16
+    for sequences in members.values():
+        for low, high in zip(sequences, sequences[1:] + [sequences[0] + (1 << 16)]):
+            closest = min(closest, high - low)
+    return closest
+
+
+def test_sequence_ids_of_one_source_meet_far_apart():
+    for source in (MASTER, SLAVE):
+        assert closest_meeting(source, 2, "1.0") == 2
+        assert closest_meeting(source, 2, "1.1") == 451
+        assert closest_meeting(source, 4, "1.0") == 961
+        assert closest_meeting(source, 4, "1.1") == 961
 
 
 # -----------------------------------------------------------------------------
