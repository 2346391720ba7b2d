# Stand-alone SDCs for the level above: make handoff-sdc-acq_top, handoff-sdc-check-acq_top, handoff-sdc-bad

# Final layouts are read from HANDOFF_SDC_BUILD, and the SDCs are written
# to HANDOFF_SDC_OUT/LEVEL/views, one a mode and corner.
HANDOFF_SDC_BUILD ?= build
HANDOFF_SDC_OUT ?= $(HANDOFF_SDC_BUILD)
HANDOFF_SDC_LEVELS := acq_bank acq_top acq_top_eco1
HANDOFF_SDC_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: handoff-sdc-bad

define handoff_sdc_file
$(HANDOFF_SDC_OUT)/$(1)/views/$(2)_$(3)_$(4).sdc: $(HANDOFF_SDC_BUILD)/$(1)/6_final.gds $$($(1)_HANDOFF_INPUTS) scripts/handoff_sdc.tcl
	$$(call run_stage,$(1),hand-off SDC $(3) $(4),$(HANDOFF_SDC_OUT)/$(1)/reports/handoff_sdc_$(3)_$(4).log,\
	  SDC_LEVEL=$(1) SDC_MODE=$(3) SDC_CORNER=$(4) SDC_BUILD=$(HANDOFF_SDC_BUILD) SDC_FILE=$$@ \
	  SDC_FIGURES=$(HANDOFF_SDC_OUT)/$(1)/reports/handoff_sdc_$(3)_$(4).tsv \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl)
endef

define handoff_sdc_rules
$(1)_HANDOFF_MODULE := $$(call setup_value,$(1),$$$$top_module)
$(1)_HANDOFF_MODES := $$(call setup_value,$(1),[dict keys $$$$mode_sdcs])
$(1)_HANDOFF_INPUTS := flow/$(1)/setup.tcl $$(call setup_value,$(1),[join [dict values $$$$mode_sdcs]]) \
  $$(patsubst build/%,$(HANDOFF_SDC_BUILD)/%,$$(call setup_value,$(1),"$$$$macro_lefs [join [dict values $$$$macro_libs]]"))
$(1)_HANDOFF_SDCS := $$(foreach mode,$$($(1)_HANDOFF_MODES),$$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(HANDOFF_SDC_OUT)/$(1)/views/$$($(1)_HANDOFF_MODULE)_$$(mode)_$$(corner).sdc))

$$(foreach mode,$$($(1)_HANDOFF_MODES),$$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $$(eval $$(call handoff_sdc_file,$(1),$$($(1)_HANDOFF_MODULE),$$(mode),$$(corner)))))

.PHONY: handoff-sdc-$(1) handoff-sdc-check-$(1)
handoff-sdc-$(1): $$($(1)_HANDOFF_SDCS)

# Each SDC is read in an sta session of its own, and every mode and corner
# runs before the check fails.
handoff-sdc-check-$(1): $$($(1)_HANDOFF_SDCS)
	@reports=$(HANDOFF_SDC_OUT)/$(1)/reports; failed=0; \
	for mode in $$($(1)_HANDOFF_MODES); do \
	  for corner in $(HANDOFF_SDC_CORNERS); do \
	    log=$$$$reports/handoff_sdc_check_$$$${mode}_$$$$corner.log; \
	    SDC_LEVEL=$(1) SDC_MODE=$$$$mode SDC_CORNER=$$$$corner SDC_BUILD=$(HANDOFF_SDC_BUILD) \
	      SDC_FILE=$(HANDOFF_SDC_OUT)/$(1)/views/$$($(1)_HANDOFF_MODULE)_$$$${mode}_$$$$corner.sdc \
	      SDC_FIGURES=$$$$reports/handoff_sdc_$$$${mode}_$$$$corner.tsv \
	      sta -no_init -no_splash -threads 1 -exit scripts/check_handoff_sdc.tcl > $$$$log 2>&1 || failed=1; \
	    grep -h "^FAIL\|^handoff sdc check" $$$$log || { echo "$$$$log: no verdict"; failed=1; }; \
	  done; \
	done; \
	echo "Worst slack (ns), original SDC against stand-alone, and the widest difference at any port"; \
	grep -h "^slack " $$$$reports/handoff_sdc_check_*.log; \
	exit $$$$failed
endef

$(foreach level,$(HANDOFF_SDC_LEVELS),$(eval $(call handoff_sdc_rules,$(level))))

# Each bad input, the bank's functional SDC at ss with a case's lines added,
# must fail the check on its own item.
HANDOFF_SDC_GOOD := $(HANDOFF_SDC_OUT)/acq_bank/views/acq_bank_func_ss_100C_1v60.sdc

handoff-sdc-bad: $(HANDOFF_SDC_GOOD)
	@bad=$(HANDOFF_SDC_OUT)/acq_bank/reports/handoff_sdc_bad; \
	mkdir -p $$bad; \
	for edit in tests/cases/handoff_sdc_bad/*.sdc; do \
	  case=$$(basename $$edit .sdc); \
	  item=$$(sed -n 's/^# fails: //p' $$edit); \
	  [ -n "$$item" ] || { echo "$$edit: no item named"; exit 1; }; \
	  cat $(HANDOFF_SDC_GOOD) $$edit > $$bad/$$case.sdc; \
	  if SDC_LEVEL=acq_bank SDC_MODE=func SDC_CORNER=ss_100C_1v60 SDC_BUILD=$(HANDOFF_SDC_BUILD) \
	    SDC_FILE=$$bad/$$case.sdc SDC_FIGURES=$(HANDOFF_SDC_OUT)/acq_bank/reports/handoff_sdc_func_ss_100C_1v60.tsv \
	    sta -no_init -no_splash -threads 1 -exit scripts/check_handoff_sdc.tcl > $$bad/$$case.log 2>&1; then \
	    echo "$$edit: check passed"; exit 1; \
	  fi; \
	  grep -q "^FAIL  $$item " $$bad/$$case.log || { echo "$$edit: $$item did not fail"; exit 1; }; \
	  echo "$$edit: $$item fails"; \
	done
