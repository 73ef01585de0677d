FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(patsubst %/,%,$(dir $(FLOW)))
SCRIPTS := $(FLOW)/scripts
OPENROAD := openroad -exit -no_init -threads 4
YOSYS := yosys
PYTHON := python3
CHECK := openroad -python -exit $(SCRIPTS)/check_floorplan.py

# The top reads the partition's abstract from this stage of its flow.
ABSTRACT_SOURCE ?= 3_place

LEVELS := band trestle

.PHONY: FORCE all wire-calibration clock-calibration $(foreach name,$(LEVELS),$(name)-synth $(name)-floorplan $(name)-place $(name)-report $(name)-check $(name)-early $(name)-clean) band-abstract check-floorplan-selftest
.DELETE_ON_ERROR:

all: band-report band-check trestle-report trestle-check

# CONTENT STAMPS
# A stamp is rewritten only when the file that it follows changes, so a
# stage runs again for new content and not for a new date.
%.md5: %
	@md5sum < $< > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ROOT)/build/%/rtl.md5: FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@cd $(ROOT) && $(PYTHON) $(SCRIPTS)/design_files.py designs/$*.json > build/$*/files.txt
	@cd $(ROOT) && $(PYTHON) $(SCRIPTS)/design_files.py designs/$*.json macros > build/$*/macros.txt
	@cd $(ROOT) && cat build/$*/files.txt build/$*/macros.txt $$(cat build/$*/files.txt) | md5sum > build/$*/rtl.md5.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# STAGES
# stage LEVEL, OUTPUT, SCRIPT, INPUT: one OpenROAD session from INPUT to OUTPUT.
define stage
$(ROOT)/build/$(1)/$(2).odb: $(ROOT)/build/$(1)/$(4).md5 $(SCRIPTS)/$(3).tcl $$(common_$(1)) $$(own_$(1)_$(2))
	cd $(ROOT) && LEVEL=$(1) BUILD_DIR=build/$(1) $(OPENROAD) $(SCRIPTS)/$(3).tcl > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 build/$(1)/logs/$(2).log; exit 1; }
endef

# The top's own scripts are sourced by the shared stage scripts, and each is
# a prerequisite of the stages that source it.
own_trestle_2_2_macros := $(SCRIPTS)/top_macro_place.tcl
own_trestle_2_3_pins := $(SCRIPTS)/top_pin_place.tcl
own_trestle_2_5_pdn := $(SCRIPTS)/top_pdn.tcl
own_trestle_4_cts := $(SCRIPTS)/top_cts.tcl $(SCRIPTS)/top_wires.tcl
own_trestle_5_1_global_route := $(SCRIPTS)/top_wires.tcl $(SCRIPTS)/top_branch_layers.tcl
own_trestle_5_3_route_eco := $(SCRIPTS)/top_wires.tcl $(SCRIPTS)/top_clock_swap.tcl

define level
common_$(1) := $(SCRIPTS)/open.tcl $(SCRIPTS)/platform.tcl $(FLOW)/settings/$(1).tcl \
  $(FLOW)/constraints/$(1)_func.sdc $(FLOW)/constraints/$(1)_shift.sdc

$(ROOT)/build/$(1)/1_synth.v: $(ROOT)/build/$(1)/rtl.md5 $(SCRIPTS)/synth.tcl $(SCRIPTS)/platform.tcl $(FLOW)/settings/$(1).tcl
	cd $(ROOT) && LEVEL=$(1) BUILD_DIR=build/$(1) $(YOSYS) -c $(SCRIPTS)/synth.tcl > build/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -20 build/$(1)/logs/1_synth.log; exit 1; }

$(call stage,$(1),2_1_floorplan,floorplan,1_synth.v)

$(ROOT)/build/$(1)/1_synth_ports.v: $(ROOT)/build/$(1)/1_synth.v.md5 $(SCRIPTS)/bus_ports.tcl $$(common_$(1))
	cd $(ROOT) && LEVEL=$(1) BUILD_DIR=build/$(1) $(OPENROAD) $(SCRIPTS)/bus_ports.tcl > build/$(1)/logs/1_synth_ports.log 2>&1 \
	  || { tail -20 build/$(1)/logs/1_synth_ports.log; exit 1; }
$(call stage,$(1),2_2_macros,macro_place,2_1_floorplan.odb)
$(call stage,$(1),2_3_pins,pin_place,2_2_macros.odb)
$(call stage,$(1),2_4_taps,tapcell,2_3_pins.odb)
$(call stage,$(1),2_5_pdn,pdn,2_4_taps.odb)
$(call stage,$(1),3_1_global_place,global_place,2_5_pdn.odb)
$(call stage,$(1),3_2_resize,resize,3_1_scan.odb)
$(call stage,$(1),3_place,detail_place,3_2_resize.odb)

$(ROOT)/build/$(1)/reports/3_place_func.txt: $(ROOT)/build/$(1)/3_place.odb.md5 $(SCRIPTS)/report.tcl $$(common_$(1))
	cd $(ROOT) && LEVEL=$(1) BUILD_DIR=build/$(1) MODE=func $(OPENROAD) $(SCRIPTS)/report.tcl > build/$(1)/logs/report_func.log 2>&1 \
	  || { tail -20 build/$(1)/logs/report_func.log; exit 1; }
	cd $(ROOT) && LEVEL=$(1) BUILD_DIR=build/$(1) MODE=shift $(OPENROAD) $(SCRIPTS)/report.tcl > build/$(1)/logs/report_shift.log 2>&1 \
	  || { tail -20 build/$(1)/logs/report_shift.log; exit 1; }

$(1)-synth: $(ROOT)/build/$(1)/1_synth.v
$(1)-floorplan: $(ROOT)/build/$(1)/2_5_pdn.odb
$(1)-place: $(ROOT)/build/$(1)/3_place.odb
$(1)-report: $(ROOT)/build/$(1)/reports/3_place_func.txt

$(1)-check: $(ROOT)/build/$(1)/3_place.odb
	cd $(ROOT) && $(CHECK) --level $(1) build/$(1)/3_place.odb

$(1)-early: $(ROOT)/build/$(1)/3_place.odb
	cd $(ROOT) && signoff run signoff/$(1).toml --early build/$(1)/3_place.odb

$(1)-clean:
	rm -rf $(ROOT)/build/$(1)
endef

$(foreach name,$(LEVELS),$(eval $(call level,$(name))))

# Spare cells and scan stitching between global placement and repair, and the
# back end from the placed database, each in a file of its own.
include $(FLOW)/spares.mk $(FLOW)/scan.mk $(FLOW)/backend.mk

# PARTITION ABSTRACT
# One LEF from the placed (or later) database, and one Liberty view per
# corner, each written in a session of its own.
BAND_VIEWS := $(ROOT)/build/band/band.lef $(foreach corner,slow typical fast,$(ROOT)/build/band/band_$(corner).lib)

$(ROOT)/build/band/band.lef: $(ROOT)/build/band/$(ABSTRACT_SOURCE).odb.md5 $(SCRIPTS)/abstract.tcl $(common_band)
	cd $(ROOT) && LEVEL=band BUILD_DIR=build/band VIEW=lef SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) $(SCRIPTS)/abstract.tcl > build/band/logs/abstract_lef.log 2>&1 \
	  || { tail -20 build/band/logs/abstract_lef.log; exit 1; }

$(ROOT)/build/band/band_%.lib: $(ROOT)/build/band/$(ABSTRACT_SOURCE).odb.md5 $(SCRIPTS)/abstract.tcl $(common_band)
	cd $(ROOT) && LEVEL=band BUILD_DIR=build/band VIEW=$* SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) $(SCRIPTS)/abstract.tcl > build/band/logs/abstract_$*.log 2>&1 \
	  || { tail -20 build/band/logs/abstract_$*.log; exit 1; }

band-abstract: $(BAND_VIEWS)

# The top is floorplanned around the partition's abstract.
$(ROOT)/build/trestle/2_1_floorplan.odb: $(addsuffix .md5,$(BAND_VIEWS))
$(ROOT)/build/trestle/1_synth_ports.v: $(addsuffix .md5,$(BAND_VIEWS))

# CHECKS
# The floorplan check must reject a database whose macros and layers break the
# plan. This target passes only if the check fails, and fails for exactly the
# two faults that damage.tcl plants.
check-floorplan-selftest: $(ROOT)/build/band/3_place.odb
	cd $(ROOT) && LEVEL=band BUILD_DIR=build/band $(OPENROAD) $(SCRIPTS)/damage.tcl > build/band/logs/damage.log 2>&1
	cd $(ROOT) && if $(CHECK) --level band build/band/damaged.odb > build/band/logs/damage_check.log 2>&1; then \
	  echo "check_floorplan.py passed a damaged database"; exit 1; fi
	cd $(ROOT) && grep -q "^FAIL macro u_.*pins face west" build/band/logs/damage_check.log \
	  && grep -q "^FAIL signal layers: M2 to M7" build/band/logs/damage_check.log \
	  && grep -q "^FAIL supply connections: 1 supply pins" build/band/logs/damage_check.log \
	  && grep -q "^3 failed" build/band/logs/damage_check.log \
	  || { cat build/band/logs/damage_check.log; exit 1; }
	@echo "check_floorplan.py rejected the damaged database for its three planted faults"

# WIRE CALIBRATION
# The lone clock wire values of settings/trestle.tcl (lone_wire_rc) are
# chosen from this report: the top's own clock nets routed alone on its tree
# database and extracted, against the annotation for each candidate.
wire-calibration: $(ROOT)/build/trestle/reports/wire_calibration.txt
	@cat $<

$(ROOT)/build/trestle/reports/wire_calibration.txt: $(ROOT)/build/trestle/4_cts.odb.md5 $(SCRIPTS)/wire_calibration.tcl $(SCRIPTS)/top_wires.tcl $(common_trestle)
	cd $(ROOT) && LEVEL=trestle BUILD_DIR=build/trestle SOURCE=4_cts REPORT=$@ $(OPENROAD) $(SCRIPTS)/wire_calibration.tcl > build/trestle/logs/wire_calibration.log 2>&1 \
	  || { tail -20 build/trestle/logs/wire_calibration.log; exit 1; }

# CLOCK CALIBRATION
# The clock wire values of settings/trestle.tcl (clock_wire_rc and
# lone_wire_rc) are chosen from this report: the routed top's clock arrivals
# before the route ECO's swaps, with the wires that the route ECO extracts,
# against the tree stage's estimates for each candidate.
clock-calibration: $(ROOT)/build/trestle/reports/clock_calibration.txt
	@cat $<

$(ROOT)/build/trestle/reports/clock_calibration.txt: $(ROOT)/build/trestle/5_3_route_eco.odb.md5 $(SCRIPTS)/clock_calibration.tcl $(SCRIPTS)/top_wires.tcl $(common_trestle)
	cd $(ROOT) && LEVEL=trestle BUILD_DIR=build/trestle REPORT=$@ $(OPENROAD) $(SCRIPTS)/clock_calibration.tcl > build/trestle/logs/clock_calibration.log 2>&1 \
	  || { tail -20 build/trestle/logs/clock_calibration.log; exit 1; }
