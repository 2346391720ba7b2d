# Hand-off views for chip integration: make handoff-views [HANDOFF_BUILD=folder]

# A build folder of both levels, with its release folder from make release
HANDOFF_BUILD ?= build
HANDOFF_LEVELS := acq_bank acq_top

.PHONY: handoff-views

# This checkout's own build gets its release folder made first. Another
# folder (a copy of a signed-off build) is read as it stands.
handoff-views: $(if $(filter build,$(HANDOFF_BUILD)),release)
	set -e; \
	for level in $(HANDOFF_LEVELS); do \
	  release=$(HANDOFF_BUILD)/release/$$level; \
	  staging=views/$$level.partial; \
	  rm -rf $$staging; \
	  mkdir -p $$staging; \
	  cp $$release/$$level.lef $$release/$${level}_*.lib $$release/scan_map_$$level.txt $$staging/; \
	  for sdc in $$release/$${level}_*.sdc; do \
	    name=$$(basename $$sdc); \
	    { echo "# Copy of constraints/$$name, written by make handoff-views"; cat $$sdc; } > $$staging/$$name; \
	  done; \
	  PIN_TABLE_DB=$(HANDOFF_BUILD)/$$level/6_final.odb PIN_TABLE_OUT=$$staging/pins_$$level.rst \
	    openroad -no_init -no_splash -exit scripts/pin_table.tcl; \
	  rm -rf views/$$level; \
	  mv $$staging views/$$level; \
	  cp views/$$level/pins_$$level.rst doc/; \
	done; \
	checksums=$(CURDIR)/views/release.sha256; \
	echo "# Checksums of the release folder's layouts, netlists and parasitics, written by make handoff-views" > $$checksums.partial; \
	cd $(HANDOFF_BUILD)/release; \
	sha256sum $(foreach level,$(HANDOFF_LEVELS),$(level)/6_final.gds $(level)/6_final.v $(level)/6_final_*.spef) >> $$checksums.partial; \
	mv $$checksums.partial $$checksums
