# SCAN
# Included after the levels are defined. The chains are stitched between
# global placement and repair, which buffers the long scan nets like any
# other net.
SCAN_SOURCE ?= 3_place

.PHONY: $(foreach name,$(LEVELS),$(name)-scan $(name)-scan-shift) scan-shift-selftest

define scan_level
$(call stage,$(1),3_1_scan,scan_stitch,3_1_spares.odb)

$(1)-scan: $(ROOT)/build/$(1)/3_1_scan.odb

$(1)-scan-shift: $(ROOT)/build/$(1)/$(SCAN_SOURCE).odb
	cd $(ROOT) && $(PYTHON) $(SCRIPTS)/scan_shift.py --level $(1) --source $(SCAN_SOURCE) --partition-source $(ABSTRACT_SOURCE) \
	  > build/$(1)/logs/scan_shift.log 2>&1 || { tail -20 build/$(1)/logs/scan_shift.log; exit 1; }
	@tail -1 $(ROOT)/build/$(1)/logs/scan_shift.log
endef

$(foreach name,$(LEVELS),$(eval $(call scan_level,$(name))))

# The top's chains run on through every partition.
trestle-scan-shift: $(ROOT)/build/band/$(ABSTRACT_SOURCE).odb

# The shift simulation must reject a chain with one register taken out:
# the script passes only if exactly that chain fails.
scan-shift-selftest: $(ROOT)/build/band/$(SCAN_SOURCE).odb
	cd $(ROOT) && $(PYTHON) $(SCRIPTS)/scan_shift.py --level band --source $(SCAN_SOURCE) --selftest \
	  > build/band/logs/scan_shift_selftest.log 2>&1 || { tail -20 build/band/logs/scan_shift_selftest.log; exit 1; }
	@tail -1 $(ROOT)/build/band/logs/scan_shift_selftest.log
