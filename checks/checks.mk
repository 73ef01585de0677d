# PROJECT CHECKS
# The checks that sign-off leaves to the project. The file also runs on its
# own (make -f checks/checks.mk TARGET).
CHECKS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CHECKS_ROOT := $(patsubst %/,%,$(dir $(CHECKS)))
CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
CHECKS_PYTHON ?= python3
CHECKS_OPENROAD := openroad -exit -no_init -threads 2
CHECKS_ODB_PYTHON := openroad -python -exit -no_init
CHECKS_STA := sta -no_splash -exit

# Stage whose databases the target check reads.
TARGETS_SOURCE ?= 6_final

.PHONY: checks checks-selftest four-state four-state-selftest flat-timing flat-timing-b flat-timing-placed \
        flat-timing-selftest targets targets-selftest scan-out-gate scan-out-gate-selftest \
        view-margin view-margin-selftest

checks: four-state flat-timing flat-timing-b targets scan-out-gate view-margin

checks-selftest: four-state-selftest flat-timing-selftest targets-selftest scan-out-gate-selftest view-margin-selftest

# FOUR-STATE SIMULATION
four-state:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) checks/four_state.py --work $(CHECKS_WORK)/four_state

# Passes only if an unknown ring input and a chunk counter without its reset
# are both reported.
four-state-selftest:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) checks/four_state.py --work $(CHECKS_WORK)/four_state --selftest --level band

# FLAT TIMING
# The top and every copy of the partition from their final netlists and
# SPEF, two sessions for each mode and corner: the first names the top's
# own registers that the port budgets count from, the second times.
FLAT_RUNS := func-slow func-fast shift-slow shift-fast
FLAT_REPORTS ?= $(CHECKS_WORK)/flat_timing
FLAT_SETTINGS ?=
flat_settings = MODE=$(word 1,$(subst -, ,$(1))) CORNER=$(word 2,$(subst -, ,$(1)))

define flat_run
.PHONY: flat-timing-$(1)
flat-timing-$(1):
	@mkdir -p $$(FLAT_REPORTS)
	cd $(CHECKS_ROOT) && $(call flat_settings,$(1)) STEP=reference REPORT_DIR=$$(FLAT_REPORTS) $$(FLAT_SETTINGS) \
	  $(CHECKS_STA) checks/flat_timing.tcl > $$(FLAT_REPORTS)/$(1).log 2>&1 || { tail -3 $$(FLAT_REPORTS)/$(1).log; exit 1; }
	cd $(CHECKS_ROOT) && $(call flat_settings,$(1)) REPORT_DIR=$$(FLAT_REPORTS) \
	  PORT_REFERENCE=$$(FLAT_REPORTS)/port_reference_$(subst -,_,$(1)).txt $$(FLAT_SETTINGS) \
	  $(CHECKS_STA) checks/flat_timing.tcl >> $$(FLAT_REPORTS)/$(1).log 2>&1 || { tail -3 $$(FLAT_REPORTS)/$(1).log; exit 1; }
	@tail -1 $$(FLAT_REPORTS)/$(1).log
endef

$(foreach run,$(FLAT_RUNS),$(eval $(call flat_run,$(run))))

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

# Revision B: the same top with revision B's partition netlist and SPEF in
# each copy, at both corners in both modes.
FLAT_B_REPORTS ?= $(CHECKS_WORK)/flat_timing_b

.PHONY: flat-timing-b
flat-timing-b:
	@echo "flat timing of revision B:"
	$(MAKE) -f $(CHECKS)/checks.mk flat-timing FLAT_REPORTS=$(FLAT_B_REPORTS) \
	  FLAT_SETTINGS="PARTITION_NETLIST=build/band_b/6_final.v PARTITION_SPEF=build/band_b/6_final.spef"

# Before routing, the placed databases stand in, with estimated parasitics
# and ideal clocks.
FLAT_VIEWS := $(CHECKS_WORK)/views
PLACED_SETTINGS := CLOCKS=ideal \
  TOP_NETLIST=$(FLAT_VIEWS)/trestle_3_place.v TOP_SPEF=$(FLAT_VIEWS)/trestle_3_place.spef \
  PARTITION_NETLIST=$(FLAT_VIEWS)/band_3_place.v PARTITION_SPEF=$(FLAT_VIEWS)/band_3_place.spef

$(FLAT_VIEWS)/%_3_place.v: $(CHECKS_ROOT)/build/%/3_place.odb $(CHECKS)/placed_views.tcl
	@mkdir -p $(@D)
	cd $(CHECKS_ROOT) && LEVEL=$* SOURCE=3_place OUTPUT_DIR=$(@D) $(CHECKS_OPENROAD) $(CHECKS)/placed_views.tcl \
	  > $(@D)/$*_3_place.log 2>&1 || { tail -5 $(@D)/$*_3_place.log; exit 1; }

flat-timing-placed: $(FLAT_VIEWS)/band_3_place.v $(FLAT_VIEWS)/trestle_3_place.v
	$(MAKE) -f $(CHECKS)/checks.mk flat-timing FLAT_REPORTS=$(CHECKS_WORK)/flat_timing_placed \
	  FLAT_SETTINGS="$(PLACED_SETTINGS)"

# Passes only if the script stops on a missing SPEF, on a partition
# netlist that has lost a port, on a partition SPEF that has lost a net
# (once for each copy), on a reference file that it cannot read, and in
# shift on a clock gate whose SE is tied high. The placed views serve as the
# good input.
FLAT_SELFTEST := $(CHECKS_WORK)/flat_timing_selftest

flat-timing-selftest: $(FLAT_VIEWS)/band_3_place.v $(FLAT_VIEWS)/trestle_3_place.v
	@mkdir -p $(FLAT_SELFTEST)
	sed 's/\bdump_valid\b/dump_valid_cut/g' $(FLAT_VIEWS)/band_3_place.v > $(FLAT_SELFTEST)/band_cut.v
	cd $(CHECKS_ROOT) && if $(MAKE) -f $(CHECKS)/checks.mk flat-timing-func-slow FLAT_REPORTS=$(FLAT_SELFTEST) \
	  FLAT_SETTINGS="$(PLACED_SETTINGS) TOP_SPEF=$(FLAT_SELFTEST)/missing.spef" > /dev/null 2>&1; then \
	  echo "flat_timing.tcl ran without the top's SPEF"; exit 1; fi
	grep -q "^FAIL flat_timing: .*missing.spef not found" $(FLAT_SELFTEST)/func-slow.log \
	  || { cat $(FLAT_SELFTEST)/func-slow.log; exit 1; }
	cd $(CHECKS_ROOT) && if $(MAKE) -f $(CHECKS)/checks.mk flat-timing-func-slow FLAT_REPORTS=$(FLAT_SELFTEST) \
	  FLAT_SETTINGS="$(PLACED_SETTINGS) PARTITION_NETLIST=$(FLAT_SELFTEST)/band_cut.v" > /dev/null 2>&1; then \
	  echo "flat_timing.tcl linked a partition without dump_valid"; exit 1; fi
	grep -q "^FAIL flat_timing: u_band0 connects pins that band lacks (dump_valid) and leaves ports open (dump_valid_cut)" \
	  $(FLAT_SELFTEST)/func-slow.log \
	  || { tail -5 $(FLAT_SELFTEST)/func-slow.log; exit 1; }
	awk '/^\*D_NET/ && !cut {skip = 1; cut = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
	  $(FLAT_VIEWS)/band_3_place.spef > $(FLAT_SELFTEST)/band_cut.spef
	cd $(CHECKS_ROOT) && if $(MAKE) -f $(CHECKS)/checks.mk flat-timing-func-slow FLAT_REPORTS=$(FLAT_SELFTEST) \
	  FLAT_SETTINGS="$(PLACED_SETTINGS) PARTITION_SPEF=$(FLAT_SELFTEST)/band_cut.spef" > /dev/null 2>&1; then \
	  echo "flat_timing.tcl passed a partition SPEF without one of its nets"; exit 1; fi
	grep -q "^FAIL flat_timing: 4 drivers with loads have no parasitics" $(FLAT_SELFTEST)/func-slow.log \
	  || { tail -5 $(FLAT_SELFTEST)/func-slow.log; exit 1; }
	echo clk_core > $(FLAT_SELFTEST)/port_reference_cut.txt
	cd $(CHECKS_ROOT) && if $(MAKE) -f $(CHECKS)/checks.mk flat-timing-func-slow FLAT_REPORTS=$(FLAT_SELFTEST) \
	  FLAT_SETTINGS="$(PLACED_SETTINGS) PORT_REFERENCE=$(FLAT_SELFTEST)/port_reference_cut.txt" > /dev/null 2>&1; then \
	  echo "flat_timing.tcl passed a reference file without a register"; exit 1; fi
	grep -q "^FAIL flat_timing: .*port_reference_cut.txt: cannot read 'clk_core'" $(FLAT_SELFTEST)/func-slow.log \
	  || { tail -5 $(FLAT_SELFTEST)/func-slow.log; exit 1; }
	awk '/^ *ICGx/ {gate = 1} gate && /\.SE\(/ && !tied {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b1)"); tied = 1} {print}' \
	  $(FLAT_VIEWS)/band_3_place.v > $(FLAT_SELFTEST)/band_gate_tied.v
	cd $(CHECKS_ROOT) && if $(MAKE) -f $(CHECKS)/checks.mk flat-timing-shift-slow FLAT_REPORTS=$(FLAT_SELFTEST) \
	  FLAT_SETTINGS="$(PLACED_SETTINGS) PARTITION_NETLIST=$(FLAT_SELFTEST)/band_gate_tied.v" > /dev/null 2>&1; then \
	  echo "flat_timing.tcl passed a clock gate that takes no clock in shift"; exit 1; fi
	grep -q "^FAIL flat_timing: [0-9]* register clock pins take no rising edge in shift" $(FLAT_SELFTEST)/shift-slow.log \
	  || { tail -5 $(FLAT_SELFTEST)/shift-slow.log; exit 1; }
	@echo "flat_timing.tcl stopped on a missing SPEF, on a partition port that the top cannot link, on a net without parasitics, on a reference file without a register and on a clock gate held shut in shift"

# TARGETS
targets:
	cd $(CHECKS_ROOT) && $(CHECKS_ODB_PYTHON) checks/targets.py \
	  build/band/$(TARGETS_SOURCE).odb build/trestle/$(TARGETS_SOURCE).odb

# Passes only if SLVT swapped into 40% of the cells and a fill shape in the
# keep-out are each reported, in the placed databases, and a spare flop whose
# scan input is cut from its chain, in the final partition. The faults are
# planted in memory.
targets-selftest:
	@mkdir -p $(CHECKS_WORK)
	cd $(CHECKS_ROOT) && if $(CHECKS_ODB_PYTHON) checks/targets.py --plant slvt,fill \
	  build/band/3_place.odb build/trestle/3_place.odb > $(CHECKS_WORK)/targets_selftest.log 2>&1; then \
	  echo "targets.py passed planted faults"; exit 1; fi
	grep -q "^FAIL targets_band_slvt" $(CHECKS_WORK)/targets_selftest.log \
	  && grep -q "^FAIL targets_trestle_slvt" $(CHECKS_WORK)/targets_selftest.log \
	  && grep -q "^FAIL targets_trestle_keep_out_fill" $(CHECKS_WORK)/targets_selftest.log \
	  || { cat $(CHECKS_WORK)/targets_selftest.log; exit 1; }
	@echo "targets.py reported the planted SLVT share and keep-out fill"
	cd $(CHECKS_ROOT) && if $(CHECKS_ODB_PYTHON) checks/targets.py --plant spare \
	  build/band/$(TARGETS_SOURCE).odb > $(CHECKS_WORK)/targets_selftest_spare.log 2>&1; then \
	  echo "targets.py passed a spare flop off its chain"; exit 1; fi
	grep -q "^FAIL targets_band_spares_flops: 96 spare flops, 1 off" $(CHECKS_WORK)/targets_selftest_spare.log \
	  || { cat $(CHECKS_WORK)/targets_selftest_spare.log; exit 1; }
	@echo "targets.py reported a spare flop whose scan input was cut from its chain"

# PARTITION CHAIN OUTPUTS
# Proof for the top's functional case analysis on u_band*/scan_out: each is
# an AND on scan_en in the partition, and each copy's scan_en is the top's.
scan-out-gate:
	cd $(CHECKS_ROOT) && $(CHECKS_ODB_PYTHON) checks/scan_out_gate.py \
	  build/band/$(TARGETS_SOURCE).odb build/trestle/$(TARGETS_SOURCE).odb

# Passes only if a gate whose scan_en input is cut is reported.
scan-out-gate-selftest:
	@mkdir -p $(CHECKS_WORK)
	cd $(CHECKS_ROOT) && if $(CHECKS_ODB_PYTHON) checks/scan_out_gate.py --plant \
	  build/band/$(TARGETS_SOURCE).odb > $(CHECKS_WORK)/scan_out_gate_selftest.log 2>&1; then \
	  echo "scan_out_gate.py passed a cut gate"; exit 1; fi
	grep -q "^FAIL scan_out_gate scan_out\[0\]: scan_output_gate_0 .* takes no input from scan_en" \
	  $(CHECKS_WORK)/scan_out_gate_selftest.log || { cat $(CHECKS_WORK)/scan_out_gate_selftest.log; exit 1; }
	@echo "scan_out_gate.py reported a chain output gate cut from scan_en"

# VIEW MARGIN
# Each revision of the partition, timed alone with and without the derates
# at each mode and corner, against the margin that the top's constraints give
# its views (checks/view_margin.tcl), one session for each.
VIEW_MARGIN_REPORTS ?= $(CHECKS_WORK)/view_margin
VIEW_MARGIN_RUNS := $(foreach level,band band_b,$(foreach mode,func shift,$(foreach corner,ss ff,$(level)-$(mode)-$(corner))))

define view_margin_run
.PHONY: view-margin-$(1)
view-margin-$(1):
	@mkdir -p $$(VIEW_MARGIN_REPORTS)
	cd $(CHECKS_ROOT) && LEVEL=band BUILD_DIR=build/$(word 1,$(subst -, ,$(1))) MODE=$(word 2,$(subst -, ,$(1))) \
	  CORNER=$(word 3,$(subst -, ,$(1))) REPORT=$$(VIEW_MARGIN_REPORTS)/$(1).txt \
	  MARGINS=$$(or $$(VIEW_MARGIN_SDC),flow/constraints/trestle_$(word 2,$(subst -, ,$(1))).sdc) \
	  $(CHECKS_OPENROAD) checks/view_margin.tcl > $$(VIEW_MARGIN_REPORTS)/$(1).log 2>&1 \
	  || { tail -3 $$(VIEW_MARGIN_REPORTS)/$(1).log; exit 1; }
	@tail -1 $$(VIEW_MARGIN_REPORTS)/$(1).log
endef

$(foreach run,$(VIEW_MARGIN_RUNS),$(eval $(call view_margin_run,$(run))))

view-margin: $(addprefix view-margin-,$(VIEW_MARGIN_RUNS))

# Passes only if margins of zero are reported as too small.
VIEW_MARGIN_SELFTEST := $(CHECKS_WORK)/view_margin_selftest
view-margin-selftest:
	@mkdir -p $(VIEW_MARGIN_SELFTEST)
	sed -e 's/^set view_setup_margin .*/set view_setup_margin 0/' -e 's/^set view_hold_margin .*/set view_hold_margin 0/' \
	  -e 's/^set view_early_derate .*/set view_early_derate 1.0/' $(CHECKS_ROOT)/flow/constraints/trestle_func.sdc \
	  > $(VIEW_MARGIN_SELFTEST)/zero.sdc
	if $(MAKE) -f $(CHECKS)/checks.mk view-margin-band-func-ff VIEW_MARGIN_REPORTS=$(VIEW_MARGIN_SELFTEST) \
	  VIEW_MARGIN_SDC=$(VIEW_MARGIN_SELFTEST)/zero.sdc > $(VIEW_MARGIN_SELFTEST)/make.log 2>&1; then \
	  echo "view_margin.tcl passed margins of zero"; exit 1; fi
	grep -q "^FAIL view_margin band func ff: input setup .* over 0, input hold .* over 0, output early .* under 1.0" \
	  $(VIEW_MARGIN_SELFTEST)/band-func-ff.log || { tail -5 $(VIEW_MARGIN_SELFTEST)/band-func-ff.log; exit 1; }
	@echo "view_margin.tcl reported margins of zero as too small"

# HAND-OFF MARGIN
# The top's own hand-off views leave out what the partition's do. This
# measures, at the top's pins, the margin that the chip's analysis must add
# to them (make handoff first), one session for each corner.
HANDOFF_MARGIN_REPORTS ?= $(CHECKS_WORK)/handoff_margin
.PHONY: handoff-margin handoff-margin-ss handoff-margin-ff
handoff-margin: handoff-margin-ss handoff-margin-ff

handoff-margin-ss handoff-margin-ff: handoff-margin-%:
	@mkdir -p $(HANDOFF_MARGIN_REPORTS)
	@test -f build/handoff/A/trestle/trestle_$(call upper,$*).lib || { echo "handoff margin: run make handoff first"; exit 1; }
	cd $(CHECKS_ROOT) && LEVEL=trestle BUILD_DIR=build/trestle MODE=func CORNER=$* \
	  VIEW_FILE=build/handoff/A/trestle/trestle_$(call upper,$*).lib REPORT=$(HANDOFF_MARGIN_REPORTS)/trestle-func-$*.txt \
	  $(CHECKS_OPENROAD) checks/view_margin.tcl > $(HANDOFF_MARGIN_REPORTS)/trestle-func-$*.log 2>&1 \
	  || { tail -3 $(HANDOFF_MARGIN_REPORTS)/trestle-func-$*.log; exit 1; }
	@tail -1 $(HANDOFF_MARGIN_REPORTS)/trestle-func-$*.log

upper = $(subst s,S,$(subst f,F,$(1)))

# BOUNDARY TABLE
# The worst slack through each partition pin by flat timing and by the top's
# analysis with the partitions' views, with the views' margin (the SDC) and
# without it (the SDC with the margin set to nothing), at each mode and
# corner. A view may read no pin more than 1 ps better than flat timing.
# The views' sessions count the port budgets from the registers that the
# flat run of the same mode and corner names, and in shift free the clock
# gates' SE as it does (checks/top_timing.tcl).
BOUNDARY_REPORTS ?= $(CHECKS_WORK)/boundary_table
BOUNDARY_RUNS := func-ss func-ff shift-ss shift-ff
boundary_mode = $(word 1,$(subst -, ,$(1)))
boundary_corner = $(word 2,$(subst -, ,$(1)))
boundary_flat_corner = $(if $(filter ss,$(call boundary_corner,$(1))),slow,fast)
boundary_reference = $(BOUNDARY_REPORTS)/flat/port_reference_$(call boundary_mode,$(1))_$(call boundary_flat_corner,$(1)).txt

define boundary_run
.PHONY: boundary-table-$(1)
boundary-table-$(1):
	@mkdir -p $$(BOUNDARY_REPORTS)/flat
	sed -e 's/^set view_setup_margin .*/set view_setup_margin 0/' -e 's/^set view_hold_margin .*/set view_hold_margin 0/' \
	  -e 's/^set view_early_derate .*/set view_early_derate 0.95/' \
	  $(CHECKS_ROOT)/flow/constraints/trestle_$(call boundary_mode,$(1)).sdc > $$(BOUNDARY_REPORTS)/before_$(1).sdc
	cd $(CHECKS_ROOT) && MODE=$(call boundary_mode,$(1)) CORNER=$(call boundary_flat_corner,$(1)) STEP=reference \
	  REPORT_DIR=$$(BOUNDARY_REPORTS)/flat $(CHECKS_STA) checks/flat_timing.tcl > $$(BOUNDARY_REPORTS)/flat_$(1).log 2>&1 \
	  || { tail -3 $$(BOUNDARY_REPORTS)/flat_$(1).log; exit 1; }
	cd $(CHECKS_ROOT) && MODE=$(call boundary_mode,$(1)) CORNER=$(call boundary_flat_corner,$(1)) \
	  REPORT_DIR=$$(BOUNDARY_REPORTS)/flat BOUNDARY_SLACKS=$$(BOUNDARY_REPORTS)/flat_$(1).txt \
	  PORT_REFERENCE=$(call boundary_reference,$(1)) \
	  $(CHECKS_STA) checks/flat_timing.tcl >> $$(BOUNDARY_REPORTS)/flat_$(1).log 2>&1 || true
	@test -s $$(BOUNDARY_REPORTS)/flat_$(1).txt || { tail -3 $$(BOUNDARY_REPORTS)/flat_$(1).log; exit 1; }
	cd $(CHECKS_ROOT) && LEVEL=trestle BUILD_DIR=build/trestle CORNER=$(call boundary_corner,$(1)) \
	  MODE=$(call boundary_mode,$(1)) PORT_REFERENCE=$(call boundary_reference,$(1)) \
	  SDC=flow/constraints/trestle_$(call boundary_mode,$(1)).sdc OUTPUT=$$(BOUNDARY_REPORTS)/after_$(1).txt \
	  $(CHECKS_OPENROAD) checks/view_slack.tcl > $$(BOUNDARY_REPORTS)/after_$(1).log 2>&1 \
	  || { tail -3 $$(BOUNDARY_REPORTS)/after_$(1).log; exit 1; }
	cd $(CHECKS_ROOT) && LEVEL=trestle BUILD_DIR=build/trestle CORNER=$(call boundary_corner,$(1)) \
	  MODE=$(call boundary_mode,$(1)) PORT_REFERENCE=$(call boundary_reference,$(1)) \
	  SDC=$$(BOUNDARY_REPORTS)/before_$(1).sdc OUTPUT=$$(BOUNDARY_REPORTS)/before_$(1).txt \
	  $(CHECKS_OPENROAD) checks/view_slack.tcl > $$(BOUNDARY_REPORTS)/before_$(1).log 2>&1 \
	  || { tail -3 $$(BOUNDARY_REPORTS)/before_$(1).log; exit 1; }
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) checks/boundary_table.py --label "$(1)" --flat $$(BOUNDARY_REPORTS)/flat_$(1).txt \
	  --before $$(BOUNDARY_REPORTS)/before_$(1).txt --after $$(BOUNDARY_REPORTS)/after_$(1).txt > $$(BOUNDARY_REPORTS)/table_$(1).txt; \
	  status=$$$$?; tail -1 $$(BOUNDARY_REPORTS)/table_$(1).txt; exit $$$$status
endef

$(foreach run,$(BOUNDARY_RUNS),$(eval $(call boundary_run,$(run))))

.PHONY: boundary-table boundary-table-selftest
boundary-table: $(addprefix boundary-table-,$(BOUNDARY_RUNS))

# Passes only if the views without their margin, given as the views with
# it, are reported as reading pins better than flat timing.
boundary-table-selftest: boundary-table-func-ff
	if $(CHECKS_PYTHON) $(CHECKS_ROOT)/checks/boundary_table.py --label selftest --flat $(BOUNDARY_REPORTS)/flat_func-ff.txt \
	  --before $(BOUNDARY_REPORTS)/before_func-ff.txt --after $(BOUNDARY_REPORTS)/before_func-ff.txt > $(BOUNDARY_REPORTS)/selftest.txt; then \
	  echo "boundary_table.py passed views that read better than flat timing"; exit 1; fi
	grep -q "^FAIL boundary_table selftest: .* of the 20 worst pin checks read more than 1.0 ps better with the views than flat" $(BOUNDARY_REPORTS)/selftest.txt \
	  || { tail -2 $(BOUNDARY_REPORTS)/selftest.txt; exit 1; }
	@echo "boundary_table.py reported views that read better than flat timing"
