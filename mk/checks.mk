CHECKS_WORK ?= $(CURDIR)/build/checks
CHECKS_PYTHON ?= python3
CHECKS_OPENROAD = openroad -exit -no_splash -threads 4

# the specification's targets that signoff does not measure
HOLD_BUFFER_PERCENT = 10
SLVT_PERCENT = 25
PORT_UTILIZATION = 54
CHANNEL_UM = 12
INSERTION_PS = 600
SKEW_PS = 100

# the routed databases once they exist, the placed ones until then
CHECK_PORT_DB ?= $(firstword $(wildcard $(PORT_RESULTS)/6_final.odb) $(PORT_RESULTS)/3_place.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_place.odb)

check_memory_libs = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
check_corner_slow = WC
check_corner_fast = BC
check_libs = $(call kit_libs,$(check_corner_$(1))) $(check_memory_libs)
check_models = --libs $(call kit_libs,WC) --clock-gate tb/cells/ICGx1_ASAP7_75t_R.sv --macros $(wildcard macros/*.sv)

.PHONY: own-checks scan-shift scan-shift-port scan-shift-top flat-timing flat-timing-slow flat-timing-fast \
        flat-timing-shift-slow flat-timing-shift-fast partition-budgets taps-extracted \
        flat-timing-placed design-targets design-targets-port design-targets-top four-state

# the budgets read the flat runs' logs, failed or not, so they come after them
own-checks: scan-shift flat-timing partition-budgets taps-extracted design-targets four-state

# The databases are read where they stand and never named as prerequisites, so that no check starts a flow.
# Each check writes its own netlist, from the database $(1) to the file $(2).
check_netlist = mkdir -p $(dir $(2)) && VIEW_DB=$(1) VIEW_NETLIST=$(2) VIEW_LIBS= \
  $(CHECKS_OPENROAD) scripts/database_views.tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)

# scan shift through every chain
SCAN_SIMULATOR ?= icarus

scan-shift: scan-shift-port scan-shift-top

scan-shift-port:
	$(call check_netlist,$(CHECK_PORT_DB),$(CHECKS_WORK)/scan_shift/htb_port/netlist/htb_port.v)
	$(CHECKS_PYTHON) scripts/scan_shift.py --top htb_port --netlist $(CHECKS_WORK)/scan_shift/htb_port/netlist/htb_port.v \
	  --sdc constraints/htb_port_shift.sdc $(check_models) --simulator $(SCAN_SIMULATOR) --work $(CHECKS_WORK)/scan_shift/htb_port

scan-shift-top:
	$(call check_netlist,$(CHECK_TOP_DB),$(CHECKS_WORK)/scan_shift/htb_top/netlist/htb_top.v)
	$(call check_netlist,$(CHECK_PORT_DB),$(CHECKS_WORK)/scan_shift/htb_top/netlist/htb_port.v)
	$(CHECKS_PYTHON) scripts/scan_shift.py --top htb_top \
	  --netlist $(CHECKS_WORK)/scan_shift/htb_top/netlist/htb_top.v $(CHECKS_WORK)/scan_shift/htb_top/netlist/htb_port.v \
	  --sdc constraints/htb_top_shift.sdc $(check_models) --simulator $(SCAN_SIMULATOR) --work $(CHECKS_WORK)/scan_shift/htb_top

# flat timing of both levels from the signoff runs' layouts and parasitics, whose corners are SS and FF
FLAT_TOP_NETLIST ?= build/signoff/htb_top/layout/final.v
FLAT_PORT_NETLIST ?= build/signoff/htb_port/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/htb_top/parasitics/CORNER.spef
FLAT_PORT_SPEF ?= build/signoff/htb_port/parasitics/CORNER.spef
flat_spef_slow = SS
flat_spef_fast = FF

flat-timing: flat-timing-slow flat-timing-fast flat-timing-shift-slow flat-timing-shift-fast

flat-timing-slow flat-timing-fast: flat-timing-%:
	mkdir -p $(CHECKS_WORK)/flat_timing
	$(CHECKS_PYTHON) scripts/flat_timing.py --corner $* --libs $(call check_libs,$*) \
	  --top-netlist $(FLAT_TOP_NETLIST) --port-netlist $(FLAT_PORT_NETLIST) \
	  --top-spef $(subst CORNER,$(flat_spef_$*),$(FLAT_TOP_SPEF)) --port-spef $(subst CORNER,$(flat_spef_$*),$(FLAT_PORT_SPEF)) \
	  --sdc constraints/htb_top_func.sdc --insertion-ps $(INSERTION_PS) --skew-ps $(SKEW_PS) \
	  --log $(CHECKS_WORK)/flat_timing/$*.log

# shift across the levels: hold at both corners, setup at the shift period
flat-timing-shift-slow flat-timing-shift-fast: flat-timing-shift-%:
	mkdir -p $(CHECKS_WORK)/flat_timing
	$(CHECKS_PYTHON) scripts/flat_timing.py --corner $* --mode shift --libs $(call check_libs,$*) \
	  --top-netlist $(FLAT_TOP_NETLIST) --port-netlist $(FLAT_PORT_NETLIST) \
	  --top-spef $(subst CORNER,$(flat_spef_$*),$(FLAT_TOP_SPEF)) --port-spef $(subst CORNER,$(flat_spef_$*),$(FLAT_PORT_SPEF)) \
	  --sdc constraints/htb_top_shift.sdc --insertion-ps $(INSERTION_PS) --skew-ps $(SKEW_PS) \
	  --log $(CHECKS_WORK)/flat_timing/shift_$*.log

# tap arrivals of the signed-off top on its extracted parasitics, judged against the tap spread limit
TAP_SPREAD_PS = 20

taps-extracted:
	$(MAKE) --no-print-directory top-taps TOP_TAPS_DB=$(CURDIR)/build/signoff/htb_top/layout/final.odb \
	  TOP_TAPS_SPEF=$(CURDIR)/build/signoff/htb_top/parasitics/CORNER.spef TOP_TAPS_LIMIT=$(TAP_SPREAD_PS) \
	  TOP_TAPS_REPORT=$(CHECKS_WORK)/taps/htree_taps.rpt

# budgets of each partition copy at its pins, from the flat runs at SS, against the partition's constraints
partition-budgets:
	$(CHECKS_PYTHON) scripts/partition_budgets.py --func-log $(CHECKS_WORK)/flat_timing/slow.log \
	  --shift-log $(CHECKS_WORK)/flat_timing/shift_slow.log --func-sdc constraints/htb_port_func.sdc \
	  --shift-sdc constraints/htb_port_shift.sdc --out $(CHECKS_WORK)/budgets --table runs/partition_budgets.rst

# The same on the placed databases with parasitics estimated from placement, to try the script before
# anything is routed. The kit has one RC set, so one estimate serves both corners. No clock tree is built
# at this stage, so the run fails on its clock figures whatever else it shows.
PLACED_PORT_DB ?= $(PORT_RESULTS)/3_place.odb
PLACED_TOP_DB ?= $(TOP_RESULTS)/3_place.odb

flat-timing-placed:
	mkdir -p $(CHECKS_WORK)/placed
	VIEW_DB=$(PLACED_PORT_DB) VIEW_NETLIST=$(CHECKS_WORK)/placed/htb_port.v VIEW_SPEF=$(CHECKS_WORK)/placed/htb_port.spef \
	  VIEW_SDC=$(PORT_SDC) VIEW_LIBS='$(call check_libs,slow)' \
	  $(CHECKS_OPENROAD) scripts/database_views.tcl > $(CHECKS_WORK)/placed/htb_port.log 2>&1 \
	  || (tail -20 $(CHECKS_WORK)/placed/htb_port.log; exit 1)
	VIEW_DB=$(PLACED_TOP_DB) VIEW_NETLIST=$(CHECKS_WORK)/placed/htb_top.v VIEW_SPEF=$(CHECKS_WORK)/placed/htb_top.spef \
	  VIEW_SDC=$(TOP_SDC) VIEW_LIBS='$(call check_libs,slow) $(TOP_PORT_VIEWS)/htb_port_slow.lib' \
	  $(CHECKS_OPENROAD) scripts/database_views.tcl > $(CHECKS_WORK)/placed/htb_top.log 2>&1 \
	  || (tail -20 $(CHECKS_WORK)/placed/htb_top.log; exit 1)
	$(MAKE) --no-print-directory -k flat-timing \
	  FLAT_TOP_NETLIST=$(CHECKS_WORK)/placed/htb_top.v FLAT_PORT_NETLIST=$(CHECKS_WORK)/placed/htb_port.v \
	  FLAT_TOP_SPEF=$(CHECKS_WORK)/placed/htb_top.spef FLAT_PORT_SPEF=$(CHECKS_WORK)/placed/htb_port.spef

# hold buffers, SLVT, starting utilization and channels, each level on its own
design-targets: design-targets-port design-targets-top

design-targets-port:
	TARGET_LEVEL=htb_port TARGET_DB=$(CHECK_PORT_DB) TARGET_START_DB=$(PORT_RESULTS)/2_1_floorplan.odb TARGET_PARTITION=htb_port \
	  TARGET_HOLD_NAMES='hold*' TARGET_HOLD_PERCENT=$(HOLD_BUFFER_PERCENT) TARGET_SLVT_PERCENT=$(SLVT_PERCENT) \
	  TARGET_UTILIZATION=$(PORT_UTILIZATION) $(CHECKS_OPENROAD) scripts/design_targets.tcl

design-targets-top:
	TARGET_LEVEL=htb_top TARGET_DB=$(CHECK_TOP_DB) TARGET_PARTITION=htb_port \
	  TARGET_HOLD_NAMES='hold*' TARGET_HOLD_PERCENT=$(HOLD_BUFFER_PERCENT) TARGET_SLVT_PERCENT=$(SLVT_PERCENT) \
	  TARGET_CHANNEL_UM=$(CHANNEL_UM) $(CHECKS_OPENROAD) scripts/design_targets.tcl

# Icarus can't read the RTL (packed array parameters), so the four-state run takes the synthesized netlists
FOUR_STATE_NETLISTS ?= $(TOP_RESULTS)/1_2_yosys.v $(PORT_RESULTS)/1_2_yosys.v

four-state:
	$(CHECKS_PYTHON) scripts/four_state.py --top htb_top --netlist $(FOUR_STATE_NETLISTS) \
	  --sdc constraints/htb_top_func.sdc $(check_models) --work $(CHECKS_WORK)/four_state
