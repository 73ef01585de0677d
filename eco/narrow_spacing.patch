Revision B, narrow correlator spacing. The correlator's narrow input is driven
from bit 15 of the channel's configuration word in place of a constant 0, so a
channel with the bit set has its early and late taps two samples from prompt.
The case generator runs the model as revision B.

--- a/rtl/band/sequencer.sv
+++ b/rtl/band/sequencer.sv
@@ -616,15 +616,13 @@
     end
   end
 
-  // Narrow spacing stays off in revision A. Configuration bit 15 is kept in nco_ram
-  // so that the revision B change only has to connect it.
   assign job_carrier_phase = job_phase;
   assign job_carrier_rate = job_rate;
   assign job_code_fraction = job_fraction;
   assign job_code_rate = job_code_speed;
   assign job_window = window;
   assign job_code_type = job_config[3:0];
-  assign job_narrow = 1'b0;
+  assign job_narrow = job_config[15];
 
   // SAMPLE READS
   always_ff @(posedge clk) begin
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -675,7 +675,7 @@
 
 def band_model(plan, states, memory):
     model = band_model_module.Band(band_id=plan.band_id, epoch_length=plan.epoch_length,
-                                   slot_offset=plan.slot_offset, code_memory=memory)
+                                   slot_offset=plan.slot_offset, code_memory=memory, revision='B')
     model.registers[CONTROL] = (model.registers[CONTROL] & ~7) | plan.gain_shift
     for number, (nco, acc) in states.items():
         model.set_channel(number, nco=nco, acc=acc)
