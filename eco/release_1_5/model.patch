--- a/model/trk_model.py
+++ b/model/trk_model.py
@@ -320,6 +320,8 @@
         self.coef = [[None] * 256, [None] * 256]
         self.code_ram = [[None] * 256 for _ in range(GROUPS)]
         self.dump = [[[None] * 16 for _ in range(2)] for _ in range(GROUPS)]
+        # the loop engine sees a record as it stood when its event arrived
+        self.seen = [[[None] * 16 for _ in range(2)] for _ in range(GROUPS)]
         self.meas = [None] * (5 * CHANNELS)
         self.chip_cache = {}
 
@@ -659,7 +661,7 @@
                 for slot, strong in self.strong_slots(entry.channel)}
 
     def read_dump(self, channel, bank, epoch):
-        record = self.dump[channel // GROUP_CHANNELS][bank][channel % GROUP_CHANNELS]
+        record = self.seen[channel // GROUP_CHANNELS][bank][channel % GROUP_CHANNELS]
         if record is None or record[0] != epoch:
             self.hazard("dump of channel %d epoch %d no longer in bank %d" % (channel, epoch, bank))
         return record
@@ -766,7 +768,8 @@
         self.group_events.append((group, local, state.bank, state.generation, state.epoch & 0xFF))
         latency = self.timing.latency()
         self.push(state.epoch + 1 + latency, self.ARRIVAL, "arrival",
-                  (channel, state.bank, state.generation, state.epoch & 0xFF, state.epoch))
+                  (channel, state.bank, state.generation, state.epoch & 0xFF, state.epoch,
+                   state.version, self.dump[group][state.bank][local]))
 
         state.carrier_phase = u32(state.carrier_phase + state.carrier_freq * length)
         state.code_phase = state.code_phase + state.code_rate * length - CODE_MODULUS
@@ -778,8 +781,11 @@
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
