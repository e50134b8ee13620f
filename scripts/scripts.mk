SCRIPTS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SUBMAKE = $(MAKE) --no-print-directory -f $(SCRIPTS_MAKEFILE)
SCRIPTS_DIR := $(BUILD)/scripts
OPENROAD ?= openroad
PYTHON ?= python3
SCRIPT_THREADS ?= 4
SCRIPT_TIMEOUT ?= 3600
STA ?= sta

# inputs of the own checks: the placed databases until the levels are routed, then the signed-off layouts
BANK_DB ?= $(BUILD)/icache_bank/3_place.odb
TOP_DB ?= $(BUILD)/icache/3_place.odb
VIEWS ?= $(SCRIPTS_DIR)/views
BANK_NETLIST ?= $(VIEWS)/icache_bank.v
TOP_NETLIST ?= $(VIEWS)/icache.v
BANK_SPEF_SS ?= $(VIEWS)/icache_bank_SS.spef
BANK_SPEF_FF ?= $(VIEWS)/icache_bank_FF.spef
TOP_SPEF_SS ?= $(VIEWS)/icache_SS.spef
TOP_SPEF_FF ?= $(VIEWS)/icache_FF.spef

# what make signoff builds and where the command writes
BANK_GDS ?= $(BUILD)/icache_bank/6_final.gds
TOP_GDS ?= $(BUILD)/icache/6_final.gds
SIGNOFF_BUILD_TARGETS ?= $(BANK_GDS) $(TOP_GDS)
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_BANK_DB ?= $(BUILD)/icache_bank/6_final.odb
SIGNOFF_TOP_DB ?= $(BUILD)/icache/6_final.odb
ROUTED_INPUTS = BANK_DB=$(SIGNOFF_BANK_DB) TOP_DB=$(SIGNOFF_TOP_DB) \
  BANK_NETLIST=$(SIGNOFF_OUT)/icache_bank/layout/final.v TOP_NETLIST=$(SIGNOFF_OUT)/icache/layout/final.v \
  BANK_SPEF_SS=$(SIGNOFF_OUT)/icache_bank/parasitics/SS.spef BANK_SPEF_FF=$(SIGNOFF_OUT)/icache_bank/parasitics/FF.spef \
  TOP_SPEF_SS=$(SIGNOFF_OUT)/icache/parasitics/SS.spef TOP_SPEF_FF=$(SIGNOFF_OUT)/icache/parasitics/FF.spef

comma := ,
OWN_CHECKS := reset_sim scan_shift flat_utilization vt_mix crossing_tracks flat_timing clock_table
OWN_CASES := $(addsuffix _case,$(OWN_CHECKS))

.PHONY: signoff own_checks own_cases $(OWN_CHECKS) $(OWN_CASES) views

# the log keeps everything, the terminal gets the figures and the last lines of a failure
# usage: $(call logged,NAME,COMMAND)
define logged
	@mkdir -p $(SCRIPTS_DIR)
	@echo "== $(1)"
	@if $(2) >$(SCRIPTS_DIR)/$(1).log 2>&1; then \
	  grep -h '^FIGURE' $(SCRIPTS_DIR)/$(1).log || true; \
	else \
	  status=$$?; grep -h '^FIGURE' $(SCRIPTS_DIR)/$(1).log; grep -v '^FIGURE' $(SCRIPTS_DIR)/$(1).log | tail -n 12; \
	  echo "$(1) failed ($$status), log in $(SCRIPTS_DIR)/$(1).log"; exit 1; \
	fi
endef

# a bad input must fail with the message that names its fault
# usage: $(call expect_failure,NAME,COMMAND,MESSAGE)
define expect_failure
	@mkdir -p $(SCRIPTS_DIR)/cases
	@echo "== $(1), expected to fail"
	@if $(2) >$(SCRIPTS_DIR)/cases/$(1).log 2>&1; then \
	  echo "$(1) passed a bad input"; exit 1; \
	fi
	@grep -F -q '$(3)' $(SCRIPTS_DIR)/cases/$(1).log || \
	  { tail -n 15 $(SCRIPTS_DIR)/cases/$(1).log; echo "$(1) failed, but not with '$(3)'"; exit 1; }
	@grep -F '$(3)' $(SCRIPTS_DIR)/cases/$(1).log | head -n 1
endef

# from a clean checkout: every level to GDS, the command at both levels, then the own checks, all run before the verdict
signoff:
	@status=0; \
	$(SUBMAKE) $(SIGNOFF_BUILD_TARGETS) || status=1; \
	signoff run signoff/icache_bank.toml --out $(SIGNOFF_OUT)/icache_bank || status=1; \
	signoff run signoff/icache.toml --out $(SIGNOFF_OUT)/icache || status=1; \
	$(SUBMAKE) own_checks $(ROUTED_INPUTS) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: failed, see above"; fi; \
	exit $$status

own_checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(SUBMAKE) $$check || failed="$$failed $$check"; done; \
	grep -h '^FIGURE' $(addprefix $(SCRIPTS_DIR)/,$(addsuffix .log,$(OWN_CHECKS)) $(addsuffix *.log,flat_timing_ clock_table_)) \
	  >$(SCRIPTS_DIR)/figures.txt 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

own_cases:
	@failed=""; \
	for case in $(OWN_CASES); do $(SUBMAKE) $$case || failed="$$failed $$case"; done; \
	if [ -n "$$failed" ]; then echo "cases that did not fail as expected:$$failed"; exit 1; fi

# netlists and placement parasitics of the databases, one corner a session
views: $(BANK_NETLIST) $(TOP_NETLIST) $(BANK_SPEF_FF) $(TOP_SPEF_FF)

$(VIEWS)/icache_bank_%.spef: $(BANK_DB) scripts/export_views.tcl
	$(call logged,views_icache_bank_$*,DB=$< OUT=$(VIEWS) CORNER=$* timeout $(SCRIPT_TIMEOUT) \
	  $(OPENROAD) -exit -no_init -threads $(SCRIPT_THREADS) scripts/export_views.tcl)

$(VIEWS)/icache_%.spef: $(TOP_DB) scripts/export_views.tcl
	$(call logged,views_icache_$*,DB=$< OUT=$(VIEWS) CORNER=$* EXTRA_LIBS=$(BUILD)/icache_bank/icache_bank_$*.lib \
	  timeout $(SCRIPT_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(SCRIPT_THREADS) scripts/export_views.tcl)

$(VIEWS)/icache_bank.v: $(VIEWS)/icache_bank_SS.spef ;
$(VIEWS)/icache.v: $(VIEWS)/icache_SS.spef ;

# four-state reset of the whole rtl
reset_sim:
	$(call logged,reset_sim,SIM_TIMEOUT=$(SCRIPT_TIMEOUT) scripts/reset_sim.sh $(SCRIPTS_DIR)/reset)

reset_sim_case:
	$(call expect_failure,reset_sim_case,scripts/reset_sim.sh $(SCRIPTS_DIR)/cases/reset \
	  $(filter-out rtl/reset_sync.sv,$(wildcard rtl/*.sv)) tests/cases/reset_sync_stuck.sv,control outputs unknown after reset)

# scan shift through all 21 chains of the top with the bank beneath it
SCAN_MODELS := $(addprefix --model ,$(wildcard tb/models/*.sv))

scan_shift: $(TOP_NETLIST) $(BANK_NETLIST)
	$(call logged,scan_shift,timeout $(SCRIPT_TIMEOUT) $(PYTHON) scripts/scan_shift.py --top icache --chains 21 \
	  --netlist $(TOP_NETLIST) --netlist $(BANK_NETLIST) $(SCAN_MODELS) --work $(SCRIPTS_DIR)/scan --timeout $(SCRIPT_TIMEOUT))

scan_shift_case:
	$(call expect_failure,scan_shift_case,$(PYTHON) scripts/scan_shift.py --top scan_case --chains 2 \
	  --netlist tests/cases/scan_unclocked_flop.v --work $(SCRIPTS_DIR)/cases/scan,1 chains did not shift their pattern)

# utilization of the outline, both levels flat
flat_utilization:
	$(call logged,flat_utilization,TOP_DB=$(TOP_DB) BANK_DB=$(BANK_DB) timeout $(SCRIPT_TIMEOUT) \
	  $(OPENROAD) -exit -no_init scripts/flat_utilization.tcl)

flat_utilization_case:
	@mkdir -p $(SCRIPTS_DIR)/cases
	BANK_DB=$(BANK_DB) OUT=$(SCRIPTS_DIR)/cases/stale_bank.odb $(OPENROAD) -exit -no_init \
	  -log $(SCRIPTS_DIR)/cases/stale_bank.log tests/cases/utilization_stale_bank.tcl >/dev/null
	$(call expect_failure,flat_utilization_case,TOP_DB=$(TOP_DB) BANK_DB=$(SCRIPTS_DIR)/cases/stale_bank.odb \
	  $(OPENROAD) -exit -no_init scripts/flat_utilization.tcl,in the top$(comma) but)

# threshold-voltage mix by level and over the strip
vt_mix: $(TOP_NETLIST) $(BANK_NETLIST)
	$(call logged,vt_mix,$(PYTHON) scripts/vt_mix.py --level icache_bank=$(BANK_NETLIST):4 --level icache=$(TOP_NETLIST):1)

vt_mix_case:
	$(call expect_failure,vt_mix_case,$(PYTHON) scripts/vt_mix.py --level vt_case=tests/cases/vt_mix_slvt_heavy.v:1,SLVT over 25%)

# east-west tracks over the inner banks
crossing_tracks:
	$(call logged,crossing_tracks,TOP_DB=$(TOP_DB) timeout $(SCRIPT_TIMEOUT) $(OPENROAD) -exit -no_init scripts/crossing_tracks.tcl)

crossing_tracks_case:
	@mkdir -p $(SCRIPTS_DIR)/cases
	TOP_DB=$(TOP_DB) OUT=$(SCRIPTS_DIR)/cases/crowded.odb $(OPENROAD) -exit -no_init \
	  -log $(SCRIPTS_DIR)/cases/crowded.log tests/cases/crossing_crowded.tcl >/dev/null
	$(call expect_failure,crossing_tracks_case,TOP_DB=$(SCRIPTS_DIR)/cases/crowded.odb \
	  $(OPENROAD) -exit -no_init scripts/crossing_tracks.tcl,of the adjusted tracks at)

# flat timing of both levels, one mode and corner a session
FLAT_INPUTS = TOP_NETLIST=$(TOP_NETLIST) BANK_NETLIST=$(BANK_NETLIST) TOP_SPEF=$(TOP_SPEF_$(2)) BANK_SPEF=$(BANK_SPEF_$(2))
CLOCK_TREE_BUILT ?= 1

flat_timing:
	@failed=""; \
	for session in func_SS func_FF shift_SS shift_FF; do \
	  $(SUBMAKE) flat_timing_$$session || failed="$$failed $$session"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed in$$failed"; exit 1; fi

flat_timing_func_%: views
	$(call logged,flat_timing_func_$*,MODE=func CORNER=$* SDC=constraints/icache.func.sdc CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	  $(call FLAT_INPUTS,,$*) timeout $(SCRIPT_TIMEOUT) $(STA) -no_init -exit -threads $(SCRIPT_THREADS) scripts/flat_timing.tcl)

flat_timing_shift_%: views
	$(call logged,flat_timing_shift_$*,MODE=shift CORNER=$* SDC=constraints/icache.shift.sdc CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	  $(call FLAT_INPUTS,,$*) timeout $(SCRIPT_TIMEOUT) $(STA) -no_init -exit -threads $(SCRIPT_THREADS) scripts/flat_timing.tcl)

flat_timing_case: views
	$(call expect_failure,flat_timing_case,MODE=func CORNER=SS SDC=tests/cases/flat_timing_fast_clock.sdc \
	  $(call FLAT_INPUTS,,SS) $(STA) -no_init -exit -threads $(SCRIPT_THREADS) scripts/flat_timing.tcl,negative slack in func at SS)

# clock table at both corners, from the declared latencies in scripts/clock_targets.tcl
clock_table:
	@failed=""; \
	for corner in SS FF; do $(SUBMAKE) clock_table_$$corner || failed="$$failed $$corner"; done; \
	cat $(SCRIPTS_DIR)/clock_table_SS.rst $(SCRIPTS_DIR)/clock_table_FF.rst >$(SCRIPTS_DIR)/clock_table.rst 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "clock table failed at$$failed"; exit 1; fi

clock_table_%: views
	$(call logged,clock_table_$*,MODE=func CORNER=$* SDC=constraints/icache.func.sdc CLOCK_TABLE=$(SCRIPTS_DIR)/clock_table_$*.rst \
	  $(call FLAT_INPUTS,,$*) timeout $(SCRIPT_TIMEOUT) $(STA) -no_init -exit -threads $(SCRIPT_THREADS) scripts/clock_table.tcl)

clock_table_case: views
	$(call expect_failure,clock_table_case,MODE=func CORNER=FF SDC=constraints/icache.func.sdc \
	  CLOCK_TARGETS=tests/cases/clock_targets_no_ff.tcl CLOCK_TABLE=$(SCRIPTS_DIR)/cases/clock_table_FF.rst \
	  $(call FLAT_INPUTS,,FF) $(STA) -no_init -exit -threads $(SCRIPT_THREADS) scripts/clock_table.tcl,no declared bank latency for FF)
