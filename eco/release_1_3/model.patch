diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -19,7 +19,7 @@
 
 The correlation of a window is computed in one step from its first sample to its epoch, because the NCO words of a window are fixed at its start. The rest of the bank runs as a list of actions ordered by the sample count ``T``: epochs, event arrivals, host commands, the start and end of each service, and the times at which a cancellation wait ends.
 
-``STRONG``, the gains and the coefficient bank are read when a service starts, and a waiting event follows the strong channels that ``STRONG`` names and that run, at each step. A channel runs from the step in which the loop engine takes its start until the step in which it takes its stop. The record of each strong channel is chosen when the service starts, from the known epochs of that step, so a waiting event holds no record. After a start of a strong channel a waiting event waits for an epoch of the new start, and after a stop it no longer waits for that channel. Starts and stops that fall due in one step with a service are taken first.
+``STRONG``, the gains and the coefficient bank are read when a service starts, and a waiting event follows the strong channels that ``STRONG`` names and that run, at each step. A channel runs from the step in which the loop engine takes its start until the step in which it takes its stop. The record of each strong channel is chosen when the service starts, from the known epochs of that step, so a waiting event holds no record. After a start of a strong channel a waiting event waits for an epoch of the new start, and after a stop it no longer waits for that channel. Starts and stops that fall due in one step with a service are taken first. A strong channel that contributes is late where none of its known epochs lies at or after the served epoch when the service starts, and bit 2 (first strong channel) or 3 (second) of word 1 is then set.
 
 A write whose command has opcode 4 (``SWEEP``) is taken like any other write at the model's own time. The testbench presents it at core_clk offsets that it sweeps around the sample named in the command, so a service that it meets may start before or after it. For each such service the generator writes a second record, the one of a service that started first, into ``alternatives.hex``, and it requires zero loop gains, so that the two records differ in that service alone.
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -51,15 +51,24 @@
 # stops that the strong_stopped run sweeps around a service start
 SWEEP_ROUNDS = 40
 
+# how the record of one strong channel was chosen, as choices.hex names it
+RELEASED_AT_LIMIT = 1
+RELEASED_AT_WAIT_LIMIT = 2
+NOTHING_WITHIN = 3
+EARLIER_NEARER = 4
+AT_EPOCH = 5
+
 
 class Case:
-    def __init__(self, name, samples, half_period_ps, commands, check=None, alternatives=None):
+    def __init__(self, name, samples, half_period_ps, commands, check=None, alternatives=None,
+                 choices=None):
         self.name = name
         self.samples = samples
         self.half_period_ps = half_period_ps
         self.commands = commands
         self.check = check
         self.alternatives = alternatives
+        self.choices = choices
 
 
 class Script:
@@ -251,8 +260,12 @@
     old_anchor = strong_anchor + 4 * PACE + SERVICE + PACE
     old_start = old_anchor + tm.START_DELAY_SAMPLES
     old_epoch = old_start + 500
-    strong = ts.Signal(code, phase_for_epoch(old_epoch - 900, rate + 2), rate + 2, hz(180e3), 1.8,
-                       0x3000_0000)
+
+    # the strong epoch 800 samples before the first old epoch releases it at T = 2E - e1 + 256,
+    # 188 samples before the next strong epoch, so its record is late in every timing
+    strong_lead = 800
+    strong = ts.Signal(code, phase_for_epoch(old_epoch - strong_lead, rate + 2), rate + 2, hz(180e3),
+                       1.8, 0x3000_0000)
     old = ts.Signal(code, phase_for_epoch(old_epoch, rate + 1), rate + 1, hz(1500), 0.6,
                     0x7000_0000)
     script.add(start(starts, strong_channel, strong, strong_anchor, 0.05, 20, False),
@@ -264,12 +277,12 @@
     script.add(start(starts, channel, old, old_anchor, -0.1, -40), old_anchor + TAG_LEAD)
 
     # the second event of the old generation waits for the strong channel's
-    # epoch 1,146 samples later, and the hand-off is taken within 800 samples
+    # epoch 1,245 samples later, and the hand-off is taken within 800 samples
     queued_epoch = old_epoch + length
     at = max(script.ready, queued_epoch + LATENCY + 45)
     tag = at - TAG_LEAD
     new_start = tag + tm.START_DELAY_SAMPLES
-    strong_epoch = old_epoch - 900
+    strong_epoch = old_epoch - strong_lead
     while strong_epoch < new_start + 100:
         strong_epoch += length
     new_epoch = strong_epoch + 300
@@ -519,28 +532,33 @@
     raise tm.TimingHazard("channel %d has no dump record of epoch %d" % (channel, epoch))
 
 
-def record_with(bank, result, extra):
+def record_with(bank, result, extra, late):
     # the record of a service that also takes the strong records in extra ({slot: (channel,
-    # epoch)}), which needs zero loop gains so that later records stay as they are
+    # epoch)}), late in the slots that late names, which needs zero loop gains so that later
+    # records stay as they are
     if bank.pll_gain or bank.dll_gain:
         raise tm.TimingHazard("another outcome of a service needs zero loop gains")
     channel = result["channel"]
     accumulators, served_phase = dump_of(bank, channel, result["epoch"])
     choice = {slot: value for slot, value in result["choice"].items() if value[1] is not None}
     choice.update(extra)
+    flags_late = dict(result["late"])
+    flags_late.update({slot: slot in late for slot in extra})
     prompts = []
-    applied = 0
+    flags = 0
     for slot in sorted(choice):
         strong_accumulators, strong_phase = dump_of(bank, *choice[slot])
         prompts.append((slot,) + tm.rotate(strong_accumulators[4], strong_accumulators[5],
                                            strong_phase, served_phase))
-        applied |= 1 << (4 + slot)
+        flags |= 1 << (4 + slot)
+        if flags_late[slot]:
+            flags |= 1 << (2 + slot)
     words = [bank.coef[bank.coef_bank][5 * channel + tap] or 0 for tap in range(5)]
     sums = tm.cancel(accumulators, prompts, words)
     epoch, status, freq, rate, _ = result["record"]
     ep, ec, _, freq, rate = tm.loop_update(sums, freq, rate, 0, 0)
-    record = [epoch, (status & ~0x30) | applied, freq, rate, ((ep & 0xFFFF) << 16) | (ec & 0xFFFF)]
-    return dict(result, record=record, choice=choice)
+    record = [epoch, (status & ~0x3C) | flags, freq, rate, ((ep & 0xFFFF) << 16) | (ec & 0xFFFF)]
+    return dict(result, record=record, choice=choice, late=flags_late)
 
 
 def strong_stopped_case():
@@ -555,7 +573,7 @@
 
     # epochs of every channel within a frame of one code period that begins with an epoch
     # of the strong channel
-    phases = {strong: 0, second: 50, served: 1000, twin: 1000, queued: 1500}
+    phases = {strong: 0, second: 500, served: 1000, twin: 1000, queued: 1700}
     for index, channel in enumerate(weak):
         phases[channel] = 100 + 50 * index
     channels = [strong, second] + list(weak) + [served, twin, queued]
@@ -586,9 +604,10 @@
     # that epoch waits, and the testbench sweeps the stop's timing around the meeting. The twin
     # channel's epoch is released at the same sample and served after the served channel's, so
     # a stop that arrives during that service falls due with the twin's service. The
-    # restart is taken while the queued channel's epoch f + 1500 waits for the second strong
+    # restart is taken while the queued channel's epoch f + 1700 waits for the second strong
     # channel, and its tag puts the start sample 1,092 samples ahead of the strong channel's
-    # next epoch, which the queued epoch then waits for.
+    # next epoch, which the queued epoch then waits for. The second strong channel's next
+    # epoch follows 500 samples later, so its record is late in every timing.
     meeting_lead = 2 * phases[served] + tm.EVENT_REACH_SAMPLES
     first = 0
     while (base + first * length + meeting_lead - 450 < script.ready + PACE
@@ -627,14 +646,16 @@
             frame = frames[k]
             bits = r["record"][1] & 0x30
             if r["channel"] in (served, twin) and k < SWEEP_ROUNDS:
-                assert r["choice"] == {1: (second, frame + 50)} and bits == 0x20, r
+                assert r["choice"] == {1: (second, frame + 500)} and bits == 0x20, r
+                assert r["late"] == {1: True}, r
                 assert r["channel"] == twin or r["start"] < meetings[k], r
             elif r["channel"] == queued and k < SWEEP_ROUNDS:
-                assert r["choice"] == {0: (strong, frames[k + 1]), 1: (second, frame + 50)}, r
+                assert r["choice"] == {0: (strong, frames[k + 1]), 1: (second, frame + 500)}, r
                 assert bits == 0x30 and r["start"] >= frames[k + 1], r
+                assert r["late"] == {0: False, 1: True}, r
             elif r["channel"] in weak + (served, twin):
-                assert r["choice"] == {0: (strong, frame), 1: (second, frame + 50)}, r
-                assert bits == 0x30, r
+                assert r["choice"] == {0: (strong, frame), 1: (second, frame + 500)}, r
+                assert bits == 0x30 and r["late"][0], r
         for alternative in alternatives(bank):
             main = [r for r in records_of(bank, alternative["channel"])
                     if r["epoch"] == alternative["epoch"]][0]
@@ -646,12 +667,150 @@
         for r in sorted(bank.records, key=lambda r: (r["epoch"], r["channel"])):
             k = round_of(r["epoch"])
             if r["channel"] in (served, twin) and 0 <= k < SWEEP_ROUNDS:
-                found.append(record_with(bank, r, {0: (strong, frames[k])}))
+                found.append(record_with(bank, r, {0: (strong, frames[k])}, late={0}))
         return found
 
     return Case("strong_stopped", samples, 12500, script.finish(), check, alternatives)
 
 
+def late_flags_case():
+    code = 4
+    slow_rate = 1 << 16
+    fast_rate = 1 << 20
+    fast_length = period(fast_rate)
+    wait = tm.CANCEL_WAIT_SAMPLES
+    reach = tm.EVENT_REACH_SAMPLES
+    first_slow, second_slow = G + 1, 2 * G + 1
+    holder, fast = 3 * G + 1, 1
+    coincident = 3 * G + 2
+    nearer, nearer_swapped = 2, G + 2
+    at_wait, past_first, past_both = 3, G + 3, 2 * G + 3
+    channels = [fast, first_slow, second_slow, at_wait, past_first, past_both, holder, nearer,
+                nearer_swapped, coincident]
+
+    # every channel but the fast one has a single epoch in the case. The fast channel starts
+    # first, which puts its record that two channels take as the earlier, nearer one in dump
+    # bank 0, so that a bank select of that record held at 1 gives a wrong record. The slow
+    # strong channels start next, because their epochs and the 24,000-sample limit set its length.
+    script = Script()
+    script.add(code_writes([code]))
+    anchors = {}
+    for index, channel in enumerate(channels):
+        anchors[channel] = script.ready - TAG_LEAD + index * (PACE + SERVICE)
+    second_start = anchors[second_slow] + tm.START_DELAY_SAMPLES
+    epochs = {first_slow: second_start + 1100, second_slow: second_start + 1400}
+    e_first, e_second = epochs[first_slow], epochs[second_slow]
+
+    # STRONG first names the holder and the fast channel, then the same two in the other slots.
+    # With h the holder's epoch, the fast epochs lie at h - 1300, h + 2792 and h + 6884, and the
+    # fast channel's earlier epochs are served before STRONG is written. nearer (h + 3792) and
+    # nearer_swapped (h + 4300) wait for the holder until T = 2E - h + 256, when the fast epoch
+    # h + 6884 is known and h + 2792 is the nearer one.
+    # coincident's epoch lies exactly at the holder's, h, so that the holder's latest known epoch
+    # equals the served epoch (a lead of 0) and its record is taken on time.
+    setup = coefficient_writes([holder, fast, nearer, nearer_swapped, coincident], 4000, seed=31)
+    strong_at = script.ready + (len(channels) + 1) * (PACE + SERVICE) + len(setup) * PACE
+    fast_epoch = strong_at + PACE + 200
+    h = fast_epoch + 1300
+    epochs[holder] = h
+    epochs[coincident] = h
+    epochs[nearer] = fast_epoch + fast_length + 1000
+    epochs[nearer_swapped] = fast_epoch + fast_length + 1508
+    limit = {channel: 2 * epochs[channel] - h + reach for channel in (nearer, nearer_swapped)}
+    later_fast = fast_epoch + 2 * fast_length
+
+    # STRONG then names the slow strong channels, whose epochs lie 300 samples apart. at_wait
+    # lies exactly 24,000 samples after the first, so both of its limits release it together
+    # with that record, and the second one's limit has passed 300 samples before. past_first
+    # lies exactly 24,000 samples after the second and 24,300 after the first, which gives
+    # nothing at the 24,000-sample limit, 300 samples before its own. past_both gets nothing.
+    epochs[at_wait] = e_first + wait
+    epochs[past_first] = e_second + wait
+    epochs[past_both] = e_first + wait + 900
+
+    dopplers = {first_slow: 280e3, second_slow: -350e3, holder: 410e3, fast: -230e3,
+                nearer: 1700, nearer_swapped: -2300, at_wait: 2900, past_first: -1100,
+                past_both: 600, coincident: -3100}
+    amplitudes = {first_slow: 1.8, second_slow: 1.6, holder: 1.7, fast: 1.9}
+    signals = {}
+    for index, channel in enumerate(channels):
+        rate = fast_rate if channel == fast else slow_rate
+        epoch = fast_epoch if channel == fast else epochs[channel]
+        signals[channel] = ts.Signal(code, phase_for_epoch(epoch, rate), rate,
+                                     hz(dopplers[channel]), amplitudes.get(channel, 0.45),
+                                     0x2468_ACE1 * index)
+    for channel in channels:
+        script.add(start(None, channel, signals[channel], anchors[channel]),
+                   anchors[channel] + TAG_LEAD)
+    script.add(setup + [write(0, COEF_BANK, 1)])
+    assert script.ready == strong_at, (script.ready, strong_at)
+    script.add([write(0, STRONG, strong_value(holder, fast))], strong_at)
+    fast_start = anchors[fast] + tm.START_DELAY_SAMPLES
+    for epoch in range(fast_epoch - fast_length, fast_start - 1, -fast_length):
+        assert epoch + LATENCY + SERVICE < strong_at, (epoch, strong_at)
+
+    script.add([write(0, STRONG, strong_value(fast, holder))], limit[nearer] + SERVICE + 50)
+    script.add([write(0, STOP_CMD, fast, note="stop %d" % fast)],
+               limit[nearer_swapped] + SERVICE + 50)
+    strong_ready = script.add([write(0, STRONG, strong_value(first_slow, second_slow))])
+    assert strong_ready < epochs[at_wait], (strong_ready, epochs[at_wait])
+    script.add(coefficient_writes([at_wait, past_first], 4000, seed=32) + [write(0, COEF_BANK, 1)])
+
+    count = epochs[past_both] + wait + reach + SERVICE + PACE
+    samples = ts.make_samples(list(signals.values()), count, 1.5, seed=808)
+
+    def choices(bank):
+        # (record, slot, kind, least sample count at the service start)
+        found = {r["channel"]: r for r in bank.records
+                 if r["channel"] in channels and r["epoch"] == epochs.get(r["channel"])}
+        fast_record = {r["epoch"]: r for r in records_of(bank, fast)}.get(fast_epoch + fast_length)
+        if fast_record is None or len(found) != len(epochs):
+            raise tm.TimingHazard("late_flags: records missing (%s)" % sorted(found))
+        after_wait = {channel: epochs[channel] + wait + reach
+                      for channel in (at_wait, past_first, past_both)}
+        return [
+            (found[holder], 1, RELEASED_AT_LIMIT, 2 * h - fast_epoch + reach),
+            (found[coincident], 0, AT_EPOCH, h + 1),
+            (found[coincident], 1, RELEASED_AT_LIMIT, 2 * h - fast_epoch + reach),
+            (fast_record, 0, RELEASED_AT_LIMIT, 2 * fast_record["epoch"] - h + reach),
+            (found[nearer], 0, RELEASED_AT_LIMIT, limit[nearer]),
+            (found[nearer], 1, EARLIER_NEARER, later_fast + 1),
+            (found[nearer_swapped], 0, EARLIER_NEARER, later_fast + 1),
+            (found[nearer_swapped], 1, RELEASED_AT_LIMIT, limit[nearer_swapped]),
+            (found[at_wait], 0, RELEASED_AT_WAIT_LIMIT, after_wait[at_wait]),
+            (found[at_wait], 1, RELEASED_AT_LIMIT, 2 * epochs[at_wait] - e_second + reach),
+            (found[past_first], 0, NOTHING_WITHIN, after_wait[past_first]),
+            (found[past_first], 1, RELEASED_AT_WAIT_LIMIT, after_wait[past_first]),
+            (found[past_both], 0, NOTHING_WITHIN, after_wait[past_both]),
+            (found[past_both], 1, NOTHING_WITHIN, after_wait[past_both]),
+        ]
+
+    def check(bank):
+        assert bank.overrun == 0, bank.overrun
+        assert bank.discarded == [(fast, later_fast)], bank.discarded
+        earlier = [r for r in records_of(bank, fast) if r["epoch"] == fast_epoch + fast_length]
+        assert [r["bank"] for r in earlier] == [0], earlier
+        covered = set()
+        for r, slot, kind, least in choices(bank):
+            _, chosen = r["choice"][slot]
+            bits = (r["record"][1] >> slot) & 0x14
+            assert r["start"] >= least, (r, slot, kind, least)
+            if kind == NOTHING_WITHIN:
+                assert chosen is None and bits == 0, (r, slot)
+            elif kind == EARLIER_NEARER:
+                assert chosen == fast_epoch + fast_length < r["epoch"] and bits == 0x10, (r, slot)
+            elif kind == AT_EPOCH:
+                assert chosen == r["epoch"] and bits == 0x10, (r, slot)
+            else:
+                assert chosen is not None and chosen < r["epoch"] and bits == 0x14, (r, slot)
+                if kind == RELEASED_AT_WAIT_LIMIT:
+                    assert r["epoch"] - chosen == wait, (r, slot)
+            covered.add((kind, slot))
+        assert len(covered) == 9, covered
+
+    return Case("late_flags", samples, 12500, script.finish(), check, choices=choices)
+
+
 CASE_BUILDERS = {
     "workload": workload,
     "saturation": saturation,
@@ -660,6 +819,7 @@
     "host": host_case,
     "strong_stop": strong_stop_case,
     "strong_stopped": strong_stopped_case,
+    "late_flags": late_flags_case,
 }
 
 
@@ -681,7 +841,8 @@
     records = sorted((r["channel"], r["generation"], r["count"], tuple(r["record"]))
                      for r in bank.records)
     reads = [(index, value & case.commands[index].c) for index, value, _ in bank.reads]
-    return records, reads, sorted(dump_lines(bank)), [record_line(r) for r in alternatives(case, bank)]
+    return (records, reads, sorted(dump_lines(bank)), [record_line(r) for r in alternatives(case, bank)],
+            choice_lines(case, bank))
 
 
 def dump_lines(bank):
@@ -747,10 +908,11 @@
     expected_lines = [record_line(record) for record in
                       sorted(bank.records, key=lambda r: (r["end"], r["channel"]))]
     alternative_lines = [record_line(record) for record in alternatives(case, bank)]
+    choices = choice_lines(case, bank)
 
     dumps = [line for _, _, line in sorted(dump_lines(bank))]
     params = [len(sample_lines), case.half_period_ps, len(expected_lines), case.drain,
-              len(dumps), len(alternative_lines), 0, 0]
+              len(dumps), len(alternative_lines), len(choices), 0]
     files = {
         "samples.hex": "\n".join(sample_lines) + "\n",
         "commands.hex": "\n".join(command_lines) + "\n",
@@ -760,6 +922,8 @@
     }
     if alternative_lines:
         files["alternatives.hex"] = "".join(line + "\n" for line in alternative_lines)
+    if choices:
+        files["choices.hex"] = "".join(line + "\n" for line in choices)
     return files
 
 
@@ -774,6 +938,14 @@
     return case.alternatives(bank) if case.alternatives else []
 
 
+def choice_lines(case, bank):
+    lines = []
+    for record, slot, kind, least in case.choices(bank) if case.choices else []:
+        key = (record["channel"] << 24) | (record["generation"] << 16) | record["count"]
+        lines.append("%08x%02x%02x0000%08x" % (key, kind, slot, least))
+    return lines
+
+
 def build(name):
     started = time.time()
     case = CASE_BUILDERS[name]()
@@ -840,6 +1012,7 @@
     expected = lines("expected.hex")
     dumps = lines("dumps.hex")
     others = lines("alternatives.hex") if os.path.exists(os.path.join(folder, "alternatives.hex")) else []
+    choices = lines("choices.hex") if os.path.exists(os.path.join(folder, "choices.hex")) else []
     if len(params) != 8:
         problems.append("params.hex has %d words" % len(params))
         return problems
@@ -851,9 +1024,20 @@
         problems.append("dumps.hex does not hold %d dump records" % params[4])
     if params[5] != len(others) or any(len(line) != 48 for line in others):
         problems.append("alternatives.hex does not hold %d records" % params[5])
+    if params[6] != len(choices) or any(len(line) != 24 for line in choices):
+        problems.append("choices.hex does not hold %d lines" % params[6])
     keys = {line[:8] for line in expected}
     if any(line[:8] not in keys for line in others):
         problems.append("alternatives.hex holds a record with no expected record of its key")
+    records = {line[:8]: int(line[8:], 16) for line in expected}
+    for line in choices:
+        kind, slot = int(line[8:10], 16), int(line[10:12], 16)
+        if line[:8] not in records or not 1 <= kind <= 5 or slot > 1 or line[12:16] != "0000":
+            problems.append("choices.hex line %s has a bad key, kind or slot" % line)
+            continue
+        bits = (records[line[:8]] >> (96 + slot)) & 0x14
+        if bits != {1: 0x14, 2: 0x14, 3: 0, 4: 0x10, 5: 0x10}[kind]:
+            problems.append("choices.hex line %s does not agree with its expected record" % line)
     for line in dumps:
         value = int(line, 16)
         if value >> 312 >= tm.CHANNELS or (value >> 304) & 0xFF > 3 or (value >> 296) & 0xFF > 1:
diff -ruN a/model/trk_model.py b/model/trk_model.py
--- a/model/trk_model.py
+++ b/model/trk_model.py
@@ -617,10 +617,13 @@
             return None
         return min(candidates, key=lambda item: (abs(item[0] - epoch), item[0]))
 
+    def known_from(self, strong, epoch):
+        return any(item[0] >= epoch for item in self.known[strong])
+
     def decide(self, strong, epoch):
         count = self.count()
         known = self.known[strong]
-        if any(item[0] >= epoch for item in known):
+        if self.known_from(strong, epoch):
             return "done", self.nearest(known, epoch)
         wakes = []
         if known:
@@ -668,14 +671,19 @@
         _, accumulators, served_phase = self.read_dump(channel, entry.bank, entry.epoch)
         choice = self.choose(entry)
         prompts = []
-        applied = 0
+        flags = 0
+        late = {}
         for slot, (strong, chosen) in sorted(choice.items()):
             if chosen is None:
                 continue
             _, strong_accumulators, strong_phase = self.read_dump(strong, chosen[1], chosen[0])
             prompts.append((slot,) + rotate(strong_accumulators[4], strong_accumulators[5],
                                             strong_phase, served_phase))
-            applied |= 1 << (4 + slot)
+            flags |= 1 << (4 + slot)
+            # a record taken at a limit, with no known epoch at or after E
+            late[slot] = not self.known_from(strong, entry.epoch)
+            if late[slot]:
+                flags |= 1 << (2 + slot)
         words = [self.coef[self.coef_bank][5 * channel + tap] for tap in range(5)]
         if prompts and None in words:
             self.hazard("coefficients of channel %d were never written" % channel)
@@ -684,7 +692,7 @@
         integ, base, count = self.loop_state[channel]
         ep, ec, integ, freq, rate = loop_update(sums, integ, base, self.pll_gain, self.dll_gain)
         record = [u32(entry.epoch),
-                  (count << 16) | applied | self.generation[channel],
+                  (count << 16) | flags | self.generation[channel],
                   freq, rate,
                   ((ep & 0xFFFF) << 16) | (ec & 0xFFFF)]
         result = {
@@ -692,8 +700,10 @@
             "record": record, "epoch": entry.epoch, "arrival": entry.arrival,
             "choice": {slot: (strong, chosen[0] if chosen else None)
                        for slot, (strong, chosen) in choice.items()},
+            "late": late,
             "sums": sums, "ep": ep, "ec": ec, "start": self.now,
             "window": entry.epoch + 1,
+            "bank": entry.bank,
         }
         self.loop_state[channel] = [integ, base, (count + 1) & 0xFFFF]
         self.busy = True
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -1,12 +1,36 @@
 Bench cases
 ===========
 
-This copy describes the cases of release 1.1, which the patched model writes. The bench case folders (``workload``, ``saturation``, ``handoff``, ``cancel``, ``host``, ``strong_stop`` and ``strong_stopped``) are generated by ``python3 model/gen_cases.py`` from the reference model and must not be edited by hand. ``python3 model/gen_cases.py --check`` regenerates the cases in memory and fails where a committed file differs, is missing or is malformed. Case names given on the command line restrict either command to those cases.
+This copy describes the cases of release 1.3, which the patched model writes. The bench case folders (``workload``, ``saturation``, ``handoff``, ``cancel``, ``host``, ``strong_stop``, ``strong_stopped`` and ``late_flags``) are generated by ``python3 model/gen_cases.py`` from the reference model and must not be edited by hand. ``python3 model/gen_cases.py --check`` regenerates the cases in memory and fails where a committed file differs, is missing or is malformed. Case names given on the command line restrict either command to those cases.
 
 Each folder holds ``samples.hex``, ``commands.hex``, ``expected.hex``, ``dumps.hex`` and ``params.hex`` in the format that the testbench reads. The expected data of every read command is filled in by the model.
 
 ``dumps.hex`` holds every dump record that the case writes, in order of epoch and channel, one 320-bit word a line: [319:312] channel, [311:304] generation, [303:296] bank, [287:256] epoch and [255:0] the record as it stands in the dump buffer (word ``w`` in bits ``32w+31`` to ``32w``). Word 4 of ``params.hex`` gives their number. Once the testbench has matched a measurement record, it reads the eight words of that epoch's dump record through ``DUMP_ADDR`` and ``DUMP_READ`` from the bank named in the file and compares them. It then reads ``SAMPLE_COUNT`` and fails if the channel's next window in the same bank can have ended before the last word was read.
 
+``choices.hex`` names how the record of one strong slot was chosen, for some records of the ``late_flags`` case, one 96-bit word a line: [95:88] channel, [87:80] generation, [79:64] epoch count, [63:56] kind, [55:48] slot and [31:0] the least sample count at which the service can start. Word 6 of ``params.hex`` gives their number. Once the testbench has matched the record, it checks the slot's applied and late bits against the kind and fails where it saw the record before that sample count. The run fails unless every line is confirmed and every kind occurs.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Kind
+     - Record of the slot
+     - Applied, late
+   * - 1
+     - ``e1``, released at ``T = 2E - e1 + 256``
+     - 1, 1
+   * - 2
+     - A known epoch within 24,000 samples, released at the 24,000-sample limit
+     - 1, 1
+   * - 3
+     - None within 24,000 samples at that limit
+     - 0, 0
+   * - 4
+     - The earlier known epoch, nearer to ``E`` than one known at or after ``E``
+     - 1, 0
+   * - 5
+     - A known epoch exactly at ``E``, taken on arrival
+     - 1, 0
+
 Cases
 -----
 
@@ -38,11 +62,11 @@
      - 17,961
    * - ``handoff``
      - Hand-off to channel ``G - 1`` while its epoch event is queued, waiting for strong channel ``2G + 1`` (design review R1). The old event gives no record, and the new generation's three records show the hand-off values. The channel's coefficient low half is written to the address of its word 4 and is still taken by word 0. Channel ``2G + 4`` is started with the strong channel's values, so the two channels of one slot in both engines of group 2 reach every epoch on the same sample.
-     - 45,108
+     - 45,208
      - 40 MHz
      - 71
      - 18
-     - 152,000
+     - 152,332
    * - ``cancel``
      - Strong channels ``G + 1`` and ``2G + 1`` with epochs 100 samples before and after the epochs of weak channels 2 and ``2G + 2`` (design review R5). Channel ``2G + 1`` is then stopped while still enabled and counts as disabled from then on, so the epoch of channel ``3G + 2``, 1,500 samples after the stop, waits only for the first strong channel, until ``T = 2E - e1 + 256``, and gets only that channel's prompt. Its coefficients are written and swapped in while it waits. Channel ``CHANNELS - 1`` is started after the stop and is never served, because the first strong channel's epochs lie 32,736 samples apart, longer than its own period, and its events count in ``OVERRUN``. Once channel ``3G + 2`` is served, channel ``CHANNELS - 1`` is stopped and ``STRONG`` keeps only the first strong channel, whose next prompt then corrects the second epoch of each weak channel, with coefficients that the second swap brings into use. The strong channels' carriers lie about 300 kHz and 520 kHz from the weak ones, so each of the nine corrections turns the prompt by a different angle (design review D4).
      - 75,254
@@ -66,13 +90,20 @@
      - 130,431
    * - ``strong_stopped``
      - Thirteen channels at one code rate, with strong channels ``G`` and ``2G + 1``, through 40 frames that each begin at an epoch ``f`` of channel ``G``. Channels 2 and ``2G + 2`` have their epochs at ``E = f + 1,000`` and wait for channel ``G`` until ``T = 2E - f + 256``. In each frame channel ``G`` is stopped with its enable left set, by a ``SWEEP`` write that the testbench presents at core_clk offsets 8 to 47 after the sample before that meeting sample, so each service starts before or after the stop. ``alternatives.hex`` holds the record of a service that started first, and word 5 of ``params.hex`` gives their number. Channel ``G`` is then started again by hand-off while the epoch of channel ``3G + 4`` waits for channel ``2G + 1``, with a tag that puts its start sample 1,092 samples before its next epoch. ``OVERRUN`` is read five times and stays zero.
-     - 231,952
+     - 232,352
      - 40 MHz
      - 226
      - 549
-     - 773,322
+     - 774,652
+   * - ``late_flags``
+     - Records of each kind that ``choices.hex`` names, in both strong slots. ``STRONG`` first names the slow channel ``3G + 1`` (epoch ``h``) and the fast channel 1 (epochs ``h - 1300``, ``h + 2792`` and ``h + 6884``), and then the same two in the other slots. The only epoch of channel ``3G + 2`` lies exactly at ``h``, so that its service finds channel ``3G + 1``'s latest known epoch at ``E`` itself and takes that record on time (kind 5), while channel 1's slot is released at ``T = 2E - e1 + 256`` as for channel ``3G + 1``. Channels 2 and ``G + 2`` (epochs ``h + 3792`` and ``h + 4300``) wait for channel ``3G + 1`` until ``T = 2E - h + 256``, when the fast epoch ``h + 6884`` is known and ``h + 2792`` is the nearer one. Channel 1 starts first, so that its record of ``h + 2792``, which both take, lies in dump bank 0; the generator fails where it does not. Channel 1 is then stopped, which discards its queued event, and ``STRONG`` names the slow channels ``G + 1`` and ``2G + 1``, whose only epochs lie 300 samples apart. The epochs of channels 3 and ``G + 3`` lie exactly 24,000 samples after the first and the second of them, so the 24,000-sample limit and ``T = 2E - e1 + 256`` release each of them together, with that record. The first slow epoch lies 24,300 samples before that of channel ``G + 3``, which gets nothing from it, and channel ``2G + 3`` gets nothing from either.
+     - 73,588
+     - 40 MHz
+     - 99
+     - 11
+     - 246,706
 
-Core cycles count the samples at 133 MHz plus the drain time in ``params.hex``, which covers the records that end after the last sample and one poll of the testbench. The seven cases take 1,594,476 core cycles.
+Core cycles count the samples at 133 MHz plus the drain time in ``params.hex``, which covers the records that end after the last sample and one poll of the testbench. The eight cases take 1,883,467 core cycles.
 
 Timing that the cases assume
 ----------------------------
