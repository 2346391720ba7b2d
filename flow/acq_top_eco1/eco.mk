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

# The loss watch with two dwells: a copy of the patched sources with HYP_SLOTS at 46, and the bench's
# test of that size (the sign-off bench runs at 92 slots only). The bench is split and compiled without
# optimization, because an optimized build takes about eight minutes and the unoptimized run only about
# 15 seconds.
ECO1_SLOTS46 := $(ECO1_BUILD)/slots46
ECO1_SLOTS46_FILES = $(patsubst $(ECO1_BUILD)/src/%,$(ECO1_SLOTS46)/%,$(shell $(PYTHON) -c 'import json; \
  design = json.load(open("designs/$(ECO1).json")); print(" ".join(design["files"] + design["bench"]["files"]))'))
ECO1_SLOTS46_MODELS := scripts/models/sky130_fd_sc_hd__sdlclkp_2.v tb/models/acq_sram_model.sv \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv

.PHONY: eco1-bench-slots46
eco1-bench-slots46: $(ECO1_BUILD)/src/applied
	rm -rf $(ECO1_SLOTS46)
	mkdir -p $(ECO1_SLOTS46)
	cp -r $(ECO1_BUILD)/src/rtl $(ECO1_BUILD)/src/tb $(ECO1_SLOTS46)/
	sed -i 's/HYP_SLOTS = 92;/HYP_SLOTS = 46;/' $(ECO1_SLOTS46)/rtl/acq_pkg.sv
	grep -q 'HYP_SLOTS = 46;' $(ECO1_SLOTS46)/rtl/acq_pkg.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --output-split-cfuncs 1000 --output-groups $(JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -j $(JOBS) --top-module acq_tb --Mdir $(ECO1_SLOTS46)/obj -o bench \
	  $(ECO1_SLOTS46_MODELS) $(ECO1_SLOTS46_FILES) > $(ECO1_SLOTS46)/build.log 2>&1 \
	  || { tail -n 20 $(ECO1_SLOTS46)/build.log; exit 1; }
	$(ECO1_SLOTS46)/obj/bench +test=dwell_loss +hyp_slots=46 +period_ns=12.5 > $(ECO1_SLOTS46)/run.log 2>&1
	@grep "lock lost\|BENCH FAIL" $(ECO1_SLOTS46)/run.log || true
	@grep -v "^- " $(ECO1_SLOTS46)/run.log | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $(ECO1_SLOTS46)/run.log \
	  || { echo "bench at 46 slots failed (see $(ECO1_SLOTS46)/run.log)"; exit 1; }

ECO1_SETUP := flow/$(ECO1)/setup.tcl flow/acq_top/setup.tcl

synth-$(ECO1): $(ECO1_BUILD)/1_synth.v
$(ECO1_BUILD)/hash/1_synth: $(ECO1_BUILD)/src/applied $(ECO1_SETUP) $(acq_top_MACROS) flow/synth.tcl FORCE
	$(hash_inputs)
$(ECO1_BUILD)/1_synth.v: $(ECO1_BUILD)/hash/1_synth
	$(call run_stage,$(ECO1),synthesis,$(ECO1_BUILD)/reports/1_synth.log,BLOCK=$(ECO1) yosys -c flow/synth.tcl)
	@cat $(ECO1_BUILD)/reports/1_synth.rpt

# Registers whose next state the patch changed, and the logic to carry for them
ECO1_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
$(ECO1_BUILD)/hash/2_cones: $(ECO1_BUILD)/1_synth.v build/acq_top/1_synth.v build/acq_top/6_final.gds \
		flow/$(ECO1)/changed.tcl flow/$(ECO1)/clock_gate_model.v flow/$(ECO1)/netlist_json.tcl flow/$(ECO1)/cones.py FORCE
	$(hash_inputs)
$(ECO1_BUILD)/2_cones.json: $(ECO1_BUILD)/hash/2_cones
	@mkdir -p $(ECO1_BUILD)/objects
	$(call run_stage,$(ECO1),register comparison,$(ECO1_BUILD)/reports/2_changed.log,yosys -c flow/$(ECO1)/changed.tcl)
	NETLIST_IN=$(ECO1_BUILD)/1_synth.v NETLIST_OUT=$(ECO1_BUILD)/objects/1_synth.json yosys -q -c flow/$(ECO1)/netlist_json.tcl
	NETLIST_IN=build/acq_top/6_final.v NETLIST_OUT=$(ECO1_BUILD)/objects/1_0_final.json yosys -q -c flow/$(ECO1)/netlist_json.tcl
	$(PYTHON) flow/$(ECO1)/cones.py $(ECO1_BUILD)/objects/1_synth.json $(ECO1_BUILD)/objects/1_0_final.json \
	  $(ECO1_BUILD)/reports/2_changed.rpt $(ECO1_LIBERTY) $@ > $(ECO1_BUILD)/reports/2_cones.rpt
	@head -2 $(ECO1_BUILD)/reports/2_cones.rpt

# The patched logic in 1.0's final database
$(ECO1_BUILD)/hash/3_patch: $(ECO1_BUILD)/2_cones.json build/acq_top/6_final.gds $(ECO1_SETUP) \
		flow/$(ECO1)/patch.tcl $(LOAD_INPUTS) FORCE
	$(hash_inputs)
$(ECO1_BUILD)/3_patch.odb: $(ECO1_BUILD)/hash/3_patch
	$(call run_stage,$(ECO1),patch,$(ECO1_BUILD)/reports/3_patch.log,BLOCK=$(ECO1) openroad -no_init -exit flow/$(ECO1)/patch.tcl)
	@cat $(ECO1_BUILD)/reports/3_patch.rpt

# New cells legalized, scan stitched, spares
$(ECO1_BUILD)/hash/4_place: $(ECO1_BUILD)/3_patch.odb $(ECO1_SETUP) $(acq_top_SDC) flow/$(ECO1)/place.tcl \
		flow/$(ECO1)/eco_procs.tcl $(LOAD_INPUTS) FORCE
	$(hash_inputs)
$(ECO1_BUILD)/4_place.odb: $(ECO1_BUILD)/hash/4_place
	$(call run_stage,$(ECO1),placement,$(ECO1_BUILD)/reports/4_place.log,BLOCK=$(ECO1) openroad -no_init -exit flow/$(ECO1)/place.tcl)
	@cat $(ECO1_BUILD)/reports/4_place.rpt

# Area recovered, then the changed nets routed
$(ECO1_BUILD)/hash/5_route: $(ECO1_BUILD)/4_place.odb build/acq_top/6_final.gds $(ECO1_SETUP) $(acq_top_SDC) $(acq_top_MACROS) \
		flow/$(ECO1)/route.tcl flow/$(ECO1)/recover.tcl flow/$(ECO1)/diodes.tcl flow/$(ECO1)/landings.py flow/$(ECO1)/eco_procs.tcl flow/$(ECO1)/restarts.sh flow/routed_setup.tcl flow/fill.tcl flow/grt_layers.tcl \
		flow/scenes.tcl $(LOAD_INPUTS) FORCE
	$(hash_inputs)
$(ECO1_BUILD)/5_route.odb: $(ECO1_BUILD)/hash/5_route
	$(call run_stage,$(ECO1),routing,$(ECO1_BUILD)/reports/5_route.log,BLOCK=$(ECO1) sh flow/$(ECO1)/restarts.sh flow/$(ECO1)/route.tcl $(ECO1_BUILD)/objects/5_route_access_nets.txt)
	@cat $(ECO1_BUILD)/reports/5_route.rpt

# Repair on the ECO's own extraction
$(ECO1_BUILD)/hash/5_1_repair: $(ECO1_BUILD)/5_route.odb $(ECO1_SETUP) $(acq_top_SDC) $(acq_top_MACROS) \
		flow/$(ECO1)/repair.tcl flow/$(ECO1)/recover.tcl flow/$(ECO1)/diodes.tcl flow/$(ECO1)/landings.py flow/$(ECO1)/eco_procs.tcl flow/$(ECO1)/restarts.sh flow/routed_setup.tcl flow/extract.tcl flow/fill.tcl \
		flow/grt_layers.tcl flow/scenes.tcl $(LOAD_INPUTS) FORCE
	$(hash_inputs)
$(ECO1_BUILD)/5_1_repair.odb: $(ECO1_BUILD)/hash/5_1_repair
	$(call run_stage,$(ECO1),repair,$(ECO1_BUILD)/reports/5_1_repair.log,BLOCK=$(ECO1) sh flow/$(ECO1)/restarts.sh flow/$(ECO1)/repair.tcl $(ECO1_BUILD)/objects/5_1_repair_access_nets.txt)
	@cat $(ECO1_BUILD)/reports/5_1_repair.rpt

# Fill in the sites that the repair step left empty
$(ECO1_BUILD)/hash/5_2_fill: $(ECO1_BUILD)/5_1_repair.odb $(ECO1_SETUP) flow/$(ECO1)/fill_holes.tcl $(LOAD_INPUTS) FORCE
	$(hash_inputs)
$(ECO1_BUILD)/5_2_fill.odb: $(ECO1_BUILD)/hash/5_2_fill
	$(call run_stage,$(ECO1),fill,$(ECO1_BUILD)/reports/5_2_fill.log,BLOCK=$(ECO1) openroad -no_init -exit flow/$(ECO1)/fill_holes.tcl)
	@cat $(ECO1_BUILD)/reports/5_2_fill.rpt

# Final database, netlist, parasitics and GDS, by the top's own final stage
.PHONY: final-$(ECO1)
final-$(ECO1): $(ECO1_BUILD)/6_final.gds
$(ECO1_BUILD)/hash/6_final: $(ECO1_BUILD)/5_2_fill.odb $(ECO1_SETUP) $(acq_top_SDC) $(acq_top_MACROS) \
		flow/finish.tcl flow/extract.tcl flow/scenes.tcl $(LOAD_INPUTS) FORCE
	$(hash_inputs)
$(ECO1_BUILD)/6_final.gds: $(ECO1_BUILD)/hash/6_final
	$(call run_stage,$(ECO1),final stage,$(ECO1_BUILD)/reports/6_final.log,BLOCK=$(ECO1) ROUTED_DB=$(ECO1_BUILD)/5_2_fill.odb openroad -no_init -exit flow/finish.tcl)
	@cat $(ECO1_BUILD)/reports/6_final.rpt

# Hand-off views of the ECO's top, by the top's own view script, named after its module
.PHONY: views-$(ECO1)
views-$(ECO1): $(ECO1_BUILD)/views/acq_top.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_BUILD)/views/acq_top_$(corner).lib)

$(ECO1_BUILD)/hash/views: $(ECO1_BUILD)/6_final.gds $(ECO1_SETUP) $(acq_top_SDC) flow/views.tcl $(LOAD_INPUTS) FORCE
	$(hash_inputs)
$(ECO1_BUILD)/views/acq_top.lef: $(ECO1_BUILD)/hash/views
	$(call run_stage,$(ECO1),abstract,$(ECO1_BUILD)/reports/views_lef.log,BLOCK=$(ECO1) VIEW=lef openroad -no_init -exit flow/views.tcl)
$(ECO1_BUILD)/views/acq_top_%.lib: $(ECO1_BUILD)/hash/views
	$(call run_stage,$(ECO1),view $*,$(ECO1_BUILD)/reports/views_$*.log,BLOCK=$(ECO1) VIEW=lib CORNER=$* openroad -no_init -exit flow/views.tcl)

# Picture of the changed region, new cells red and spares blue, for the run record
.PHONY: eco1-picture
eco1-picture: $(ECO1_BUILD)/6_final.gds
	BLOCK=$(ECO1) openroad -no_init -no_splash -exit flow/$(ECO1)/picture_boxes.tcl
	klayout -zz -r scripts/eco_picture.py -rd gds=$(ECO1_BUILD)/6_final.gds \
	  -rd boxes=$(ECO1_BUILD)/reports/6_final_eco_boxes.txt -rd png=$(ECO1_BUILD)/reports/eco1_region.png

# Worst paths through the new cells on the final database, for the run record
.PHONY: eco1-paths
eco1-paths: $(ECO1_BUILD)/6_final.gds
	BLOCK=$(ECO1) openroad -no_init -no_splash -exit flow/$(ECO1)/paths.tcl > $(ECO1_BUILD)/reports/6_final_eco_paths.log 2>&1
	@grep -m2 "slack" $(ECO1_BUILD)/reports/6_final_eco_paths.rpt
