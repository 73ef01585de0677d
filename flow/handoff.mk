# HANDOFF
# Every view of both levels of revisions A and B, written from each level's
# final database into one folder a revision, with a manifest. Included by the
# top Makefile after eco/eco.mk, whose rules build revision B's files.
HANDOFF_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
HANDOFF_ROOT := $(patsubst %/,%,$(dir $(HANDOFF_FLOW)))
HANDOFF_SCRIPTS := $(HANDOFF_FLOW)/scripts
HANDOFF_DIR ?= build/handoff
HANDOFF_OUT := $(abspath $(HANDOFF_DIR))
HANDOFF_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Each session is single-threaded, so make -j sets how many run at once.
HANDOFF_THREADS ?= 1

BAND_B ?= $(HANDOFF_ROOT)/build/band_b
TRESTLE ?= $(HANDOFF_ROOT)/build/trestle
TRESTLE_B ?= $(HANDOFF_ROOT)/build/trestle_b

.PHONY: handoff handoff-clean
.DELETE_ON_ERROR:

handoff: $(HANDOFF_OUT)/A/manifest.tsv $(HANDOFF_OUT)/B/manifest.tsv

handoff-clean:
	rm -rf $(HANDOFF_OUT)

# FINAL DATABASES
# Revision B's top is revision A's routed top, unchanged, so only its GDS
# comes from a build folder of its own.
handoff_database_A_band := $(HANDOFF_ROOT)/build/band
handoff_database_A_trestle := $(TRESTLE)
handoff_database_B_band := $(BAND_B)
handoff_database_B_trestle := $(TRESTLE)
handoff_gds_A_band := $(handoff_database_A_band)/6_final.gds
handoff_gds_A_trestle := $(TRESTLE)/6_final.gds
handoff_gds_B_band := $(BAND_B)/6_final.gds
handoff_gds_B_trestle := $(TRESTLE_B)/6_final.gds

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_COMMON := $(HANDOFF_SCRIPTS)/handoff_views.tcl $(HANDOFF_SCRIPTS)/open.tcl $(HANDOFF_SCRIPTS)/platform.tcl

# handoff_session REVISION, LEVEL, VIEW: one OpenROAD session of handoff_views.tcl.
define handoff_session
mkdir -p $(HANDOFF_OUT)/logs/$(1)
cd $(HANDOFF_ROOT) && LEVEL=$(2) VIEW=$(3) BUILD_DIR=$(handoff_database_$(1)_$(2)) \
  OUT_DIR=$(HANDOFF_OUT)/$(1)/$(2) WORK_DIR=$(HANDOFF_OUT)/work/$(1)/$(2) PARTITION_DIR=$(HANDOFF_OUT)/$(1)/band \
  THREADS=$(HANDOFF_THREADS) openroad -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPTS)/handoff_views.tcl \
  > $(HANDOFF_OUT)/logs/$(1)/$(2)_$(3).log 2>&1 \
  || { tail -20 $(HANDOFF_OUT)/logs/$(1)/$(2)_$(3).log; exit 1; }
endef

# VIEWS OF ONE LEVEL
# GDS, netlist without physical-only cells and SPEF are the finish stage's
# own files. The kit has one set of extraction rules, which sign-off uses at
# SS, TT and FF alike, so the one SPEF serves each corner. The top's Liberty
# and SDC are timed with its partition's views from the same handoff.
define handoff_level
handoff_partition_$(1)_$(2) := $(if $(filter trestle,$(2)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/band/band_$(corner).lib))
handoff_timing_$(1)_$(2) := $(handoff_database_$(1)_$(2))/6_final.odb $(handoff_database_$(1)_$(2))/6_final.spef \
  $(HANDOFF_COMMON) $(HANDOFF_FLOW)/settings/$(2).tcl $$(handoff_partition_$(1)_$(2))

handoff_views_$(1) += $(HANDOFF_OUT)/$(1)/$(2)/$(2).gds $(HANDOFF_OUT)/$(1)/$(2)/$(2).lef \
  $(HANDOFF_OUT)/$(1)/$(2)/$(2).v $(HANDOFF_OUT)/$(1)/$(2)/$(2)_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(2)/$(2)_$(corner).lib $(HANDOFF_OUT)/$(1)/$(2)/$(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(1)/$(2)/$(2)_$(mode).sdc)

$(HANDOFF_OUT)/$(1)/$(2)/$(2).gds: $(handoff_gds_$(1)_$(2))
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(2)/$(2).v: $(handoff_database_$(1)_$(2))/6_final.v $(handoff_database_$(1)_$(2))/6_final.odb
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(2)/$(2)_$(corner).spef): $(handoff_database_$(1)_$(2))/6_final.spef $(handoff_database_$(1)_$(2))/6_final.odb
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(2)/$(2).lef: $(handoff_database_$(1)_$(2))/6_final.odb $(HANDOFF_COMMON) $(HANDOFF_FLOW)/settings/$(2).tcl
	$$(call handoff_session,$(1),$(2),lef)

$(HANDOFF_OUT)/$(1)/$(2)/$(2)_physical.v: $(handoff_database_$(1)_$(2))/6_final.odb $(HANDOFF_COMMON) $(HANDOFF_FLOW)/settings/$(2).tcl
	$$(call handoff_session,$(1),$(2),physical)
endef

define handoff_library
$(HANDOFF_OUT)/$(1)/$(2)/$(2)_$(3).lib: $$(handoff_timing_$(1)_$(2)) $(HANDOFF_FLOW)/constraints/$(2)_func.sdc $(HANDOFF_SCRIPTS)/liberty_buses.py
	$$(call handoff_session,$(1),$(2),$(3))
endef

define handoff_constraints
$(HANDOFF_OUT)/$(1)/$(2)/$(2)_$(3).sdc: $$(handoff_timing_$(1)_$(2)) $(HANDOFF_FLOW)/constraints/$(2)_$(3).sdc
	$$(call handoff_session,$(1),$(2),$(3))
endef

$(foreach revision,A B,$(foreach level,band trestle,$(eval $(call handoff_level,$(revision),$(level)))))
$(foreach revision,A B,$(foreach level,band trestle,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_library,$(revision),$(level),$(corner))))))
$(foreach revision,A B,$(foreach level,band trestle,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(revision),$(level),$(mode))))))

# REVISION B RECORDS
# The functional patch's log, the equivalence of the ECO with the changed
# RTL as its sign-off run found it, and the layer XOR of each level against
# revision A.
handoff_views_B += $(HANDOFF_OUT)/B/band/functional_patch.txt $(HANDOFF_OUT)/B/band/equivalence.txt \
  $(HANDOFF_OUT)/B/band/gds_xor.txt $(HANDOFF_OUT)/B/trestle/gds_xor.txt

$(HANDOFF_OUT)/B/band/functional_patch.txt: $(BAND_B)/reports/eco_patch.txt $(BAND_B)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/B/band/equivalence.txt: $(HANDOFF_SIGNOFF)/band_b/report.json $(BAND_B)/6_final.odb $(BAND_B)/1_synth_ports.v $(HANDOFF_SCRIPTS)/handoff_equivalence.py
	mkdir -p $(@D)
	cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/handoff_equivalence.py $< $(patsubst $(HANDOFF_ROOT)/%,%,$(abspath $(BAND_B))) $@

# handoff_xor REPORT, BASE, REVISED, LEVEL: the revision's own XOR report if
# it is newer than both layouts, otherwise a fresh XOR of the two.
define handoff_xor
mkdir -p $(@D) $(HANDOFF_OUT)/logs/B
if [ $(1) -nt $(2) ] && [ $(1) -nt $(3) ]; then \
  cp $(1) $@; \
else \
  cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) checks/gds_xor.py $(2) $(3) --report $@ \
    > $(HANDOFF_OUT)/logs/B/$(4)_gds_xor.log 2>&1 || { tail -20 $(HANDOFF_OUT)/logs/B/$(4)_gds_xor.log; rm -f $@; exit 1; }; \
fi
grep -q '^PASS gds_xor' $@ || { cat $@; rm -f $@; exit 1; }
endef

$(HANDOFF_OUT)/B/band/gds_xor.txt: $(handoff_gds_A_band) $(handoff_gds_B_band) $(HANDOFF_ROOT)/checks/gds_xor.py
	$(call handoff_xor,$(BAND_B)/reports/gds_xor.txt,$(handoff_gds_A_band),$(handoff_gds_B_band),band)

# The top's DEF is revision A's, so the partition must be the only cell
# whose content differs. The flat XOR of the top takes about half an hour.
$(HANDOFF_OUT)/B/trestle/gds_xor.txt: $(handoff_gds_A_trestle) $(handoff_gds_B_trestle) $(HANDOFF_ROOT)/checks/gds_xor.py
	$(call handoff_xor,$(TRESTLE_B)/reports/gds_xor.txt,$(handoff_gds_A_trestle),$(handoff_gds_B_trestle),trestle)
	grep -qx 'cells of one name that differ: band' $@ || { cat $@; rm -f $@; exit 1; }

# MANIFESTS
$(HANDOFF_OUT)/A/manifest.tsv: $(handoff_views_A) $(HANDOFF_SCRIPTS)/handoff_manifest.py
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/handoff_manifest.py $(@D)

$(HANDOFF_OUT)/B/manifest.tsv: $(handoff_views_B) $(HANDOFF_SCRIPTS)/handoff_manifest.py
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/handoff_manifest.py $(@D)
