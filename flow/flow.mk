OPENROAD ?= openroad
FLOW_RUN = BUILD=$(BUILD) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS)

BANK_DIR := $(BUILD)/icache_bank
TOP_DIR := $(BUILD)/icache
FLOW_LIB := flow/lib/kit.tcl flow/lib/util.tcl

.PHONY: floorplan place place_bank bank_views check_floorplan check_floorplan_bank pictures final_pictures

floorplan: $(BANK_DIR)/2_pdn.odb $(TOP_DIR)/2_pdn.odb
place_bank: $(BANK_DIR)/3_place.odb
bank_views: $(BANK_DIR)/icache_bank.lef $(BANK_DIR)/icache_bank_SS.lib $(BANK_DIR)/icache_bank_TT.lib $(BANK_DIR)/icache_bank_FF.lib
place: $(BANK_DIR)/3_place.odb bank_views $(TOP_DIR)/3_place.odb pictures
pictures: $(BANK_DIR)/3_place.png $(TOP_DIR)/3_place.png $(TOP_DIR)/3_place_congestion.png
final_pictures: $(BANK_DIR)/6_final.png $(TOP_DIR)/6_final.png

# each stage reruns when its scripts change, or when the database it starts from is rebuilt
# usage: $(eval $(call flow_stage,LEVEL,STAGE,SCRIPT,INPUTS,SOURCES))
define flow_stage
$(BUILD)/$(1)/$(2).sha: FORCE ; $$(call content_hash,$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/$(3) $(5))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha $(4)
	$$(FLOW_RUN) -log $(BUILD)/$(1)/$(2).log flow/$(1)/$(3)
endef

# bank partition
$(eval $(call flow_stage,icache_bank,2_floorplan,floorplan.tcl,$(BANK_DIR)/1_synth.v,flow/scan/scan_swap.tcl))
$(eval $(call flow_stage,icache_bank,2_pdn,pdn.tcl,$(BANK_DIR)/2_floorplan.odb,))
$(eval $(call flow_stage,icache_bank,3_place,place.tcl,$(BANK_DIR)/2_pdn.odb,constraints/icache_bank.func.sdc flow/scan/scan_stitch.tcl))

# the bank's views for the top: its abstract and one timing view per corner, each in a session of its own
# they come from the finished bank and its extracted wires; BANK_VIEW_SOURCE=3_place gives placed views
# on estimated wires, without the bank's back end
BANK_VIEW_SOURCE ?= 6_final
# a view written again with the same content keeps its date, so that a bank change which leaves its abstract
# and timing alone (such as a power via's shape) does not rebuild the top
# usage: $(call keep_if_equal,NEW,TARGET)
define keep_if_equal
@if cmp -s $(1) $(2); then rm -f $(1); echo "$(2) unchanged"; else mv -f $(1) $(2); fi
endef
$(BANK_DIR)/abstract.sha: FORCE ; $(call content_hash,$(FLOW_LIB) flow/icache_bank/setup.tcl flow/icache_bank/abstract.tcl)
$(BANK_DIR)/icache_bank.lef: $(BANK_DIR)/abstract.sha $(BANK_DIR)/$(BANK_VIEW_SOURCE).odb
	@mkdir -p $(BANK_DIR)/views.new
	VIEW_DIR=$(BANK_DIR)/views.new ABSTRACT_SOURCE=$(BANK_VIEW_SOURCE) $(FLOW_RUN) -log $(BANK_DIR)/abstract.log flow/icache_bank/abstract.tcl
	$(call keep_if_equal,$(BANK_DIR)/views.new/icache_bank.lef,$@)

$(BANK_DIR)/timing_model.sha: FORCE ; $(call content_hash,$(FLOW_LIB) flow/icache_bank/setup.tcl flow/icache_bank/timing_model.tcl constraints/icache_bank.func.sdc)
$(BANK_DIR)/icache_bank_%.lib: $(BANK_DIR)/timing_model.sha $(BANK_DIR)/$(BANK_VIEW_SOURCE).odb
	@mkdir -p $(BANK_DIR)/views.new
	VIEW_DIR=$(BANK_DIR)/views.new CORNERS=$* ABSTRACT_SOURCE=$(BANK_VIEW_SOURCE) $(FLOW_RUN) -log $(BANK_DIR)/timing_model_$*.log flow/icache_bank/timing_model.tcl
	$(call keep_if_equal,$(BANK_DIR)/views.new/icache_bank_$*.lib,$@)

# top level, with four bank abstracts
# its placement repeats exactly only at one thread count
$(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_pdn.odb $(TOP_DIR)/3_place.odb: private override THREADS = 4
$(eval $(call flow_stage,icache,2_floorplan,floorplan.tcl,$(TOP_DIR)/1_synth.v $(BANK_DIR)/icache_bank.lef,flow/scan/scan_swap.tcl))
$(eval $(call flow_stage,icache,2_pdn,pdn.tcl,$(TOP_DIR)/2_floorplan.odb,))
$(TOP_DIR)/3_place.sha: FORCE ; $(call content_hash,$(FLOW_LIB) flow/icache/setup.tcl flow/icache/place.tcl constraints/icache.func.sdc flow/scan/scan_stitch.tcl)
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.sha $(TOP_DIR)/2_pdn.odb $(BANK_DIR)/icache_bank_SS.lib
	$(FLOW_RUN) -log $(TOP_DIR)/3_place.log flow/icache/place.tcl

# pictures of the placed and final levels, drawn without a display, and the overflow of the top's global route
%/3_place.png: %/3_place.odb scripts/layout_picture.tcl
	DB=$< PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/layout_picture.tcl

%/6_final.png: %/6_final.gds scripts/layout_picture.tcl
	DB=$*/6_final.odb PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/layout_picture.tcl

%/3_place_congestion.png: %/3_place.odb scripts/layout_picture.tcl
	DB=$< CONGESTION=$*/3_place.congestion.rpt PICTURE=$(abspath $@) $(OPENROAD) -exit -no_init scripts/layout_picture.tcl

# floorplan and scan targets of the placed levels
check_floorplan_bank: $(BANK_DIR)/3_place.odb
	LEVEL=icache_bank BUILD=$(BUILD) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check_floorplan: check_floorplan_bank $(TOP_DIR)/3_place.odb
	LEVEL=icache BUILD=$(BUILD) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
