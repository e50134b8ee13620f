.PHONY: synth synth-timing

# sources come from each level's design file, so synthesis and sign-off read the same list
design_files = $(sort $(wildcard $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))))

BANK_RTL := $(call design_files,designs/icache_bank.json)
TOP_RTL := $(call design_files,designs/icache.json)

SYNTH_SCRIPTS := flow/synth/synth.tcl flow/synth/abc.script flow/synth/synth.mk

synth: $(BUILD)/icache_bank/1_synth.v $(BUILD)/icache/1_synth.v

$(BUILD)/icache_bank/1_synth.sha: FORCE ; $(call content_hash,$(BANK_RTL) $(SYNTH_SCRIPTS))
$(BUILD)/icache/1_synth.sha: FORCE ; $(call content_hash,$(TOP_RTL) $(SYNTH_SCRIPTS))

$(BUILD)/icache_bank/1_synth.v: $(BUILD)/icache_bank/1_synth.sha
	mkdir -p $(BUILD)/synth_work/icache_bank
	SYNTH_TOP=icache_bank SYNTH_FILES="$(BANK_RTL)" SYNTH_BLACKBOXES= \
	SYNTH_NETLIST=$@.partial SYNTH_STAT=$(@D)/1_synth.stat SYNTH_WORK=$(BUILD)/synth_work/icache_bank \
	SYNTH_ABC_SCRIPT=flow/synth/abc.script THREADS=$(THREADS) \
	yosys -q -l $(@D)/1_synth.log -c flow/synth/synth.tcl
	mv $@.partial $@

$(BUILD)/icache/1_synth.v: $(BUILD)/icache/1_synth.sha
	mkdir -p $(BUILD)/synth_work/icache
	SYNTH_TOP=icache SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=icache_bank \
	SYNTH_NETLIST=$@.partial SYNTH_STAT=$(@D)/1_synth.stat SYNTH_WORK=$(BUILD)/synth_work/icache \
	SYNTH_ABC_SCRIPT=flow/synth/abc.script THREADS=$(THREADS) \
	yosys -q -l $(@D)/1_synth.log -c flow/synth/synth.tcl
	mv $@.partial $@

# netlist timing at the slow corner, for rtl feedback before placement
synth-timing: $(BUILD)/icache_bank/1_synth.timing $(BUILD)/icache/1_synth.timing

$(BUILD)/icache_bank/1_synth.timing: $(BUILD)/icache_bank/1_synth.v constraints/icache_bank.func.sdc flow/synth/synth_timing.tcl
	TIMING_TOP=icache_bank TIMING_NETLIST=$< TIMING_SDC=constraints/icache_bank.func.sdc \
	TIMING_REPORT=$@.partial TIMING_WORK=$(BUILD)/synth_work/icache_bank \
	TIMING_MODEL=$(BUILD)/synth_work/icache_bank/icache_bank_synth.lib THREADS=$(THREADS) \
	openroad -no_init -no_splash -exit flow/synth/synth_timing.tcl > $(BUILD)/synth_work/icache_bank/timing.log
	mv $@.partial.check $@.check
	mv $@.partial $@

$(BUILD)/icache/1_synth.timing: $(BUILD)/icache/1_synth.v $(BUILD)/icache_bank/1_synth.timing constraints/icache.func.sdc flow/synth/synth_timing.tcl
	TIMING_TOP=icache TIMING_NETLIST=$< TIMING_SDC=constraints/icache.func.sdc \
	TIMING_REPORT=$@.partial TIMING_WORK=$(BUILD)/synth_work/icache \
	TIMING_BLOCKS="icache_bank $(BUILD)/icache_bank/1_synth.v" \
	TIMING_VIEWS=$(BUILD)/synth_work/icache_bank/icache_bank_synth.lib THREADS=$(THREADS) \
	openroad -no_init -no_splash -exit flow/synth/synth_timing.tcl > $(BUILD)/synth_work/icache/timing.log
	mv $@.partial.check $@.check
	mv $@.partial $@
