# Hand-off views for chip integration: make handoff-views [HANDOFF_RELEASE=1.1] [HANDOFF_BUILD=folder]

# A build folder with the release's folder from make release-RELEASE
HANDOFF_BUILD ?= build
HANDOFF_RELEASE ?= 1.1

.PHONY: handoff-views

# This checkout's own build gets its release folder made first. Another
# folder (a copy of a signed-off build) is read as it stands. Each level's
# views go to views/LEVEL, and the checksums of its layout, netlist and
# parasitics to views/release-RELEASE.sha256.
handoff-views: $(if $(filter build,$(HANDOFF_BUILD)),release-$(HANDOFF_RELEASE))
	set -e; \
	for level in $(RELEASE_$(HANDOFF_RELEASE)_LEVELS); do \
	  release=$(HANDOFF_BUILD)/release-$(HANDOFF_RELEASE)/$$level; \
	  staging=views/$$level.partial; \
	  rm -rf $$staging; \
	  mkdir -p $$staging; \
	  cp $$release/*.lef $$release/*.lib $$release/scan_map_$$level.txt $$staging/; \
	  for corner in $(HANDOFF_SDC_CORNERS); do \
	    cp $$release/*_$$corner.sdc $$staging/; \
	  done; \
	  PIN_TABLE_DB=$(HANDOFF_BUILD)/$$level/6_final.odb PIN_TABLE_OUT=$$staging/pins_$$level.rst \
	    openroad -no_init -no_splash -exit scripts/pin_table.tcl; \
	  rm -rf views/$$level; \
	  mv $$staging views/$$level; \
	  cp views/$$level/pins_$$level.rst doc/; \
	done; \
	checksums=$(CURDIR)/views/release-$(HANDOFF_RELEASE).sha256; \
	echo "# Checksums of release $(HANDOFF_RELEASE)'s layouts, netlists and parasitics, written by make handoff-views" > $$checksums.partial; \
	cd $(HANDOFF_BUILD)/release-$(HANDOFF_RELEASE); \
	sha256sum $(foreach level,$(RELEASE_$(HANDOFF_RELEASE)_LEVELS),$(level)/6_final.gds $(level)/6_final.v $(level)/6_final_*.spef) >> $$checksums.partial; \
	mv $$checksums.partial $$checksums
