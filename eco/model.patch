diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -19,7 +19,9 @@
 
 The correlation of a window is computed in one step from its first sample to its epoch, because the NCO words of a window are fixed at its start. The rest of the bank runs as a list of actions ordered by the sample count ``T``: epochs, event arrivals, host commands, the start and end of each service, and the times at which a cancellation wait ends.
 
-``STRONG``, the gains and the coefficient bank are read when a service starts, and a waiting event follows the strong channels that ``STRONG`` names at each step. A record chosen for a waiting service is kept when its strong channel is started or stopped.
+``STRONG``, the gains and the coefficient bank are read when a service starts, and a waiting event follows the strong channels that ``STRONG`` names and that run, at each step. A channel runs from the step in which the loop engine takes its start until the step in which it takes its stop. The record of each strong channel is chosen when the service starts, from the known epochs of that step, so a waiting event holds no record. After a start of a strong channel a waiting event waits for an epoch of the new start, and after a stop it no longer waits for that channel. Starts and stops that fall due in one step with a service are taken first.
+
+A write whose command has opcode 4 (``SWEEP``) is taken like any other write at the model's own time. The testbench presents it at core_clk offsets that it sweeps around the sample named in the command, so a service that it meets may start before or after it. For each such service the generator writes a second record, the one of a service that started first, into ``alternatives.hex``, and it requires zero loop gains, so that the two records differ in that service alone.
 
 Time that the specification leaves open is set by a ``Timing`` object: the delay from an epoch to the arrival of its event, the length of a service, and the time that the testbench takes for a command, all in samples. A case is only as good as its independence from these, so the generator compares several timings.
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,7 +12,7 @@
 from trk_model import (COEF, COEF_BANK, CODE_ADDR, CODE_DATA_HI, CODE_DATA_LO, CODE_READ_HI,
                        CODE_READ_LO, DLL_GAIN, DUMP_ADDR, ID, OVERFLOW, OVERRUN, PLL_GAIN, SAMPLE_COUNT,
                        START_CARR_FREQ, START_CMD, START_CODE_PHASE, START_CODE_RATE, STOP_CMD,
-                       STRONG, Timing, end, handoff, read, u32, write)
+                       STRONG, Timing, end, handoff, read, sweep, u32, write)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -48,15 +48,18 @@
 WRITE_BACK_MARGIN = 64
 # least distance between two records of one channel, in samples
 RECORD_SPACING = 1000
+# stops that the strong_stopped run sweeps around a service start
+SWEEP_ROUNDS = 40
 
 
 class Case:
-    def __init__(self, name, samples, half_period_ps, commands, check=None):
+    def __init__(self, name, samples, half_period_ps, commands, check=None, alternatives=None):
         self.name = name
         self.samples = samples
         self.half_period_ps = half_period_ps
         self.commands = commands
         self.check = check
+        self.alternatives = alternatives
 
 
 class Script:
@@ -69,7 +72,7 @@
         for command in commands:
             command.at = max(command.at, at)
             held = command.opcode == tm.HANDOFF or (
-                command.opcode == tm.WRITE and command.a in (START_CMD, STOP_CMD, COEF_BANK))
+                command.opcode in (tm.WRITE, tm.SWEEP) and command.a in (START_CMD, STOP_CMD, COEF_BANK))
             self.ready = max(command.at, self.ready) + PACE + (SERVICE if held else 0)
             self.commands.append(command)
         return self.ready
@@ -315,10 +318,10 @@
     epochs = {first_strong: middle - 100, weak[0]: middle, weak[1]: middle + 80,
               second_strong: middle + 100}
 
-    # the second strong channel stops while still enabled, so the late epoch
-    # waits for the full limit
+    # the second strong channel stops while still enabled and so no longer runs, and the
+    # late epoch waits only for the first strong channel, until T = 2E - e1 + 256
     stop_at = middle + 1000
-    epochs[late] = stop_at + PACE + SERVICE + 100
+    epochs[late] = stop_at + PACE + SERVICE + 1000
     dopplers = {first_strong: 300e3, second_strong: -520e3, weak[0]: 2100, weak[1]: -1700,
                 late: 3300}
     amplitudes = {first_strong: 2.0, second_strong: 1.8, weak[0]: 0.5, weak[1]: 0.45, late: 0.5}
@@ -332,7 +335,8 @@
                    anchors[channel] + TAG_LEAD)
     script.add([write(0, STOP_CMD, second_strong, note="stop %d" % second_strong)], stop_at)
 
-    # a fast channel started after the stop never gets served, and its events
+    # a fast channel started after the stop waits for the first strong channel, whose
+    # epochs lie farther apart than its own, so it never gets served and its events
     # replace each other (OVERRUN)
     fast_anchor = script.ready - TAG_LEAD
     fast_epoch = fast_anchor + tm.START_DELAY_SAMPLES + 200
@@ -340,7 +344,7 @@
                               0.6, 0x0F00_0000)
     script.add(start(None, fast, signals[fast], fast_anchor), fast_anchor + TAG_LEAD)
 
-    # the late channel's coefficients go in while it waits, and the swap
+    # the late channel's coefficients go in before its service, and the swap
     # takes effect at once because the loop engine is idle
     script.add(coefficient_writes([late], 4000, seed=10))
     script.add([write(0, COEF_BANK, 1)])
@@ -377,8 +381,11 @@
             assert second["choice"] == {0: (first_strong, records[first_strong][1]["epoch"])}
             assert second["record"][1] & 0x30 == 0x10
         waiting = records[late][0]
-        assert waiting["choice"][1][1] is None and waiting["record"][1] & 0x30 == 0x10
-        assert waiting["start"] >= waiting["epoch"] + tm.CANCEL_WAIT_SAMPLES + 256
+        first_epoch = records[first_strong][0]["epoch"]
+        assert waiting["choice"] == {0: (first_strong, first_epoch)}, waiting["choice"]
+        assert waiting["record"][1] & 0x30 == 0x10
+        released = 2 * waiting["epoch"] - first_epoch + tm.EVENT_REACH_SAMPLES
+        assert released <= waiting["start"] < released + SERVICE, (released, waiting["start"])
         assert waiting["end"] <= fast_stop
         values = [value for index, value, _ in bank.reads if bank.commands[index].a == OVERRUN]
         assert values == [1, 2, 0, 1], values
@@ -482,8 +489,7 @@
                    anchors[channel] + TAG_LEAD)
 
     # the strong channel stops while still enabled, after its second epoch is served and
-    # before the weak channel's second epoch, which then has no known strong epoch and
-    # waits until STRONG is cleared
+    # before the weak channel's second epoch, which then waits for no strong channel
     stop_at = strong_epoch + length + LATENCY + SERVICE + 45
     script.add([write(0, STOP_CMD, strong, note="stop %d" % strong)], stop_at)
     waiting_epoch = weak_epoch + length
@@ -500,12 +506,152 @@
         assert first["record"][1] & 0x30 == 0x10
         assert first["start"] >= 2 * first["epoch"] - strong_epoch + tm.EVENT_REACH_SAMPLES
         assert waiting["epoch"] == waiting_epoch and waiting["record"][1] & 0x30 == 0
-        assert waiting["start"] >= clear_at
+        assert waiting["choice"] == {} and waiting["start"] <= waiting["arrival"] + SERVICE, waiting
         assert last["record"][1] & 0x30 == 0
 
     return Case("strong_stop", samples, 12500, script.finish(), check)
 
 
+def dump_of(bank, channel, epoch):
+    for number, _, at, _, accumulators, start_phase in bank.dumps:
+        if number == channel and at == epoch:
+            return accumulators, start_phase
+    raise tm.TimingHazard("channel %d has no dump record of epoch %d" % (channel, epoch))
+
+
+def record_with(bank, result, extra):
+    # the record of a service that also takes the strong records in extra ({slot: (channel,
+    # epoch)}), which needs zero loop gains so that later records stay as they are
+    if bank.pll_gain or bank.dll_gain:
+        raise tm.TimingHazard("another outcome of a service needs zero loop gains")
+    channel = result["channel"]
+    accumulators, served_phase = dump_of(bank, channel, result["epoch"])
+    choice = {slot: value for slot, value in result["choice"].items() if value[1] is not None}
+    choice.update(extra)
+    prompts = []
+    applied = 0
+    for slot in sorted(choice):
+        strong_accumulators, strong_phase = dump_of(bank, *choice[slot])
+        prompts.append((slot,) + tm.rotate(strong_accumulators[4], strong_accumulators[5],
+                                           strong_phase, served_phase))
+        applied |= 1 << (4 + slot)
+    words = [bank.coef[bank.coef_bank][5 * channel + tap] or 0 for tap in range(5)]
+    sums = tm.cancel(accumulators, prompts, words)
+    epoch, status, freq, rate, _ = result["record"]
+    ep, ec, _, freq, rate = tm.loop_update(sums, freq, rate, 0, 0)
+    record = [epoch, (status & ~0x30) | applied, freq, rate, ((ep & 0xFFFF) << 16) | (ec & 0xFFFF)]
+    return dict(result, record=record, choice=choice)
+
+
+def strong_stopped_case():
+    code = 4
+    rate = 1 << 20
+    length = period(rate)
+    strong, second = G, 2 * G + 1
+    served = 2
+    twin = 2 * G + 2
+    queued = 3 * G + 4
+    weak = (0, 4, G + 2, G + 4, 2 * G, 2 * G + 3, 3 * G + 1, 3 * G + 5)
+
+    # epochs of every channel within a frame of one code period that begins with an epoch
+    # of the strong channel
+    phases = {strong: 0, second: 50, served: 1000, twin: 1000, queued: 1500}
+    for index, channel in enumerate(weak):
+        phases[channel] = 100 + 50 * index
+    channels = [strong, second] + list(weak) + [served, twin, queued]
+
+    script = Script()
+    script.add(code_writes([code]))
+    script.add(coefficient_writes(channels, 4000, seed=21) + [write(0, COEF_BANK, 1)])
+    script.add([write(0, STRONG, strong_value(strong, second))])
+
+    # the strong channels start first, and the first frame begins 1,000 samples after the
+    # strong channel's start sample
+    anchors = {}
+    for index, channel in enumerate(channels):
+        anchors[channel] = script.ready - TAG_LEAD + index * (PACE + SERVICE)
+    base = anchors[strong] + tm.START_DELAY_SAMPLES + 1000
+    dopplers = [240e3, -310e3, 1900, -1400, 2600, -3100, 700, -2200, 3500, -600, 1200, -1800, -2700]
+    amplitudes = [1.8, 1.6, 0.4, 0.35, 0.4, 0.3, 0.35, 0.4, 0.3, 0.35, 0.45, 0.4, 0.4]
+    signals = {}
+    for index, channel in enumerate(channels):
+        signals[channel] = ts.Signal(code, phase_for_epoch(base + phases[channel], rate), rate,
+                                     hz(dopplers[index]), amplitudes[index], 0x1357_9BDF * index)
+    for channel in channels:
+        script.add(start(None, channel, signals[channel], anchors[channel]),
+                   anchors[channel] + TAG_LEAD)
+
+    # in each frame f the served channel's epoch E = f + 1000 waits for the strong channel's
+    # epoch f until T = 2E - f + 256, the meeting sample. The strong channel is stopped while
+    # that epoch waits, and the testbench sweeps the stop's timing around the meeting. The twin
+    # channel's epoch is released at the same sample and served after the served channel's, so
+    # a stop that arrives during that service falls due with the twin's service. The
+    # restart is taken while the queued channel's epoch f + 1500 waits for the second strong
+    # channel, and its tag puts the start sample 1,092 samples ahead of the strong channel's
+    # next epoch, which the queued epoch then waits for.
+    meeting_lead = 2 * phases[served] + tm.EVENT_REACH_SAMPLES
+    first = 0
+    while (base + first * length + meeting_lead - 450 < script.ready + PACE
+           or base + first * length < max(anchors.values()) + tm.START_DELAY_SAMPLES):
+        first += 1
+    frames = [base + (first + k) * length for k in range(SWEEP_ROUNDS + 1)]
+    meetings = []
+    for k, frame in enumerate(frames[:-1]):
+        meeting = frame + meeting_lead
+        meetings.append(meeting)
+        script.add([sweep(meeting - 450, STOP_CMD, strong, meeting, note="stop %d" % strong)],
+                   meeting - 450)
+        anchor = frames[k + 1] - 1092 - tm.START_DELAY_SAMPLES
+        script.add(start(None, strong, signals[strong], anchor), meeting + 100)
+        if k % 8 == 7 or k == SWEEP_ROUNDS - 1:
+            script.add([read(0, OVERRUN, 0xFFFF)], meeting + 1000)
+
+    count = frames[-1] + 2 * phases[queued] + tm.EVENT_REACH_SAMPLES + SERVICE + PACE
+    samples = ts.make_samples(list(signals.values()), count, 1.5, seed=707)
+
+    def round_of(epoch):
+        return (epoch - frames[0]) // length
+
+    def check(bank):
+        assert bank.overrun == 0 and not bank.discarded, (bank.overrun, bank.discarded)
+        values = [value for index, value, _ in bank.reads if bank.commands[index].a == OVERRUN]
+        assert values and not any(values), values
+        for channel in channels:
+            epochs = [r["epoch"] for r in records_of(bank, channel)]
+            assert [round_of(epoch) for epoch in epochs if epoch >= frames[0]] == list(
+                range(SWEEP_ROUNDS + 1)), (channel, epochs)
+        for r in bank.records:
+            k = round_of(r["epoch"])
+            if k < 0:
+                continue
+            frame = frames[k]
+            bits = r["record"][1] & 0x30
+            if r["channel"] in (served, twin) and k < SWEEP_ROUNDS:
+                assert r["choice"] == {1: (second, frame + 50)} and bits == 0x20, r
+                assert r["channel"] == twin or r["start"] < meetings[k], r
+            elif r["channel"] == queued and k < SWEEP_ROUNDS:
+                assert r["choice"] == {0: (strong, frames[k + 1]), 1: (second, frame + 50)}, r
+                assert bits == 0x30 and r["start"] >= frames[k + 1], r
+            elif r["channel"] in weak + (served, twin):
+                assert r["choice"] == {0: (strong, frame), 1: (second, frame + 50)}, r
+                assert bits == 0x30, r
+        for alternative in alternatives(bank):
+            main = [r for r in records_of(bank, alternative["channel"])
+                    if r["epoch"] == alternative["epoch"]][0]
+            assert alternative["record"][4] != main["record"][4], alternative
+
+    def alternatives(bank):
+        # the records of the served and twin channels where their services start before the stop
+        found = []
+        for r in sorted(bank.records, key=lambda r: (r["epoch"], r["channel"])):
+            k = round_of(r["epoch"])
+            if r["channel"] in (served, twin) and 0 <= k < SWEEP_ROUNDS:
+                found.append(record_with(bank, r, {0: (strong, frames[k])}))
+        return found
+
+    return Case("strong_stopped", samples, 12500, script.finish(), check, alternatives)
+
+
 CASE_BUILDERS = {
     "workload": workload,
     "saturation": saturation,
@@ -513,6 +659,7 @@
     "cancel": cancel_case,
     "host": host_case,
     "strong_stop": strong_stop_case,
+    "strong_stopped": strong_stopped_case,
 }
 
 
@@ -534,7 +681,7 @@
     records = sorted((r["channel"], r["generation"], r["count"], tuple(r["record"]))
                      for r in bank.records)
     reads = [(index, value & case.commands[index].c) for index, value, _ in bank.reads]
-    return records, reads, sorted(dump_lines(bank))
+    return records, reads, sorted(dump_lines(bank)), [record_line(r) for r in alternatives(case, bank)]
 
 
 def dump_lines(bank):
@@ -597,23 +744,34 @@
     if not case.commands or case.commands[-1].opcode != tm.END:
         command_lines.append("%048x" % 0)
 
-    expected_lines = []
-    for record in sorted(bank.records, key=lambda r: (r["end"], r["channel"])):
-        value = (record["channel"] << 24) | (record["generation"] << 16) | record["count"]
-        for word in record["record"]:
-            value = (value << 32) | word
-        expected_lines.append("%048x" % value)
+    expected_lines = [record_line(record) for record in
+                      sorted(bank.records, key=lambda r: (r["end"], r["channel"]))]
+    alternative_lines = [record_line(record) for record in alternatives(case, bank)]
 
     dumps = [line for _, _, line in sorted(dump_lines(bank))]
     params = [len(sample_lines), case.half_period_ps, len(expected_lines), case.drain,
-              len(dumps), 0, 0, 0]
-    return {
+              len(dumps), len(alternative_lines), 0, 0]
+    files = {
         "samples.hex": "\n".join(sample_lines) + "\n",
         "commands.hex": "\n".join(command_lines) + "\n",
         "expected.hex": "".join(line + "\n" for line in expected_lines),
         "dumps.hex": "".join(line + "\n" for line in dumps),
         "params.hex": "".join("%08x\n" % value for value in params),
     }
+    if alternative_lines:
+        files["alternatives.hex"] = "".join(line + "\n" for line in alternative_lines)
+    return files
+
+
+def record_line(record):
+    value = (record["channel"] << 24) | (record["generation"] << 16) | record["count"]
+    for word in record["record"]:
+        value = (value << 32) | word
+    return "%048x" % value
+
+
+def alternatives(case, bank):
+    return case.alternatives(bank) if case.alternatives else []
 
 
 def build(name):
@@ -681,6 +839,7 @@
     commands = lines("commands.hex")
     expected = lines("expected.hex")
     dumps = lines("dumps.hex")
+    others = lines("alternatives.hex") if os.path.exists(os.path.join(folder, "alternatives.hex")) else []
     if len(params) != 8:
         problems.append("params.hex has %d words" % len(params))
         return problems
@@ -690,6 +849,11 @@
         problems.append("expected.hex does not hold %d records" % params[2])
     if params[4] != len(dumps) or any(len(line) != 80 for line in dumps):
         problems.append("dumps.hex does not hold %d dump records" % params[4])
+    if params[5] != len(others) or any(len(line) != 48 for line in others):
+        problems.append("alternatives.hex does not hold %d records" % params[5])
+    keys = {line[:8] for line in expected}
+    if any(line[:8] not in keys for line in others):
+        problems.append("alternatives.hex holds a record with no expected record of its key")
     for line in dumps:
         value = int(line, 16)
         if value >> 312 >= tm.CHANNELS or (value >> 304) & 0xFF > 3 or (value >> 296) & 0xFF > 1:
@@ -702,7 +866,7 @@
         if at >= params[0]:
             problems.append("a command waits for sample %d of %d" % (at, params[0]))
         last = max(last, at)
-    for line in expected:
+    for line in expected + others:
         value = int(line, 16)
         channel = value >> 184
         generation = (value >> 176) & 0xFF
diff -ruN a/model/trk_model.py b/model/trk_model.py
--- a/model/trk_model.py
+++ b/model/trk_model.py
@@ -76,6 +76,9 @@
 WRITE = 1
 HANDOFF = 2
 READ = 3
+# a write that the testbench presents at core_clk offsets it sweeps around sample c, and
+# that the model takes at its own time
+SWEEP = 4
 
 
 class TimingHazard(Exception):
@@ -245,6 +248,10 @@
                    beat1 >> 32, beat1 & 0xFFFFFFFF, note=note)
 
 
+def sweep(at, address, data, meeting, note=""):
+    return Command(at, SWEEP, address, data, meeting, note=note)
+
+
 def end(at=0):
     return Command(at, END)
 
@@ -273,7 +280,6 @@
         self.epoch = epoch
         self.bank = bank
         self.arrival = arrival
-        self.choice = {}
 
 
 class Bank:
@@ -323,6 +329,7 @@
         self.generation = [0] * CHANNELS
         self.loop_state = [None] * CHANNELS
         self.known = [[] for _ in range(CHANNELS)]
+        self.running = [False] * CHANNELS
         self.queue = [None] * CHANNELS
         self.requests = []
         self.wakes = set()
@@ -384,7 +391,7 @@
 
     def on_command(self, index):
         command = self.commands[index]
-        if command.opcode == WRITE:
+        if command.opcode in (WRITE, SWEEP):
             if self.host_write(index, command.a, command.b):
                 self.complete(index)
         elif command.opcode == READ:
@@ -530,6 +537,7 @@
             else:
                 self.take_stop(request[2])
             self.complete(request[1])
+        self.evaluate()
         if self.swap_waiting is not None:
             self.coef_bank ^= 1
             index = self.swap_waiting
@@ -558,6 +566,7 @@
         advance = START_DELAY_SAMPLES * steps
 
         self.discard(channel)
+        self.running[channel] = True
         self.loop_state[channel] = [u32(carrier_freq), u32(code_rate), 0]
 
         state = self.channels[channel]
@@ -580,6 +589,7 @@
         if channel >= CHANNELS:
             return
         self.discard(channel)
+        self.running[channel] = False
         state = self.channels[channel]
         state.version += 1
         state.active = False
@@ -593,11 +603,12 @@
         self.known[channel] = []
 
     def strong_slots(self, channel):
+        # a strong channel that does not run counts as disabled
         slots = []
         for slot in range(2):
             field = (self.strong >> (8 * slot)) & 0xFF
             strong = field & 0x3F
-            if field & 0x80 and strong != channel and strong < CHANNELS:
+            if field & 0x80 and strong != channel and strong < CHANNELS and self.running[strong]:
                 slots.append((slot, strong))
         return slots
 
@@ -625,24 +636,25 @@
         wakes.append(limit)
         return "wait", min(wakes)
 
+    # a waiting event holds no record, so every step decides again from the known epochs
     def evaluate(self):
         for entry in self.queue:
             if entry is None:
                 continue
             for slot, strong in self.strong_slots(entry.channel):
-                if slot in entry.choice and entry.choice[slot][0] == strong:
-                    continue
                 state, value = self.decide(strong, entry.epoch)
-                if state == "done":
-                    entry.choice[slot] = (strong, value, self.count())
-                elif value <= self.sample_total and value not in self.wakes:
+                if state == "wait" and value <= self.sample_total and value not in self.wakes:
                     self.wakes.add(value)
                     self.push(value, self.WAKE, "wake")
 
     def is_ready(self, entry):
-        return all(slot in entry.choice and entry.choice[slot][0] == strong
+        return all(self.decide(strong, entry.epoch)[0] == "done"
                    for slot, strong in self.strong_slots(entry.channel))
 
+    def choose(self, entry):
+        return {slot: (strong, self.decide(strong, entry.epoch)[1])
+                for slot, strong in self.strong_slots(entry.channel)}
+
     def read_dump(self, channel, bank, epoch):
         record = self.dump[channel // GROUP_CHANNELS][bank][channel % GROUP_CHANNELS]
         if record is None or record[0] != epoch:
@@ -654,10 +666,10 @@
         if self.channels[channel].first != entry.epoch + 1:
             self.hazard("channel %d epoch %d served after its next epoch" % (channel, entry.epoch))
         _, accumulators, served_phase = self.read_dump(channel, entry.bank, entry.epoch)
+        choice = self.choose(entry)
         prompts = []
         applied = 0
-        for slot, strong in self.strong_slots(channel):
-            chosen = entry.choice[slot][1]
+        for slot, (strong, chosen) in sorted(choice.items()):
             if chosen is None:
                 continue
             _, strong_accumulators, strong_phase = self.read_dump(strong, chosen[1], chosen[0])
@@ -678,8 +690,8 @@
         result = {
             "channel": channel, "generation": self.generation[channel], "count": count,
             "record": record, "epoch": entry.epoch, "arrival": entry.arrival,
-            "choice": {slot: (strong, entry.choice[slot][1][0] if entry.choice[slot][1] else None)
-                       for slot, strong in self.strong_slots(channel)},
+            "choice": {slot: (strong, chosen[0] if chosen else None)
+                       for slot, (strong, chosen) in choice.items()},
             "sums": sums, "ep": ep, "ec": ec, "start": self.now,
             "window": entry.epoch + 1,
         }
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -1,7 +1,7 @@
 Bench cases
 ===========
 
-The bench case folders (``workload``, ``saturation``, ``handoff``, ``cancel``, ``host`` and ``strong_stop``) are generated by ``python3 model/gen_cases.py`` from the reference model and must not be edited by hand. ``python3 model/gen_cases.py --check`` regenerates the cases in memory and fails where a committed file differs, is missing or is malformed. Case names given on the command line restrict either command to those cases.
+This copy describes the cases of release 1.1, which the patched model writes. The bench case folders (``workload``, ``saturation``, ``handoff``, ``cancel``, ``host``, ``strong_stop`` and ``strong_stopped``) are generated by ``python3 model/gen_cases.py`` from the reference model and must not be edited by hand. ``python3 model/gen_cases.py --check`` regenerates the cases in memory and fails where a committed file differs, is missing or is malformed. Case names given on the command line restrict either command to those cases.
 
 Each folder holds ``samples.hex``, ``commands.hex``, ``expected.hex``, ``dumps.hex`` and ``params.hex`` in the format that the testbench reads. The expected data of every read command is filled in by the model.
 
@@ -44,7 +44,7 @@
      - 18
      - 152,000
    * - ``cancel``
-     - Strong channels ``G + 1`` and ``2G + 1`` with epochs 100 samples before and after the epochs of weak channels 2 and ``2G + 2`` (design review R5). Channel ``2G + 1`` is then stopped while still enabled, so the epoch of channel ``3G + 2`` waits until ``T = E + 24,256`` and gets only the first strong channel's prompt. Its coefficients are written and swapped in while it waits. Channel ``CHANNELS - 1`` is started after the stop, is never served and counts in ``OVERRUN``. Once channel ``3G + 2`` is served, channel ``CHANNELS - 1`` is stopped and ``STRONG`` keeps only the first strong channel, whose next prompt then corrects the second epoch of each weak channel, with coefficients that the second swap brings into use. The strong channels' carriers lie about 300 kHz and 520 kHz from the weak ones, so each of the nine corrections turns the prompt by a different angle (design review D4).
+     - Strong channels ``G + 1`` and ``2G + 1`` with epochs 100 samples before and after the epochs of weak channels 2 and ``2G + 2`` (design review R5). Channel ``2G + 1`` is then stopped while still enabled and counts as disabled from then on, so the epoch of channel ``3G + 2``, 1,500 samples after the stop, waits only for the first strong channel, until ``T = 2E - e1 + 256``, and gets only that channel's prompt. Its coefficients are written and swapped in while it waits. Channel ``CHANNELS - 1`` is started after the stop and is never served, because the first strong channel's epochs lie 32,736 samples apart, longer than its own period, and its events count in ``OVERRUN``. Once channel ``3G + 2`` is served, channel ``CHANNELS - 1`` is stopped and ``STRONG`` keeps only the first strong channel, whose next prompt then corrects the second epoch of each weak channel, with coefficients that the second swap brings into use. The strong channels' carriers lie about 300 kHz and 520 kHz from the weak ones, so each of the nine corrections turns the prompt by a different angle (design review D4).
      - 75,254
      - 40 MHz
      - 109
@@ -58,14 +58,21 @@
      - 0
      - 79,028
    * - ``strong_stop``
-     - Channel ``G`` is the only strong channel, and each epoch of weak channel 2 comes 1,500 samples after one of its epochs, so the weak epoch is released at ``T = 2E - e1 + 256`` with the strong record of ``e1``. Channel ``G`` is then stopped while still enabled, after its second epoch is served and before the weak channel's second epoch. That epoch has no known strong epoch and waits until ``STRONG`` is cleared 2,000 samples later, and its record has no strong channel applied.
+     - Channel ``G`` is the only strong channel, and each epoch of weak channel 2 comes 1,500 samples after one of its epochs, so the weak epoch is released at ``T = 2E - e1 + 256`` with the strong record of ``e1``. Channel ``G`` is then stopped while still enabled, after its second epoch is served and before the weak channel's second epoch. Channel ``G`` counts as disabled from its stop, so that epoch is served on arrival, and its record has no strong channel applied. ``STRONG`` is cleared 2,000 samples later.
      - 38,622
      - 40 MHz
      - 62
      - 5
      - 130,431
+   * - ``strong_stopped``
+     - Thirteen channels at one code rate, with strong channels ``G`` and ``2G + 1``, through 40 frames that each begin at an epoch ``f`` of channel ``G``. Channels 2 and ``2G + 2`` have their epochs at ``E = f + 1,000`` and wait for channel ``G`` until ``T = 2E - f + 256``. In each frame channel ``G`` is stopped with its enable left set, by a ``SWEEP`` write that the testbench presents at core_clk offsets 8 to 47 after the sample before that meeting sample, so each service starts before or after the stop. ``alternatives.hex`` holds the record of a service that started first, and word 5 of ``params.hex`` gives their number. Channel ``G`` is then started again by hand-off while the epoch of channel ``3G + 4`` waits for channel ``2G + 1``, with a tag that puts its start sample 1,092 samples before its next epoch. ``OVERRUN`` is read five times and stays zero.
+     - 231,952
+     - 40 MHz
+     - 226
+     - 549
+     - 773,322
 
-Core cycles count the samples at 133 MHz plus the drain time in ``params.hex``, which covers the records that end after the last sample and one poll of the testbench. The six cases take 821,154 core cycles.
+Core cycles count the samples at 133 MHz plus the drain time in ``params.hex``, which covers the records that end after the last sample and one poll of the testbench. The seven cases take 1,594,476 core cycles.
 
 Timing that the cases assume
 ----------------------------
