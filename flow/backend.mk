# BACK END
# Clock tree, routing, fill and layout for each level, from its placed
# database. Included by the Makefile after the level definitions, whose
# stage macro and common_LEVEL lists it uses.

.PHONY: $(foreach name,$(LEVELS),$(name)-cts $(name)-route $(name)-final)

define backend
$(call stage,$(1),4_cts,cts,3_place.odb)
$(call stage,$(1),5_1_global_route,global_route,4_cts.odb)
$(call stage,$(1),5_2_detail_route,detail_route,5_1_global_route.odb)
$(call stage,$(1),5_3_route_eco,route_eco,5_2_detail_route.odb)
$(call stage,$(1),6_final,finish,5_3_route_eco.odb)
$(ROOT)/build/$(1)/6_final.odb: $(SCRIPTS)/final_netlist.tcl

# The finish stage writes these beside its database.
$(ROOT)/build/$(1)/6_final.gds $(ROOT)/build/$(1)/6_final.def $(ROOT)/build/$(1)/6_final.v $(ROOT)/build/$(1)/6_final.spef: $(ROOT)/build/$(1)/6_final.odb
	@test -f $$@

$(ROOT)/build/$(1)/reports/final_%.txt: $(ROOT)/build/$(1)/6_final.odb.md5 $(SCRIPTS)/final_report.tcl $$(common_$(1))
	cd $(ROOT) && LEVEL=$(1) BUILD_DIR=build/$(1) MODE=$$* $(OPENROAD) $(SCRIPTS)/final_report.tcl > build/$(1)/logs/final_$$*.log 2>&1 \
	  || { tail -20 build/$(1)/logs/final_$$*.log; exit 1; }

$(1)-cts: $(ROOT)/build/$(1)/4_cts.odb
$(1)-route: $(ROOT)/build/$(1)/5_2_detail_route.odb
$(1)-final: $(ROOT)/build/$(1)/1_synth_ports.v $(ROOT)/build/$(1)/6_final.gds $(ROOT)/build/$(1)/reports/final_func.txt $(ROOT)/build/$(1)/reports/final_shift.txt
endef

$(foreach name,$(LEVELS),$(eval $(call backend,$(name))))

# The top's layout takes the partition's GDS as it stands.
$(ROOT)/build/trestle/6_final.odb: $(ROOT)/build/band/6_final.gds.md5

# HOLD BUFFER CLASSES
# The tree stage's hold buffers by the class of the endpoint that each was
# inserted for, written to HOLD_REPORT.
.PHONY: $(foreach name,$(LEVELS),$(name)-hold-classes)
$(foreach name,$(LEVELS),$(name)-hold-classes): %-hold-classes:
	@test -n "$(HOLD_REPORT)" || { echo "name the output with HOLD_REPORT=FILE"; exit 1; }
	cd $(ROOT) && LEVEL=$* BUILD_DIR=build/$* HOLD_REPORT=$(abspath $(HOLD_REPORT)) $(OPENROAD) $(SCRIPTS)/hold_classes.tcl
