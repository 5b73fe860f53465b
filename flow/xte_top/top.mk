FLOW_HOME ?= /opt/orfs/flow
XTE_TOP_MK := $(lastword $(MAKEFILE_LIST))
XTE_ROOT ?= $(abspath $(dir $(XTE_TOP_MK))/../..)
TOP_THREADS ?= 12
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# DFFHQx4, which has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_MAKE = cd $(XTE_ROOT) && env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(TOP_THREADS) XTE_ROOT=$(XTE_ROOT)

# TILE VIEWS
# The top reads the routed tile's views, which make tile-views writes.
TILE_VIEWS = $(XTE_ROOT)/build/flow_tile/views
TILE_VIEW_FILES = $(TILE_VIEWS)/xte_tile.lef $(addprefix $(TILE_VIEWS)/xte_tile_,slow.lib fast.lib typical.lib)

.PHONY: tile-abstract top-synth top-place top-cts top-route top-final top-views

tile-abstract:
	@for view in $(TILE_VIEW_FILES); do test -f $$view || { echo "missing tile view $$view: run make tile-views"; exit 1; }; done

# TOP
TOP_WORK = $(XTE_ROOT)/build/flow_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/xte_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/xte_top/base
# The view-writing constraints are read only when the views are written.
TOP_SDC_FILES = $(filter-out %_views.sdc,$(wildcard $(XTE_ROOT)/flow/xte_top/xte_top_*.sdc))
TOP_ORFS = $(TOP_MAKE) DESIGN_CONFIG=$(XTE_ROOT)/flow/xte_top/config.mk WORK_HOME=$(TOP_WORK) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

# The synthesized database holds the tile's abstract, so a newer tile view
# (the routed tile after the placed one) writes it again, and every stage
# after it follows.
top-synth: tile-abstract
	for view in $(TILE_VIEW_FILES); do \
		test ! $$view -nt $(TOP_RESULTS)/1_synth.odb || rm -f $(TOP_RESULTS)/1_synth.odb; \
	done
	$(TOP_ORFS) synth

# The flow reads the SDC once, at synthesis. A changed SDC part is brought in
# by a fresh copy, which reruns the stages from the synthesized database on.
$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC_FILES)
	test ! -f $@ || cp $(XTE_ROOT)/flow/xte_top/xte_top_flow.sdc $@

top-place: top-synth $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_WORK)/xte_top_placed.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed \
		XTE_ODB=$(TOP_WORK)/xte_top_placed.odb XTE_SDC=flow/xte_top/xte_top_flow.sdc XTE_CHECK_DIR=$(TOP_WORK)
	$(TOP_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/xte_top/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed \
		XTE_ODB=$(TOP_WORK)/xte_top_placed.odb XTE_REPORT_DIR=$(TOP_WORK)
	$(PYTHON_EXE) $(XTE_ROOT)/flow/xte_top/layout_picture.py $(TOP_WORK)/xte_top_placed.boxes $(TOP_WORK)/xte_top_placed.png
	cp $(TOP_REPORTS)/power_sources.toml $(TOP_WORK)/power_sources.toml
	$(SIGNOFF) run signoff/xte_top.toml --early $(TOP_WORK)/xte_top_placed.odb --out $(TOP_WORK)/early

# Each stage starts from the database of the one before, which the flow
# rebuilds only where an earlier stage has changed. A report is written again
# only when its database is newer.
top-cts: top-synth $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) $(TOP_RESULTS)/4_1_cts.odb
	test $(TOP_WORK)/xte_top_place_buffers.rpt -nt $(TOP_RESULTS)/3_place.odb || { \
		$(TOP_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/xte_top/report_buffers.tcl RUN_LOG_NAME_STEM=3_report_buffers \
		XTE_ODB=$(TOP_RESULTS)/3_place.odb XTE_REPORT_DIR=$(TOP_WORK) XTE_REPORT_NAME=xte_top_place_buffers; }
	test $(TOP_WORK)/xte_top_cts.rpt -nt $(TOP_RESULTS)/4_1_cts.odb || { \
		$(TOP_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/xte_top/report_placed.tcl RUN_LOG_NAME_STEM=4_report_cts \
		XTE_ODB=$(TOP_RESULTS)/4_1_cts.odb XTE_REPORT_DIR=$(TOP_WORK) XTE_REPORT_NAME=xte_top_cts; }
	test $(TOP_WORK)/xte_top_cts_clocks.rpt -nt $(TOP_RESULTS)/4_1_cts.odb || { \
		$(TOP_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/xte_top/report_clocks.tcl RUN_LOG_NAME_STEM=4_report_clocks \
		XTE_ODB=$(TOP_RESULTS)/4_1_cts.odb XTE_REPORT_DIR=$(TOP_WORK) XTE_REPORT_NAME=xte_top_cts_clocks; }

top-route: top-cts
	$(TOP_ORFS) $(TOP_RESULTS)/5_route.odb
	test $(TOP_WORK)/xte_top_route.rpt -nt $(TOP_RESULTS)/5_route.odb || { \
		$(TOP_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/xte_top/report_placed.tcl RUN_LOG_NAME_STEM=5_report_route \
		XTE_ODB=$(TOP_RESULTS)/5_route.odb XTE_REPORT_DIR=$(TOP_WORK) XTE_REPORT_NAME=xte_top_route; }

top-final: top-route
	$(TOP_ORFS) $(TOP_RESULTS)/6_final.gds
	test $(TOP_WORK)/xte_top_final_clocks.rpt -nt $(TOP_RESULTS)/6_final.odb || { \
		$(TOP_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/xte_top/report_clocks.tcl RUN_LOG_NAME_STEM=6_report_clocks \
		XTE_ODB=$(TOP_RESULTS)/6_final.odb XTE_REPORT_DIR=$(TOP_WORK) XTE_REPORT_NAME=xte_top_final_clocks; }
	test $(TOP_WORK)/xte_top_routed.rpt -nt $(TOP_RESULTS)/6_final.odb || { \
		$(TOP_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/xte_top/report_placed.tcl RUN_LOG_NAME_STEM=6_report_final \
		XTE_ODB=$(TOP_RESULTS)/6_final.odb XTE_REPORT_DIR=$(TOP_WORK) XTE_REPORT_NAME=xte_top_routed; }
	$(PYTHON_EXE) $(XTE_ROOT)/flow/xte_top/layout_picture.py $(TOP_WORK)/xte_top_routed.boxes $(TOP_WORK)/xte_top_routed.png

# SLEW ECO
# One round on the routed database, a flow variant of its own that reads the
# route's extraction and repairs the nets over the slew limit. Its edit session
# writes 5_eco_placed.odb. The detailed route runs in sessions of their own,
# a new one where the router stops on a pin without an access point, at most
# six, and fails on any violation left. The flow's final report and GDS merge then
# run on it, and its database is the one that sign-off reads.
TOP_ECO = $(TOP_WORK)/results/asap7/xte_top/eco_slew
TOP_ECO_SCRIPTS = $(addprefix $(XTE_ROOT)/flow/xte_top/,eco_slew.tcl eco_round.tcl eco_round_route.tcl grt_setup.tcl fence_legalize.tcl)

.PHONY: top-eco

top-eco: top-final
	$(MAKE) -f $(XTE_TOP_MK) XTE_ROOT=$(XTE_ROOT) $(TOP_FINAL)/6_final.gds

$(TOP_ECO)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_ECO_SCRIPTS)
	rm -rf $(TOP_ECO) $(TOP_WORK)/logs/asap7/xte_top/eco_slew $(TOP_WORK)/reports/asap7/xte_top/eco_slew
	mkdir -p $(TOP_ECO)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO)/5_eco_start.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO)/5_eco_start.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco_slew run RUN_SCRIPT=$(XTE_ROOT)/flow/xte_top/eco_slew.tcl RUN_LOG_NAME_STEM=5_eco \
		XTE_ECO_SPEF=$(TOP_RESULTS)/6_final.spef
	for attempt in 1 2 3 4 5 6; do \
		$(TOP_ORFS) FLOW_VARIANT=eco_slew run RUN_SCRIPT=$(XTE_ROOT)/flow/xte_top/eco_round_route.tcl \
			RUN_LOG_NAME_STEM=5_eco_route_$$attempt && break; \
		grep -q "FLW-0924" $(TOP_WORK)/logs/asap7/xte_top/eco_slew/5_eco_route_$$attempt.log && test $$attempt -lt 6 || exit 1; \
	done
	test -f $(TOP_ECO)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco_slew do-6_report do-gds
	test -f $(TOP_ECO)/6_final.odb
	test -f $@

# FLAVOR ECO
# A second round, flow variant eco_timing, on the slew round's database and
# extraction, with the typical corner loaded beside the slow and fast ones.
# It only swaps threshold flavors, which keep every footprint and pin, so no
# net is routed again. Its database is the one that sign-off reads.
TOP_FINAL = $(TOP_WORK)/results/asap7/xte_top/eco_timing
TOP_FINAL_CORNERS = CORNERS="slow typical fast" TYPICAL_LIB_FILES='$$(XTE_TYPICAL_LIB_FILES)'

$(TOP_FINAL)/6_final.gds: $(TOP_ECO)/6_final.gds $(XTE_ROOT)/flow/xte_top/eco_timing.tcl
	rm -rf $(TOP_FINAL) $(TOP_WORK)/logs/asap7/xte_top/eco_timing $(TOP_WORK)/reports/asap7/xte_top/eco_timing
	mkdir -p $(TOP_FINAL)
	cp $(TOP_ECO)/6_final.odb $(TOP_FINAL)/6_eco_start.odb
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_FINAL)/6_eco_start.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco_timing $(TOP_FINAL_CORNERS) run RUN_SCRIPT=$(XTE_ROOT)/flow/xte_top/eco_timing.tcl \
		RUN_LOG_NAME_STEM=6_eco_timing XTE_ECO_SPEF=$(TOP_ECO)/6_final.spef
	test -f $(TOP_FINAL)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco_timing do-6_report do-gds
	test -f $(TOP_FINAL)/6_final.odb
	test -f $@

# TOP VIEWS
# Written from the last ECO round's database, which sign-off reads, one
# session a corner and one a mode.
TOP_VIEWS = $(TOP_WORK)/views
TOP_VIEW_SOURCE = $(TOP_FINAL)

# A session that stops part way can leave some of its views written, so the
# folder is cleared first and each view is looked for at the end. Each corner
# has a timing model per mode, xte_top_CORNER.lib for functional mode and
# xte_top_shift_CORNER.lib for scan shift.
TOP_VIEW_NAMES = xte_top.lef xte_top.v xte_top_lvs.v xte_top_func.sdc xte_top_shift.sdc \
	$(foreach corner,slow typical fast,xte_top_$(corner).lib xte_top_shift_$(corner).lib xte_top_$(corner).spef)

top-views: top-eco
	@echo "top views from $(TOP_VIEW_SOURCE)/6_final.odb"
	rm -rf $(TOP_VIEWS)
	for corner in slow typical fast; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/xte_top/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			XTE_VIEW_CORNER=$$corner XTE_ODB=$(TOP_VIEW_SOURCE)/6_final.odb XTE_VIEW_DIR=$(TOP_VIEWS) || exit 1; \
		$(TOP_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/xte_top/views.tcl RUN_LOG_NAME_STEM=7_views_shift_$$corner \
			XTE_VIEW_CORNER=$$corner XTE_MODEL_MODE=shift XTE_ODB=$(TOP_VIEW_SOURCE)/6_final.odb XTE_VIEW_DIR=$(TOP_VIEWS) || exit 1; \
	done
	for mode in func shift; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/xte_top/views.tcl RUN_LOG_NAME_STEM=7_views_$$mode \
			XTE_VIEW_CORNER=slow XTE_VIEW_MODE=$$mode XTE_ODB=$(TOP_VIEW_SOURCE)/6_final.odb XTE_VIEW_DIR=$(TOP_VIEWS) || exit 1; \
	done
	cp $(TOP_VIEW_SOURCE)/6_final.gds $(TOP_VIEWS)/xte_top.gds
	for view in $(TOP_VIEW_NAMES); do \
		test -s $(TOP_VIEWS)/$$view || { echo "missing view $$view"; exit 1; }; done
