FLOW_HOME ?= /opt/orfs/flow
XTE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_THREADS ?= 8

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# DFFHQx4, which has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = cd $(XTE_ROOT) && env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) XTE_ROOT=$(XTE_ROOT) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# TILE
TILE_WORK = $(XTE_ROOT)/build/flow_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/xte_tile/base
TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(XTE_ROOT)/flow/xte_tile/config.mk WORK_HOME=$(TILE_WORK)

.PHONY: tile-synth tile-place tile-cts tile-route tile-final tile-views tile-sdc tile-check tile-check-final

tile-synth:
	$(TILE_ORFS) synth

tile-place:
	$(TILE_ORFS) $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed \
		XTE_ODB=$(TILE_RESULTS)/3_3_place_gp.odb XTE_SDC=constraints/xte_tile_func.sdc XTE_CHECK_DIR=$(TILE_WORK)
	cp $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_WORK)/xte_tile_placed.odb

tile-cts:
	$(TILE_ORFS) cts

tile-route:
	$(TILE_ORFS) route

tile-final:
	$(TILE_ORFS) finish

# TILE VIEWS
# Written from the routed tile, or from the placed one where no route exists
# (CI), one session a corner so that no view takes another corner's delays.
TILE_VIEWS = $(TILE_WORK)/views
TILE_ROUTED = $(wildcard $(TILE_RESULTS)/6_final.odb)
TILE_VIEW_SOURCE = $(or $(TILE_ROUTED),$(TILE_WORK)/xte_tile_placed.odb)
TILE_VIEW_NAMES = xte_tile.lef xte_tile.v xte_tile_lvs.v $(addprefix xte_tile_,slow.lib typical.lib fast.lib)
TILE_ROUTED_VIEW_NAMES = xte_tile.gds $(addprefix xte_tile_,slow.spef typical.spef fast.spef)

tile-views: $(TILE_WORK)/views.stamp

# The sessions write into a folder of their own, and a view replaces the one
# in use only where it differs. The top's flow synthesizes again whenever the
# tile's abstract or Liberty is newer than its own database. A GDS merged
# again differs in its dates alone, and the top's sign-off then finds no tile
# run on its copy (R13), so the routed GDS is a prerequisite too.
$(TILE_WORK)/views.stamp: $(TILE_VIEW_SOURCE) $(if $(TILE_ROUTED),$(TILE_RESULTS)/6_final.gds) flow/views.tcl constraints/xte_tile_views.sdc
	rm -rf $(TILE_VIEWS)/new
	for corner in slow typical fast; do \
		$(TILE_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			XTE_VIEW_CORNER=$$corner XTE_ODB=$(TILE_VIEW_SOURCE) XTE_SDC=constraints/xte_tile_views.sdc \
			XTE_VIEW_DIR=$(TILE_VIEWS)/new || exit 1; \
	done
	$(if $(TILE_ROUTED),cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/new/xte_tile.gds)
	cd $(TILE_VIEWS)/new && for view in $(TILE_VIEW_NAMES) $(if $(TILE_ROUTED),$(TILE_ROUTED_VIEW_NAMES)); do \
		test -s $$view || { echo "missing tile view $$view"; exit 1; }; done
	cd $(TILE_VIEWS)/new && for view in *; do \
		cmp -s $$view ../$$view || { mv $$view ../$$view && echo "new tile view $$view"; }; done
	$(if $(TILE_ROUTED),,cd $(TILE_VIEWS) && rm -f $(TILE_ROUTED_VIEW_NAMES))
	rm -rf $(TILE_VIEWS)/new
	touch $@

tile-check:
	THREADS=$(FLOW_THREADS) sh $(XTE_ROOT)/scripts/check_floorplan.sh $(or $(ODB),$(TILE_WORK)/xte_tile_placed.odb)

# After detailed placement and after routing, where the slice displacement is judged.
tile-check-final:
	THREADS=$(FLOW_THREADS) sh $(XTE_ROOT)/scripts/check_floorplan.sh $(TILE_RESULTS)/3_5_place_dp.odb
	THREADS=$(FLOW_THREADS) sh $(XTE_ROOT)/scripts/check_floorplan.sh $(TILE_RESULTS)/6_final.odb

# HAND-OFF SDC
# One file a mode, with the port delays resolved against the routed tile.
TILE_SDC_FILES = $(TILE_VIEWS)/xte_tile_func.sdc $(TILE_VIEWS)/xte_tile_shift.sdc

tile-sdc: $(TILE_SDC_FILES)

$(TILE_VIEWS)/xte_tile_%.sdc: $(TILE_RESULTS)/6_final.odb constraints/xte_tile_%.sdc constraints/xte_tile_ports.sdc flow/hand_off_sdc.tcl
	$(TILE_ORFS) run RUN_SCRIPT=$(XTE_ROOT)/flow/hand_off_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$* \
		XTE_ODB=$(TILE_RESULTS)/6_final.odb XTE_SDC=constraints/xte_tile_$*.sdc XTE_SDC_OUT=$@
