# SPARES
# Included after the levels are defined. Spare cells go in after global
# placement and before the chains are stitched, so that the spare flops join
# the chains and repair sees the spares' ties.
.PHONY: $(foreach name,$(LEVELS),$(name)-spares)

define spare_level
$(call stage,$(1),3_1_spares,spares,3_1_global_place.odb)
$(ROOT)/build/$(1)/3_1_spares.odb: $(FLOW)/settings/spares.tcl

$(1)-spares: $(ROOT)/build/$(1)/3_1_spares.odb
endef

$(foreach name,$(LEVELS),$(eval $(call spare_level,$(name))))
