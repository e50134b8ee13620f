HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_checks
PYTHON_EXE ?= python3
STA ?= sta

# each level's views are written beside its stage files, unless TOP_VIEW_DIR or BANK_VIEW_DIR names another folder
TOP_VIEW_DIR ?= $(TOP_DIR)
BANK_VIEW_DIR ?= $(BANK_DIR)

HANDOFF_CORNERS := SS TT FF
HANDOFF_REPORTS := doc/reports/clock_table.rst doc/reports/port_budgets.rst
HANDOFF_LIMITS := signoff/icache_bank.limits.toml signoff/icache.limits.toml

.PHONY: handoff handoff_views handoff_checks handoff_cases handoff_check_sums handoff_check_views handoff_check_gds handoff_check_spef \
  handoff_case_sums handoff_case_lef handoff_case_lib handoff_case_gds handoff_case_spef

# extracted wires by corner, one session each, with the flow's extraction rules
$(BANK_VIEW_DIR)/extract.sha: FORCE ; $(call content_hash,$(FLOW_LIB) flow/icache_bank/setup.tcl flow/handoff/extract.tcl)
$(BANK_VIEW_DIR)/icache_bank_%.spef: $(BANK_VIEW_DIR)/extract.sha $(BANK_DIR)/6_final.odb
	LEVEL=icache_bank CORNERS=$* VIEW_DIR=$(BANK_VIEW_DIR) $(FLOW_RUN) -log $(BANK_VIEW_DIR)/extract_$*.log flow/handoff/extract.tcl

$(TOP_VIEW_DIR)/extract.sha: FORCE ; $(call content_hash,$(FLOW_LIB) flow/icache/setup.tcl flow/handoff/extract.tcl)
$(TOP_VIEW_DIR)/icache_%.spef: $(TOP_VIEW_DIR)/extract.sha $(TOP_DIR)/6_final.odb
	LEVEL=icache CORNERS=$* VIEW_DIR=$(TOP_VIEW_DIR) $(FLOW_RUN) -log $(TOP_VIEW_DIR)/extract_$*.log flow/handoff/extract.tcl

# the top's abstract, and its timing view by corner on that corner's wires, each in a session of its own
$(TOP_VIEW_DIR)/abstract.sha: FORCE ; $(call content_hash,$(FLOW_LIB) flow/icache/setup.tcl flow/icache/abstract.tcl)
$(TOP_VIEW_DIR)/icache.lef: $(TOP_VIEW_DIR)/abstract.sha $(TOP_DIR)/6_final.odb
	VIEW_DIR=$(TOP_VIEW_DIR) $(FLOW_RUN) -log $(TOP_VIEW_DIR)/abstract.log flow/icache/abstract.tcl

$(TOP_VIEW_DIR)/timing_model.sha: FORCE ; $(call content_hash,$(FLOW_LIB) flow/icache/setup.tcl flow/icache/timing_model.tcl constraints/icache.func.sdc)
$(TOP_VIEW_DIR)/icache_%.lib: $(TOP_VIEW_DIR)/timing_model.sha $(TOP_DIR)/6_final.odb $(TOP_VIEW_DIR)/icache_%.spef $(BANK_DIR)/icache_bank_%.lib
	CORNERS=$* SPEF=$(TOP_VIEW_DIR)/icache_$*.spef VIEW_DIR=$(TOP_VIEW_DIR) $(FLOW_RUN) \
	  -log $(TOP_VIEW_DIR)/timing_model_$*.log flow/icache/timing_model.tcl

# what each level hands over, under the name it keeps in the hand-off folder
# usage: SOURCE=NAME pairs
HANDOFF_FILES_icache_bank := $(BANK_DIR)/6_final.gds=icache_bank.gds $(BANK_DIR)/icache_bank.lef=icache_bank.lef \
  $(BANK_DIR)/6_final.v=icache_bank.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(BANK_DIR)/icache_bank_$(corner).lib=icache_bank_$(corner).lib \
    $(BANK_VIEW_DIR)/icache_bank_$(corner).spef=icache_bank_$(corner).spef) \
  constraints/icache_bank.func.sdc=icache_bank.func.sdc constraints/icache_bank.shift.sdc=icache_bank.shift.sdc \
  signoff/icache_bank.budgets.toml=icache_bank.budgets.toml
HANDOFF_FILES_icache := $(TOP_DIR)/6_final.gds=icache.gds $(TOP_VIEW_DIR)/icache.lef=icache.lef $(TOP_DIR)/6_final.v=icache.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/icache_$(corner).lib=icache_$(corner).lib \
    $(TOP_VIEW_DIR)/icache_$(corner).spef=icache_$(corner).spef) \
  constraints/icache.func.sdc=icache.func.sdc constraints/icache.shift.sdc=icache.shift.sdc
handoff_sources = $(foreach pair,$(HANDOFF_FILES_$(1)),$(firstword $(subst =, ,$(pair))))

handoff_views: $(call handoff_sources,icache_bank) $(call handoff_sources,icache)

# the folder: each level's views, the reports, the SRAM power table, a README and the checksums.
# The reports come from their own generator and are only copied, so a missing one stops the hand-off.
$(HANDOFF_DIR)/SHA256SUMS: $(call handoff_sources,icache_bank) $(call handoff_sources,icache) $(HANDOFF_LIMITS) \
  flow/handoff/sram_power.py flow/handoff/write_readme.py FORCE
	@if [ "$(BANK_VIEW_SOURCE)" != 6_final ]; then echo "handoff: the bank's views come from $(BANK_VIEW_SOURCE), not its final layout"; exit 1; fi
	@for report in $(HANDOFF_REPORTS); do \
	  if [ ! -f $$report ]; then echo "handoff: missing $$report, written by its own generator"; exit 1; fi; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/icache_bank $(HANDOFF_DIR)/icache $(HANDOFF_DIR)/reports
	for pair in $(HANDOFF_FILES_icache_bank); do cp $${pair%%=*} $(HANDOFF_DIR)/icache_bank/$${pair#*=} || exit 1; done
	for pair in $(HANDOFF_FILES_icache); do cp $${pair%%=*} $(HANDOFF_DIR)/icache/$${pair#*=} || exit 1; done
	cp $(HANDOFF_REPORTS) $(HANDOFF_DIR)/reports/
	$(PYTHON_EXE) flow/handoff/sram_power.py --limits $(HANDOFF_LIMITS) --netlist icache_bank=$(BANK_DIR)/6_final.v \
	  --netlist icache=$(TOP_DIR)/6_final.v --out $(HANDOFF_DIR)/sram_power.txt
	$(PYTHON_EXE) flow/handoff/write_readme.py --folder $(HANDOFF_DIR) --out $(HANDOFF_DIR)/README.txt
	cd $(HANDOFF_DIR) && find . -type f ! -name 'SHA256SUMS*' | sort | xargs sha256sum > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

handoff: handoff_checks
	@echo "hand-off views in $(HANDOFF_DIR), read-back logs in $(HANDOFF_CHECK_DIR)"

# read-back of the folder's copies, each in the tool that uses the view
handoff_checks: handoff_check_sums handoff_check_views handoff_check_gds handoff_check_spef
handoff_check_views: handoff_check_views_icache_bank handoff_check_views_icache
handoff_check_gds: handoff_check_gds_icache_bank handoff_check_gds_icache
handoff_check_spef: $(foreach level,icache_bank icache,$(foreach corner,$(HANDOFF_CORNERS),handoff_check_spef_$(level)_$(corner)))

handoff_check_sums: $(HANDOFF_DIR)/SHA256SUMS
	cd $(HANDOFF_DIR) && sha256sum --quiet --strict -c SHA256SUMS
	@echo "$$(wc -l <$(HANDOFF_DIR)/SHA256SUMS) checksums match"

# abstract and timing views in OpenROAD: every netlist port on the LEF and the Liberty, a wrapper linked, the SDC timed
# usage: $(call read_views,LEVEL,LEF,LIBERTY_FOLDER,LOG)
read_views = DESIGN=$(1) VIEW_LEF=$(2) VIEW_LIB_DIR=$(3) NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SDC=$(HANDOFF_DIR)/$(1)/$(1).func.sdc \
  WORK_DIR=$(HANDOFF_CHECK_DIR)/views_$(1) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(4) flow/handoff/read_views.tcl

handoff_check_views_%: $(HANDOFF_DIR)/SHA256SUMS
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call read_views,$*,$(HANDOFF_DIR)/$*/$*.lef,$(HANDOFF_DIR)/$*,$(HANDOFF_CHECK_DIR)/views_$*.log) >/dev/null 2>&1 || \
	  { grep -v '^\[INFO' $(HANDOFF_CHECK_DIR)/views_$*.log | tail -n 20; exit 1; }
	@grep -E '^(LEF|Liberty|linked|wrapper)' $(HANDOFF_CHECK_DIR)/views_$*.log

# layout in KLayout: one top cell, the placed blocks and memories, no empty cell but the memories, outline as the abstract
GDS_INSTANCES_icache_bank := --instances fakeram_256x128=2 --instances fakeram_32x46=4
GDS_INSTANCES_icache := --instances icache_bank=4 --instances fakeram7_64x256=3
read_gds = $(PYTHON_EXE) flow/handoff/read_gds.py --gds $(2) --top $(1) --lef $(HANDOFF_DIR)/$(1)/$(1).lef \
  $(GDS_INSTANCES_$(1)) --allow-empty 'fakeram.*'

handoff_check_gds_%: $(HANDOFF_DIR)/SHA256SUMS
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call read_gds,$*,$(HANDOFF_DIR)/$*/$*.gds) >$(HANDOFF_CHECK_DIR)/gds_$*.log 2>&1 || \
	  { cat $(HANDOFF_CHECK_DIR)/gds_$*.log; exit 1; }
	@cat $(HANDOFF_CHECK_DIR)/gds_$*.log

# parasitics in OpenSTA against the level's netlist, one corner a session; the top's banks are the bank's timing view
# usage: $(call read_spef,LEVEL,CORNER,SPEF)
SPEF_BLOCK_icache = $(HANDOFF_DIR)/icache_bank/icache_bank_$(1).lib
read_spef = DESIGN=$(1) CORNER=$(2) SPEF=$(3) NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v BLOCK_LIB=$(call SPEF_BLOCK_$(1),$(2)) \
  $(STA) -no_init -exit -threads $(THREADS) flow/handoff/read_spef.tcl

spef_corner = $(lastword $(subst _, ,$(1)))
spef_level = $(patsubst %_$(call spef_corner,$(1)),%,$(1))

handoff_check_spef_%: $(HANDOFF_DIR)/SHA256SUMS
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call read_spef,$(call spef_level,$*),$(call spef_corner,$*),$(HANDOFF_DIR)/$(call spef_level,$*)/$*.spef) \
	  >$(HANDOFF_CHECK_DIR)/spef_$*.log 2>&1 || { grep -v '^no load' $(HANDOFF_CHECK_DIR)/spef_$*.log | tail -n 20; exit 1; }
	@grep '^SPEF' $(HANDOFF_CHECK_DIR)/spef_$*.log

# each read-back fails once on a bad input from tests/cases
handoff_cases: handoff_case_sums handoff_case_lef handoff_case_lib handoff_case_gds handoff_case_spef
handoff_case_%: private SCRIPTS_DIR = $(HANDOFF_CHECK_DIR)
CASE_DIR = $(HANDOFF_CHECK_DIR)/cases
BANK_HANDOFF = $(HANDOFF_DIR)/icache_bank

handoff_case_sums: $(HANDOFF_DIR)/SHA256SUMS
	$(call expect_failure,handoff_case_sums,(cd $(HANDOFF_DIR) && sha256sum --quiet --strict -c $(abspath tests/cases/handoff_wrong_sums.txt)),README.txt: FAILED)

handoff_case_lef: $(HANDOFF_DIR)/SHA256SUMS
	$(call expect_failure,handoff_case_lef,$(call read_views,icache_bank,tests/cases/icache_bank_missing_pins.lef,$(BANK_HANDOFF),$(CASE_DIR)/views_lef.log),LEF has no pin)

# the slow view is cut short, the others are the folder's own
handoff_case_lib: $(HANDOFF_DIR)/SHA256SUMS
	@mkdir -p $(CASE_DIR)/truncated_lib
	cp tests/cases/icache_bank_truncated.lib $(CASE_DIR)/truncated_lib/icache_bank_SS.lib
	cp $(BANK_HANDOFF)/icache_bank_TT.lib $(BANK_HANDOFF)/icache_bank_FF.lib $(CASE_DIR)/truncated_lib/
	$(call expect_failure,handoff_case_lib,$(call read_views,icache_bank,$(BANK_HANDOFF)/icache_bank.lef,$(CASE_DIR)/truncated_lib,$(CASE_DIR)/views_lib.log),icache_bank_SS.lib line)

handoff_case_gds: $(HANDOFF_DIR)/SHA256SUMS
	@mkdir -p $(CASE_DIR)
	$(PYTHON_EXE) tests/cases/handoff_gds_empty_bank.py $(HANDOFF_DIR)/icache/icache.gds $(CASE_DIR)/empty_bank.gds
	$(call expect_failure,handoff_case_gds,$(call read_gds,icache,$(CASE_DIR)/empty_bank.gds),empty cell icache_bank)

handoff_case_spef: $(HANDOFF_DIR)/SHA256SUMS
	$(call expect_failure,handoff_case_spef,$(call read_spef,icache_bank,SS,tests/cases/icache_bank_truncated.spef),does not annotate icache_bank)
