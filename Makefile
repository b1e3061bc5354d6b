# Baelo-BSA build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PROJECT_ROOT := $(CURDIR)
WORK_HOME := $(PROJECT_ROOT)/build/flow
OPENROAD = $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

export TMPDIR = /tmp

# Flow at fixed paths
# Every flow stage runs through scripts/flow_env, which shows the clone and its build folder at fixed paths
# and gives a fixed environment, so that every clone of a commit gives the same layout. The launcher names
# the paths in ORFS's arguments afresh; a path given to ORFS must therefore be an argument, never an
# environment variable. FLOW_ENV= runs the flow as it is, whose layout then depends on the folder.
FLOW_ENV ?= $(PROJECT_ROOT)/scripts/flow_env
ORFS = $(FLOW_ENV) $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
	PROJECT_ROOT=$(PROJECT_ROOT)
# Paths that ORFS prints, named again as this clone's
FLOW_PATHS = sed -e 's|/mnt/baelo/build/|$(PROJECT_ROOT)/build/|g' -e 's|/mnt/baelo/project/|$(PROJECT_ROOT)/|g'

# Threads of each level's flow
# Pinned, so that a rebuild repeats its results. The two levels are built side by side, and the tile is
# routed in about 40 minutes, so the top has most of the machine.
TILE_CORES = 8
TOP_CORES = 10

.PHONY: help
help:
	@echo "tile-synth tile-floorplan tile-place tile-cts tile-route tile-final  ORFS stages of bsa_tile"
	@echo "tile-early        signoff --early on the placed tile"
	@echo "tile-views        LEF and slow, typical and fast Liberty of the routed tile"
	@echo "tile-image        PNG of the placed tile into runs/"
	@echo "tile-route-image  PNG of the routed tile into runs/"
	@echo "tile-clean-STAGE  remove one stage (synth, floorplan, place, cts, route, finish, all)"
	@echo "tile-orfs-TARGET  any ORFS target for the tile, e.g. tile-orfs-do-3_3_place_gp"
	@echo "top-synth ... top-final, top-early, top-image, top-route-image  the same for baelo_bsa"

# ---------------------------------------------------------------------------
# Tile (bsa_tile)

TILE_ORFS = $(ORFS) NUM_CORES=$(TILE_CORES) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/bsa_tile/config.mk
TILE_BASE_RESULTS = $(WORK_HOME)/results/asap7/bsa_tile/base

# Hand-off variant
# The tile that is signed off and that the top takes: eco, the routed base repaired once more by the ECO
# stage (section "ECO on the routed database") with threshold-voltage swaps alone, whose stages up to the
# route are links to base, or base.
TILE_HANDOFF ?= eco
TILE_RESULTS = $(WORK_HOME)/results/asap7/bsa_tile/$(TILE_HANDOFF)
TILE_HANDOFF_TARGET = $(if $(filter base,$(TILE_HANDOFF)),tile-final,tile-handoff)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final
tile-synth:
	$(TILE_ORFS) synth

tile-floorplan:
	$(TILE_ORFS) floorplan

tile-place:
	$(TILE_ORFS) place

tile-cts:
	$(TILE_ORFS) cts

tile-route:
	$(TILE_ORFS) route

tile-final:
	$(TILE_ORFS) finish

.PHONY: tile-early
tile-early: tile-place
	signoff run signoff/bsa_tile.toml --early $(TILE_BASE_RESULTS)/3_place.odb

.PHONY: tile-image
tile-image: tile-place
	IMAGE_ODB=$(TILE_BASE_RESULTS)/3_place.odb IMAGE_DEF=$(TILE_BASE_RESULTS)/3_place.def \
		$(OPENROAD) -no_init -exit $(PROJECT_ROOT)/flow/common/image_def.tcl
	IMAGE_DEF=$(TILE_BASE_RESULTS)/3_place.def IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_PNG=$(PROJECT_ROOT)/runs/bsa_tile_placed.png \
		klayout -zz -r $(PROJECT_ROOT)/flow/common/placed_image.py

# Abstract views for the top: LEF, then one Liberty view per corner, each in a session of its own, of the
# hand-off variant
TILE_VIEW_RUN = $(TILE_ORFS) FLOW_VARIANT=$(TILE_HANDOFF) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl

.PHONY: tile-views
tile-views: $(TILE_HANDOFF_TARGET)
	rm -f $(TILE_RESULTS)/bsa_tile.lef $(TILE_RESULTS)/bsa_tile_*.lib
	@for view in lef slow typical fast; do \
		echo "tile-views: $$view"; \
		$(TILE_VIEW_RUN) VIEW=$$view RUN_LOG_NAME_STEM=7_views_$$view > /dev/null || exit 1; \
	done
	@for view in bsa_tile.lef bsa_tile_slow.lib bsa_tile_typical.lib bsa_tile_fast.lib; do \
		test -s $(TILE_RESULTS)/$$view || { echo "tile-views: $(TILE_RESULTS)/$$view was not written"; exit 1; }; \
	done

.PHONY: tile-route-image
tile-route-image: $(TILE_HANDOFF_TARGET)
	IMAGE_DEF=$(TILE_RESULTS)/6_final.def IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_PNG=$(PROJECT_ROOT)/runs/bsa_tile_routed.png \
		klayout -zz -r $(PROJECT_ROOT)/flow/common/placed_image.py

.PHONY: tile-clean-%
tile-clean-%:
	$(TILE_ORFS) clean_$*

tile-orfs-%:
	$(TILE_ORFS) $*

# ---------------------------------------------------------------------------
# Top level (baelo_bsa)

# Tile views of the top
# The top's flow reads the tile's committed LEF and Liberty views, so that it can start beside the tile's
# flow, and takes the tile's GDS from the tile's build once that exists. Sign-off holds the committed views
# to the rebuilt ones ([[rebuilt]] in signoff/baelo_bsa.toml). tile-commit-views renews them.
TILE_COMMITTED = views/bsa_tile
TILE_VIEW_FILES = bsa_tile.lef bsa_tile_slow.lib bsa_tile_typical.lib bsa_tile_fast.lib scan_chains.json
TILE_VIEWS ?= $(TILE_COMMITTED)
TILE_GDS ?= $(TILE_RESULTS)/6_final.gds
TOP_ORFS = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/baelo_bsa/config.mk \
	TILE_VIEWS=$(abspath $(TILE_VIEWS)) TILE_GDS=$(abspath $(TILE_GDS))
TOP_BASE_RESULTS = $(WORK_HOME)/results/asap7/baelo_bsa/base

# Hand-off variant of the top
# eco, the routed base repaired by the ECO stage against its own extraction (make top-handoff), or base
TOP_HANDOFF ?= eco
TOP_RESULTS = $(WORK_HOME)/results/asap7/baelo_bsa/$(TOP_HANDOFF)
TOP_HANDOFF_TARGET = $(if $(filter base,$(TOP_HANDOFF)),top-final,top-handoff)
FLOORPLAN_CHECK = PROJECT_ROOT=$(PROJECT_ROOT) $(OPENROAD) -python -no_init $(PROJECT_ROOT)/scripts/check_floorplan.py

.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-final
top-views:
	@for view in bsa_tile.lef bsa_tile_slow.lib bsa_tile_fast.lib scan_chains.json; do \
		test -f $(TILE_VIEWS)/$$view || { echo "top-views: $(TILE_VIEWS)/$$view is missing"; exit 1; }; \
	done

top-synth: top-views
	$(TOP_ORFS) synth

top-floorplan: top-views
	$(TOP_ORFS) floorplan

top-place: top-views
	$(TOP_ORFS) place

top-cts: top-views
	$(TOP_ORFS) cts

top-route: top-views
	$(TOP_ORFS) route

top-final: top-views
	@test -s $(TILE_GDS) || { echo "top-final: the tile's GDS $(TILE_GDS) is missing"; exit 1; }
	$(TOP_ORFS) finish

# Copy the tile's rebuilt views into the repository
.PHONY: tile-commit-views
tile-commit-views:
	cp -L $(addprefix $(TILE_RESULTS)/,$(TILE_VIEW_FILES)) $(TILE_COMMITTED)/

.PHONY: top-early
top-early: top-place
	signoff run signoff/baelo_bsa.toml --early $(TOP_BASE_RESULTS)/3_place.odb

# Bump source points for sign-off, from the top's power grid
.PHONY: top-bumps
top-bumps: top-floorplan
	$(OPENROAD) -python -no_init $(PROJECT_ROOT)/scripts/bump_sources.py $(TOP_BASE_RESULTS)/2_floorplan.odb \
		$(PROJECT_ROOT)/signoff/baelo_bsa.bumps.toml

.PHONY: top-image
top-image: top-place
	IMAGE_ODB=$(TOP_BASE_RESULTS)/3_place.odb IMAGE_PNG=$(PROJECT_ROOT)/runs/baelo_bsa_placed.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit $(PROJECT_ROOT)/flow/baelo_bsa/image.tcl

.PHONY: top-route-image
top-route-image: top-final
	IMAGE_ODB=$(TOP_RESULTS)/6_final.odb IMAGE_PNG=$(PROJECT_ROOT)/runs/baelo_bsa_routed.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit $(PROJECT_ROOT)/flow/baelo_bsa/image.tcl

# Supply drop at each SRAM with only the SRAMs drawing, on the routed top; SRAM_DROP_PDN=file judges
# another grid script in place of the database's grid
.PHONY: top-sram-drop
top-sram-drop:
	mkdir -p $(OWN_SCRATCH)
	cd $(OWN_SCRATCH) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SRAM_DROP_DB=$(TOP_RESULTS)/6_final.odb \
		$(if $(SRAM_DROP_PDN),SRAM_DROP_PDN=$(abspath $(SRAM_DROP_PDN))) \
		$(OPENROAD) -no_init -exit $(PROJECT_ROOT)/scripts/sram_drop.tcl

# Local VSS drop of the routed top before and after the clock buffer spreading of the post-CTS hook
.PHONY: top-cluster-drop
top-cluster-drop:
	$(TOP_ORFS) NUM_CORES=2 FLOW_VARIANT=cluster_drop RUN_SCRIPT=$(PROJECT_ROOT)/scripts/cluster_drop.tcl \
		RUN_LOG_NAME_STEM=cluster_drop CLUSTER_DROP_DB=$(TOP_RESULTS)/6_final.odb \
		CLUSTER_DROP_SPEF=$(TOP_RESULTS)/6_final.spef run
	@grep -q '^cluster_drop: done' $(WORK_HOME)/logs/asap7/baelo_bsa/cluster_drop/cluster_drop.log \
		|| { echo "top-cluster-drop: FAIL, see $(WORK_HOME)/logs/asap7/baelo_bsa/cluster_drop/cluster_drop.log"; exit 1; }

# Floorplan and scan targets of both levels
# The top is also held to its port boundary (every cell on a port's net within 20 um of its pin); the tile's
# distances are reported only.
.PHONY: check-floorplan check-floorplan-tile check-floorplan-top
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile:
	$(FLOORPLAN_CHECK) $(TILE_BASE_RESULTS)/3_place.odb --config $(PROJECT_ROOT)/flow/bsa_tile/config.mk

check-floorplan-top:
	$(FLOORPLAN_CHECK) $(TOP_BASE_RESULTS)/3_place.odb --config $(PROJECT_ROOT)/flow/baelo_bsa/config.mk \
		--tile-db $(TILE_BASE_RESULTS)/3_place.odb

.PHONY: top-clean-%
top-clean-%:
	$(TOP_ORFS) clean_$*

top-orfs-%:
	$(TOP_ORFS) $*

# ---------------------------------------------------------------------------
# Continuous integration

# ORFS runs from its own folder, so its work folder is named by absolute path. Everything else in this
# section names build/ci relative to the project.
CI_HOME = build/ci
CI_WORK_HOME = $(PROJECT_ROOT)/$(CI_HOME)/flow
CI_ORFS = $(FLOW_ENV) $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(CI_WORK_HOME) NUM_CORES=$(NUM_CORES) \
	PROJECT_ROOT=$(PROJECT_ROOT)
CI_TILE_ORFS = $(CI_ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/bsa_tile/config.mk
CI_TOP_ORFS = $(CI_ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/baelo_bsa/config.mk
CI_TILE_RESULTS = $(CI_HOME)/flow/results/asap7/bsa_tile/base
CI_TOP_RESULTS = $(CI_HOME)/flow/results/asap7/baelo_bsa/base
CI_TILE_PLACED = $(CI_TILE_RESULTS)/3_3_place_gp.odb
CI_TOP_NETLIST = $(CI_TOP_RESULTS)/1_2_yosys.v

# Testbench checks of every landing
# Mutants and coverage run on every landing; set CI_MUTANTS or CI_COVERAGE to 0 for a quick local run.
CI_MUTANTS = 1
CI_COVERAGE = 1
comma := ,
CI_BENCH_CHECKS = lock,design,bench$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)$(if $(filter 1,$(CI_COVERAGE)),$(comma)coverage)

# Run signoff and keep its verdict
# The last line decides, so a crash or a missing verdict fails as FAIL and ERROR do.
define ci_signoff
	@mkdir -p $(CI_HOME)
	signoff run $(1) -j $(NUM_CORES) --out $(2) 2>&1 | tee $(2).log
	@tail -n 1 $(2).log | grep -q '^SIGNOFF PARTIAL ' || { echo "$@: FAIL, no SIGNOFF PARTIAL verdict in $(2).log"; exit 1; }
	@echo "$@: PASS"
endef

.PHONY: ci ci-clean ci-model unit-mbist ci-bench ci-bench-tile ci-bench-top ci-flow ci-guard ci-guard-negative
.PHONY: ci-top-synth ci-early ci-early-tile ci-early-top ci-floorplan ci-floorplan-negative
ci: ci-model unit-mbist ci-bench ci-flow ci-guard ci-guard-negative ci-top-synth ci-early ci-floorplan ci-floorplan-negative
	@echo "ci: PASS"

ci-clean:
	rm -rf $(CI_HOME)

# Reference model
ci-model:
	@echo "ci-model: model self-test"
	python3 model/bsa_model.py --selftest
	@echo "ci-model: PASS"

# BIST sequencer across TAP resets whose mode and request changes reach clk apart (Icarus)
UNIT_HOME = build/unit

unit-mbist:
	@echo "unit-mbist: bsa_mbist with tests/unit/mbist_tap_reset_tb.sv"
	@mkdir -p $(UNIT_HOME)
	iverilog -g2012 -o $(UNIT_HOME)/mbist_tap_reset.vvp -I rtl -s mbist_tap_reset_tb rtl/bsa_sync.v rtl/bsa_mbist.v \
		tests/unit/mbist_tap_reset_tb.sv
	vvp -n $(UNIT_HOME)/mbist_tap_reset.vvp | tee $(UNIT_HOME)/mbist_tap_reset.log
	@grep -q '^UNIT PASS' $(UNIT_HOME)/mbist_tap_reset.log && ! grep -q '^UNIT FAIL' $(UNIT_HOME)/mbist_tap_reset.log \
		|| { echo "unit-mbist: FAIL, see $(UNIT_HOME)/mbist_tap_reset.log"; exit 1; }
	@echo "unit-mbist: PASS"

# Testbench on both levels
ci-bench: ci-bench-tile ci-bench-top

ci-bench-tile:
	@echo "ci-bench-tile: signoff --only $(CI_BENCH_CHECKS) on bsa_tile"
	$(call ci_signoff,signoff/bsa_tile.toml --only $(CI_BENCH_CHECKS),$(CI_HOME)/signoff_tile_bench)

ci-bench-top:
	@echo "ci-bench-top: signoff --only $(CI_BENCH_CHECKS) on baelo_bsa"
	$(call ci_signoff,signoff/baelo_bsa.toml --only $(CI_BENCH_CHECKS),$(CI_HOME)/signoff_top_bench)

# Tile through global placement
ci-flow:
	@echo "ci-flow: bsa_tile through synthesis, floorplan and global placement in $(CI_HOME)/flow"
	$(CI_TILE_ORFS) $(PROJECT_ROOT)/$(CI_TILE_PLACED)
	@test -s $(CI_TILE_PLACED) || { echo "ci-flow: FAIL, $(CI_TILE_PLACED) was not written"; exit 1; }
	@echo "ci-flow: PASS"

# Flow guard on the placed tile
CI_GUARD = $(CI_TILE_ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/flow_guard.tcl GUARD_ODB=$(PROJECT_ROOT)/$(CI_TILE_PLACED)

ci-guard: ci-flow
	@echo "ci-guard: flow guard on $(CI_TILE_PLACED) with constraints/bsa_tile.sdc"
	$(CI_GUARD) GUARD_SDC=$(PROJECT_ROOT)/constraints/bsa_tile.sdc RUN_LOG_NAME_STEM=flow_guard run
	@echo "ci-guard: PASS"

# Flow guard on constraints that name a missing port
# The guard must fail, and for that port, or the test fails.
ci-guard-negative: ci-flow
	@echo "ci-guard-negative: flow guard on tests/cases/bsa_tile_unmatched.sdc, which must fail"
	@if $(CI_GUARD) GUARD_SDC=$(PROJECT_ROOT)/tests/cases/bsa_tile_unmatched.sdc \
			RUN_LOG_NAME_STEM=flow_guard_negative run >$(CI_HOME)/flow_guard_negative.log 2>&1; then \
		echo "ci-guard-negative: FAIL, the guard passed; see $(CI_HOME)/flow_guard_negative.log"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL|  \[)|^flow guard' $(CI_HOME)/flow_guard_negative.log || true
	@grep -q '^FAIL constraints' $(CI_HOME)/flow_guard_negative.log && grep -q 'weight_enable' $(CI_HOME)/flow_guard_negative.log \
		|| { echo "ci-guard-negative: FAIL, the guard failed without naming weight_enable"; \
			tail -n 5 $(CI_HOME)/flow_guard_negative.log; exit 1; }
	@echo "ci-guard-negative: PASS (the guard failed as expected)"

# Top netlist for its early check
# The tile stays a black box unless CI_TILE_VIEWS holds its LEF and Liberty views. The CI flow stops at
# global placement, so by default it never does.
CI_TILE_VIEWS ?= $(PROJECT_ROOT)/$(CI_TILE_RESULTS)
CI_TILE_BLACK_BOX = VERILOG_FILES='$$(sort $$(wildcard $$(PROJECT_ROOT)/rtl/*.v))' SYNTH_BLACKBOXES=bsa_tile \
	ADDITIONAL_LIBS='$$(SRAM_LIBS)'
CI_TILE_HAS_VIEWS = $(and $(wildcard $(CI_TILE_VIEWS)/bsa_tile.lef),$(wildcard $(CI_TILE_VIEWS)/bsa_tile_slow.lib),$(wildcard $(CI_TILE_VIEWS)/bsa_tile_fast.lib))

ci-top-synth:
	@echo "ci-top-synth: baelo_bsa synthesis in $(CI_HOME)/flow, tile $(if $(CI_TILE_HAS_VIEWS),from $(CI_TILE_VIEWS),as a black box)"
	$(CI_TOP_ORFS) TILE_VIEWS=$(CI_TILE_VIEWS) $(if $(CI_TILE_HAS_VIEWS),,$(CI_TILE_BLACK_BOX)) \
		$(PROJECT_ROOT)/$(CI_TOP_NETLIST)
	@test -s $(CI_TOP_NETLIST) || { echo "ci-top-synth: FAIL, $(CI_TOP_NETLIST) was not written"; exit 1; }
	@echo "ci-top-synth: PASS"

# Constraints and taps of both levels
ci-early: ci-early-tile ci-early-top

ci-early-tile: ci-flow
	@echo "ci-early-tile: signoff --early on $(CI_TILE_PLACED)"
	$(call ci_signoff,signoff/bsa_tile.toml --early $(CI_TILE_PLACED),$(CI_HOME)/signoff_tile_early)

ci-early-top: ci-top-synth
	@echo "ci-early-top: signoff --early on $(CI_TOP_NETLIST)"
	$(call ci_signoff,signoff/baelo_bsa.toml --early $(CI_TOP_NETLIST),$(CI_HOME)/signoff_top_early)

# Floorplan and scan targets of the placed tile
CI_FLOORPLAN_CHECK = PROJECT_ROOT=$(PROJECT_ROOT) $(OPENROAD) -python -no_init $(PROJECT_ROOT)/scripts/check_floorplan.py $(CI_TILE_PLACED)

ci-floorplan: ci-flow
	@echo "ci-floorplan: floorplan and scan check on $(CI_TILE_PLACED)"
	$(CI_FLOORPLAN_CHECK) --config flow/bsa_tile/config.mk
	@echo "ci-floorplan: PASS"

# Floorplan check on settings that route the tile to M7
ci-floorplan-negative: ci-flow
	@echo "ci-floorplan-negative: floorplan check with tests/cases/bsa_tile_m7.mk, which must fail"
	@if $(CI_FLOORPLAN_CHECK) --config tests/cases/bsa_tile_m7.mk >$(CI_HOME)/floorplan_negative.log 2>&1; then \
		echo "ci-floorplan-negative: FAIL, the check passed; see $(CI_HOME)/floorplan_negative.log"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL|INFO)|^check_floorplan' $(CI_HOME)/floorplan_negative.log || true
	@grep -q '^FAIL routing layer setting: MAX_ROUTING_LAYER is M7' $(CI_HOME)/floorplan_negative.log \
		|| { echo "ci-floorplan-negative: FAIL, the check did not fail on the routing layer"; \
			tail -n 5 $(CI_HOME)/floorplan_negative.log; exit 1; }
	@echo "ci-floorplan-negative: PASS (the check failed as expected)"

# ---------------------------------------------------------------------------
# Own netlist checks

# Netlists of each level: synthesized, or final with the chains stitched. Every check writes under build/netsim.
NETSIM_TILE_SYNTH = $(TILE_RESULTS)/1_2_yosys.v
NETSIM_TOP_SYNTH = $(TOP_RESULTS)/1_2_yosys.v
NETSIM_TILE_FINAL = $(TILE_RESULTS)/6_final.odb
NETSIM_TOP_FINAL = $(TOP_RESULTS)/6_final.odb

.PHONY: netsim netsim-synth netsim-final netsim-xcheck netsim-xcheck-synth netsim-xcheck-final netsim-xcheck-negative
.PHONY: netsim-bist netsim-bist-synth netsim-bist-final netsim-bist-negative netsim-scan-tile netsim-scan-top
netsim: netsim-xcheck netsim-bist
netsim-synth: netsim-xcheck-synth netsim-bist-synth
netsim-final: netsim-xcheck-final netsim-bist-final netsim-scan-tile netsim-scan-top

# Four-state reset check (Icarus)
netsim-xcheck:
	scripts/reset_xcheck

netsim-xcheck-synth:
	scripts/reset_xcheck --top $(NETSIM_TOP_SYNTH) --tile $(NETSIM_TILE_SYNTH) --name synth

netsim-xcheck-final:
	scripts/reset_xcheck --top $(NETSIM_TOP_FINAL) --tile $(NETSIM_TILE_FINAL) --name final

# Reset check on a register file whose run state has lost its reset, which must fail
netsim-xcheck-negative:
	@echo "netsim-xcheck-negative: reset check with tests/cases/running_without_reset/bsa_regs.v, which must fail"
	@mkdir -p build/netsim
	@if scripts/reset_xcheck --replace tests/cases/running_without_reset/bsa_regs.v --name running_without_reset \
			>build/netsim/xcheck_negative.log 2>&1; then \
		echo "netsim-xcheck-negative: FAIL, the check passed; see build/netsim/xcheck_negative.log"; exit 1; \
	fi
	@grep -q 'wgt_ready=x' build/netsim/xcheck_negative.log \
		|| { echo "netsim-xcheck-negative: FAIL, no unknown wgt_ready in build/netsim/xcheck_negative.log"; exit 1; }
	@echo "netsim-xcheck-negative: PASS (wgt_ready is unknown after reset, as expected)"

# Memory BIST through the TAP (Icarus); the tile stays RTL at the top
netsim-bist:
	scripts/bist_sim

netsim-bist-synth:
	scripts/bist_sim --top $(NETSIM_TOP_SYNTH) --name synth

netsim-bist-final:
	scripts/bist_sim --top $(NETSIM_TOP_FINAL) --name final

# BIST with bit 3 of word 0x35 of weight2 stuck at 0, which must fail and name that memory and address
netsim-bist-negative:
	@echo "netsim-bist-negative: BIST with a stuck bit in weight2 at 0x35, which must fail"
	@mkdir -p build/netsim
	@if scripts/bist_sim --fault 7:0x35:3:0 --name stuck_weight2 >build/netsim/bist_negative.log 2>&1; then \
		echo "netsim-bist-negative: FAIL, the BIST passed; see build/netsim/bist_negative.log"; exit 1; \
	fi
	@grep -q 'fail in memory 7 (weight2) at address 0x35' build/netsim/bist_negative.log \
		|| { echo "netsim-bist-negative: FAIL, memory and address not reported; see build/netsim/bist_negative.log"; exit 1; }
	@echo "netsim-bist-negative: PASS (memory 7 at 0x35 reported, as expected)"

# Scan shift through every chain of the latest stitched database (Verilator)
netsim-scan-tile:
	scripts/scan_shift_sim --level tile

netsim-scan-top:
	scripts/scan_shift_sim --level top

# ---------------------------------------------------------------------------
# Own sign-off scripts

# Flat timing, cell mix, port skew and IR target on the final databases, each written under build/ownchecks
OWN_SCRATCH = $(PROJECT_ROOT)/build/ownchecks
OWN_THREADS ?= 2
OWN_ENV = FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
STA = $(FLOW_HOME)/../tools/install/OpenROAD/bin/sta
SIGNOFF_OUT = $(PROJECT_ROOT)/build/signoff
TILE_MODES = func shift capture
TOP_MODES = func bist shift capture
CORNER_CODE_slow = SS
CORNER_CODE_fast = FF
word_of = $(word $(1),$(subst -, ,$(2)))
CELL_MIX_DBS ?= $(TILE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb

.PHONY: own-checks own-flat-timing own-cell-mix own-port-skew own-port-slew own-ir-target own-boundary own-clock-slew
own-checks: own-flat-timing own-cell-mix own-port-skew own-port-slew own-ir-target own-boundary own-clock-slew

# Flat timing of the top with its eight tiles, one mode and corner a session (own-flat-MODE-CORNER)
own-flat-timing: $(foreach mode,$(TOP_MODES),$(foreach corner,slow fast,own-flat-$(mode)-$(corner)))

own-flat-%:
	$(OWN_ENV) SIGNOFF_MODE=$(call word_of,1,$*) FLAT_CORNER=$(call word_of,2,$*) \
		$(STA) -no_init -no_splash -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl

# SLVT share and hold-buffer area of both levels
own-cell-mix:
	$(OWN_ENV) $(OPENROAD) -python -no_init -no_splash $(PROJECT_ROOT)/scripts/cell_mix.py $(CELL_MIX_DBS)

# Clock skew at the port registers, on sign-off's layout and parasitics (own-skew-LEVEL-MODE-CORNER)
own-port-skew: $(foreach mode,$(TILE_MODES),$(foreach corner,slow fast,own-skew-bsa_tile-$(mode)-$(corner))) \
               $(foreach mode,$(TOP_MODES),$(foreach corner,slow fast,own-skew-baelo_bsa-$(mode)-$(corner)))

own-skew-%:
	$(OWN_ENV) SIGNOFF_MODE=$(call word_of,2,$*) SKEW_CORNER=$(call word_of,3,$*) TILE_VIEWS=$(TILE_RESULTS) \
		SKEW_DB=$(SIGNOFF_OUT)/$(call word_of,1,$*)/layout/final.odb \
		SKEW_SPEF=$(SIGNOFF_OUT)/$(call word_of,1,$*)/parasitics/$(CORNER_CODE_$(call word_of,3,$*)).spef \
		$(OPENROAD) -no_init -no_splash -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/port_skew.tcl

# Transition at the output ports of each level, on sign-off's layout and parasitics at the slow corner
own-port-slew: own-slew-bsa_tile own-slew-baelo_bsa

own-slew-%:
	$(OWN_ENV) TILE_VIEWS=$(TILE_RESULTS) SLEW_DB=$(SIGNOFF_OUT)/$*/layout/final.odb \
		SLEW_SPEF=$(SIGNOFF_OUT)/$*/parasitics/SS.spef \
		$(OPENROAD) -no_init -no_splash -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/port_slew.tcl

# Static IR drop of both levels against the block's target
own-ir-target:
	python3 $(PROJECT_ROOT)/scripts/ir_target.py

# Port boundary of the top's final database
BOUNDARY_CHECK = $(FLOORPLAN_CHECK) --config $(PROJECT_ROOT)/flow/baelo_bsa/config.mk --only boundary

own-boundary:
	$(BOUNDARY_CHECK) $(TOP_RESULTS)/6_final.odb

# Transition at every clock tree pin of each level, on sign-off's layout and parasitics
# (own-clock-slew-LEVEL-CORNER). The 60 ps limit holds at the typical corner; the slow and fast corners are
# reported.
CORNER_CODE_typical = TT
own-clock-slew: $(foreach level,bsa_tile baelo_bsa,$(foreach corner,typical slow fast,own-clock-slew-$(level)-$(corner)))

own-clock-slew-%:
	$(OWN_ENV) TILE_VIEWS=$(TILE_RESULTS) CLOCK_SLEW_CORNER=$(call word_of,2,$*) \
		CLOCK_SLEW_DB=$(SIGNOFF_OUT)/$(call word_of,1,$*)/layout/final.odb \
		CLOCK_SLEW_SPEF=$(SIGNOFF_OUT)/$(call word_of,1,$*)/parasitics/$(CORNER_CODE_$(call word_of,2,$*)).spef \
		CLOCK_SLEW_SCRATCH=$(OWN_SCRATCH)/clock_slew/$* \
		$(OPENROAD) -no_init -no_splash -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/clock_slew.tcl

# Estimates on the latest placed stages, before sign-off has run
TILE_STAGE ?= 4_cts
TOP_STAGE ?= 3_place

.PHONY: own-estimate own-estimate-views own-estimate-flat own-estimate-skew own-estimate-mix
own-estimate: own-estimate-flat own-estimate-skew own-estimate-mix

own-estimate-views:
	$(OWN_ENV) VIEW_DB=$(TILE_BASE_RESULTS)/$(TILE_STAGE).odb VIEW_RC=$(PROJECT_ROOT)/flow/common/set_rc.tcl \
		VIEW_NETLIST=$(OWN_SCRATCH)/views/bsa_tile.v VIEW_SPEF=$(OWN_SCRATCH)/views/bsa_tile.spef \
		$(OPENROAD) -no_init -no_splash -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/estimate_views.tcl
	$(OWN_ENV) VIEW_DB=$(TOP_BASE_RESULTS)/$(TOP_STAGE).odb VIEW_RC=$(PROJECT_ROOT)/flow/baelo_bsa/set_rc.tcl \
		VIEW_NETLIST=$(OWN_SCRATCH)/views/baelo_bsa.v VIEW_SPEF=$(OWN_SCRATCH)/views/baelo_bsa.spef \
		$(OPENROAD) -no_init -no_splash -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/estimate_views.tcl

own-estimate-flat: own-estimate-views
	$(OWN_ENV) FLAT_ESTIMATE=1 SIGNOFF_MODE=func FLAT_CORNER=slow \
		FLAT_TOP_NETLIST=$(OWN_SCRATCH)/views/baelo_bsa.v FLAT_TILE_NETLIST=$(OWN_SCRATCH)/views/bsa_tile.v \
		FLAT_TOP_SPEF=$(OWN_SCRATCH)/views/baelo_bsa.spef FLAT_TILE_SPEF=$(OWN_SCRATCH)/views/bsa_tile.spef \
		$(STA) -no_init -no_splash -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl

own-estimate-skew:
	$(OWN_ENV) SKEW_ESTIMATE=1 SIGNOFF_MODE=func SKEW_CORNER=slow SKEW_DB=$(TILE_BASE_RESULTS)/$(TILE_STAGE).odb \
		$(OPENROAD) -no_init -no_splash -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/port_skew.tcl

own-estimate-mix:
	$(OWN_ENV) $(OPENROAD) -python -no_init -no_splash $(PROJECT_ROOT)/scripts/cell_mix.py \
		$(TILE_BASE_RESULTS)/$(TILE_STAGE).odb $(TOP_BASE_RESULTS)/$(TOP_STAGE).odb

# Each script on a bad input from tests/cases, which must fail
# The run must also name the fault, so that a script that stops for another reason does not count.
define expect_failure
	@echo "$@: $(1), which must fail"
	@mkdir -p $(OWN_SCRATCH)
	@if $(OWN_ENV) $(2) >$(OWN_SCRATCH)/$@.log 2>&1; then \
		echo "$@: FAIL, the script passed; see $(OWN_SCRATCH)/$@.log"; exit 1; \
	fi
	@grep -q '$(3)' $(OWN_SCRATCH)/$@.log \
		|| { echo "$@: FAIL, '$(3)' not reported; see $(OWN_SCRATCH)/$@.log"; exit 1; }
	@echo "$@: PASS ('$(3)', as expected)"
endef

CASES = $(PROJECT_ROOT)/tests/cases
NEGATIVE_DB ?= $(TILE_BASE_RESULTS)/4_cts.odb
FLAT_NEGATIVE = FLAT_ESTIMATE=1 FLAT_TOP_SPEF=none FLAT_TILE_SPEF=none \
	FLAT_TOP_NETLIST=$(CASES)/flat_timing_seven_tiles.v FLAT_TILE_NETLIST=$(CASES)/flat_timing_seven_tiles.v \
	$(STA) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl
MIX_NEGATIVE = $(OPENROAD) -python -no_init -no_splash $(PROJECT_ROOT)/scripts/cell_mix.py $(CASES)/cell_mix_unknown_cell.v
MIX_HOLD_NEGATIVE = $(OPENROAD) -python -no_init -no_splash $(PROJECT_ROOT)/scripts/cell_mix.py $(CASES)/cell_mix_hold_not_buffer.v
SKEW_NEGATIVE = SKEW_DB=$(NEGATIVE_DB) SKEW_SPEF=$(CASES)/port_skew_clock_only.spef.txt \
	$(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/port_skew.tcl
SLEW_NEGATIVE = $(OWN_ENV) TILE_VIEWS=$(TILE_RESULTS) SLEW_DB=$(TOP_BASE_RESULTS)/6_final.odb \
	SLEW_SPEF=$(TOP_BASE_RESULTS)/6_final.spef $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/port_slew.tcl
IR_NEGATIVE = python3 $(PROJECT_ROOT)/scripts/ir_target.py --tile $(CASES)/ir_target_unread_rail.json
BOUNDARY_NEGATIVE = $(BOUNDARY_CHECK) $(CASES)/boundary_far_output.def.txt
CLOCK_SLEW_NEGATIVE = CLOCK_SLEW_NETLIST=$(CASES)/clock_slew_long_net.v CLOCK_SLEW_TOP=clock_slew_long_net \
	CLOCK_SLEW_SPEF=$(CASES)/clock_slew_long_net.spef.txt CLOCK_SLEW_SDC=$(CASES)/clock_slew_long_net.sdc \
	CLOCK_SLEW_SCRATCH=$(OWN_SCRATCH)/clock_slew/negative \
	$(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/clock_slew.tcl

.PHONY: own-negative own-flat-timing-negative own-cell-mix-negative own-port-skew-negative own-port-slew-negative \
	own-ir-target-negative own-boundary-negative own-clock-slew-negative
own-negative: own-flat-timing-negative own-cell-mix-negative own-port-skew-negative own-port-slew-negative \
	own-ir-target-negative own-boundary-negative own-clock-slew-negative \
	scan-definitions-negative tap-definitions-negative mode-sdc-check-negative handoff-negative \
	handoff-liberty-check-negative tile-eco-negative tile-eco-swap-negative release-compare-negative

own-flat-timing-negative:
	$(call expect_failure,flat timing of a top with seven tile copies,$(FLAT_NEGATIVE),u_tile7 is not a linked copy of bsa_tile)

own-cell-mix-negative:
	$(call expect_failure,cell mix of a netlist with a cell that no Liberty file has,$(MIX_NEGATIVE),no Liberty area for DFFHQNx1_ASAP7_75t_Q)
	$(call expect_failure,cell mix of a netlist with a gate named like a hold buffer,$(MIX_HOLD_NEGATIVE),hold7 is named like a hold buffer but is a AND2x2_ASAP7_75t_R)

own-port-skew-negative:
	$(call expect_failure,port skew with a SPEF of the clock net alone,$(SKEW_NEGATIVE),loaded drivers without parasitics)

# The routed top before its ECO, whose reg_rdata outputs reach up to 431 ps (run record closure_07_release)
own-port-slew-negative:
	$(call expect_failure,port slew of the routed top before its ECO,$(SLEW_NEGATIVE),output ports of baelo_bsa over 320 ps)

own-ir-target-negative:
	$(call expect_failure,IR target with a tile report whose VSS drop was not measured,$(IR_NEGATIVE),cannot read drop/VSS)

# The output buffer of reg_rdata[2] where the 1.0 top placed it, 142 um from its pin
own-boundary-negative:
	$(call expect_failure,port boundary of a top whose reg_rdata buffer is far from its pin,$(BOUNDARY_NEGATIVE),FAIL port boundary: 1 of 3 ports)

# The 1.0 top's clock net clknet_5_25_0_clk_regs, its wire reduced to a ladder of the extracted figures
own-clock-slew-negative:
	$(call expect_failure,clock slew of a long clock net of the 1.0 top,$(CLOCK_SLEW_NEGATIVE),over 60 ps in the clock trees of clock_slew_long_net)

# ---------------------------------------------------------------------------
# Sign-off of every level
# Rebuilds both levels from a clean build to GDS, the ECO stages of the hand-off variants included, runs the
# sign-off command on each level and then the project's own scripts on the final databases. The top's flow
# starts beside the tile's on the committed tile views, and takes the tile's GDS once the tile is routed, so
# the tile's sign-off runs beside the top's route. Run it with make -k, so that one run shows every miss;
# each miss is the next work and stands in signoff/pending until it is mended.
SIGNOFF_THREADS = 6
STAMPS = build/stamps

.PHONY: signoff signoff-clean signoff-levels signoff-tile signoff-top signoff-tile-level signoff-top-level
signoff: signoff-clean
	$(MAKE) -j 2 signoff-levels
	$(MAKE) -k own-checks netsim-final

signoff-clean:
	rm -rf $(WORK_HOME)/results/asap7/bsa_tile $(WORK_HOME)/results/asap7/baelo_bsa
	rm -rf $(WORK_HOME)/logs/asap7/bsa_tile $(WORK_HOME)/logs/asap7/baelo_bsa
	rm -rf $(WORK_HOME)/objects/asap7/bsa_tile $(WORK_HOME)/objects/asap7/baelo_bsa
	rm -rf $(STAMPS)

signoff-levels: signoff-tile-level signoff-top-level

# Tile to its hand-off views, then its sign-off
$(STAMPS)/tile-views:
	$(MAKE) -j 1 tile-views
	@mkdir -p $(STAMPS) && touch $@

signoff-tile-level: $(STAMPS)/tile-views
	$(MAKE) -j 1 signoff-tile

# Top through detailed routing on the committed views, then, with the tile's GDS, to its hand-off variant
$(STAMPS)/top-route:
	$(MAKE) -j 1 top-route
	@mkdir -p $(STAMPS) && touch $@

signoff-top-level: $(STAMPS)/top-route $(STAMPS)/tile-views
	$(MAKE) -j 1 $(TOP_HANDOFF_TARGET)
	$(MAKE) -j 1 signoff-top

signoff-tile:
	signoff run signoff/bsa_tile.toml -D variant=$(TILE_HANDOFF) -j $(SIGNOFF_THREADS)

signoff-top:
	signoff run signoff/baelo_bsa.toml -D variant=$(TOP_HANDOFF) -D tile_variant=$(TILE_HANDOFF) -j $(SIGNOFF_THREADS)

# Small picture for the README, from the placed top's picture
.PHONY: readme-image
readme-image:
	convert runs/baelo_bsa_placed.png -resize 600x runs/baelo_bsa_small.png

# ---------------------------------------------------------------------------
# ECO on the routed database

# Repairs the slew, capacitance and hold misses that sign-off finds on a level's 6_final.odb, with the
# parasitics of that sign-off run (ECO_PARASITICS), and routes the changes without a rebuild. The result is
# FLOW_VARIANT ECO_VARIANT of the same design. ORFS then writes its final report, SPEF and GDS, and the
# same figures are reported again on the variant's own SPEF. Earlier stages are linked from ECO_BASE, so
# that ORFS finds its whole chain of results and rebuilds none of them.
ECO_BASE ?= base
ECO_VARIANT ?= eco
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
# Sign-off's parasitics leave no estimate to cover, only the 4 to 6 ps of hold that a block loses in flat
# timing at the top, so the hold margin is below the flow's.
ECO_HOLD_MARGIN ?= 10
# The delay cell in front of an endpoint that hold repair left short, and the setup slack that the endpoint
# must keep for it: HB4xp67 takes 75 to 85 ps at the slow corner into 0.7 to 1.4 fF.
ECO_HOLD_CELL ?= HB4xp67_ASAP7_75t_R
ECO_HOLD_SETUP_SLACK ?= 120
ECO_SPLIT_LOADS ?= 24
ECO_SPLIT_BUFFER ?= BUFx12f_ASAP7_75t_L
ECO_SCRIPT = $(PROJECT_ROOT)/flow/common/eco.tcl
ECO_PAD_SITES ?= 0
ECO_SETUP_MARGIN ?=
ECO_LONG_WIRE_REPEATERS ?= 0
ECO_REPEATER_BUFFER ?= BUFx12f_ASAP7_75t_L
ECO_SETUP_WIRE_DELAY ?=
ECO_PORT_SLEW ?=
ECO_VT_SWAP_ONLY ?= 0
ECO_CLOCK_PIN_SLEW ?=
ECO_CLOCK_REACH ?= 60
ECO_CLOCK_ONLY ?= 0
ECO_SETTINGS = ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SPLIT_LOADS=$(ECO_SPLIT_LOADS) ECO_SPLIT_BUFFER=$(ECO_SPLIT_BUFFER) ECO_PAD_SITES=$(ECO_PAD_SITES) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_LONG_WIRE_REPEATERS=$(ECO_LONG_WIRE_REPEATERS) \
	ECO_REPEATER_BUFFER=$(ECO_REPEATER_BUFFER) ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
	ECO_HOLD_SETUP_SLACK=$(ECO_HOLD_SETUP_SLACK) ECO_SETUP_WIRE_DELAY=$(ECO_SETUP_WIRE_DELAY) \
	ECO_PORT_SLEW=$(ECO_PORT_SLEW) ECO_VT_SWAP_ONLY=$(ECO_VT_SWAP_ONLY) \
	ECO_CLOCK_PIN_SLEW=$(ECO_CLOCK_PIN_SLEW) ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) ECO_CLOCK_ONLY=$(ECO_CLOCK_ONLY)
ECO_LINKED = [1-5]_* clock_period.txt mem.json scan_chains.json
# The flow's own extraction of the base (6_final.spef) is the same as sign-off's at every corner, as the kit has
# one set of extraction rules, so the ECO repairs against it.
tile-eco: ECO_PARASITICS ?= $(TILE_BASE_RESULTS)/6_final.spef
top-eco: ECO_PARASITICS ?= $(TOP_BASE_RESULTS)/6_final.spef
tile-eco tile-eco-negative tile-eco-swap-negative: ECO_DESIGN = bsa_tile
top-eco: ECO_DESIGN = baelo_bsa

# ECO stage of one level: $(1) its ORFS command, $(2) its results folder without the variant
define eco_stage
	@test "$(ECO_VARIANT)" != "$(ECO_BASE)" || { echo "$@: ECO_VARIANT must differ from ECO_BASE ($(ECO_BASE))"; exit 1; }
	@mkdir -p $(2)/$(ECO_VARIANT)
	rm -f $(2)/$(ECO_VARIANT)/6_*
	@echo "$@: repair on $(2)/$(ECO_BASE)/6_final.odb with $(ECO_PARASITICS)"
	$(1) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco \
		ECO_DB=$(2)/$(ECO_BASE)/6_final.odb ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) $(ECO_SETTINGS) run
	cd $(2)/$(ECO_VARIANT) && for file in $(addprefix ../$(ECO_BASE)/,$(ECO_LINKED)); do \
		test ! -e $$file || ln -sfn $$file .; \
	done
	cp $(2)/$(ECO_VARIANT)/6_1_fill.sdc $(2)/$(ECO_VARIANT)/6_final.sdc
	@echo "$@: final report and GDS of $(2)/$(ECO_VARIANT)"
	$(1) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	@for file in 6_final.odb 6_final.gds 6_final.spef 6_final.v; do \
		test -s $(2)/$(ECO_VARIANT)/$$file || { echo "$@: $(2)/$(ECO_VARIANT)/$$file was not written"; exit 1; }; \
	done
	@echo "$@: figures on $(2)/$(ECO_VARIANT)/6_final.spef"
	$(1) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_report ECO_REPORT_ONLY=1 \
		ECO_DB=$(2)/$(ECO_VARIANT)/6_final.odb ECO_PARASITICS=$(2)/$(ECO_VARIANT)/6_final.spef run
endef

.PHONY: tile-eco top-eco tile-eco-negative tile-eco-swap-negative tile-handoff top-handoff
tile-eco:
	$(call eco_stage,$(TILE_ORFS),$(WORK_HOME)/results/asap7/bsa_tile)

# The tile's ECO variant for the hand-off (TILE_HANDOFF=eco)
# Its ECO swaps threshold-voltage flavours only, to the tile's aims of 10 ps of setup and 5 ps of hold on the
# extraction, and leaves the routed wires as they are. ECOs that added buffers left routes of 310 to 585
# violations (run records tile_09_eco and closure_02_tile_rebuild). The 1.1 tile's ECO, at 5 and 3 ps, read
# exactly the figures that sign-off then read.
tile-handoff: tile-final
	$(MAKE) tile-eco ECO_VARIANT=$(TILE_HANDOFF) ECO_VT_SWAP_ONLY=1 ECO_HOLD_MARGIN=5 ECO_SETUP_MARGIN=10

top-eco: top-views
	$(call eco_stage,$(TOP_ORFS),$(WORK_HOME)/results/asap7/baelo_bsa)

# The top's ECO variant for the hand-off (TOP_HANDOFF=eco)
# Its hold margin covers the tile-unload paths, which the tile's Liberty view reads about 5 ps better than
# flat timing. Setup is repaired to the top's aim of 10 ps, since sign-off reads what the ECO leaves (release
# 1.2: +5.06 ps at a 5 ps margin). The routed base of commit 5b04089 read -19.3 ps on 24 BIST write-data
# inputs of u_sram_weight4 (two long nets of 72 and 87 ps) after +20.3 ps at global route. Resizing alone
# read +5.9 ps on its estimate and -23.0 ps once routed, so each wire of more than 40 ps on a path short of
# the setup margin gets a repeater (eco.tcl): on the same base sign-off then read +1.1 ps.
# Output ports are held to the kit's 320 ps slew limit of cell pins, which no Liberty limit applies to a port:
# seven reg_rdata pins read up to 431 ps at the slow corner into their 10 fF load.
# A first pass (variant clock) only moves the drivers of clock nets whose loads read over 55 ps at the slow
# corner, 5 ps under the clock-tree rule, and is routed and extracted, so that the repairs see the moved
# clocks as extracted. Made in one pass with the repairs, the moves read +6.7 ps of setup on their estimate
# and -12.3 ps once routed. The repairs then run twice, each on the extraction of the pass before, because
# the route of the first left one untouched net 58 ps slower, over the slew limit (run record
# closure_11_release_1_3).
TOP_ECO_REPAIRS = ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=10 ECO_LONG_WIRE_REPEATERS=1 ECO_SETUP_WIRE_DELAY=40 \
	ECO_PORT_SLEW=320
TOP_ECO_RESULTS = $(WORK_HOME)/results/asap7/baelo_bsa
top-handoff: top-final
	$(MAKE) top-eco ECO_VARIANT=clock ECO_CLOCK_ONLY=1 ECO_CLOCK_PIN_SLEW=55
	$(MAKE) top-eco ECO_BASE=clock ECO_PARASITICS=$(TOP_ECO_RESULTS)/clock/6_final.spef ECO_VARIANT=repair \
		$(TOP_ECO_REPAIRS)
	$(MAKE) top-eco ECO_BASE=repair ECO_PARASITICS=$(TOP_ECO_RESULTS)/repair/6_final.spef \
		ECO_VARIANT=$(TOP_HANDOFF) $(TOP_ECO_REPAIRS)

# ECO without sign-off's parasitics, which must stop before the database is read
tile-eco-negative:
	$(call expect_failure,ECO on bsa_tile with a missing parasitics folder,$(TILE_ORFS) FLOW_VARIANT=$(ECO_VARIANT) \
		RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_negative ECO_DB=$(TILE_BASE_RESULTS)/6_final.odb \
		ECO_PARASITICS=$(OWN_SCRATCH)/missing_parasitics run,no parasitics for corner slow)

# Swap-only ECO that moves a cell, which must stop before the database is written
tile-eco-swap-negative:
	$(call expect_failure,swap-only ECO on bsa_tile that moves a cell,$(TILE_ORFS) FLOW_VARIANT=eco_negative \
		RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_swap_negative ECO_DB=$(TILE_BASE_RESULTS)/6_final.odb \
		ECO_PARASITICS=$(TILE_BASE_RESULTS)/6_final.spef $(ECO_SETTINGS) ECO_VT_SWAP_ONLY=1 ECO_VT_SWAP_NEGATIVE=1 \
		run,a swap-only ECO changed 1 cells)

# ---------------------------------------------------------------------------
# Release checksums

# Checksums of both levels' final DEF, netlists, SPEF, GDS (dates set to zero) and views, of the hand-off
# variants. release-checksums writes the list of the release; release-compare holds this build to it.
RELEASE_CHECKSUMS = runs/release_checksums.txt
RELEASE_CHECKSUM_TOOL = $(OPENROAD) -python -no_init -no_splash $(PROJECT_ROOT)/scripts/release_checksums.py

.PHONY: release-checksums release-compare release-compare-negative release-layout
# Both levels' hand-off layouts and the top's views from a clean build, without sign-off, for release-compare
release-layout: signoff-clean
	$(MAKE) -j 2 $(STAMPS)/tile-views $(STAMPS)/top-route
	$(MAKE) -j 1 $(TOP_HANDOFF_TARGET)
	$(MAKE) -j 1 handoff-top-views

release-checksums:
	$(RELEASE_CHECKSUM_TOOL) write $(RELEASE_CHECKSUMS) --tile $(TILE_RESULTS) --top $(TOP_RESULTS) \
		--commit $$(git rev-parse --short HEAD)

release-compare:
	$(RELEASE_CHECKSUM_TOOL) compare $(RELEASE_CHECKSUMS) --tile $(TILE_RESULTS) --top $(TOP_RESULTS)

# The release's list with the tile netlist's checksum changed, which must fail
release-compare-negative:
	@mkdir -p $(OWN_SCRATCH)
	awk '$$2 == "bsa_tile/6_final.v" { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
		$(RELEASE_CHECKSUMS) > $(OWN_SCRATCH)/release_checksums_changed.txt
	$(call expect_failure,release checksums with the tile netlist's changed,$(RELEASE_CHECKSUM_TOOL) compare \
		$(OWN_SCRATCH)/release_checksums_changed.txt --tile $(TILE_RESULTS) --top $(TOP_RESULTS),FAIL bsa_tile/6_final.v differs)

# ---------------------------------------------------------------------------
# Hand-off and test definitions
include $(sort $(wildcard mk/*.mk))
