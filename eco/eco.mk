# REVISION B
# Both late changes as a metal-only ECO on the routed revision A database of
# the partition, and the top of revision B around it. Included by the top
# Makefile, and also runs on its own (make -f eco/eco.mk TARGET) from the
# repository's root.
ECO := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ECO_ROOT := $(patsubst %/,%,$(dir $(ECO)))
ECO_SCRIPTS := $(ECO_ROOT)/flow/scripts
ECO_OPENROAD := openroad -exit -no_init -threads 4
ECO_PYTHON ?= python3
ECO_KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Build folder of the routed revision A partition. Scripts find cells and
# nets by name of port, register or spare, so a base routed again serves too.
BASE ?= $(ECO_ROOT)/build/band

# designs/band_b.json names the patched sources in this folder, and
# signoff/band_b.toml takes another folder as -D revision=FOLDER.
BAND_B ?= $(ECO_ROOT)/build/band_b
BAND_B_SOURCE := $(BAND_B)/src
BAND_B_PATH := $(patsubst $(ECO_ROOT)/%,%,$(abspath $(BAND_B)))
ECO_PATCHES := $(ECO)/narrow_spacing.patch $(ECO)/saturation_flag.patch

# A stage runs as LEVEL band with revision B's build folder and the base's.
ECO_ENV := LEVEL=band BUILD_DIR=$(BAND_B) BASE_DIR=$(abspath $(BASE))

.PHONY: band_b band_b-rtl band_b-synth band_b-eco band_b-final band_b-clean band_b-views trestle_b gds-xor gds-xor-top gds-xor-selftest
.DELETE_ON_ERROR:

band_b: band_b-final gds-xor

# PATCHED SOURCES
# The patches apply to a copy of rtl/, model/, tests/ and tb/. Where they
# change the model or the case generator, the cases are generated again in the
# copy. The bench reads its cases from tests/cases under the folder it runs in,
# which for sign-off is the repository's root, so the copy of the bench is
# pointed at the copy's cases.
BAND_B_CASES := $(BAND_B_PATH)/src/tests/cases/
ECO_SOURCES := $(shell cd $(ECO_ROOT) && find rtl model tests tb -type f \( -name '*.sv' -o -name '*.svh' -o -name '*.py' \) 2>/dev/null)

$(BAND_B_SOURCE)/patched: $(addprefix $(ECO_ROOT)/,$(ECO_SOURCES)) $(ECO_PATCHES)
	rm -rf $(BAND_B_SOURCE)
	mkdir -p $(BAND_B_SOURCE) $(BAND_B)/logs $(BAND_B)/reports
	cd $(ECO_ROOT) && cp -r rtl model tests tb $(BAND_B_SOURCE)/
	rm -rf $(BAND_B_SOURCE)/model/__pycache__ $(BAND_B_SOURCE)/tests/__pycache__
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(BAND_B_SOURCE) < $$patch || exit 1; done
	if grep -q '^+++ b/\(model/\|tests/gen_cases.py\)' $(ECO_PATCHES); then \
	  cd $(BAND_B_SOURCE) && $(ECO_PYTHON) tests/gen_cases.py > $(BAND_B)/logs/gen_cases.log 2>&1 \
	  || { tail -20 $(BAND_B)/logs/gen_cases.log; exit 1; }; fi
	sed -i 's|"tests/cases/"|"$(BAND_B_CASES)"|' $(BAND_B_SOURCE)/tb/bench_common.svh
	grep -q '"$(BAND_B_CASES)"' $(BAND_B_SOURCE)/tb/bench_common.svh
	touch $@

band_b-rtl: $(BAND_B_SOURCE)/patched

# SYNTHESIS
# The partition's own synthesis script, on the patched copy, gives the
# netlist that equivalence compares the ECO with. The design file names the
# copy under build/band_b, so its paths follow BAND_B here.
$(BAND_B)/1_synth.v: $(BAND_B_SOURCE)/patched $(ECO_SCRIPTS)/synth.tcl $(ECO_ROOT)/flow/settings/band.tcl $(ECO_ROOT)/designs/band_b.json
	cd $(ECO_ROOT) && sed 's|"build/band_b/|"$(BAND_B_PATH)/|' designs/band_b.json > $(BAND_B)/design.json
	cd $(ECO_ROOT) && $(ECO_PYTHON) $(ECO_SCRIPTS)/design_files.py $(BAND_B)/design.json > $(BAND_B)/files.txt
	cd $(ECO_ROOT) && $(ECO_PYTHON) $(ECO_SCRIPTS)/design_files.py $(BAND_B)/design.json macros > $(BAND_B)/macros.txt
	cd $(ECO_ROOT) && $(ECO_ENV) yosys -c $(ECO_SCRIPTS)/synth.tcl > $(BAND_B)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BAND_B)/logs/1_synth.log; exit 1; }

$(BAND_B)/1_synth_ports.v: $(BAND_B)/1_synth.v $(ECO_SCRIPTS)/bus_ports.tcl
	cd $(ECO_ROOT) && $(ECO_ENV) $(ECO_OPENROAD) $(ECO_SCRIPTS)/bus_ports.tcl > $(BAND_B)/logs/1_synth_ports.log 2>&1 \
	  || { tail -20 $(BAND_B)/logs/1_synth_ports.log; exit 1; }

band_b-synth: $(BAND_B)/1_synth_ports.v

band_b-clean:
	rm -rf $(BAND_B)/*

# ECO STAGES
# The functional patch rewires spare cells on the base database and gives
# the touched nets new global routes. The detailed route wires them while
# every other net keeps its wires, and the flow's own finish stage writes the
# views of revision B. The route reads the base again for the V1 vias that
# the touched pins had there.
$(BAND_B)/5_1_functional_patch.odb: $(BASE)/6_final.odb $(ECO)/functional_patch.tcl $(ECO_SCRIPTS)/open.tcl
	mkdir -p $(BAND_B)/logs $(BAND_B)/reports
	cd $(ECO_ROOT) && $(ECO_ENV) $(ECO_OPENROAD) $(ECO)/functional_patch.tcl > $(BAND_B)/logs/5_1_functional_patch.log 2>&1 \
	  || { tail -20 $(BAND_B)/logs/5_1_functional_patch.log; exit 1; }

$(BAND_B)/5_3_route_eco.odb: $(BAND_B)/5_1_functional_patch.odb $(BASE)/6_final.odb $(ECO)/route.py
	cd $(ECO_ROOT) && $(ECO_ENV) openroad -python -exit -no_init -threads 4 $(ECO)/route.py > $(BAND_B)/logs/5_3_route_eco.log 2>&1 \
	  || { tail -20 $(BAND_B)/logs/5_3_route_eco.log; exit 1; }

band_b-eco: $(BAND_B)/5_3_route_eco.odb

# VIEWS
# filler_placement finds no gap, since no cell moved.
$(BAND_B)/6_final.odb: $(BAND_B)/5_3_route_eco.odb $(ECO_SCRIPTS)/finish.tcl $(ECO_SCRIPTS)/final_netlist.tcl
	cd $(ECO_ROOT) && $(ECO_ENV) $(ECO_OPENROAD) $(ECO_SCRIPTS)/finish.tcl > $(BAND_B)/logs/6_final.log 2>&1 \
	  || { tail -20 $(BAND_B)/logs/6_final.log; exit 1; }

$(BAND_B)/6_final.gds $(BAND_B)/6_final.def $(BAND_B)/6_final.v $(BAND_B)/6_final.spef: $(BAND_B)/6_final.odb
	@test -f $@

# The flow's final report appends the route summary by its stage name. The
# copy is a target of its own: made inside each report's recipe, the two
# reports' copies raced under make -j and one failed (cp: File exists).
$(BAND_B)/reports/5_2_detail_route.txt: $(BAND_B)/6_final.spef
	cp $(BAND_B)/reports/eco_route.txt $@

$(BAND_B)/reports/final_%.txt: $(BAND_B)/6_final.spef $(BAND_B)/reports/5_2_detail_route.txt $(ECO_SCRIPTS)/final_report.tcl
	cd $(ECO_ROOT) && $(ECO_ENV) MODE=$* $(ECO_OPENROAD) $(ECO_SCRIPTS)/final_report.tcl > $(BAND_B)/logs/final_$*.log 2>&1 \
	  || { tail -20 $(BAND_B)/logs/final_$*.log; exit 1; }

band_b-final: $(BAND_B)/1_synth_ports.v $(BAND_B)/6_final.gds $(BAND_B)/reports/final_func.txt $(BAND_B)/reports/final_shift.txt

# LAYER XOR
# Revision B may differ from the base on V1 and above only.
gds-xor: $(BAND_B)/6_final.gds
	cd $(ECO_ROOT) && $(ECO_KLAYOUT_PYTHON) checks/gds_xor.py $(BASE)/6_final.gds $(BAND_B)/6_final.gds \
	  --report $(BAND_B)/reports/gds_xor.txt

# Passes only if the XOR fails both for an M1 shape and for an active shape
# moved in a copy of the base.
gds-xor-selftest: $(BASE)/6_final.gds
	@mkdir -p $(BAND_B)/reports
	cd $(ECO_ROOT) && for layer in M1 active; do \
	  if $(ECO_KLAYOUT_PYTHON) checks/gds_xor.py $(BASE)/6_final.gds $(BASE)/6_final.gds --plant $$layer \
	    > $(BAND_B)/reports/gds_xor_selftest_$$layer.txt 2>&1; then \
	    echo "gds_xor.py passed a layout with a moved $$layer shape"; exit 1; fi; \
	  grep -q "^FAIL gds_xor: .*$$layer" $(BAND_B)/reports/gds_xor_selftest_$$layer.txt \
	    || { cat $(BAND_B)/reports/gds_xor_selftest_$$layer.txt; exit 1; }; \
	done
	@echo "gds_xor.py failed a layout with a moved M1 shape and one with a moved active shape"

# TOP OF REVISION B
# The routed top of revision A stays as it is. The partition's views of
# revision B are written from its ECO database, one corner a session, and the
# top's DEF is streamed out again with the partition's new GDS.
TRESTLE ?= $(ECO_ROOT)/build/trestle
TRESTLE_B ?= $(ECO_ROOT)/build/trestle_b
BAND_B_VIEWS := $(BAND_B)/band.lef $(foreach corner,slow typical fast,$(BAND_B)/band_$(corner).lib)

$(BAND_B)/band.lef: $(BAND_B)/6_final.odb $(ECO_SCRIPTS)/abstract.tcl
	cd $(ECO_ROOT) && $(ECO_ENV) VIEW=lef SOURCE=6_final $(ECO_OPENROAD) $(ECO_SCRIPTS)/abstract.tcl > $(BAND_B)/logs/abstract_lef.log 2>&1 \
	  || { tail -20 $(BAND_B)/logs/abstract_lef.log; exit 1; }

$(BAND_B)/band_%.lib: $(BAND_B)/6_final.odb $(BAND_B)/6_final.spef $(ECO_SCRIPTS)/abstract.tcl
	cd $(ECO_ROOT) && $(ECO_ENV) VIEW=$* SOURCE=6_final $(ECO_OPENROAD) $(ECO_SCRIPTS)/abstract.tcl > $(BAND_B)/logs/abstract_$*.log 2>&1 \
	  || { tail -20 $(BAND_B)/logs/abstract_$*.log; exit 1; }

band_b-views: $(BAND_B_VIEWS)

$(TRESTLE_B)/6_final.gds: $(TRESTLE)/6_final.def $(BAND_B)/6_final.gds $(BAND_B)/band.lef $(ECO)/top_gds.tcl
	mkdir -p $(TRESTLE_B)/logs
	cd $(ECO_ROOT) && LEVEL=trestle BUILD_DIR=$(TRESTLE_B) BASE_DIR=$(abspath $(TRESTLE)) PARTITION_DIR=$(abspath $(BAND_B)) \
	  $(ECO_OPENROAD) $(ECO)/top_gds.tcl > $(TRESTLE_B)/logs/top_gds.log 2>&1 \
	  || { tail -20 $(TRESTLE_B)/logs/top_gds.log; exit 1; }

trestle_b: band_b-views $(TRESTLE_B)/6_final.gds

# The top's own shapes are those of revision A, so with the partitions in
# both files the XOR may find differences on V1 and above only.
gds-xor-top: $(TRESTLE_B)/6_final.gds
	mkdir -p $(TRESTLE_B)/reports
	cd $(ECO_ROOT) && $(ECO_KLAYOUT_PYTHON) checks/gds_xor.py $(TRESTLE)/6_final.gds $(TRESTLE_B)/6_final.gds \
	  --report $(TRESTLE_B)/reports/gds_xor.txt
