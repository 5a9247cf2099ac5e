set corner $::env(TOP_TAPS_CORNER)
foreach lib $::env(TOP_TAPS_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_TAPS_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(TOP_TAPS_SPEF)] && $::env(TOP_TAPS_SPEF) ne ""} {
  read_spef $::env(TOP_TAPS_SPEF)
  set parasitics "extracted ([file tail $::env(TOP_TAPS_SPEF)])"
} else {
  set_wire_rc -clock -resistance 1.32e-02 -capacitance 2.10e-01
  estimate_parasitics -placement
  set parasitics "estimated from placement, H-tree wires as held and extracted"
}

# Arrivals are taken midway between early and late, which is the nominal delay under the symmetric derates.
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      lappend times [[$paths next] arrival]
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# a partition's own insertion, early and late, from its timing view
set file [open $::env(TOP_PORT_VIEWS)/htb_port_$corner.lib]
set view [read $file]
close $file
foreach side {min max} {
  if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[-0-9.\]+)\"\\)" $view -> value]} {
    error "htree_taps: no ${side}_clock_tree_path in the $corner view"
  }
  set partition_$side $value
}

# spine registers by column, traced back through the tree to their tap
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set columns {}
foreach inst [$block getInsts] {
  if {[regexp {^spine_tap_([0-9]+)$} [$inst getName] -> column]} {
    lappend columns $column
  }
}
if {![llength $columns]} {
  error "htree_taps: no spine tap in [file tail $::env(TOP_TAPS_DB)]"
}
set columns [lsort -integer $columns]
set column_times {}
set tree_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} {
    continue
  }
  set net [$clock_pin getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver_pin [$net getFirstOutput]
    if {$driver_pin eq "NULL" || $driver_pin eq ""} {
      break
    }
    set driver [$driver_pin getInst]
    if {[regexp {^spine_(tap|free)_([0-9]+)$} [$driver getName] -> leg column]} {
      dict lappend column_times $column [arrival "[$inst getName]/CLK"]
      break
    }
    dict set tree_cells [$driver getName] [[$driver getMaster] getName]
    set input [$driver findITerm A]
    if {$input eq "NULL" || $input eq ""} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
}
set spine_times [concat {*}[dict values $column_times]]
if {![llength $spine_times]} {
  error "htree_taps: no register below a spine tap"
}
set spine_min [tcl::mathfunc::min {*}$spine_times]
set spine_max [tcl::mathfunc::max {*}$spine_times]
set spine_mean [expr {[tcl::mathop::+ {*}$spine_times] / [llength $spine_times]}]

set report [open $::env(TOP_TAPS_REPORT) a]
puts $report "clk tap arrivals, $corner corner, [file tail $::env(TOP_TAPS_DB)], parasitics $parasitics"
puts $report ""
puts $report [format "%-22s %9s %9s %11s %23s %9s" tap x y "arrival ps" "registers min-max ps" "mean ps"]
set taps {}
set lowest 1e9
set highest -1e9
set partitions {}
foreach cell [get_cells -filter "ref_name == htb_port"] {
  lappend partitions [get_full_name $cell]
}
set partition_mean [expr {($partition_min + $partition_max) / 2}]
foreach inst [lsort -dictionary $partitions] {
  set pin $inst/clk
  set time [arrival $pin]
  lappend taps $pin $time
  set lowest [expr {min($lowest, $time + $partition_min)}]
  set highest [expr {max($highest, $time + $partition_max)}]
  set box [[[$block findInst $inst] findITerm clk] getBBox]
  puts $report [format "%-22s %9.3f %9.3f %11.1f %23s %9.1f" $pin [expr {[$box xCenter] / double($dbu)}] \
    [expr {[$box yCenter] / double($dbu)}] $time \
    [format "%.1f-%.1f" [expr {$time + $partition_min}] [expr {$time + $partition_max}]] [expr {$time + $partition_mean}]]
}
set below {}
foreach column $columns {
  set pin spine_tap_$column/A
  set time [arrival $pin]
  lappend taps $pin $time
  set times [dict get $column_times $column]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend below [expr {$low - $time}] [expr {$high - $time}]
  set lowest [expr {min($lowest, $low)}]
  set highest [expr {max($highest, $high)}]
  set box [[[$block findInst spine_tap_$column] findITerm A] getBBox]
  puts $report [format "%-22s %9.3f %9.3f %11.1f %23s %9.1f" $pin [expr {[$box xCenter] / double($dbu)}] \
    [expr {[$box yCenter] / double($dbu)}] $time [format "%.1f-%.1f" $low $high] $mean]
}

set arrivals [dict values $taps]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts $report ""
puts $report [format "partition tree below its tap, from the view: %.1f to %.1f ps" $partition_min $partition_max]
puts $report [format "spine trees below their taps: %.1f to %.1f ps" [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below]]
puts $report [format "spine registers from the clk pin: %.1f to %.1f ps, mean %.1f ps, %d registers" \
  $spine_min $spine_max $spine_mean [llength $spine_times]]
puts $report [format "tap arrival spread: %.1f ps (limit 20)" $spread]
puts $report [format "insertion from the clk pin: %.1f to %.1f ps (limit 600)" $lowest $highest]
puts $report [format "skew over both levels: %.1f ps (limit 100)" [expr {$highest - $lowest}]]
set htree_count 0
foreach inst [$block getInsts] {
  if {[regexp {^(htree|spine_tap|spine_free)_} [$inst getName]]} {
    incr htree_count
  }
}
set gate_count [llength [lsearch -all [dict values $tree_cells] ICG*]]
set delay_count [llength [lsearch -all [dict keys $tree_cells] spine_delay_*]]
puts $report [format "clock cells: %d in the trunk, H-tree and spine taps, %d buffers, %d delay cells and %d clock gates below the spine taps" \
  $htree_count [expr {[dict size $tree_cells] - $gate_count - $delay_count}] $delay_count $gate_count]

# the AHB clock's own tree
set hclk_times {}
foreach pin [all_registers -clock_pins -edge_triggered -clock hclk] {
  lappend hclk_times [arrival [get_full_name $pin]]
}
if {![llength $hclk_times]} {
  error "htree_taps: no register of hclk"
}
puts $report [format "hclk registers from the hclk pin: %.1f to %.1f ps, %d registers" \
  [tcl::mathfunc::min {*}$hclk_times] [tcl::mathfunc::max {*}$hclk_times] [llength $hclk_times]]
puts $report [format "worst slack: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
puts $report ""
close $report

if {[info exists ::env(TOP_TAPS_LIMIT)] && $spread > $::env(TOP_TAPS_LIMIT)} {
  error [format "htree_taps: tap arrival spread %.1f ps at the %s corner, over %s ps" $spread $corner $::env(TOP_TAPS_LIMIT)]
}
