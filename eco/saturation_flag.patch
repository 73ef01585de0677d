Revision B, decimator saturation flag. A sticky flag in the band timing unit is
updated at each output sample. It is set once the band epoch has counted a
saturation event, and the sample that ends the epoch clears it. The flag fills
bit 158 of every dump record. The model puts it in records when it is given the
decimator's saturation events, and the control case runs at a gain that leaves
some epochs without saturation.

--- a/model/band.py
+++ b/model/band.py
@@ -1,3 +1,4 @@
+import bisect
 import heapq
 
 from model import codes
@@ -29,6 +30,11 @@
 RECORD_DELAY = 52
 WRITE_BACK_DELAY = 49
 
+# A record's saturation flag is the one left by the last sample at least
+# FLAG_LEAD clocks before its last beat.
+FLAG_LEAD = 3
+SATURATION_FLAG_BIT = 158
+
 # REGISTERS (word addresses of the low halves)
 
 ID = 0x0000
@@ -318,6 +324,10 @@
         self.pending = [[] for _ in range(self.channels)]
         self.writes = []
         self.epoch_position = 0
+        self.epoch_ended = False
+        self.saturation_flag = False
+        self.flag_clocks = []
+        self.flag_values = []
         self.record_clocks = []
         self.write_backs = [[] for _ in range(self.channels)]
 
@@ -382,7 +392,8 @@
             self.nco[channel] = (self.nco[channel] & ~mask & MASK256) | ((value << low) & mask)
 
     def _sample(self, sample):
-        if self.epoch_position == (self.registers[EPOCH_LENGTH] & MASK20) - 1:
+        self.epoch_ended = self.epoch_position == (self.registers[EPOCH_LENGTH] & MASK20) - 1
+        if self.epoch_ended:
             self.epoch_position = 0
             self.armed |= self.enable & ~self.active & ~self.starting
         else:
@@ -393,6 +404,16 @@
             return True
         return False
 
+    def _flag_sample(self, clock, events):
+        """Any saturation in the epoch so far. The sample that ends an epoch clears the flag."""
+        self.saturation_flag = not self.epoch_ended and (self.saturation_flag or events > 0)
+        self.flag_clocks.append(clock)
+        self.flag_values.append(self.saturation_flag)
+
+    def _flag_at(self, clock):
+        index = bisect.bisect_right(self.flag_clocks, clock) - 1
+        return index >= 0 and self.flag_values[index]
+
     def _frame_start(self):
         enable = self.enable
         self.active = (self.active | self.starting) & enable
@@ -432,13 +453,14 @@
                                                      self.registers[FREQ], gain_shift)
         return self.run([int(x) for x in samples_i], [int(x) for x in samples_q])
 
-    def run(self, samples_i, samples_q):
+    def run(self, samples_i, samples_q, events=None):
         """Records (chunk, 256-bit record) of every job on the complete chunks, in order.
 
         A register write is seen from the clock after its request. A field write to a
         channel that runs or is about to start, as seen in the clock of the request,
         goes into the channel's next load decided from that clock on. Any other field
-        write takes effect at once.
+        write takes effect at once. Given the saturation events of each sample,
+        records carry the saturation flag.
         """
         chunks = len(samples_i) // CHUNK_SAMPLES
         queue = []
@@ -467,6 +489,8 @@
             elif kind == 'sample':
                 sample = arguments[0]
                 chunk_done = self._sample(sample)
+                if events is not None:
+                    self._flag_sample(clock, int(events[sample]))
                 chunk = sample // CHUNK_SAMPLES
                 if chunk_done and chunk + 1 < chunks:
                     offset = self.slot_offset
@@ -487,6 +511,9 @@
                 if record is not None:
                     push(clock + RECORD_DELAY, 4, 'record', chunk, record)
             else:
-                records.append(arguments)
+                chunk, record = arguments
+                if events is not None and self._flag_at(clock - FLAG_LEAD):
+                    record |= 1 << SATURATION_FLAG_BIT
+                records.append((chunk, record))
                 self.record_clocks.append(clock)
         return records
--- a/rtl/band/band.sv
+++ b/rtl/band/band.sv
@@ -142,6 +142,7 @@
   logic [5:0]  sample_q;
   logic [2:0]  saturation_count;
   logic        epoch_strobe;
+  logic        saturation_flag;
   logic        chunk_done;
 
   decimator u_decimator (
@@ -166,7 +167,8 @@
     .epoch_strobe     (epoch_strobe),
     .chunk_done       (chunk_done),
     .chunk_number     (chunk_number),
-    .saturation_last  (saturation_last)
+    .saturation_last  (saturation_last),
+    .saturation_flag  (saturation_flag)
   );
 
   logic                   buffer_read_enable;
@@ -230,6 +232,7 @@
     .chunk_done            (chunk_done),
     .chunk_number          (chunk_number),
     .epoch_strobe          (epoch_strobe),
+    .saturation_flag       (saturation_flag),
     .slot_offset           (slot_offset),
     .channel_enable        (channel_enable),
     .access_request        (access_request),
--- a/rtl/band/band_timing.sv
+++ b/rtl/band/band_timing.sv
@@ -8,7 +8,8 @@
   output logic        epoch_strobe,
   output logic        chunk_done,
   output logic [23:0] chunk_number,
-  output logic [15:0] saturation_last
+  output logic [15:0] saturation_last,
+  output logic        saturation_flag
 );
 
   // EPOCH COUNTER
@@ -83,4 +84,17 @@
     end
   end
 
+  // SATURATION FLAG
+  // The flag moves only with a sample, so that a record never sees the events
+  // of a sample's I without those of its Q. The sample that ends an epoch
+  // clears it.
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturation_flag <= 1'b0;
+    end else if (sample_valid) begin
+      saturation_flag <= !epoch_strobe && events_capped != 16'd0;
+    end
+  end
+
 endmodule
--- a/rtl/band/sequencer.sv
+++ b/rtl/band/sequencer.sv
@@ -10,6 +10,7 @@
   input  logic                 chunk_done,
   input  logic [23:0]          chunk_number,
   input  logic                 epoch_strobe,
+  input  logic                 saturation_flag,
 
   // REGISTERS
   input  logic [3:0]           slot_offset,
@@ -778,14 +779,16 @@
   assign merge_written = slot_clock[15] && finish_valid && finish_merge;
 
   // The record leaves at clock 14, as soon as the last result can have been added.
-  // The finish stage holds it for the four clocks of its beats.
+  // The finish stage holds it for the four clocks of its beats. The saturation flag
+  // is not held, so beat 2 carries it as it stands two clocks after record_valid.
   assign record_valid = slot_clock[14] && finish_valid && finish_dump;
   assign record = {finish_epoch_next,
                    finish_chunk,
                    finish_rate[31:16],
                    finish_code_speed[29:14],
                    finish_code_phase,
-                   2'b00,
+                   1'b0,
+                   saturation_flag,
                    finish_config[9:4],
                    band_id,
                    finish_channel,
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -787,7 +787,7 @@
 
     def expectation(self):
         plan = self.plan
-        records = self.model.run(self.samples[0], self.samples[1])
+        records = self.model.run(*self.samples)
         phase = PhaseExpectation(split_records(records, plan.band_id, self.last_tag), self.last_tag)
         phase.aligned = {(plan.band_id, c.number): c.balance for c in plan.channels if c.aligned}
         phase.unchecked = {(plan.band_id, c.number) for c in plan.channels if not (c.checked and plan.checked)}
@@ -1358,7 +1358,9 @@
     channels[31].integration = 400
     channels[31].offset = 0.0
     channels[32].integration = 1100
-    plan = BandPlan(3, BandSignal(satellites), channels, epoch_length=320, gain_shift=2)
+    # At this gain most epochs saturate and some do not, so records carry the
+    # saturation flag both set and clear.
+    plan = BandPlan(3, BandSignal(satellites), channels, epoch_length=320, gain_shift=3)
     ControlRun("control", plan, ring_ps=2500, run_chunks=20).build()
 
 
@@ -1527,8 +1529,8 @@
     def phase_records(self, models, samples, last_tag):
         records = {}
         self.plain_records = {}
-        for plan, model, (samples_i, samples_q, _) in zip(self.plans, models, samples):
-            listed = model.run(samples_i, samples_q)
+        for plan, model, (samples_i, samples_q, events) in zip(self.plans, models, samples):
+            listed = model.run(samples_i, samples_q, events)
             self.plain_records[plan.band_id] = listed
             corrected = [(chunk, top.correct_record(self.tables, record)) for chunk, record in listed]
             records.update(split_records(corrected, plan.band_id, last_tag))
--- a/tests/test_band_model.py
+++ b/tests/test_band_model.py
@@ -210,6 +210,23 @@
         records = partition.run(samples_i, samples_q)
         self.assertEqual([chunk for chunk, _ in records], [1, 2, 3, 4])
 
+    def test_saturation_flag(self):
+        # One event at sample 210 sets the flag until sample 299 ends the epoch.
+        partition = band.Band(band_id=2, epoch_length=100)
+        nco, acc = ca_channel(integration_length=1)
+        partition.set_channel(5, nco, acc)
+        partition.write(band.ENABLE_LOW, 1 << 5, 0, 100)
+        samples_i, samples_q = quiet_samples(8)
+        events = [0] * len(samples_i)
+        events[210] = 1
+        records = partition.run(samples_i, samples_q, events)
+        flags = [band.unpack_record(record)['saturation_flag'] for _, record in records]
+        expected = [int(12 * 210 + 11 <= clock - band.FLAG_LEAD < 12 * 299 + 11)
+                    for clock in partition.record_clocks]
+        self.assertEqual(flags, expected)
+        self.assertIn(0, flags)
+        self.assertIn(1, flags)
+
     def test_merge_into_running_channel(self):
         partition = band.Band(epoch_length=64)
         nco, acc = ca_channel(integration_length=1)
