# Trial script, not a stage of the flow: the global route stage's boundary and slew sizing steps
# (flow/htb_top/boundary.tcl, slew_sizing.tcl) applied to a routed top and its sign-off extraction, to
# judge them before a new pass (runs/htb_top_closure.rst, Twelfth pass). Run at 769e212 on the eleventh
# pass's final database, with signoff's SS and FF parasitics, outside the build and CI:
#
#   TRIAL_DB=.../6_final.odb TRIAL_SPEF_DIR=build/signoff/htb_top/parasitics \
#   TRIAL_SLOW="$(make -s -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/htb_top/config.mk print-WC_NLDM_LIB_FILES | sed 's/^[^:]*: *//')" \
#   TRIAL_FAST="$(make -s -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/htb_top/config.mk print-BC_NLDM_LIB_FILES | sed 's/^[^:]*: *//')" \
#   openroad -exit -no_splash -threads 4 runs/trials/boundary_extracted.tcl
#
# At 769e212 the rounds switched to placement estimates, so every figure after the first report was timed
# on those estimates and shows only what the steps choose, not the routed result.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set views $root/build/htb_port/views
define_corners slow fast
foreach lib $::env(TRIAL_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TRIAL_FAST) {
  read_liberty -corner fast $lib
}
read_liberty -corner slow $views/htb_port_slow.lib
read_liberty -corner fast $views/htb_port_fast.lib
read_db $::env(TRIAL_DB)
read_spef -corner slow $::env(TRIAL_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(TRIAL_SPEF_DIR)/FF.spef
set ::clock_tree_built 1
set ::env(HTB_SCAN_FREE) 1
source $root/constraints/htb_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set ::env(HOLD_SLACK_MARGIN) 10
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set ::env(TOP_PORT_INSERTION) $views/htb_port_insertion.tcl
source $root/flow/htb_top/boundary.tcl
source $root/flow/htb_top/slew_sizing.tcl

set delays [budget_windows $root/constraints/htb_port_func.sdc]
set rows [budget_measure $delays]
budget_report extracted $rows
for {set round 0} {$round < $::budget_rounds} {incr round} {
  puts "trial: boundary round $round, [budget_round $delays $round] edits"
}
budget_report "after the boundary rounds" [budget_measure $delays]
# the stage's hold repair then adds the delay that the minimum delays ask for
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
set rows [budget_measure $delays]
budget_report "after hold repair" $rows
foreach row $rows {
  lassign $row pin copy port early late min max
  if {[string match host_rsp* $port] || $early < $min + $::budget_early_margin} {
    puts [format "trial: %s/%s early %.1f late %.1f window %s to %s" $copy $port $early $late $min $max]
  }
}
budget_release
puts "trial: [llength [slew_sizing_pins 320]] nets over the slew limit less the margin"
puts "trial: slew sizing round, [slew_sizing_round 320] drivers"
puts "trial: [llength [slew_sizing_pins 320]] nets over the slew limit less the margin after it"
