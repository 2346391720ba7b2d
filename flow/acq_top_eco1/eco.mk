# First functional ECO of the released top (release 1.1): make synth-acq_top_eco1, final-acq_top_eco1
#
# The top of release 1.0 stays as its own flow builds it. This ECO patches a
# copy of rtl/, tb/ and model/ under build/acq_top_eco1/src, synthesizes the
# copy, and edits 1.0's final database step by step, one database a step.

ECO1 := acq_top_eco1
ECO1_BUILD := build/$(ECO1)
ECO1_PATCHES := $(sort $(wildcard eco/$(ECO1)/*.patch))
ECO1_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/formal/* model/*.py)

.PHONY: eco1-source synth-$(ECO1)
eco1-source: $(ECO1_BUILD)/src/applied

$(ECO1_BUILD)/hash/source: $(ECO1_SOURCES) $(ECO1_PATCHES) FORCE
	$(hash_inputs)
$(ECO1_BUILD)/src/applied: $(ECO1_BUILD)/hash/source
	rm -rf $(ECO1_BUILD)/src
	mkdir -p $(ECO1_BUILD)/src
	cp -r rtl tb model $(ECO1_BUILD)/src/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -d $(ECO1_BUILD)/src --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

ECO1_SETUP := flow/$(ECO1)/setup.tcl flow/acq_top/setup.tcl

synth-$(ECO1): $(ECO1_BUILD)/1_synth.v
$(ECO1_BUILD)/hash/1_synth: $(ECO1_BUILD)/src/applied $(ECO1_SETUP) $(acq_top_MACROS) flow/synth.tcl FORCE
	$(hash_inputs)
$(ECO1_BUILD)/1_synth.v: $(ECO1_BUILD)/hash/1_synth
	$(call run_stage,$(ECO1),synthesis,$(ECO1_BUILD)/reports/1_synth.log,BLOCK=$(ECO1) yosys -c flow/synth.tcl)
	@cat $(ECO1_BUILD)/reports/1_synth.rpt
