# Physical flow, per block and stage: make synth-acq_bank, place-acq_top, final-acq_bank, views-acq_bank

THREADS ?= 8
FLOW_BLOCKS := acq_bank acq_top
# Blocks whose final stage reads a post-route ECO (flow/eco.tcl) on extracted
# parasitics. The bank's extracted figures need no repair (no slew or
# capacitance misses, setup +1.98 ns and hold +0.08 ns on its own extraction).
ECO_BLOCKS := acq_top
export THREADS

# Each stage reruns when the content of its inputs changes. A stamp file holds
# the hash of the inputs and is rewritten only when that hash differs, so a
# touched but unchanged file never reruns a stage.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo "THREADS=$(THREADS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage's tool into its log. A failed stage leaves no output behind,
# so that the next make runs it again.
define run_stage
	@mkdir -p $(dir $(3))
	@echo "$(1) $(2): log in $(3)"
	@start=$$(date +%s); \
	$(4) > $(3) 2>&1; status=$$?; \
	echo "elapsed_seconds $$(( $$(date +%s) - start ))" >> $(3); \
	if [ $$status -ne 0 ]; then rm -f $@; tail -n 20 $(3); echo "$(1) $(2) failed"; exit $$status; fi
endef

# Run-time SRAM views
PLATFORM_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
PLATFORM_VIEWS := $(foreach macro,$(PLATFORM_SRAMS),build/platform/$(macro).lef build/platform/$(macro)_TT_1p8V_25C.lib)

$(PLATFORM_VIEWS) &: flow/platform/sram_views.tcl
	tclsh flow/platform/sram_views.tcl build/platform

# Run-time cell LEF, read by every OpenROAD stage through flow/load.tcl, so
# each stage hashes the two together
CELL_LEF := build/platform/sky130_fd_sc_hd.lef
$(CELL_LEF): flow/platform/cell_lef.tcl $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
	tclsh flow/platform/cell_lef.tcl build/platform
LOAD_INPUTS := flow/load.tcl $(CELL_LEF)

.PHONY: platform FORCE
platform: $(PLATFORM_VIEWS) $(CELL_LEF)
FORCE:

# A block's RTL list, SDC and macro views are the ones that its setup.tcl names
setup_value = $(if $(wildcard flow/$(1)/setup.tcl),$(shell echo 'source flow/$(1)/setup.tcl; puts $(2)' | tclsh))

define block_rules
$(1)_SETUP := flow/$(1)/setup.tcl
$(1)_RTL := $$(call setup_value,$(1),$$$$rtl_files)
$(1)_SDC := $$(call setup_value,$(1),[join [dict values $$$$mode_sdcs]])
$(1)_MACROS := $$(call setup_value,$(1),"$$$$macro_lefs [join [dict values $$$$macro_libs]]")

.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
place-$(1): build/$(1)/3_place.odb

build/$(1)/hash/1_synth: $$($(1)_RTL) $$($(1)_SETUP) $$($(1)_MACROS) flow/synth.tcl FORCE
	$$(hash_inputs)
build/$(1)/1_synth.v: build/$(1)/hash/1_synth
	$$(call run_stage,$(1),synthesis,build/$(1)/reports/1_synth.log,BLOCK=$(1) yosys -c flow/synth.tcl)
	@cat build/$(1)/reports/1_synth.rpt

build/$(1)/hash/2_floorplan: build/$(1)/1_synth.v $$($(1)_SETUP) $$($(1)_SDC) $$($(1)_MACROS) \
		$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl) flow/floorplan.tcl $(LOAD_INPUTS) FORCE
	$$(hash_inputs)
build/$(1)/2_floorplan.odb: build/$(1)/hash/2_floorplan
	$$(call run_stage,$(1),floorplan,build/$(1)/reports/2_floorplan.log,BLOCK=$(1) openroad -no_init -exit flow/floorplan.tcl)
	@cat build/$(1)/reports/2_floorplan.rpt

build/$(1)/hash/3_place: build/$(1)/2_floorplan.odb $$($(1)_SETUP) $$($(1)_SDC) $$($(1)_MACROS) \
		flow/place.tcl flow/scan.tcl flow/fanout.tcl flow/scenes.tcl $(LOAD_INPUTS) FORCE
	$$(hash_inputs)
build/$(1)/3_place.odb: build/$(1)/hash/3_place
	$$(call run_stage,$(1),placement,build/$(1)/reports/3_place.log,BLOCK=$(1) openroad -no_init -exit flow/place.tcl)
	@cat build/$(1)/reports/3_place.rpt
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call block_rules,$(block))))

# Clock tree, routing and the final stage
define late_rules
.PHONY: cts-$(1) route-$(1) final-$(1)
cts-$(1): build/$(1)/4_cts.odb
route-$(1): build/$(1)/5_route.odb
final-$(1): build/$(1)/6_final.gds

build/$(1)/hash/4_cts: build/$(1)/3_place.odb $$($(1)_SETUP) $$($(1)_SDC) $$($(1)_MACROS) \
		flow/cts.tcl flow/scenes.tcl flow/$(1)/clock.tcl $$(wildcard flow/$(1)/clock_procs.tcl) $(LOAD_INPUTS) FORCE
	$$(hash_inputs)
build/$(1)/4_cts.odb: build/$(1)/hash/4_cts
	$$(call run_stage,$(1),clock tree,build/$(1)/reports/4_cts.log,BLOCK=$(1) openroad -no_init -exit flow/cts.tcl)
	@cat build/$(1)/reports/4_cts.rpt

build/$(1)/hash/5_route: build/$(1)/4_cts.odb $$($(1)_SETUP) $$($(1)_SDC) $$($(1)_MACROS) \
		flow/route.tcl flow/routed_setup.tcl flow/fill.tcl flow/grt_layers.tcl flow/scenes.tcl $$(wildcard flow/$(1)/eco.tcl flow/$(1)/clock_route.tcl flow/$(1)/clock_procs.tcl) $(LOAD_INPUTS) FORCE
	$$(hash_inputs)
build/$(1)/5_route.odb: build/$(1)/hash/5_route
	$$(call run_stage,$(1),routing,build/$(1)/reports/5_route.log,BLOCK=$(1) openroad -no_init -exit flow/route.tcl)
	@cat build/$(1)/reports/5_route.rpt

# Post-route ECO on extracted parasitics, for the blocks that have it
build/$(1)/hash/5_1_eco: build/$(1)/5_route.odb $$($(1)_SETUP) $$($(1)_SDC) $$($(1)_MACROS) \
		flow/eco.tcl flow/routed_setup.tcl flow/extract.tcl flow/fill.tcl flow/grt_layers.tcl flow/scenes.tcl $$(wildcard flow/$(1)/eco_edits.tcl flow/$(1)/clock_procs.tcl flow/$(1)/clock_split.tcl flow/$(1)/clock_trim.tcl) $(LOAD_INPUTS) FORCE
	$$(hash_inputs)
build/$(1)/5_1_eco.odb: build/$(1)/hash/5_1_eco
	$$(call run_stage,$(1),post-route ECO,build/$(1)/reports/5_1_eco.log,BLOCK=$(1) openroad -no_init -exit flow/eco.tcl)
	@cat build/$(1)/reports/5_1_eco.rpt

# The GDS stands for the final stage's outputs: database, DEF, netlist,
# parasitics at each corner and the GDS itself
$(1)_ROUTED := build/$(1)/$(if $(filter $(1),$(ECO_BLOCKS)),5_1_eco,5_route).odb
build/$(1)/hash/6_final: $$($(1)_ROUTED) $$($(1)_SETUP) $$($(1)_SDC) $$($(1)_MACROS) \
		flow/finish.tcl flow/extract.tcl flow/scenes.tcl $(LOAD_INPUTS) FORCE
	$$(hash_inputs)
build/$(1)/6_final.gds: build/$(1)/hash/6_final
	$$(call run_stage,$(1),final stage,build/$(1)/reports/6_final.log,BLOCK=$(1) ROUTED_DB=$$($(1)_ROUTED) openroad -no_init -exit flow/finish.tcl)
	@cat build/$(1)/reports/6_final.rpt
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call late_rules,$(block))))

# Views of a hardened block for the level above, from its routed database
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_BLOCKS := acq_bank acq_top

define view_rules
.PHONY: views-$(1)
views-$(1): build/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib)

build/$(1)/hash/views: build/$(1)/6_final.gds $$($(1)_SETUP) $$($(1)_SDC) flow/views.tcl $(LOAD_INPUTS) FORCE
	$$(hash_inputs)
build/$(1)/views/$(1).lef: build/$(1)/hash/views
	$$(call run_stage,$(1),abstract,build/$(1)/reports/views_lef.log,BLOCK=$(1) VIEW=lef openroad -no_init -exit flow/views.tcl)
build/$(1)/views/$(1)_%.lib: build/$(1)/hash/views
	$$(call run_stage,$(1),view $$*,build/$(1)/reports/views_$$*.log,BLOCK=$(1) VIEW=lib CORNER=$$* openroad -no_init -exit flow/views.tcl)
endef

$(foreach block,$(VIEW_BLOCKS),$(eval $(call view_rules,$(block))))
