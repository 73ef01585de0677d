# SCAN
# Included after the levels are defined. The chains are stitched between
# global placement and repair, which buffers the long scan nets like any
# other net.
SCAN_SOURCE ?= 3_place
SCAN_WORK ?= $(ROOT)/build/scan_shift

.PHONY: $(foreach name,$(LEVELS),$(name)-scan $(name)-scan-shift) scan-shift-selftest

# scan_shift NAME, OPTIONS: one shift simulation, its netlists in
# SCAN_WORK/NAME and its log beside them.
define scan_shift
@mkdir -p $(SCAN_WORK)
cd $(ROOT) && $(PYTHON) $(SCRIPTS)/scan_shift.py --work $(SCAN_WORK)/$(1) $(2) \
	  > $(SCAN_WORK)/$(1).log 2>&1 || { tail -20 $(SCAN_WORK)/$(1).log; exit 1; }
@tail -1 $(SCAN_WORK)/$(1).log
endef

define scan_level
$(call stage,$(1),3_1_scan,scan_stitch,3_1_spares.odb)

$(1)-scan: $(ROOT)/build/$(1)/3_1_scan.odb

$(1)-scan-shift: $(ROOT)/build/$(1)/$(SCAN_SOURCE).odb
	$$(call scan_shift,$(1)_$(SCAN_SOURCE),--level $(1) --source $(SCAN_SOURCE) --partition-source $(ABSTRACT_SOURCE))
endef

$(foreach name,$(LEVELS),$(eval $(call scan_level,$(name))))

# The top's chains run on through every partition.
trestle-scan-shift: $(ROOT)/build/band/$(ABSTRACT_SOURCE).odb

# The shift simulation must reject a chain with one register taken out:
# the script passes only if exactly that chain fails.
scan-shift-selftest: $(ROOT)/build/band/$(SCAN_SOURCE).odb
	$(call scan_shift,band_$(SCAN_SOURCE)_selftest,--level band --source $(SCAN_SOURCE) --selftest out)

# FINAL NETLISTS
# Both revisions at both levels, each top with four copies of its own
# partition's final netlist. Revision B has the folders of eco/eco.mk, and
# its metal-only ECO keeps the chains of its base, so the base's stitch
# report gives the lengths. The top of revision B is the routed top of
# revision A. Like the project's checks, these run on the databases as they
# stand and name none of them as a prerequisite, so that a check never
# starts the layout again. A database that is missing fails the run.
BASE ?= $(ROOT)/build/band
BAND_B ?= $(ROOT)/build/band_b
TRESTLE ?= $(ROOT)/build/trestle

.PHONY: scan-shift-final band-scan-shift-final trestle-scan-shift-final band_b-scan-shift-final \
        trestle_b-scan-shift-final scan-shift-selftest-final

scan-shift-final: band-scan-shift-final trestle-scan-shift-final band_b-scan-shift-final trestle_b-scan-shift-final

band-scan-shift-final:
	$(call scan_shift,band_final,--level band --source 6_final)

trestle-scan-shift-final:
	$(call scan_shift,trestle_final,--level trestle --source 6_final --partition-source 6_final)

band_b-scan-shift-final:
	$(call scan_shift,band_b_final,--level band --source 6_final --level-dir $(BAND_B) \
	  --chains $(BASE)/reports/scan_chains.txt)

trestle_b-scan-shift-final:
	$(call scan_shift,trestle_b_final,--level trestle --source 6_final --partition-source 6_final \
	  --level-dir $(TRESTLE) --partition-dir $(BAND_B) --partition-chains $(BASE)/reports/scan_chains.txt)

# On the partition's final netlist, one register taken out of its chain
# and, in a second run, one scan input cut must each fail exactly the chain
# that holds the register.
scan-shift-selftest-final:
	$(call scan_shift,band_final_selftest_out,--level band --source 6_final --selftest out)
	$(call scan_shift,band_final_selftest_cut,--level band --source 6_final --selftest cut)
