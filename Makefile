PYTHON ?= python3
THREADS ?= 8
SIGNOFF ?= signoff

include flow/flow.mk
include flow/xte_top/top.mk

.PHONY: check cases model-test unit bench-top bench-tile early floorplan-check top-check views signoff own-checks check-cases

# CI
check: model-test unit bench-top bench-tile tile-place early floorplan-check

# MODEL AND VECTORS
# the self-checks include one that the committed vectors equal the generator's output
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/generate_cases.py --out tests/cases

# UNIT TESTS
unit:
	sh tb/unit/run.sh

# SIGNOFF, FUNCTION
bench-top:
	$(SIGNOFF) run signoff/xte_top.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/xte_top

bench-tile:
	$(SIGNOFF) run signoff/xte_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/xte_tile

# SIGNOFF, EARLY
early: tile-place tile-views top-synth
	$(SIGNOFF) run signoff/xte_tile.toml --early build/flow_tile/xte_tile_placed.odb --out build/signoff_ci/xte_tile_early
	$(SIGNOFF) run signoff/xte_top.toml --early build/flow_top/results/asap7/xte_top/base/1_2_yosys.v --out build/signoff_ci/xte_top_early

floorplan-check: tile-place
	$(MAKE) tile-check

# FLOORPLAN TARGETS AFTER PLACEMENT AND ROUTING
top-check:
	THREADS=$(FLOW_THREADS) sh scripts/check_top_floorplan.sh $(TOP_RESULTS)/3_place.odb
	THREADS=$(FLOW_THREADS) sh scripts/check_top_floorplan.sh $(TOP_FINAL)/6_final.odb

# HAND-OFF VIEWS
# Each level is built in its own make, so that the views are written from the
# routed database that the build before them left. A level's hand-off folder
# is emptied first, and each of its files is looked for once copied.
VIEWS = build/views
VIEW_SUFFIXES = .gds .lef .v _lvs.v _func.sdc _shift.sdc $(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef)
TOP_VIEW_SUFFIXES = $(VIEW_SUFFIXES) $(foreach corner,slow typical fast,_shift_$(corner).lib)
TILE_DELIVERABLES = flow/xte_tile/slices.tcl scripts/check_floorplan.sh scripts/check_floorplan.tcl

.PHONY: views-tile views-top

views:
	$(MAKE) tile-final
	$(MAKE) tile-views tile-sdc
	$(MAKE) views-tile
	$(MAKE) top-views
	$(MAKE) views-top

views-tile:
	rm -rf $(VIEWS)/xte_tile
	mkdir -p $(VIEWS)/xte_tile
	cp $(addprefix $(TILE_VIEWS)/xte_tile,$(VIEW_SUFFIXES)) $(TILE_DELIVERABLES) $(VIEWS)/xte_tile/
	cd $(VIEWS)/xte_tile && for file in $(addprefix xte_tile,$(VIEW_SUFFIXES)) $(notdir $(TILE_DELIVERABLES)); do \
		test -s $$file || { echo "empty hand-off file $$file"; exit 1; }; done

views-top:
	rm -rf $(VIEWS)/xte_top
	mkdir -p $(VIEWS)/xte_top
	cp $(addprefix $(TOP_VIEWS)/xte_top,$(TOP_VIEW_SUFFIXES)) $(VIEWS)/xte_top/
	cd $(VIEWS)/xte_top && for file in $(addprefix xte_top,$(TOP_VIEW_SUFFIXES)); do \
		test -s $$file || { echo "empty hand-off file $$file"; exit 1; }; done

# FULL SIGNOFF
# Every check runs even after one has failed, and the target fails at the end.
# The tile's sign-off runs after make views, since the flow merges the tile's
# GDS again at every finish and each merge writes new dates, while the top's
# levels check looks for a tile run on the very GDS that the top reads.
SIGNOFF_JOBS ?= 4
signoff:
	$(MAKE) tile-final
	$(MAKE) tile-views tile-sdc
	mkdir -p build/signoff
	status=0; \
	$(MAKE) top-eco && $(MAKE) views || status=1; \
	$(SIGNOFF) run signoff/xte_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/xte_tile --record || status=1; \
	$(MAKE) tile-check-final || status=1; \
	$(SIGNOFF) run signoff/xte_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/xte_top --record || status=1; \
	$(MAKE) top-check || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# OWN CHECKS
# The targets that signoff does not measure, on the sign-off outputs of both
# levels. Each runs even after one has failed.
TILE_NETLIST = build/signoff/xte_tile/layout/final.v
TOP_NETLIST = build/signoff/xte_top/layout/final.v

own-checks:
	status=0; \
	sh scripts/flat_timing.sh --tile || status=1; \
	sh scripts/flat_timing.sh || status=1; \
	sh scripts/views_agreement.sh || status=1; \
	sh scripts/top_views.sh || status=1; \
	$(PYTHON) scripts/scan_shift.py tile || status=1; \
	$(PYTHON) scripts/scan_shift.py top || status=1; \
	$(PYTHON) scripts/four_state.py tile || status=1; \
	$(PYTHON) scripts/four_state.py top || status=1; \
	$(PYTHON) scripts/four_state.py tile --netlist $(TILE_NETLIST) || status=1; \
	$(PYTHON) scripts/four_state.py top --netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) || status=1; \
	exit $$status

# BAD INPUTS OF THE OWN CHECKS
# Every case must make its check fail.
check-cases:
	status=0; \
	sh scripts/floorplan_cases.sh || status=1; \
	for case in tests/cases/checks/flat_timing/*.env; do \
		if sh scripts/flat_timing.sh --case $$case; then echo "NOT FAILED: $$case"; status=1; fi; \
	done; \
	sh tests/cases/checks/views/swapped_corners.sh; \
	if [ $$? -ne 1 ]; then echo "NOT FAILED: tests/cases/checks/views/swapped_corners.sh"; status=1; fi; \
	sh tests/cases/checks/top_views/swapped_corners.sh; \
	if [ $$? -ne 1 ]; then echo "NOT FAILED: tests/cases/checks/top_views/swapped_corners.sh"; status=1; fi; \
	sh tests/cases/checks/views/input_transition.sh; \
	if [ $$? -ne 1 ]; then echo "NOT FAILED: tests/cases/checks/views/input_transition.sh"; status=1; fi; \
	for case in unfinished_route unguided_net; do \
		sh tests/cases/checks/eco/$$case.sh eco_round_route.tcl; \
		if [ $$? -ne 1 ]; then echo "NOT FAILED: tests/cases/checks/eco/$$case.sh eco_round_route.tcl"; status=1; fi; \
	done; \
	bash tests/cases/checks/scan/run_cases.sh tile $(TILE_NETLIST) || status=1; \
	bash tests/cases/checks/scan/run_cases.sh top $(TOP_NETLIST) $(TILE_NETLIST) || status=1; \
	bash tests/cases/checks/four_state/run_cases.sh tile || status=1; \
	bash tests/cases/checks/four_state/run_cases.sh top || status=1; \
	exit $$status
