# Hand-off constraints per mode

# Sign-off runs whose netlists and parasitics the mode files are written on and checked against
TOP_SIGNOFF ?= build/signoff/baelo_bsa
TILE_SIGNOFF ?= build/signoff/bsa_tile
MODE_SDC_RUN_baelo_bsa = $(TOP_SIGNOFF)
MODE_SDC_RUN_bsa_tile = $(TILE_SIGNOFF)
MODE_SDC_HOME = build/handoff
MODE_SDC_SCRATCH = build/mode_sdc
MODE_SDC_THREADS ?= 1
MODE_SDC_PAIRS = $(foreach mode,$(TILE_MODES),bsa_tile-$(mode)) $(foreach mode,$(TOP_MODES),baelo_bsa-$(mode))

# One file per mode and corner (LEVEL-MODE-CORNER), because a port budget counts from the register nearest the
# mean clock arrival of one corner, which sign-off picks for each corner alone
MODE_SDC_CORNERS = slow typical fast
MODE_SDC_SETS = $(foreach pair,$(MODE_SDC_PAIRS),$(foreach corner,$(MODE_SDC_CORNERS),$(pair)-$(corner)))
MODE_SDC_FILE = $(MODE_SDC_HOME)/$(1)/sdc/$(1)_$(2)_$(3).sdc
MODE_SDC_SET_FILE = $(call MODE_SDC_FILE,$(call word_of,1,$(1)),$(call word_of,2,$(1)),$(call word_of,3,$(1)))
MODE_SDC_TOOL = $(OWN_ENV) TILE_VIEWS=$(TILE_RESULTS) $(STA) -no_init -no_splash -threads $(MODE_SDC_THREADS) -exit

# Run one session into its log, show the log, and pass only on the script's own PASS line
# The scripts print every warning that they judge with their own prefix, so a bare warning in the log is one
# that escaped them, and it fails the session too. $(1) the log, $(2) the script with its settings
define mode_sdc_session
	@mkdir -p $(dir $(1))
	@$(2) >$(1) 2>&1; status=$$?; cat $(1); \
		test $$status -eq 0 && grep -q ': PASS' $(1) || { echo "$@: FAIL, see $(1)"; exit 1; }; \
		! grep -E '^(Warning|Error|\[WARNING|\[ERROR)' $(1) || { echo "$@: FAIL, a warning escaped the script"; exit 1; }
endef

.PHONY: mode-sdc mode-sdc-check mode-sdc-check-negative mode-sdc-compare
mode-sdc: $(addprefix mode-sdc-write-,$(MODE_SDC_SETS))
	@echo "mode-sdc: PASS, $(words $(MODE_SDC_SETS)) mode files in $(MODE_SDC_HOME)"

mode-sdc-check: $(addprefix mode-sdc-check-,$(MODE_SDC_SETS))
	@echo "mode-sdc-check: PASS"

# Write one mode file (mode-sdc-write-LEVEL-MODE-CORNER), then read it back and compare the constraints with the
# source's
mode-sdc-write-%:
	$(call mode_sdc_session,$(MODE_SDC_SCRATCH)/logs/write_$*.log,MODE_SDC_LEVEL=$(call word_of,1,$*) \
		MODE_SDC_MODE=$(call word_of,2,$*) MODE_SDC_CORNER=$(call word_of,3,$*) \
		MODE_SDC_RUN=$(MODE_SDC_RUN_$(call word_of,1,$*)) MODE_SDC_OUT=$(call MODE_SDC_SET_FILE,$*) \
		MODE_SDC_SCRATCH=$(MODE_SDC_SCRATCH)/$* $(MODE_SDC_TOOL) scripts/write_mode_sdc.tcl)
	$(call mode_sdc_session,$(MODE_SDC_SCRATCH)/logs/state_$*.log,MODE_SDC_LEVEL=$(call word_of,1,$*) \
		MODE_SDC_CORNER=$(call word_of,3,$*) MODE_SDC_RUN=$(MODE_SDC_RUN_$(call word_of,1,$*)) \
		MODE_SDC_FILE=$(call MODE_SDC_SET_FILE,$*) \
		MODE_SDC_STATE=$(MODE_SDC_SCRATCH)/$*/$(subst -,_,$*).source_state.sdc \
		MODE_SDC_SCRATCH=$(MODE_SDC_SCRATCH)/$* $(MODE_SDC_TOOL) scripts/check_mode_sdc.tcl)

# Read one mode file alone at its corner on the hand-off netlist and parasitics (mode-sdc-check-LEVEL-MODE-CORNER)
mode-sdc-check-%:
	$(call mode_sdc_session,$(MODE_SDC_SCRATCH)/logs/check_$*.log,MODE_SDC_LEVEL=$(call word_of,1,$*) \
		MODE_SDC_CORNER=$(call word_of,3,$*) MODE_SDC_RUN=$(MODE_SDC_RUN_$(call word_of,1,$*)) \
		MODE_SDC_FILE=$(call MODE_SDC_SET_FILE,$*) \
		MODE_SDC_SCRATCH=$(MODE_SDC_SCRATCH)/$* $(MODE_SDC_TOOL) scripts/check_mode_sdc.tcl)

# Worst slacks of each mode file against the source read as sign-off reads it (mode-sdc-compare-LEVEL-MODE-CORNER)
# The two may differ by the distance of the named register from the mean clock arrival, up to MODE_SDC_TOLERANCE ps.
MODE_SDC_TOLERANCE ?= 0.5
mode-sdc-compare: $(addprefix mode-sdc-compare-,$(MODE_SDC_SETS))
	@echo "mode-sdc-compare: PASS"

mode-sdc-compare-%:
	$(call mode_sdc_session,$(MODE_SDC_SCRATCH)/logs/figures_$*.log,MODE_SDC_FIGURES=1 MODE_SDC_LEVEL=$(call word_of,1,$*) \
		MODE_SDC_CORNER=$(call word_of,3,$*) MODE_SDC_RUN=$(MODE_SDC_RUN_$(call word_of,1,$*)) \
		MODE_SDC_FILE=$(call MODE_SDC_SET_FILE,$*) \
		MODE_SDC_SCRATCH=$(MODE_SDC_SCRATCH)/$* $(MODE_SDC_TOOL) scripts/check_mode_sdc.tcl)
	$(call mode_sdc_session,$(MODE_SDC_SCRATCH)/logs/source_$*.log,MODE_SDC_LEVEL=$(call word_of,1,$*) \
		MODE_SDC_CORNER=$(call word_of,3,$*) MODE_SDC_RUN=$(MODE_SDC_RUN_$(call word_of,1,$*)) \
		MODE_SDC_SOURCE_MODE=$(call word_of,2,$*) MODE_SDC_SCRATCH=$(MODE_SDC_SCRATCH)/$* \
		$(MODE_SDC_TOOL) scripts/check_mode_sdc.tcl)
	@awk -v tolerance=$(MODE_SDC_TOLERANCE) -v name=$@ '/^check_mode_sdc: figures/ { \
			setup[$$4] = $$7; hold[$$4] = $$9; count++ } \
		END { if (count != 2) { print name ": FAIL, figures missing"; exit 1 } \
			dsetup = setup["mode"] - setup["source"]; dhold = hold["mode"] - hold["source"]; \
			printf "%s: setup %.3f ps (source %.3f), hold %.3f ps (source %.3f)\n", name, \
				setup["mode"], setup["source"], hold["mode"], hold["source"]; \
			if (dsetup > tolerance || -dsetup > tolerance || dhold > tolerance || -dhold > tolerance) { \
				print name ": FAIL, more than " tolerance " ps apart"; exit 1 } \
			print name ": PASS" }' \
		$(MODE_SDC_SCRATCH)/logs/figures_$*.log $(MODE_SDC_SCRATCH)/logs/source_$*.log

# Mode files that must fail: one that needs the sign-off helper, one that leaves the unload port unconstrained,
# and one each of the fast and the typical corner read at the slow one
MODE_SDC_NEGATIVE = MODE_SDC_LEVEL=bsa_tile MODE_SDC_CORNER=slow MODE_SDC_RUN=$(TILE_SIGNOFF) \
	MODE_SDC_SCRATCH=$(PROJECT_ROOT)/$(MODE_SDC_SCRATCH)/negative $(STA) -no_init -no_splash -threads $(MODE_SDC_THREADS) \
	-exit $(PROJECT_ROOT)/scripts/check_mode_sdc.tcl

mode-sdc-check-negative:
	$(call expect_failure,mode file that sources the sign-off helper,MODE_SDC_FILE=$(CASES)/bsa_tile_mode_helper.sdc \
		$(MODE_SDC_NEGATIVE),source is no constraint command)
	$(call expect_failure,mode file without the unload port budget,MODE_SDC_FILE=$(CASES)/bsa_tile_mode_unload_free.sdc \
		$(MODE_SDC_NEGATIVE),unconstrained endpoints)
	$(call expect_failure,mode file of the fast corner read at the slow corner,MODE_SDC_FILE=$(CASES)/bsa_tile_mode_fast.sdc \
		$(MODE_SDC_NEGATIVE),is written for the fast corner and is read at slow)
	$(call expect_failure,mode file of the typical corner read at the slow corner,MODE_SDC_FILE=$(CASES)/bsa_tile_mode_typical.sdc \
		$(MODE_SDC_NEGATIVE),is written for the typical corner and is read at slow)
