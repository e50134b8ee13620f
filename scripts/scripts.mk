SCRIPTS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SUBMAKE = $(MAKE) --no-print-directory -f $(SCRIPTS_MAKEFILE)
SCRIPTS_DIR ?= $(BUILD)/scripts
OPENROAD ?= openroad
PYTHON ?= python3
SCRIPT_THREADS ?= $(THREADS)
SCRIPT_TIMEOUT ?= 3600
STA ?= sta

# inputs of the own checks: the final databases and what the sign-off runs wrote from them
SIGNOFF_OUT ?= $(BUILD)/signoff
BANK_OUT ?= $(SIGNOFF_OUT)/icache_bank
TOP_OUT ?= $(SIGNOFF_OUT)/icache
BANK_DB ?= $(BUILD)/icache_bank/6_final.odb
TOP_DB ?= $(BUILD)/icache/6_final.odb
BANK_NETLIST ?= $(BANK_OUT)/layout/final.v
TOP_NETLIST ?= $(TOP_OUT)/layout/final.v

# CHECK_LEVEL=icache_bank runs scan shift, Vt mix, flat timing and the clock table on the bank alone
CHECK_LEVEL ?= icache

# every level to GDS, with the bank's views that the top's sign-off reads
SIGNOFF_BUILD_TARGETS ?= $(BUILD)/icache_bank/6_final.gds bank_views $(BUILD)/icache/6_final.gds

comma := ,
OWN_CHECKS := reset_sim scan_shift flat_utilization vt_mix crossing_tracks flat_timing clock_table port_budgets
OWN_CASES := $(addsuffix _case,$(OWN_CHECKS)) signoff_verdict_case

.PHONY: signoff own_checks own_cases $(OWN_CHECKS) $(OWN_CASES) flat_timing_unclocked_case reset_sim_rtl reset_sim_netlist reports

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

# from a clean checkout: every level to GDS, the command at both levels, then the own checks, all run before the verdict.
# Each step is a line of its own, so that make -n shows every command and runs none. The command exits 0 on SIGNOFF OPEN,
# so each level's report is read as well, and only SIGNOFF PASS with every check run counts.
SIGNOFF_FAILURES = $(SCRIPTS_DIR)/signoff_failures.txt

signoff:
	+@mkdir -p $(SCRIPTS_DIR) && rm -f $(SIGNOFF_FAILURES)
	+$(SUBMAKE) $(SIGNOFF_BUILD_TARGETS) || echo build >>$(SIGNOFF_FAILURES)
	signoff run signoff/icache_bank.toml --out $(BANK_OUT) || echo icache_bank >>$(SIGNOFF_FAILURES)
	$(PYTHON) scripts/signoff_verdict.py $(BANK_OUT)/report.json || echo icache_bank verdict >>$(SIGNOFF_FAILURES)
	signoff run signoff/icache.toml --out $(TOP_OUT) || echo icache >>$(SIGNOFF_FAILURES)
	$(PYTHON) scripts/signoff_verdict.py $(TOP_OUT)/report.json || echo icache verdict >>$(SIGNOFF_FAILURES)
	+$(SUBMAKE) own_checks || echo own_checks >>$(SIGNOFF_FAILURES)
	@if [ -s $(SIGNOFF_FAILURES) ]; then echo "make signoff failed in" $$(cat $(SIGNOFF_FAILURES)); exit 1; fi

signoff_verdict_case:
	$(call expect_failure,signoff_verdict_case,$(PYTHON) scripts/signoff_verdict.py tests/cases/signoff_report_open.json,\
	  is SIGNOFF OPEN, not signed off)

own_checks:
	+@mkdir -p $(SCRIPTS_DIR) && rm -f $(SCRIPTS_DIR)/own_failures.txt
	+@for check in $(OWN_CHECKS); do $(SUBMAKE) $$check || echo $$check >>$(SCRIPTS_DIR)/own_failures.txt; done
	@grep -h '^FIGURE' $(addprefix $(SCRIPTS_DIR)/,$(addsuffix .log,$(OWN_CHECKS)) $(addsuffix *.log,reset_sim_ flat_timing_ clock_table_ port_budgets_)) \
	  >$(SCRIPTS_DIR)/figures.txt 2>/dev/null || true
	@if [ -s $(SCRIPTS_DIR)/own_failures.txt ]; then echo "own checks failed:" $$(cat $(SCRIPTS_DIR)/own_failures.txt); exit 1; fi

own_cases:
	+@mkdir -p $(SCRIPTS_DIR) && rm -f $(SCRIPTS_DIR)/case_failures.txt
	+@for case in $(OWN_CASES); do $(SUBMAKE) $$case || echo $$case >>$(SCRIPTS_DIR)/case_failures.txt; done
	@if [ -s $(SCRIPTS_DIR)/case_failures.txt ]; then \
	  echo "cases that did not fail as expected:" $$(cat $(SCRIPTS_DIR)/case_failures.txt); exit 1; fi

# four-state reset of the rtl, then of the routed netlists
reset_sim:
	+@failed=""; \
	for design in rtl netlist; do $(SUBMAKE) reset_sim_$$design || failed="$$failed $$design"; done; \
	if [ -n "$$failed" ]; then echo "reset simulation failed on the$$failed"; exit 1; fi

reset_sim_rtl:
	$(call logged,reset_sim_rtl,SIM_TIMEOUT=$(SCRIPT_TIMEOUT) scripts/reset_sim.sh $(SCRIPTS_DIR)/reset_rtl)

reset_sim_netlist:
	$(call logged,reset_sim_netlist,SIM_TIMEOUT=$(SCRIPT_TIMEOUT) scripts/reset_sim.sh $(SCRIPTS_DIR)/reset_netlist \
	  --netlist $(TOP_NETLIST) $(BANK_NETLIST))

reset_sim_case:
	$(call expect_failure,reset_sim_case,scripts/reset_sim.sh $(SCRIPTS_DIR)/cases/reset \
	  $(filter-out rtl/reset_sync.sv,$(wildcard rtl/*.sv)) tests/cases/reset_sync_stuck.sv,control outputs unknown after reset)

# scan shift through the top's 21 chains, each bank's four beneath it
SCAN_MODELS := $(addprefix --model ,$(wildcard tb/models/*.sv))
SCAN_LEVEL_icache = --top icache --chains 21 --netlist $(TOP_NETLIST) --netlist $(BANK_NETLIST)
SCAN_LEVEL_icache_bank = --top icache_bank --chains 4 --netlist $(BANK_NETLIST)

scan_shift:
	$(call logged,scan_shift,timeout $(SCRIPT_TIMEOUT) $(PYTHON) scripts/scan_shift.py $(SCAN_LEVEL_$(CHECK_LEVEL)) \
	  $(SCAN_MODELS) --work $(SCRIPTS_DIR)/scan --timeout $(SCRIPT_TIMEOUT))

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
VT_LEVEL_icache = --level icache_bank=$(BANK_NETLIST):4 --level icache=$(TOP_NETLIST):1
VT_LEVEL_icache_bank = --level icache_bank=$(BANK_NETLIST):1

vt_mix:
	$(call logged,vt_mix,$(PYTHON) scripts/vt_mix.py $(VT_LEVEL_$(CHECK_LEVEL)))

vt_mix_case:
	$(call expect_failure,vt_mix_case,$(PYTHON) scripts/vt_mix.py --level vt_case=tests/cases/vt_mix_slvt_heavy.v:1,SLVT over 25%)

# east-west tracks over the banks
crossing_tracks:
	$(call logged,crossing_tracks,TOP_DB=$(TOP_DB) timeout $(SCRIPT_TIMEOUT) $(OPENROAD) -exit -no_init scripts/crossing_tracks.tcl)

crossing_tracks_case:
	@mkdir -p $(SCRIPTS_DIR)/cases
	TOP_DB=$(TOP_DB) OUT=$(SCRIPTS_DIR)/cases/crowded.odb $(OPENROAD) -exit -no_init \
	  -log $(SCRIPTS_DIR)/cases/crowded.log tests/cases/crossing_crowded.tcl >/dev/null
	$(call expect_failure,crossing_tracks_case,TOP_DB=$(SCRIPTS_DIR)/cases/crowded.odb \
	  $(OPENROAD) -exit -no_init scripts/crossing_tracks.tcl,of the adjusted tracks used over)

# flat timing, one mode and corner a session, from the netlists and parasitics of the sign-off runs
# usage: $(call flat_inputs,MODE,CORNER)
flat_inputs = CHECK_LEVEL=$(CHECK_LEVEL) MODE=$(1) CORNER=$(2) TOP_NETLIST=$(TOP_NETLIST) BANK_NETLIST=$(BANK_NETLIST) \
  TOP_SPEF=$(TOP_OUT)/parasitics/$(2).spef BANK_SPEF=$(BANK_OUT)/parasitics/$(2).spef
session_mode = $(firstword $(subst _, ,$(1)))
session_corner = $(lastword $(subst _, ,$(1)))
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
STA_RUN = timeout $(SCRIPT_TIMEOUT) $(STA) -no_init -exit -threads $(SCRIPT_THREADS)

flat_timing:
	+@failed=""; \
	for session in $(FLAT_SESSIONS); do $(SUBMAKE) flat_timing_$$session || failed="$$failed $$session"; done; \
	if [ -n "$$failed" ]; then echo "flat timing failed in$$failed"; exit 1; fi

flat_timing_%:
	$(call logged,flat_timing_$*,$(call flat_inputs,$(call session_mode,$*),$(call session_corner,$*)) \
	  SDC=constraints/$(CHECK_LEVEL).$(call session_mode,$*).sdc $(STA_RUN) scripts/flat_timing.tcl)

flat_timing_case:
	$(call expect_failure,flat_timing_case,$(call flat_inputs,func,SS) SDC=tests/cases/flat_timing_fast_clock.sdc \
	  $(STA_RUN) scripts/flat_timing.tcl,negative slack in func at SS)

# the clock gates held open by case analysis, as the shift constraints alone leave them
flat_timing_unclocked_case:
	$(call expect_failure,flat_timing_unclocked_case,$(call flat_inputs,shift,SS) \
	  SDC="constraints/$(CHECK_LEVEL).shift.sdc tests/cases/flat_timing_gates_held.sdc" \
	  $(STA_RUN) scripts/flat_timing.tcl,more than 5 register clock pins have no rising clock arrival in shift at SS)

# clock table at both corners, against the declared latencies in scripts/clock_targets.tcl
clock_table:
	+@failed=""; \
	for corner in SS FF; do $(SUBMAKE) clock_table_$$corner || failed="$$failed $$corner"; done; \
	if [ -n "$$failed" ]; then echo "clock table failed at$$failed"; exit 1; fi
	cat $(SCRIPTS_DIR)/clock_table_SS.rst $(SCRIPTS_DIR)/clock_table_FF.rst >$(SCRIPTS_DIR)/clock_table.rst

clock_table_%:
	$(call logged,clock_table_$*,$(call flat_inputs,func,$*) SDC=constraints/$(CHECK_LEVEL).func.sdc \
	  CLOCK_TABLE=$(SCRIPTS_DIR)/clock_table_$*.rst $(STA_RUN) scripts/clock_table.tcl)

clock_table_case:
	$(call expect_failure,clock_table_case,$(call flat_inputs,func,FF) SDC=constraints/$(CHECK_LEVEL).func.sdc \
	  CLOCK_TARGETS=tests/cases/clock_targets_no_ff.tcl CLOCK_TABLE=$(SCRIPTS_DIR)/cases/clock_table_FF.rst \
	  $(STA_RUN) scripts/clock_table.tcl,no declared bank latency for FF)

# the bank's port budgets in its four placed contexts, in each mode at both corners
BUDGETS ?= signoff/icache_bank.budgets.toml
PORT_BUDGET_SESSIONS := func_SS func_FF shift_SS shift_FF
PORT_BUDGET_TABLES = $(addprefix $(SCRIPTS_DIR)/port_budgets_,$(addsuffix .rst,$(PORT_BUDGET_SESSIONS)))
# usage: $(call budget_inputs,MODE,CORNER)
budget_inputs = CHECK_LEVEL=icache MODE=$(1) CORNER=$(2) TOP_NETLIST=$(TOP_NETLIST) BANK_NETLIST=$(BANK_NETLIST) \
  TOP_SPEF=$(TOP_OUT)/parasitics/$(2).spef BANK_SPEF=$(BANK_OUT)/parasitics/$(2).spef SDC=constraints/icache.$(1).sdc

port_budgets:
	+@failed=""; \
	for session in $(PORT_BUDGET_SESSIONS); do $(SUBMAKE) port_budgets_$$session || failed="$$failed $$session"; done; \
	if [ -n "$$failed" ]; then echo "port budgets failed in$$failed"; exit 1; fi
	for table in $(PORT_BUDGET_TABLES); do cat $$table; echo; done >$(SCRIPTS_DIR)/port_budgets.rst

port_budgets_%:
	$(call logged,port_budgets_$*,$(call budget_inputs,$(call session_mode,$*),$(call session_corner,$*)) \
	  BUDGETS=$(BUDGETS) PORT_BUDGET_TABLE=$(SCRIPTS_DIR)/port_budgets_$*.rst $(STA_RUN) scripts/port_budgets.tcl)

port_budgets_case:
	$(call expect_failure,port_budgets_case,$(call budget_inputs,func,FF) BUDGETS=tests/cases/port_budgets_closed_window.toml \
	  PORT_BUDGET_TABLE=$(SCRIPTS_DIR)/cases/port_budgets_FF.rst $(STA_RUN) scripts/port_budgets.tcl,after the reference against 0 ps)

# Delivered clock table and port budgets of the final layout. The tables are written even where a limit is
# missed, so each check's verdict goes into the report's first line, and only a table that is not written fails.
# usage: make reports RUN=NAME COMMIT=HASH
REPORTS_DIR := doc/reports
CLOCK_TABLES = $(SCRIPTS_DIR)/clock_table_SS.rst $(SCRIPTS_DIR)/clock_table_FF.rst
report_sources = from the final netlists and SS and FF parasitics in $(TOP_OUT) and $(BANK_OUT)

reports:
	@if [ -z "$(RUN)" ] || [ -z "$(COMMIT)" ]; then echo "reports: name the run and its commit, make reports RUN=NAME COMMIT=HASH"; exit 1; fi
	@mkdir -p $(REPORTS_DIR) && rm -f $(CLOCK_TABLES) $(PORT_BUDGET_TABLES) $(SCRIPTS_DIR)/reports_failed.txt
	+@for corner in SS FF; do $(SUBMAKE) clock_table_$$corner || echo clock_table_$$corner >>$(SCRIPTS_DIR)/reports_failed.txt; done
	+@for session in $(PORT_BUDGET_SESSIONS); do $(SUBMAKE) port_budgets_$$session || echo port_budgets_$$session >>$(SCRIPTS_DIR)/reports_failed.txt; done
	@for table in $(CLOCK_TABLES) $(PORT_BUDGET_TABLES); do \
	  if [ ! -s $$table ]; then echo "reports: $$table was not written, see its log in $(SCRIPTS_DIR)"; exit 1; fi; \
	done
	@for report in clock_table port_budgets; do \
	  missed=$$(grep -h "^$$report" $(SCRIPTS_DIR)/reports_failed.txt 2>/dev/null | sed "s/^$${report}_//; s/_/ at /" \
	    | paste -sd , - | sed 's/,/, /g'); \
	  verdict="Every limit was met."; \
	  if [ -n "$$missed" ]; then verdict="The check failed in these sessions: $$missed."; fi; \
	  { echo "Generated by make reports for run $(RUN) at commit $(COMMIT), $(report_sources). $$verdict"; echo; } \
	    >$(REPORTS_DIR)/$$report.rst; \
	done
	for table in $(CLOCK_TABLES); do cat $$table; echo; done >>$(REPORTS_DIR)/clock_table.rst
	for table in $(PORT_BUDGET_TABLES); do cat $$table; echo; done >>$(REPORTS_DIR)/port_budgets.rst
