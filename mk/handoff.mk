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

handoff-tile: handoff-tile-views
	@mkdir -p $(HANDOFF_TILE_DIR)/gds $(HANDOFF_TILE_DIR)/lef $(HANDOFF_TILE_DIR)/lib $(HANDOFF_TILE_DIR)/netlist \
		$(HANDOFF_TILE_DIR)/spef
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF_TILE_DIR)/gds/bsa_tile.gds
	cp $(TILE_RESULTS)/bsa_tile.lef $(HANDOFF_TILE_DIR)/lef/bsa_tile.lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/bsa_tile_$(corner).lib \
		$(HANDOFF_TILE_VIEWS)/bsa_tile_$(corner)_early.lib) $(HANDOFF_TILE_DIR)/lib/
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

# Write the tile's hand-off Liberty views, one corner a session (handoff-tile-view-CORNER)
# They are written as the top's are, with VIEW_HANDOFF, but into a folder of their own: the tile's results
# folder keeps its nominal views, which the top's flow reads and sign-off compares with the committed ones.
HANDOFF_TILE_VIEWS = $(PROJECT_ROOT)/$(HANDOFF_SCRATCH)/tile_views
HANDOFF_TILE_LOGS = $(WORK_HOME)/logs/asap7/bsa_tile/$(TILE_HANDOFF)
HANDOFF_TILE_ORFS = $(TILE_ORFS) NUM_CORES=$(HANDOFF_THREADS) FLOW_VARIANT=$(TILE_HANDOFF)

.PHONY: handoff-tile-views
handoff-tile-views: $(foreach corner,$(HANDOFF_CORNERS),handoff-tile-view-$(corner))

handoff-tile-view-%:
	@test -s $(TILE_RESULTS)/6_final.spef || { echo "handoff: FAIL, $(TILE_RESULTS)/6_final.spef is missing"; exit 1; }
	rm -f $(HANDOFF_TILE_VIEWS)/bsa_tile_$*.lib $(HANDOFF_TILE_VIEWS)/bsa_tile_$*_early.lib
	@echo "handoff: bsa_tile $* view in $(HANDOFF_TILE_VIEWS)"
	@$(HANDOFF_TILE_ORFS) VIEW=$* VIEW_HANDOFF=1 VIEW_DIR=$(HANDOFF_TILE_VIEWS) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl \
		RUN_LOG_NAME_STEM=7_handoff_views_$* run > /dev/null \
		|| { echo "handoff: FAIL, no $* view; see $(HANDOFF_TILE_LOGS)/7_handoff_views_$*.log"; exit 1; }
	@grep '^views: [0-9]' $(HANDOFF_TILE_LOGS)/7_handoff_views_$*.log
	@for view in bsa_tile_$*.lib bsa_tile_$*_early.lib; do \
		test -s $(HANDOFF_TILE_VIEWS)/$$view || { echo "handoff: FAIL, $(HANDOFF_TILE_VIEWS)/$$view was not written"; exit 1; }; \
	done

# Manifest of every file with its run and commit
# The set must hold exactly these files.
HANDOFF_LEVEL_FILES = $(1)/gds/$(1).gds $(1)/lef/$(1).lef $(1)/netlist/$(1).v $(1)/netlist/$(1).pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/lib/$(1)_$(corner).lib $(1)/spef/$(1)_$(corner).spef) \
	$(foreach mode,$(2),$(foreach corner,$(MODE_SDC_CORNERS),$(1)/sdc/$(1)_$(mode)_$(corner).sdc))
HANDOFF_FILES = $(call HANDOFF_LEVEL_FILES,bsa_tile,$(TILE_MODES)) $(call HANDOFF_LEVEL_FILES,baelo_bsa,$(TOP_MODES)) \
	$(foreach level,bsa_tile baelo_bsa,$(foreach corner,$(HANDOFF_CORNERS),$(level)/lib/$(level)_$(corner)_early.lib)) \
	definitions/bsa_tile.scan.json definitions/baelo_bsa.scan.json definitions/baelo_bsa.tap.json

handoff-manifest:
	@echo "handoff-manifest: $(words $(HANDOFF_FILES)) files expected"
	$(HANDOFF_PY) manifest $(HANDOFF_DIR) --allow-open $(HANDOFF_ALLOW_OPEN) \
		--run bsa_tile $(HANDOFF_SIGNOFF_TILE) --run baelo_bsa $(HANDOFF_SIGNOFF_TOP) --expect $(HANDOFF_FILES)

# Liberty views against the routed levels
# Each view is held to its routed level at its corner, in every sign-off mode of that level: sign-off's
# netlist and parasitics (the top with the tile's nominal view of that corner) and the level's constraints
# without the driving cells, as the views were written. The late and the early view are read as the maximum
# and minimum library and derated as the constraints derate every cell and net, which is how the integration
# guide has them read. The ports, their clocks, case values and bounds come from the netlist and from the
# constraints that the timer holds in each mode, and the view's pins must be exactly the netlist's ports.
# A figure may differ by up to 5 ps, under the 8 ps hold uncertainty of every clock.
LIBERTY_CHECK_TOLERANCE ?= 5
LIBERTY_CHECK_LEVELS = bsa_tile baelo_bsa
LIBERTY_CHECK_VIEWS_bsa_tile ?= $(HANDOFF_DIR)/bsa_tile/lib
LIBERTY_CHECK_VIEWS_baelo_bsa ?= $(HANDOFF_DIR)/baelo_bsa/lib
LIBERTY_CHECK_MODES_bsa_tile = $(TILE_MODES)
LIBERTY_CHECK_MODES_baelo_bsa = $(TOP_MODES)
LIBERTY_CHECK_ORFS_bsa_tile = $(HANDOFF_TILE_ORFS)
LIBERTY_CHECK_ORFS_baelo_bsa = $(HANDOFF_TOP_ORFS)
LIBERTY_CHECK_SIGNOFF_bsa_tile = $(HANDOFF_SIGNOFF_TILE)
LIBERTY_CHECK_SIGNOFF_baelo_bsa = $(HANDOFF_SIGNOFF_TOP)
LIBERTY_CHECK_SCRATCH = $(PROJECT_ROOT)/$(HANDOFF_SCRATCH)/liberty_check
LIBERTY_CHECK = $(STA) -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/liberty_check.tcl

# Level, mode and corner of a target stem such as baelo_bsa-func-slow
liberty_level = $(firstword $(subst -, ,$(1)))
liberty_mode = $(word 2,$(subst -, ,$(1)))
liberty_corner = $(lastword $(subst -, ,$(1)))
LIBERTY_CHECK_SETTINGS = LIBERTY_CHECK_LEVEL=$(call liberty_level,$*) LIBERTY_CHECK_CORNER=$(call liberty_corner,$*) \
	LIBERTY_CHECK_SCRATCH=$(LIBERTY_CHECK_SCRATCH) LIBERTY_CHECK_TOLERANCE=$(LIBERTY_CHECK_TOLERANCE) \
	LIBERTY_CHECK_NETLIST=$(LIBERTY_CHECK_SIGNOFF_$(call liberty_level,$*))/layout/final.v \
	LIBERTY_CHECK_SDC=$(PROJECT_ROOT)/constraints/$(call liberty_level,$*).sdc

.PHONY: handoff-liberty-check
handoff-liberty-check: $(foreach level,$(LIBERTY_CHECK_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),handoff-liberty-check-$(level)-$(corner)))
	@echo "handoff-liberty-check: PASS, $(LIBERTY_CHECK_LEVELS) at the $(HANDOFF_CORNERS) corners"

# Time the routed level in one mode and corner (handoff-liberty-layout-LEVEL-MODE-CORNER)
handoff-liberty-layout-%:
	@mkdir -p $(LIBERTY_CHECK_SCRATCH)
	@$(LIBERTY_CHECK_ORFS_$(call liberty_level,$*)) print-$(HANDOFF_ROLE_$(call liberty_corner,$*))_LIB_FILES \
		| sed -n 's/^$(HANDOFF_ROLE_$(call liberty_corner,$*))_LIB_FILES: //p' \
		| $(FLOW_PATHS) > $(LIBERTY_CHECK_SCRATCH)/libraries_$*.txt
	@test -s $(LIBERTY_CHECK_SCRATCH)/libraries_$*.txt || { echo "$@: FAIL, no libraries for $*"; exit 1; }
	@test $(call liberty_level,$*) = bsa_tile || grep -q 'bsa_tile_$(call liberty_corner,$*).lib' $(LIBERTY_CHECK_SCRATCH)/libraries_$*.txt \
		|| { echo "$@: FAIL, the $(call liberty_corner,$*) libraries hold no view of the tile"; exit 1; }
	LIBERTY_CHECK_SIDE=layout LIBERTY_CHECK_MODE=$(call liberty_mode,$*) SIGNOFF_MODE=$(call liberty_mode,$*) \
		$(LIBERTY_CHECK_SETTINGS) LIBERTY_CHECK_LIBS="$$(cat $(LIBERTY_CHECK_SCRATCH)/libraries_$*.txt)" \
		LIBERTY_CHECK_SPEF=$(LIBERTY_CHECK_SIGNOFF_$(call liberty_level,$*))/parasitics/$(HANDOFF_CODE_$(call liberty_corner,$*)).spef \
		$(LIBERTY_CHECK)

# Compare the views of one corner with the layout in one mode (handoff-liberty-view-LEVEL-MODE-CORNER)
handoff-liberty-view-%: handoff-liberty-layout-%
	LIBERTY_CHECK_SIDE=view LIBERTY_CHECK_MODE=$(call liberty_mode,$*) $(LIBERTY_CHECK_SETTINGS) \
		LIBERTY_CHECK_PG_NETLIST=$(LIBERTY_CHECK_SIGNOFF_$(call liberty_level,$*))/layout/final.pg.v \
		LIBERTY_CHECK_VIEW=$(LIBERTY_CHECK_VIEWS_$(call liberty_level,$*))/$(call liberty_level,$*)_$(call liberty_corner,$*).lib \
		LIBERTY_CHECK_EARLY_VIEW=$(LIBERTY_CHECK_VIEWS_$(call liberty_level,$*))/$(call liberty_level,$*)_$(call liberty_corner,$*)_early.lib \
		$(LIBERTY_CHECK)

# Every port of one level and corner over its modes (handoff-liberty-check-LEVEL-CORNER)
.SECONDEXPANSION:
handoff-liberty-check-%: $$(foreach mode,$$(LIBERTY_CHECK_MODES_$$(call liberty_level,$$*)),handoff-liberty-view-$$(call liberty_level,$$*)-$$(mode)-$$(call liberty_corner,$$*))
	LIBERTY_CHECK_SIDE=summary LIBERTY_CHECK_MODES="$(LIBERTY_CHECK_MODES_$(call liberty_level,$*))" $(LIBERTY_CHECK_SETTINGS) \
		$(LIBERTY_CHECK)

# Inputs that must stop the hand-off, and a view that must fail its check
# The slow views stand against the layout at the fast corner, and a copy of the fast views, made at run
# time, lacks the arcs of wgt_ready.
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

LIBERTY_NEGATIVE = $(OWN_SCRATCH)/liberty_negative
LIBERTY_NEGATIVE_SETTINGS = LIBERTY_CHECK_SIDE=view LIBERTY_CHECK_LEVEL=baelo_bsa LIBERTY_CHECK_MODE=func \
	LIBERTY_CHECK_CORNER=fast LIBERTY_CHECK_SCRATCH=$(LIBERTY_CHECK_SCRATCH) LIBERTY_CHECK_TOLERANCE=$(LIBERTY_CHECK_TOLERANCE) \
	LIBERTY_CHECK_NETLIST=$(HANDOFF_SIGNOFF_TOP)/layout/final.v LIBERTY_CHECK_PG_NETLIST=$(HANDOFF_SIGNOFF_TOP)/layout/final.pg.v \
	LIBERTY_CHECK_SDC=$(PROJECT_ROOT)/constraints/baelo_bsa.sdc LIBERTY_CHECK_RESULTS=$(LIBERTY_NEGATIVE)/results.tsv

handoff-liberty-check-negative: handoff-liberty-layout-baelo_bsa-func-fast
	$(call expect_failure,slow Liberty view against the layout at the fast corner,$(LIBERTY_NEGATIVE_SETTINGS) \
		LIBERTY_CHECK_VIEW=$(LIBERTY_CHECK_VIEWS_baelo_bsa)/baelo_bsa_slow.lib \
		LIBERTY_CHECK_EARLY_VIEW=$(LIBERTY_CHECK_VIEWS_baelo_bsa)/baelo_bsa_slow_early.lib $(LIBERTY_CHECK),differ from the layout by more than)
	@mkdir -p $(LIBERTY_NEGATIVE)
	python3 $(PROJECT_ROOT)/scripts/liberty_drop_arcs.py $(LIBERTY_CHECK_VIEWS_baelo_bsa)/baelo_bsa_fast.lib wgt_ready \
		$(LIBERTY_NEGATIVE)/baelo_bsa_fast.lib
	python3 $(PROJECT_ROOT)/scripts/liberty_drop_arcs.py $(LIBERTY_CHECK_VIEWS_baelo_bsa)/baelo_bsa_fast_early.lib wgt_ready \
		$(LIBERTY_NEGATIVE)/baelo_bsa_fast_early.lib
	$(call expect_failure,fast Liberty views without the arcs of wgt_ready,$(LIBERTY_NEGATIVE_SETTINGS) \
		LIBERTY_CHECK_VIEW=$(LIBERTY_NEGATIVE)/baelo_bsa_fast.lib LIBERTY_CHECK_EARLY_VIEW=$(LIBERTY_NEGATIVE)/baelo_bsa_fast_early.lib \
		$(LIBERTY_CHECK),wgt_ready out_max rise from clk has no path on the view side)
