# Hand-off set for chip integration

# Sign-off runs and folders
# Each level is handed off from its sign-off run, whose verdict must be SIGNOFF PASS. HANDOFF_ALLOW_OPEN=1
# also takes an OPEN run, and the manifest then says that the set is not signed off.
HANDOFF_DIR = build/handoff
HANDOFF_SCRATCH = build/handoff_work
HANDOFF_SIGNOFF_TOP ?= $(SIGNOFF_OUT)/baelo_bsa
HANDOFF_SIGNOFF_TILE ?= $(SIGNOFF_OUT)/bsa_tile
HANDOFF_ALLOW_OPEN ?= 0
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS = slow typical fast
HANDOFF_CODE_slow = SS
HANDOFF_CODE_typical = TT
HANDOFF_CODE_fast = FF
HANDOFF_PY = python3 $(PROJECT_ROOT)/scripts/handoff.py
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Top views through the flow
# views.tcl writes into the results folder of the flow variant TOP_HANDOFF, which must hold the same database
# as TOP_RESULTS. The top's typical view needs the tile's typical view and the SRAMs, which the top's flow
# settings leave out.
HANDOFF_VIEW_RESULTS = $(WORK_HOME)/results/asap7/baelo_bsa/$(TOP_HANDOFF)
HANDOFF_VIEW_LOGS = $(WORK_HOME)/logs/asap7/baelo_bsa/$(TOP_HANDOFF)
HANDOFF_TOP_ORFS = $(TOP_ORFS) NUM_CORES=$(HANDOFF_THREADS) FLOW_VARIANT=$(TOP_HANDOFF) TILE_VIEWS=$(abspath $(TILE_RESULTS)) \
	ADDITIONAL_TYP_LIBS='$$(TILE_VIEWS)/bsa_tile_typical.lib $$(SRAM_LIBS)'
HANDOFF_ROLE_slow = SLOW
HANDOFF_ROLE_typical = TYPICAL
HANDOFF_ROLE_fast = FAST

# Inputs of each level
HANDOFF_TILE_INPUTS = $(addprefix $(TILE_RESULTS)/,6_final.odb 6_final.gds 6_final.v $(TILE_VIEW_FILES)) \
	$(addprefix $(HANDOFF_SIGNOFF_TILE)/,report.json layout/final.v $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(HANDOFF_CODE_$(corner)).spef))
HANDOFF_TOP_INPUTS = $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v) \
	$(addprefix $(HANDOFF_VIEW_RESULTS)/,6_final.odb 6_final.spef) \
	$(addprefix $(HANDOFF_SIGNOFF_TOP)/,report.json layout/final.v $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(HANDOFF_CODE_$(corner)).spef)) \
	$(PROJECT_ROOT)/signoff/baelo_bsa.bumps.toml
HANDOFF_CHECK = $(HANDOFF_PY) check --allow-open $(HANDOFF_ALLOW_OPEN) \
	--level bsa_tile $(HANDOFF_SIGNOFF_TILE) $(TILE_RESULTS) \
	--level baelo_bsa $(HANDOFF_SIGNOFF_TOP) $(TOP_RESULTS) --tile-views $(TILE_RESULTS)

.PHONY: handoff handoff-inputs handoff-tile handoff-top handoff-top-views handoff-manifest
handoff: handoff-inputs
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-tile
	$(MAKE) --no-print-directory handoff-top
	$(MAKE) --no-print-directory mode-sdc TILE_SIGNOFF=$(HANDOFF_SIGNOFF_TILE) TOP_SIGNOFF=$(HANDOFF_SIGNOFF_TOP)
	$(MAKE) --no-print-directory scan-definitions
	$(MAKE) --no-print-directory handoff-manifest
	@echo "handoff: written to $(HANDOFF_DIR)"

# Check every input and both verdicts before anything is written
handoff-inputs:
	@missing=0; for file in $(HANDOFF_TILE_INPUTS) $(HANDOFF_TOP_INPUTS); do \
		test -s $$file || { echo "handoff: FAIL, input $$file is missing"; missing=1; }; \
	done; test $$missing -eq 0
	@for target in mode-sdc scan-definitions; do \
		$(MAKE) --no-print-directory -n $$target >/dev/null 2>&1 || { echo "handoff: FAIL, no make target $$target"; exit 1; }; \
	done
	$(HANDOFF_CHECK)

# Tile set
HANDOFF_TILE_DIR = $(HANDOFF_DIR)/bsa_tile

handoff-tile:
	@mkdir -p $(HANDOFF_TILE_DIR)/gds $(HANDOFF_TILE_DIR)/lef $(HANDOFF_TILE_DIR)/lib $(HANDOFF_TILE_DIR)/netlist \
		$(HANDOFF_TILE_DIR)/spef
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF_TILE_DIR)/gds/bsa_tile.gds
	cp $(TILE_RESULTS)/bsa_tile.lef $(HANDOFF_TILE_DIR)/lef/bsa_tile.lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(TILE_RESULTS)/bsa_tile_$(corner).lib) $(HANDOFF_TILE_DIR)/lib/
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF_TILE_DIR)/netlist/bsa_tile.v
	POWER_NETLIST_DB=$(TILE_RESULTS)/6_final.odb POWER_NETLIST_OUT=$(HANDOFF_TILE_DIR)/netlist/bsa_tile.pg.v \
		$(HANDOFF_OPENROAD) $(PROJECT_ROOT)/scripts/power_netlist.tcl
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SIGNOFF_TILE)/parasitics/$(HANDOFF_CODE_$(corner)).spef \
		$(HANDOFF_TILE_DIR)/spef/bsa_tile_$(corner).spef;)

# Top set
HANDOFF_TOP_DIR = $(HANDOFF_DIR)/baelo_bsa

handoff-top: handoff-top-views
	@mkdir -p $(HANDOFF_TOP_DIR)/gds $(HANDOFF_TOP_DIR)/lef $(HANDOFF_TOP_DIR)/lib $(HANDOFF_TOP_DIR)/netlist \
		$(HANDOFF_TOP_DIR)/spef
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_DIR)/gds/baelo_bsa.gds
	$(OPENROAD) -python -no_init -no_splash $(PROJECT_ROOT)/scripts/handoff_lef.py $(TOP_RESULTS)/6_final.odb \
		$(HANDOFF_VIEW_RESULTS)/baelo_bsa.lef $(HANDOFF_TOP_DIR)/lef/baelo_bsa.lef \
		--bumps $(PROJECT_ROOT)/signoff/baelo_bsa.bumps.toml
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW_RESULTS)/baelo_bsa_$(corner).lib \
		$(HANDOFF_VIEW_RESULTS)/baelo_bsa_$(corner)_early.lib) $(HANDOFF_TOP_DIR)/lib/
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF_TOP_DIR)/netlist/baelo_bsa.v
	POWER_NETLIST_DB=$(TOP_RESULTS)/6_final.odb POWER_NETLIST_OUT=$(HANDOFF_TOP_DIR)/netlist/baelo_bsa.pg.v \
		$(HANDOFF_OPENROAD) $(PROJECT_ROOT)/scripts/power_netlist.tcl
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SIGNOFF_TOP)/parasitics/$(HANDOFF_CODE_$(corner)).spef \
		$(HANDOFF_TOP_DIR)/spef/baelo_bsa_$(corner).spef;)

# Write the top's LEF and Liberty views, one session each
# VIEW_HANDOFF gives the Liberty views their derated checks and measured clock-to-output tables, and writes an
# early view beside each (flow/common/views.tcl, section "Hand-off views").
handoff-top-views:
	@cmp -s $(TOP_RESULTS)/6_final.odb $(HANDOFF_VIEW_RESULTS)/6_final.odb || { \
		echo "handoff: FAIL, $(HANDOFF_VIEW_RESULTS)/6_final.odb is not $(TOP_RESULTS)/6_final.odb"; exit 1; }
	rm -f $(HANDOFF_VIEW_RESULTS)/baelo_bsa.lef $(HANDOFF_VIEW_RESULTS)/baelo_bsa_*.lib
	@for view in lef $(HANDOFF_CORNERS); do \
		echo "handoff: baelo_bsa $$view view in $(HANDOFF_VIEW_RESULTS)"; \
		$(HANDOFF_TOP_ORFS) VIEW=$$view VIEW_HANDOFF=1 RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl \
			RUN_LOG_NAME_STEM=7_views_$$view run > /dev/null || exit 1; \
		grep -q '^views: wrote' $(HANDOFF_VIEW_LOGS)/7_views_$$view.log \
			|| { echo "handoff: FAIL, no $$view view; see $(HANDOFF_VIEW_LOGS)/7_views_$$view.log"; exit 1; }; \
	done
	@for view in baelo_bsa.lef $(foreach corner,$(HANDOFF_CORNERS),baelo_bsa_$(corner).lib baelo_bsa_$(corner)_early.lib); do \
		test -s $(HANDOFF_VIEW_RESULTS)/$$view || { echo "handoff: FAIL, $(HANDOFF_VIEW_RESULTS)/$$view was not written"; exit 1; }; \
	done

# Manifest of every file with its run and commit
# The set must hold exactly these files.
HANDOFF_LEVEL_FILES = $(1)/gds/$(1).gds $(1)/lef/$(1).lef $(1)/netlist/$(1).v $(1)/netlist/$(1).pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/lib/$(1)_$(corner).lib $(1)/spef/$(1)_$(corner).spef) \
	$(foreach mode,$(2),$(foreach corner,$(MODE_SDC_CORNERS),$(1)/sdc/$(1)_$(mode)_$(corner).sdc))
HANDOFF_FILES = $(call HANDOFF_LEVEL_FILES,bsa_tile,$(TILE_MODES)) $(call HANDOFF_LEVEL_FILES,baelo_bsa,$(TOP_MODES)) \
	$(foreach corner,$(HANDOFF_CORNERS),baelo_bsa/lib/baelo_bsa_$(corner)_early.lib) \
	definitions/bsa_tile.scan.json definitions/baelo_bsa.scan.json definitions/baelo_bsa.tap.json

handoff-manifest:
	@echo "handoff-manifest: $(words $(HANDOFF_FILES)) files expected"
	$(HANDOFF_PY) manifest $(HANDOFF_DIR) --allow-open $(HANDOFF_ALLOW_OPEN) \
		--run bsa_tile $(HANDOFF_SIGNOFF_TILE) --run baelo_bsa $(HANDOFF_SIGNOFF_TOP) --expect $(HANDOFF_FILES)

# Liberty views against the routed top
# Each view is held to the routed top at its corner: sign-off's netlist and parasitics with the tile's view of
# that corner and the top's constraints without the driving cells, as the views were written. The late and
# the early view are read as the maximum and minimum library and derated as the constraints derate every cell
# and net, which is how the integration guide has them read.
# A figure may differ by up to 5 ps, under the 8 ps hold uncertainty of every clock.
LIBERTY_CHECK_TOLERANCE ?= 5
LIBERTY_CHECK_VIEWS ?= $(HANDOFF_DIR)/baelo_bsa/lib
LIBERTY_CHECK_SCRATCH = $(PROJECT_ROOT)/$(HANDOFF_SCRATCH)/liberty_check
LIBERTY_CHECK_SETTINGS = LIBERTY_CHECK_NETLIST=$(HANDOFF_SIGNOFF_TOP)/layout/final.v \
	LIBERTY_CHECK_SDC=$(PROJECT_ROOT)/constraints/baelo_bsa.sdc LIBERTY_CHECK_SCRATCH=$(LIBERTY_CHECK_SCRATCH)
LIBERTY_CHECK = $(STA) -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/liberty_check.tcl

.PHONY: handoff-liberty-check
handoff-liberty-check: $(foreach corner,$(HANDOFF_CORNERS),handoff-liberty-check-$(corner))
	@echo "handoff-liberty-check: PASS"

# Time the routed top at one corner (handoff-liberty-layout-CORNER)
handoff-liberty-layout-%:
	@mkdir -p $(LIBERTY_CHECK_SCRATCH)
	@$(HANDOFF_TOP_ORFS) print-$(HANDOFF_ROLE_$*)_LIB_FILES | sed -n 's/^$(HANDOFF_ROLE_$*)_LIB_FILES: //p' \
		| $(FLOW_PATHS) > $(LIBERTY_CHECK_SCRATCH)/libraries_$*.txt
	@grep -q 'bsa_tile_$*.lib' $(LIBERTY_CHECK_SCRATCH)/libraries_$*.txt \
		|| { echo "$@: FAIL, the $* libraries hold no view of the tile"; exit 1; }
	LIBERTY_CHECK_SIDE=layout LIBERTY_CHECK_CORNER=$* $(LIBERTY_CHECK_SETTINGS) \
		LIBERTY_CHECK_SPEF=$(HANDOFF_SIGNOFF_TOP)/parasitics/$(HANDOFF_CODE_$*).spef \
		LIBERTY_CHECK_LIBS="$$(cat $(LIBERTY_CHECK_SCRATCH)/libraries_$*.txt)" $(LIBERTY_CHECK)

# Compare the view of one corner with the layout (handoff-liberty-check-CORNER)
handoff-liberty-check-%: handoff-liberty-layout-%
	LIBERTY_CHECK_SIDE=view LIBERTY_CHECK_CORNER=$* $(LIBERTY_CHECK_SETTINGS) \
		LIBERTY_CHECK_VIEW=$(LIBERTY_CHECK_VIEWS)/baelo_bsa_$*.lib \
		LIBERTY_CHECK_EARLY_VIEW=$(LIBERTY_CHECK_VIEWS)/baelo_bsa_$*_early.lib \
		LIBERTY_CHECK_TOLERANCE=$(LIBERTY_CHECK_TOLERANCE) $(LIBERTY_CHECK)

# Inputs that must stop the hand-off, and a view that must fail its check
# The slow views stand against the layout at the fast corner.
.PHONY: handoff-negative handoff-liberty-check-negative
HANDOFF_NEGATIVE = $(OWN_SCRATCH)/handoff_negative

handoff-negative:
	$(call expect_failure,hand-off from a run whose verdict is OPEN,$(HANDOFF_PY) check \
		--level baelo_bsa $(CASES)/handoff_open_run $(TOP_RESULTS),is not SIGNOFF PASS: SIGNOFF OPEN baelo_bsa)
	@mkdir -p $(HANDOFF_NEGATIVE) && echo "another database" > $(HANDOFF_NEGATIVE)/6_final.odb
	$(call expect_failure,hand-off of another database than the run judged,$(HANDOFF_PY) check \
		--level baelo_bsa $(CASES)/handoff_other_database $(HANDOFF_NEGATIVE),6_final.odb is not the)
	$(call expect_failure,hand-off with a missing tile GDS,$(MAKE) --no-print-directory handoff-inputs \
		TILE_RESULTS=$(CASES)/handoff_open_run,input $(CASES)/handoff_open_run/6_final.gds is missing)
	@mkdir -p $(HANDOFF_NEGATIVE)/set/baelo_bsa/gds && echo "layout" > $(HANDOFF_NEGATIVE)/set/baelo_bsa/gds/baelo_bsa.gds
	$(call expect_failure,hand-off set that lacks all files but the top GDS,$(HANDOFF_PY) manifest $(HANDOFF_NEGATIVE)/set \
		--run baelo_bsa $(CASES)/handoff_other_database --expect $(HANDOFF_FILES),$(words $(filter-out \
		baelo_bsa/gds/baelo_bsa.gds,$(HANDOFF_FILES))) missing and 0 not in the set)

handoff-liberty-check-negative: handoff-liberty-layout-fast
	$(call expect_failure,slow Liberty view against the layout at the fast corner,LIBERTY_CHECK_SIDE=view \
		LIBERTY_CHECK_CORNER=fast $(LIBERTY_CHECK_SETTINGS) LIBERTY_CHECK_VIEW=$(LIBERTY_CHECK_VIEWS)/baelo_bsa_slow.lib \
		LIBERTY_CHECK_EARLY_VIEW=$(LIBERTY_CHECK_VIEWS)/baelo_bsa_slow_early.lib LIBERTY_CHECK_TOLERANCE=$(LIBERTY_CHECK_TOLERANCE) $(LIBERTY_CHECK),differ from the layout by more than)
