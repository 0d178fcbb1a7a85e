--- a/model/trk_model.py
+++ b/model/trk_model.py
@@ -35,6 +35,9 @@
 START_DELAY_SAMPLES = 4096
 START_MARGIN_SAMPLES = 128
 EVENT_REACH_SAMPLES = 256
+# samples in which the loop engine may start a service again for a rewritten strong record, with
+# room for the scan and the cycles of a sample
+REWRITE_SAMPLES = 24
 CODE_MODULUS = 1023 << 22
 
 COS = np.array([7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7], dtype=np.int64)
@@ -320,6 +323,8 @@
         self.coef = [[None] * 256, [None] * 256]
         self.code_ram = [[None] * 256 for _ in range(GROUPS)]
         self.dump = [[[None] * 16 for _ in range(2)] for _ in range(GROUPS)]
+        # the loop engine sees a record as it stood when its event arrived
+        self.seen = [[[None] * 16 for _ in range(2)] for _ in range(GROUPS)]
         self.meas = [None] * (5 * CHANNELS)
         self.chip_cache = {}
 
@@ -659,17 +664,30 @@
                 for slot, strong in self.strong_slots(entry.channel)}
 
     def read_dump(self, channel, bank, epoch):
-        record = self.dump[channel // GROUP_CHANNELS][bank][channel % GROUP_CHANNELS]
+        record = self.seen[channel // GROUP_CHANNELS][bank][channel % GROUP_CHANNELS]
         if record is None or record[0] != epoch:
             self.hazard("dump of channel %d epoch %d no longer in bank %d" % (channel, epoch, bank))
         return record
 
+    # The loop engine starts a service again where the event of a chosen strong record's bank
+    # arrives within 32 core_clk cycles of its start, so such a meeting is a hazard here.
+    def check_rewrite(self, choice):
+        for slot, (strong, chosen) in choice.items():
+            if chosen is None:
+                continue
+            for time, _, _, kind, payload in self.heap:
+                if (kind == "arrival" and payload[0] == strong and payload[1] == chosen[1]
+                        and self.now < time <= self.now + REWRITE_SAMPLES):
+                    self.hazard("strong channel %d rewrites bank %d at %d, %d samples into a service"
+                                % (strong, chosen[1], time, time - self.now))
+
     def serve(self, entry):
         channel = entry.channel
         if self.channels[channel].first != entry.epoch + 1:
             self.hazard("channel %d epoch %d served after its next epoch" % (channel, entry.epoch))
         _, accumulators, served_phase = self.read_dump(channel, entry.bank, entry.epoch)
         choice = self.choose(entry)
+        self.check_rewrite(choice)
         prompts = []
         flags = 0
         late = {}
@@ -766,7 +784,8 @@
         self.group_events.append((group, local, state.bank, state.generation, state.epoch & 0xFF))
         latency = self.timing.latency()
         self.push(state.epoch + 1 + latency, self.ARRIVAL, "arrival",
-                  (channel, state.bank, state.generation, state.epoch & 0xFF, state.epoch))
+                  (channel, state.bank, state.generation, state.epoch & 0xFF, state.epoch,
+                   state.version, self.dump[group][state.bank][local]))
 
         state.carrier_phase = u32(state.carrier_phase + state.carrier_freq * length)
         state.code_phase = state.code_phase + state.code_rate * length - CODE_MODULUS
@@ -778,8 +797,11 @@
         self.schedule_window(channel)
 
     def on_arrival(self, payload):
-        channel, bank, generation, stamp, epoch = payload
-        if generation != self.generation[channel]:
+        channel, bank, generation, stamp, epoch, version, record = payload
+        self.seen[channel // GROUP_CHANNELS][bank][channel % GROUP_CHANNELS] = record
+        # an event of a run that a later start or stop has ended is never served, whatever the
+        # two-bit generation says
+        if generation != self.generation[channel] or version != self.channels[channel].version:
             return
         count = self.count()
         extended = count - 1 - ((count - 1 - stamp) & 0xFF)
