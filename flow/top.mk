# top level, with htb_port as a hardened block
TOP_WORK ?= $(CURDIR)/build/htb_top
TOP_CORES ?= 8
TOP_RESULTS = $(TOP_WORK)/results/asap7/htb_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/htb_top/base
TOP_HOOKS = $(CURDIR)/flow/htb_top
TOP_CONFIG = $(TOP_HOOKS)/config.mk
TOP_SDC = $(CURDIR)/constraints/htb_top_func.sdc
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_PORT_VIEWS = $(PORT_WORK)/views
TOP_PORT_LEF = $(TOP_PORT_VIEWS)/htb_port.lef
TOP_PORT_LIBS = $(TOP_PORT_VIEWS)/htb_port_slow.lib $(TOP_PORT_VIEWS)/htb_port_fast.lib $(TOP_PORT_VIEWS)/htb_port_typical.lib

TOP_RTL ?= $(CURDIR)/rtl/htb_pkg.sv $(filter-out %/htb_pkg.sv, $(sort $(wildcard $(CURDIR)/rtl/*.sv)))

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_CONFIG) \
           WORK_HOME=$(TOP_WORK) \
           NUM_CORES=$(TOP_CORES) \
           DONT_USE_CELLS='$(PORT_DONT_USE)' \
           TOP_VERILOG='$(TOP_RTL)' \
           TOP_PORT_VIEWS=$(TOP_PORT_VIEWS) \
           TOP_DIE_AREA='$(call top_outline,die)' \
           TOP_CORE_AREA='$(call top_outline,core)'

# die and core follow the partition's abstract
top_outline = $(if $(wildcard $(TOP_PORT_LEF)),$(shell python3 scripts/top_outline.py $(TOP_PORT_LEF) $(1)))

.PHONY: port-views top-synth top-floorplan top-place top-timing top-congestion top-early top-htree top-taps top-grt top-route top-eco top-final top-gds top-bumps

top-synth: $(TOP_RESULTS)/1_2_yosys.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-timing: $(TOP_REPORTS)/placed_timing.rpt
top-congestion: $(TOP_REPORTS)/placed_congestion.log
top-htree: $(TOP_RESULTS)/4_cts.odb $(TOP_REPORTS)/htree_taps.rpt
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-eco: $(TOP_RESULTS)/5_4_eco.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

# partition views, one openroad session for each corner
# The views name the partition's database without depending on it, so that no top target ever runs the
# partition's flow; port-views writes them afresh once that database has changed.
PORT_VIEW_SOURCE ?= $(PORT_RESULTS)/6_final.odb
PORT_VIEW_SPEF ?= $(PORT_RESULTS)/6_final.spef
TOP_PORT_GDS = $(TOP_PORT_VIEWS)/htb_port.gds

port-views:
	rm -f $(TOP_PORT_LEF) $(TOP_PORT_LIBS) $(TOP_PORT_GDS) $(TOP_PORT_INSERTION)
	$(MAKE) --no-print-directory $(TOP_PORT_LEF) $(TOP_PORT_LIBS) $(TOP_PORT_GDS) $(TOP_PORT_INSERTION)

kit_libs = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) print-$(1)_NLDM_LIB_FILES | sed 's/^[^:]*: *//')
port_view_memories = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
port_view_corner_slow = WC
port_view_corner_fast = BC
port_view_corner_typical = TC

$(TOP_PORT_VIEWS)/htb_port_%.lib: $(call content_stamp,$(PORT_STAMPS)/views,$(TOP_HOOKS)/port_views.tcl)
	test -s $(PORT_VIEW_SOURCE)
	test -s $(PORT_VIEW_SPEF)
	mkdir -p $(TOP_PORT_VIEWS)
	PORT_VIEW_CORNER=$* PORT_VIEW_DB=$(PORT_VIEW_SOURCE) PORT_VIEW_SPEF=$(PORT_VIEW_SPEF) PORT_VIEW_DIR=$(TOP_PORT_VIEWS) \
	  PORT_VIEW_SDC=$(CURDIR)/constraints/htb_port_func.sdc \
	  PORT_VIEW_LIBS='$(call kit_libs,$(port_view_corner_$*)) $(port_view_memories)' \
	  openroad -exit -no_splash -threads $(TOP_CORES) $(TOP_HOOKS)/port_views.tcl > $(TOP_PORT_VIEWS)/htb_port_$*.log 2>&1 \
	  || (tail -20 $(TOP_PORT_VIEWS)/htb_port_$*.log; exit 1)
	test -s $@

# the partition's mean register arrival below its clock pin at the slow corner, for the boundary budgets
TOP_PORT_INSERTION = $(TOP_PORT_VIEWS)/htb_port_insertion.tcl
$(TOP_PORT_INSERTION): $(call content_stamp,$(PORT_STAMPS)/insertion,$(TOP_HOOKS)/port_insertion.tcl)
	test -s $(PORT_VIEW_SOURCE)
	test -s $(PORT_VIEW_SPEF)
	mkdir -p $(TOP_PORT_VIEWS)
	PORT_VIEW_DB=$(PORT_VIEW_SOURCE) PORT_VIEW_SPEF=$(PORT_VIEW_SPEF) PORT_INSERTION_FILE=$@ \
	  PORT_VIEW_SDC=$(CURDIR)/constraints/htb_port_func.sdc \
	  PORT_VIEW_LIBS='$(call kit_libs,WC) $(port_view_memories)' \
	  openroad -exit -no_splash -threads $(TOP_CORES) $(TOP_HOOKS)/port_insertion.tcl > $(TOP_PORT_VIEWS)/htb_port_insertion.log 2>&1 \
	  || (tail -20 $(TOP_PORT_VIEWS)/htb_port_insertion.log; exit 1)
	test -s $@

$(TOP_PORT_LEF): $(TOP_PORT_VIEWS)/htb_port_typical.lib
	test -s $@

$(TOP_PORT_GDS):
	test -s $(PORT_RESULTS)/6_final.gds
	mkdir -p $(TOP_PORT_VIEWS)
	cp $(PORT_RESULTS)/6_final.gds $@

# synthesis, without the partition views
$(TOP_RESULTS)/1_2_yosys.v: $(call content_stamp,$(TOP_STAMPS)/1_2_yosys,$(TOP_RTL) $(TOP_CONFIG))
	$(TOP_ORFS) TOP_SYNTH_ONLY=1 do-yosys-canonicalize do-yosys

# the views are made only where missing, and their content decides the rest
$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v \
  $(call content_stamp,$(TOP_STAMPS)/1_synth,$(TOP_SDC) $(TOP_PORT_LEF) $(TOP_PORT_LIBS)) | $(TOP_PORT_LEF) $(TOP_PORT_LIBS)
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

top-early: $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/htb_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/htb_top.early

# floorplan
$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_RESULTS)/1_synth.odb \
  $(call content_stamp,$(TOP_STAMPS)/2_1_floorplan,$(TOP_HOOKS)/floorplan.tcl $(TOP_HOOKS)/pins.tcl $(TOP_HOOKS)/scan.tcl \
    $(CURDIR)/scripts/top_outline.py)
	$(TOP_ORFS) do-2_1_floorplan

$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_RESULTS)/2_1_floorplan.odb \
  $(call content_stamp,$(TOP_STAMPS)/2_2_floorplan_macro,$(TOP_HOOKS)/regions.tcl)
	$(TOP_ORFS) do-2_2_floorplan_macro

$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(TOP_ORFS) do-2_3_floorplan_tapcell

$(TOP_RESULTS)/2_4_floorplan_pdn.odb: $(TOP_RESULTS)/2_3_floorplan_tapcell.odb \
  $(call content_stamp,$(TOP_STAMPS)/2_4_floorplan_pdn,$(TOP_HOOKS)/pdn.tcl $(TOP_HOOKS)/pdn_release.tcl $(TOP_HOOKS)/clock_pins.tcl)
	$(TOP_ORFS) do-2_4_floorplan_pdn

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_4_floorplan_pdn.odb
	$(TOP_ORFS) do-2_floorplan do-2_floorplan.sdc

# placement
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(call content_stamp,$(TOP_STAMPS)/3_3_place_gp,$(TOP_HOOKS)/stitch.tcl $(TOP_HOOKS)/clusters.tcl)
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# placed timing at the slow corner
$(TOP_REPORTS)/placed_timing.rpt: $(TOP_RESULTS)/3_place.odb \
  $(call content_stamp,$(TOP_STAMPS)/placed_timing,$(TOP_HOOKS)/placed_timing.tcl $(TOP_SDC) $(TOP_PORT_VIEWS)/htb_port_slow.lib)
	TOP_TIMING_DB=$(TOP_RESULTS)/3_place.odb TOP_SDC=$(TOP_SDC) \
	  TOP_TIMING_LIBS='$(call kit_libs,WC) $(TOP_PORT_VIEWS)/htb_port_slow.lib' \
	  openroad -exit -no_splash -threads $(TOP_CORES) $(TOP_HOOKS)/placed_timing.tcl 2>&1 | tee $@

# global routing of the placed design, for its overflow only
$(TOP_REPORTS)/placed_congestion.log: $(TOP_RESULTS)/3_place.odb $(call content_stamp,$(TOP_STAMPS)/placed_congestion,$(TOP_HOOKS)/congestion.tcl $(TOP_HOOKS)/route.tcl)
	TOP_CONGESTION_DB=$(TOP_RESULTS)/3_place.odb TOP_CONGESTION_REPORT=$(TOP_REPORTS)/placed_congestion.rpt \
	  openroad -exit -no_splash -threads $(TOP_CORES) $(TOP_HOOKS)/congestion.tcl > $@ 2>&1 || (tail -20 $@; exit 1)

# clock: trunk and H-tree by script, then the spine and hclk trees below their taps
# The repair against the built tree runs in a second session (see htree.tcl).
$(TOP_RESULTS)/4_1_cts.odb: $(TOP_RESULTS)/3_place.odb $(call content_stamp,$(TOP_STAMPS)/4_1_cts,$(TOP_HOOKS)/htree.tcl \
  $(TOP_HOOKS)/htree_repair.tcl $(TOP_HOOKS)/place_near.tcl $(TOP_HOOKS)/leaf_split.tcl $(TOP_HOOKS)/clusters.tcl $(TOP_HOOKS)/lockup.tcl \
  $(CURDIR)/flow/lib/net_names.tcl $(TOP_SDC))
	rm -f $(TOP_RESULTS)/4_0_htree_built.odb
	TOP_SDC=$(TOP_SDC) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOOKS)/htree.tcl RUN_LOG_NAME_STEM=4_1_cts
	test -s $(TOP_RESULTS)/4_0_htree_built.odb
	TOP_SDC=$(TOP_SDC) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOOKS)/htree_repair.tcl RUN_LOG_NAME_STEM=4_1_cts_repair
	test -s $@

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/4_1_cts.odb
	$(TOP_ORFS) do-4_cts

# tap arrivals, one corner a session
top_taps_corner_slow = WC
top_taps_corner_fast = BC
top_taps_spef_slow = SS
top_taps_spef_fast = FF
TOP_TAPS_DB ?= $(TOP_RESULTS)/4_cts.odb
TOP_TAPS_SPEF ?=
TOP_TAPS_REPORT ?= $(TOP_REPORTS)/htree_taps.rpt

$(TOP_REPORTS)/htree_taps.rpt: $(TOP_RESULTS)/4_cts.odb \
  $(call content_stamp,$(TOP_STAMPS)/htree_taps,$(TOP_HOOKS)/htree_taps.tcl $(TOP_SDC) $(TOP_PORT_VIEWS)/htb_port_slow.lib $(TOP_PORT_VIEWS)/htb_port_fast.lib)
	$(MAKE) --no-print-directory top-taps

top-taps:
	mkdir -p $(dir $(TOP_TAPS_REPORT))
	rm -f $(TOP_TAPS_REPORT)
	status=0; $(foreach corner,slow fast,TOP_TAPS_CORNER=$(corner) TOP_TAPS_DB=$(TOP_TAPS_DB) \
	  TOP_TAPS_SPEF='$(subst CORNER,$(top_taps_spef_$(corner)),$(TOP_TAPS_SPEF))' $(if $(TOP_TAPS_LIMIT),TOP_TAPS_LIMIT=$(TOP_TAPS_LIMIT)) \
	  TOP_TAPS_REPORT=$(TOP_TAPS_REPORT) TOP_SDC=$(TOP_SDC) TOP_PORT_VIEWS=$(TOP_PORT_VIEWS) \
	  TOP_TAPS_LIBS='$(call kit_libs,$(top_taps_corner_$(corner))) $(TOP_PORT_VIEWS)/htb_port_$(corner).lib' \
	  openroad -exit -no_splash -threads $(TOP_CORES) $(TOP_HOOKS)/htree_taps.tcl \
	  > $(basename $(TOP_TAPS_REPORT))_$(corner).log 2>&1 || { tail -5 $(basename $(TOP_TAPS_REPORT))_$(corner).log; status=1; };) \
	cat $(TOP_TAPS_REPORT); exit $$status

# routing to M7: the held clock nets alone in a session of their own, then the global route
$(TOP_RESULTS)/5_0_held.odb: $(TOP_RESULTS)/4_cts.odb \
  $(call content_stamp,$(TOP_STAMPS)/5_0_held,$(TOP_HOOKS)/route.mk $(TOP_HOOKS)/route.tcl $(TOP_HOOKS)/held_route.tcl $(TOP_HOOKS)/htree_hold.tcl $(TOP_HOOKS)/held_wires.tcl)
	TOP_SDC=$(TOP_SDC) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOOKS)/held_route.tcl RUN_LOG_NAME_STEM=5_0_held
	test -s $@

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/5_0_held.odb \
  $(call content_stamp,$(TOP_STAMPS)/5_1_grt,$(TOP_HOOKS)/route.mk $(TOP_HOOKS)/route.tcl $(TOP_HOOKS)/global_route.tcl \
    $(TOP_HOOKS)/boundary.tcl $(TOP_HOOKS)/slew_sizing.tcl $(TOP_SDC) $(CURDIR)/constraints/htb_port_func.sdc $(TOP_PORT_INSERTION)) \
  | $(TOP_PORT_INSERTION)
	TOP_SDC=$(TOP_SDC) TOP_PORT_SDC=$(CURDIR)/constraints/htb_port_func.sdc TOP_PORT_INSERTION=$(TOP_PORT_INSERTION) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOOKS)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -s $@

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(call content_stamp,$(TOP_STAMPS)/5_2_route,$(TOP_HOOKS)/route.mk $(TOP_HOOKS)/detail_route.mk $(TOP_HOOKS)/routed.tcl $(TOP_HOOKS)/detail_held.tcl $(TOP_HOOKS)/held_wires.tcl)
	$(TOP_ORFS) do-5_2_route

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database against extracted parasitics (eco_extract.tcl): setup, then slew, then hold,
# by threshold voltage swaps (eco_slew.tcl, checked against hold and the partition inputs' windows;
# eco_hold.tcl, checked against setup), chosen
# in one session (eco.tcl) and made on the routed wires in another (eco_apply.tcl).
# With TOP_ECO=0 the routed database goes on unchanged, which the run's record must state.
TOP_ECO ?= 1

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_route.odb \
  $(call content_stamp,$(TOP_STAMPS)/5_4_eco,$(TOP_HOOKS)/eco_extract.tcl $(TOP_HOOKS)/eco.tcl $(TOP_HOOKS)/eco_apply.tcl $(CURDIR)/flow/lib/net_names.tcl $(TOP_HOOKS)/route.tcl $(TOP_HOOKS)/route.mk $(TOP_HOOKS)/detail_route.mk $(TOP_SDC) \
    $(TOP_HOOKS)/eco_slew.tcl $(TOP_HOOKS)/eco_hold.tcl $(TOP_HOOKS)/boundary.tcl $(CURDIR)/constraints/htb_port_func.sdc $(TOP_PORT_INSERTION)) \
  | $(TOP_PORT_INSERTION)
ifeq ($(TOP_ECO),0)
	cp $(TOP_RESULTS)/5_route.odb $@
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_4_eco.sdc
	echo "5_4_eco: TOP_ECO=0, the routed database unchanged" > $(TOP_WORK)/logs/asap7/htb_top/base/5_4_eco.log
else
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOOKS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	TOP_SDC=$(TOP_SDC) TOP_PORT_SDC=$(CURDIR)/constraints/htb_port_func.sdc TOP_PORT_INSERTION=$(TOP_PORT_INSERTION) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	TOP_SDC=$(TOP_SDC) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOOKS)/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
endif
	test -s $@

# final database and report, then GDS with the partitions' GDS merged; the ECO's database stands in for
# the flow's fill stage, which only copies the routed database where there is no metal fill
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_4_eco.odb $(call content_stamp,$(TOP_STAMPS)/6_final,$(TOP_HOOKS)/final.tcl $(CURDIR)/flow/lib/net_names.tcl)
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS) do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb \
  $(call content_stamp,$(TOP_STAMPS)/6_final_gds,$(TOP_PORT_VIEWS)/htb_port.gds) | $(TOP_PORT_VIEWS)/htb_port.gds
	$(TOP_ORFS) do-gds

# bump feed points for the grid and IR checks, written for signoff/htb_top.toml
top-bumps: $(TOP_RESULTS)/2_floorplan.odb $(TOP_HOOKS)/bumps.tcl
	TOP_BUMPS_DB=$< TOP_BUMPS_OUT=$(TOP_REPORTS)/bumps.toml openroad -exit -no_splash $(TOP_HOOKS)/bumps.tcl
