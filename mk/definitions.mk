# Chain and TAP definitions for the hand-off

# Chain definitions of both levels, traced from the final databases
# The top's definitions take the tile's, so both come from one pair of TILE_RESULTS and TOP_RESULTS. The folder
# is fixed, because the scan shift simulation reads its definitions there.
DEFINITIONS_DIR = build/handoff/definitions
DEFINITIONS_TILE_DB ?= $(TILE_RESULTS)/6_final.odb
DEFINITIONS_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
SCAN_CHAINS = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -python -no_init $(PROJECT_ROOT)/scripts/scan_chains.py

.PHONY: scan-definitions scan-definitions-negative
scan-definitions:
	@mkdir -p $(DEFINITIONS_DIR)
	@echo "scan-definitions: bsa_tile from $(DEFINITIONS_TILE_DB)"
	$(SCAN_CHAINS) $(DEFINITIONS_TILE_DB) --out $(DEFINITIONS_DIR)/bsa_tile.scan.json
	@echo "scan-definitions: baelo_bsa from $(DEFINITIONS_TOP_DB)"
	$(SCAN_CHAINS) $(DEFINITIONS_TOP_DB) --tile $(DEFINITIONS_DIR)/bsa_tile.scan.json \
		--out $(DEFINITIONS_DIR)/baelo_bsa.scan.json
	cp doc/tap.json $(DEFINITIONS_DIR)/baelo_bsa.tap.json
	@echo "scan-definitions: PASS, written to $(DEFINITIONS_DIR)"

# Simulate the chains as they are defined
netsim-scan-tile netsim-scan-top: scan-definitions

# Chain definitions of broken inputs, each of which must fail
# The small tile netlist is correct, and its report swaps two flops of chain 1. The gate netlist puts an AND
# gate into chain 2. The correct small netlist's definitions must then be refused by the shift simulation of
# the real tile, whose flops they do not name.
DEFINITIONS_SCRATCH = $(OWN_SCRATCH)/definitions

scan-definitions-negative:
	$(call expect_failure,chain definitions against a report that swaps two flops,$(SCAN_CHAINS) \
		$(CASES)/scan_chains_small.v --report $(CASES)/scan_chains_swapped.json \
		--out $(DEFINITIONS_SCRATCH)/swapped.scan.json,chain 1: the report.s flop order differs)
	$(call expect_failure,chain definitions of a chain through an AND gate,$(SCAN_CHAINS) \
		$(CASES)/scan_chains_gate.v --report $(CASES)/scan_chains_small.json \
		--out $(DEFINITIONS_SCRATCH)/gate.scan.json,unparsed cell gate1 .AND2x2_ASAP7_75t_R)
	@mkdir -p $(DEFINITIONS_SCRATCH)
	$(SCAN_CHAINS) $(CASES)/scan_chains_small.v --report $(CASES)/scan_chains_small.json \
		--out $(DEFINITIONS_SCRATCH)/small.scan.json
	$(call expect_failure,tile shift simulation with the small netlist's definitions,scripts/scan_shift_sim \
		--level tile --definitions $(DEFINITIONS_SCRATCH)/small.scan.json --netlist $(DEFINITIONS_TILE_DB) \
		--name definitions_negative,the definitions disagree with the netlist of bsa_tile)

# TAP definitions that disagree with the RTL, which the BIST simulation must refuse before it compiles
.PHONY: tap-definitions-negative
tap-definitions-negative:
	$(call expect_failure,BIST simulation with tests/cases/tap_wrong_register.json,scripts/bist_sim \
		--tap $(CASES)/tap_wrong_register.json --name tap_negative,MBIST_STATUS selects 16 bits in the RTL$(comma) defined 15)

# Chain table of the test access guide, from the definitions of both levels
.PHONY: scan-definitions-table
scan-definitions-table: scan-definitions
	python3 scripts/chain_table.py $(DEFINITIONS_DIR)/bsa_tile.scan.json $(DEFINITIONS_DIR)/baelo_bsa.scan.json \
		doc/test_access.rst
