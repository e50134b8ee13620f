.PHONY: cts_top route_top gds_top

TOP_ECO_ROUNDS := 5_vt.odb 5_eco.odb 5_eco2.odb 5_eco3.odb
TOP_FINISH_SOURCE ?= 5_eco3

cts_top: $(TOP_DIR)/4_cts.odb
route_top: $(TOP_DIR)/$(TOP_FINISH_SOURCE).odb
gds_top: $(TOP_DIR)/6_final.gds

# top level after placement, with both corners loaded so that hold is repaired at each, and only in these stages
TOP_BACKEND_STAGES := $(addprefix $(TOP_DIR)/,4_cts.odb 5_groute.odb 5_route.odb $(TOP_ECO_ROUNDS) 6_final.gds)
$(TOP_BACKEND_STAGES): private export CORNERS = SS FF

$(eval $(call flow_stage,icache,4_cts,clock.tcl,$(TOP_DIR)/3_place.odb $(BANK_DIR)/icache_bank_FF.lib,constraints/icache.func.sdc scripts/clock_targets.tcl))
# the placement still leaves a global-route overflow, and the route stage routes on only when told to, so that
# the strip reaches a layout whose misses can be listed. ALLOW_OVERFLOW=0 stops it at global route.
ALLOW_OVERFLOW ?= 1
$(TOP_DIR)/5_groute.odb: private export ALLOW_OVERFLOW := $(ALLOW_OVERFLOW)
$(eval $(call flow_stage,icache,5_groute,groute.tcl,$(TOP_DIR)/4_cts.odb,constraints/icache.func.sdc flow/icache/trunk_routes.tcl))
$(eval $(call flow_stage,icache,5_route,route.tcl,$(TOP_DIR)/5_groute.odb,))
# ECO rounds on the routed strip: a threshold round (eco_vt.tcl) first swaps flavours on the routed database and
# routes nothing, since the first repair round of top-be-11-grid-and-gap, from setup -143.4 ps, rerouted 2,868
# nets and its route stopped three times on pins without access. Each repair round then repairs on the extracted
# wires of the database before it and routes again, its repair and its route in sessions of their own (see
# eco_detail.tcl). The first repairs timing and design rules; the second also sizes up flops of slow output. The
# last only swaps threshold flavours on the second's routed database and routes nothing. A route that stops on
# pins without access lists them (see route_eco), and a new session routes the repair database again, six at most.
# The stop is read from the router's DRT-1231 message in the session's log: the session's closing error goes to
# its standard error only, not to the log.
ECO_SCRIPTS := $(FLOW_LIB) flow/icache/setup.tcl flow/icache/eco.tcl flow/icache/eco_detail.tcl flow/icache/eco_route.tcl \
  flow/icache/eco_extract.tcl constraints/icache.func.sdc
# usage: $(call eco_round,TARGET,SOURCE,ROUND)
define eco_round
$(TOP_DIR)/$(1).sha: FORCE ; $$(call content_hash,$(ECO_SCRIPTS))
$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).sha $(TOP_DIR)/$(2).odb
	ECO_SOURCE=$(2) ECO_TARGET=$(1) ECO_ROUND=$(3) $$(FLOW_RUN) -log $(TOP_DIR)/$(1).log flow/icache/eco.tcl
	rm -f $(TOP_DIR)/$(1).noaccess.txt
	for session in 1 2 3 4 5 6; do \
	  if ECO_TARGET=$(1) $$(FLOW_RUN) -log $(TOP_DIR)/$(1)_route.log flow/icache/eco_detail.tcl; then exit 0; fi; \
	  cp $(TOP_DIR)/$(1)_route.log $(TOP_DIR)/$(1)_route.stop$$$$session.log; \
	  grep -q 'DRT-1231' $(TOP_DIR)/$(1)_route.log || exit 1; \
	done; echo "eco route: six sessions stopped on pins without access"; exit 1
endef
VT_SCRIPTS := $(FLOW_LIB) flow/icache/setup.tcl flow/icache/eco_vt.tcl flow/icache/eco_route.tcl flow/icache/eco_extract.tcl \
  constraints/icache.func.sdc
$(TOP_DIR)/5_vt.sha: FORCE ; $(call content_hash,$(VT_SCRIPTS))
$(TOP_DIR)/5_vt.odb: $(TOP_DIR)/5_vt.sha $(TOP_DIR)/5_route.odb
	ECO_SOURCE=5_route ECO_TARGET=5_vt ECO_VT_EXTRACT=1 $(FLOW_RUN) -log $(TOP_DIR)/5_vt.log flow/icache/eco_vt.tcl
$(eval $(call eco_round,5_eco,5_vt,1))
$(eval $(call eco_round,5_eco2,5_eco,2))
$(TOP_DIR)/5_eco3.sha: FORCE ; $(call content_hash,$(VT_SCRIPTS))
# TOP_VT_SOURCE=5_eco takes the last threshold round straight after the first repair round
TOP_VT_SOURCE ?= 5_eco2
$(TOP_DIR)/5_eco3.odb: $(TOP_DIR)/5_eco3.sha $(TOP_DIR)/$(TOP_VT_SOURCE).odb
	ECO_SOURCE=$(TOP_VT_SOURCE) ECO_TARGET=5_eco3 $(FLOW_RUN) -log $(TOP_DIR)/5_eco3.log flow/icache/eco_vt.tcl
$(TOP_DIR)/5_eco3.spef $(TOP_DIR)/5_eco3.drc.rpt: $(TOP_DIR)/5_eco3.odb

# fill, netlist and the streamed layout come from one session, with the bank's layout when it exists.
# The layout is streamed from the last ECO round's database; TOP_FINISH_SOURCE=5_route takes the routed one.
$(TOP_DIR)/6_final.sha: FORCE ; $(call content_hash,$(FLOW_LIB) flow/icache/setup.tcl flow/icache/finish.tcl flow/lib/power_vias.tcl constraints/icache.func.sdc)
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.sha $(TOP_DIR)/$(TOP_FINISH_SOURCE).odb $(wildcard $(BANK_DIR)/6_final.gds)
	FINISH_SOURCE=$(TOP_FINISH_SOURCE) $(FLOW_RUN) -log $(TOP_DIR)/6_final.log flow/icache/finish.tcl
$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.gds

# the top's routing stages run at a fixed thread count, which fixes their results; detailed routing
# takes fourteen, since it is most of the run and nothing else runs beside it, and the ECO stage, whose
# rounds' routes repair the whole die, ten
$(TOP_DIR)/4_cts.odb $(TOP_DIR)/5_groute.odb $(TOP_DIR)/6_final.gds: private override THREADS = 8
$(addprefix $(TOP_DIR)/,$(TOP_ECO_ROUNDS)): private override THREADS = 10
$(TOP_DIR)/5_route.odb: private override THREADS = 14
