source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

set trunk_cell BUFx16f_ASAP7_75t_L
set root_cell BUFx24_ASAP7_75t_L
set tree_cell BUFx16f_ASAP7_75t_L
set trunk_step 180.0
set lane_offset 6.0

source [file join [file dirname [info script]] place_near.tcl]

# a buffer near x, y, driving a new clock net
proc add_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_near $inst $x $y
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $output
}

# rise arrival at a pin for each corner, midway between early and late; the property query brings the
# arrivals up to the pin's level without timing the whole design
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
        dict lappend times $corner [$path arrival]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e12}
  }]
}

# partitions and their clock pins
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set partition_pins {}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
set partition_pins [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $partition_pins]
if {[llength $partition_pins] != 8} {
  error "htree: clk reaches [llength $partition_pins] partitions, expected 8"
}

set columns {}
set rows {}
foreach iterm $partition_pins {
  lassign [pin_centre $iterm] x y
  dict set taps [[$iterm getInst] getName] [list $x $y]
  lappend columns $x
  lappend rows $y
}
set columns [lsort -real -unique $columns]
set rows [lsort -real -unique $rows]
if {[llength $columns] != 4 || [llength $rows] != 2} {
  error "htree: partition clock pins form no 4 x 2 array: x $columns, y $rows"
}
set root_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set root_y [expr {([lindex $rows 0] + [lindex $rows end]) / 2}]
set pair_x [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set level1 [expr {$root_x - [lindex $pair_x 0]}]
set level2 [expr {$root_y - [lindex $rows 0]}]
set level3 [expr {[lindex $pair_x 0] - [lindex $columns 0]}]
puts [format "htree: root at (%.3f, %.3f), legs %.1f + %.1f + %.1f um" $root_x $root_y $level1 $level2 $level3]

# Minimum width and one free track on each side, on M6 and M7. The kit allows only odd multiples of the
# minimum width there (0.032, 0.16, 0.288 um and up), so double width breaks M6.W.3 at every wire end, and
# the extraction rules hold one width per layer, so a wider wire reads no lower resistance at sign-off.
create_ndr -name clock_spaced -spacing {M6 0.096 M7 0.096}
set clock_rule [$block findNonDefaultRule clock_spaced]

# every sink leaves the port net, which then feeds the trunk alone
foreach iterm [concat $partition_pins $spine_sinks] {
  $iterm disconnect
}

# trunk: north along the west end, then east along the spine north of the root
set first_partition_x 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set first_partition_x [expr {min($first_partition_x, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
set core [$block getCoreArea]
set west_x [expr {([$core xMin] / double($dbu) + $first_partition_x - 1.08) / 2}]
lassign [pin_centre [lindex [$clock_port getBPins] 0]] pin_x pin_y
set trunk_y [expr {$root_y + $lane_offset}]
set trunk_length [expr {($trunk_y - $pin_y) + ($root_x - $west_x)}]
set segments [expr {int(ceil($trunk_length / $trunk_step))}]
set net $clock_net
# the trunk ends in the root, so no trunk buffer stands at the far end of the last segment
for {set k 0} {$k < $segments} {incr k} {
  set distance [expr {$trunk_length * $k / $segments}]
  if {$distance <= $trunk_y - $pin_y} {
    set x $west_x
    set y [expr {$pin_y + $distance}]
  } else {
    set x [expr {$west_x + $distance - ($trunk_y - $pin_y)}]
    set y $trunk_y
  }
  set net [add_buffer htree_trunk_$k $trunk_cell $x $y $net]
}
puts [format "htree: trunk of %.1f um, %d buffers" $trunk_length $segments]

# H-tree: root, one buffer per half on the spine, one per pair and row in the channel
set root_net [add_buffer htree_root $root_cell $root_x $root_y $net]
foreach half {west east} x $pair_x {
  set half_net [add_buffer htree_$half $tree_cell $x $root_y $root_net]
  dict set half_nets $half $half_net
  foreach side {south north} y $rows {
    set pair_net [add_buffer htree_${half}_$side $tree_cell $x $y $half_net]
    foreach iterm $partition_pins {
      lassign [dict get $taps [[$iterm getInst] getName]] tap_x tap_y
      if {abs($tap_y - $y) < 0.5 && abs(abs($tap_x - $x) - $level3) < 0.5} {
        $iterm connect $pair_net
      }
    }
    if {[llength [$pair_net getITerms]] != 3} {
      error "htree: [$pair_net getName] reaches [expr {[llength [$pair_net getITerms]] - 1}] partitions"
    }
  }
}

# Gates whose registers spread more than the gate span are cloned, one clone for each cluster of
# registers (the rule is shared with the chain stitching). A clone shares the gate's enable, test enable
# and clock.
source [file join [file dirname [info script]] clusters.tcl]
foreach iterm $spine_sinks {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set items {}
  foreach load [$output getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lappend items [list $load {*}[pin_centre $load]]
    }
  }
  if {![llength $items]} {
    continue
  }
  set groups [gate_clusters $items]
  if {[llength $groups] == 1} {
    continue
  }
  for {set k 1} {$k < [llength $groups]} {incr k} {
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$k]
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm VDD] connect [$block findNet VDD]
    [$clone findITerm VSS] connect [$block findNet VSS]
    set clone_output [odb::dbNet_create $block [$output getName]_clone$k]
    $clone_output setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_output
    foreach item [lindex $groups $k] {
      set load [lindex $item 0]
      $load disconnect
      $load connect $clone_output
    }
    lappend spine_sinks [$clone findITerm CLK]
  }
  puts [format "htree: %s cloned for %d groups of %d registers" [$gate getName] [llength $groups] [llength $items]]
}

# clock gates to the middle of their registers
set gates {}
set free_registers {}
foreach iterm $spine_sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend free_registers $iterm
    continue
  }
  set xs {}
  set ys {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lassign [pin_centre $load] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    place_near $inst [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  }
  lappend gates $iterm
}

proc nearest_column {x} {
  global columns
  set best 0
  for {set k 1} {$k < [llength $columns]} {incr k} {
    if {abs($x - [lindex $columns $k]) < abs($x - [lindex $columns $best])} {
      set best $k
    }
  }
  return $best
}

# Spine legs: from each half, a buffer on the spine south of the root drives the taps of two partition
# columns. Each column has a tap for its clock gates and a tap for its free registers.
set spine_y [expr {$root_y - $lane_offset}]

# The tree builder skips a net that a cell of its own buffer list drives, so the taps start as BUFx16f
# and are sized once the trees are built.
set tap_cell BUFx16f_ASAP7_75t_L
set tree_nets {}
foreach half {west east} x $pair_x {
  set leg_net [add_buffer htree_${half}_spine $tree_cell $x $spine_y [dict get $half_nets $half]]
  for {set k 0} {$k < [llength $columns]} {incr k} {
    set column [lindex $columns $k]
    if {abs(abs($column - $x) - $level3) > 0.5} {
      continue
    }
    set gate_net [add_buffer spine_tap_$k $tap_cell $column $spine_y $leg_net]
    set free_net [add_buffer spine_free_$k $tap_cell $column $spine_y $leg_net]
    lappend tree_nets $gate_net $free_net
  }
}
if {[llength $tree_nets] != 2 * [llength $columns]} {
  error "htree: [expr {[llength $tree_nets] / 2}] spine columns, expected [llength $columns]"
}
set column_gates {}
foreach iterm $gates {
  lassign [pin_centre $iterm] x y
  set column [nearest_column $x]
  $iterm connect [[[$block findInst spine_tap_$column] findITerm Y] getNet]
  dict lappend column_gates $column $iterm
}
foreach iterm $free_registers {
  lassign [pin_centre $iterm] x y
  $iterm connect [[[$block findInst spine_free_[nearest_column $x]] findITerm Y] getNet]
}

source [file join [file dirname [info script]] lockup.tcl]

# dont-touch and the rule on the port net, the trunk and every H-tree net; the global route stage routes
# them alone and holds them before any other net is routed (htree_hold.tcl)
set htree_nets {}
foreach net [$block getNets] {
  if {$net eq $clock_net || [string match htree_* [$net getName]]} {
    $net setSigType CLOCK
    $net setNonDefaultRule $clock_rule
    $net setDoNotTouch 1
    lappend htree_nets $net
  }
}
set htree_buffers {}
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]] || [string match spine_tap_* [$inst getName]]
      || [string match spine_free_* [$inst getName]]} {
    lappend htree_buffers $inst
  }
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $htree_buffers {
  $inst setPlacementStatus FIRM
}

# Tap arrivals, with the H-tree's wires as extracted on the held routes of M6 and M7. On the eighth
# pass's extraction the held M6 wires along the spine read 0.22 to 0.24 fF/um under its crossing M5 and
# M7 routes, those over the partitions 0.14 and the west trunk on M7 0.12, at about 13 ohm/um throughout.
# One value of 0.21 fF/um puts every tap within 5% of the extracted arrival (0.12 had them 20 to 27% early).
set_wire_rc -clock -resistance 1.32e-02 -capacitance 2.10e-01
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean arrival at the slow corner, from every fourth pin of a long list
proc mean_arrival {pins} {
  if {[llength $pins] > 400} {
    set pins [lmap {pin skip1 skip2 skip3} $pins {set pin}]
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get [arrival $pin] slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the cell of the list that brings the pins' mean arrival nearest to the goal
set candidates {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
proc size_for {inst goal pins} {
  global candidates
  set best {}
  foreach cell $candidates {
    replace_cell $inst $cell
    estimate_parasitics -placement
    set error [expr {[mean_arrival $pins] - $goal}]
    if {$best eq "" || abs($error) < abs([lindex $best 0])} {
      set best [list $error $cell]
    }
  }
  replace_cell $inst [lindex $best 1]
  estimate_parasitics -placement
  return $best
}

set partition_taps {}
foreach iterm $partition_pins {
  lappend partition_taps [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set partition_times [lmap pin $partition_taps {dict get [arrival $pin] slow}]
set middle [expr {([tcl::mathfunc::min {*}$partition_times] + [tcl::mathfunc::max {*}$partition_times]) / 2}]

# A spine leg has no row segment, so its buffer is sized until its taps arrive in the middle of the
# partition taps, less the lead below. The legs cross the spine through its congestion and came out
# 23 ps later against the partition taps on extraction than on this estimate, so they are sized early
# and the columns that need it are padded later.
set leg_lead 15.0
foreach half {west east} {
  set leg_taps {}
  foreach pin [[$block findNet htree_${half}_spine] getITerms] {
    if {[$pin getIoType] eq "INPUT"} {
      lappend leg_taps [[$pin getInst] getName]/A
    }
  }
  lassign [size_for htree_${half}_spine [expr {$middle - $leg_lead}] $leg_taps] offset cell
  puts [format "htree: %s spine leg %s, taps %.1f ps from the middle of the partition taps" $half $cell $offset]
}
orfs_write_db $::env(RESULTS_DIR)/4_0_htree.odb

# The trees below the spine taps are routed as signals on M2 to M7, so from here clock wires are
# estimated as signal wires.
set_wire_rc -clock -resistance 3.23e-02 -capacitance 1.73e-01
estimate_parasitics -placement

# The spine trees are built below their taps from a clock defined there for the time of the build.
# Each gated net is listed, so that it gets its own tree, and the builder pads no branch.
foreach iterm $gates {
  lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
}
lappend tree_nets [[$block findBTerm hclk] getNet]
set tree_names [join [lmap net $tree_nets {$net getName}] " "]
set clock_period [get_property [get_clocks clk] period]
delete_clock [get_clocks clk]
create_clock -name spine_tree -period $clock_period [get_pins {spine_tap_*/Y spine_free_*/Y}]
# A buffer every 60 um of branch. In the seventh pass the builder left single nets of 160 to 220 um
# between a tap's buffers, which the router laid 270 to 344 um long over M2 to M7 through the spine
# (routed length 1.27 times the half perimeter at the median of the 503 tree nets over 20 um), and
# those nets set the trees' 189 to 420 ps below the taps on extraction against 155 to 248 ps on these
# estimates (runs/htb_top_closure.rst, Seventh pass). Their wire delay grows with the square of the
# length, which the placement estimate, taking the net straight, reads short.
clock_tree_synthesis -clk_nets $tree_names -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_max_diameter 30 -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -distance_between_buffers 60
delete_clock [get_clocks spine_tree]
create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [all_clocks]

# The builder's upper nets below a tap leave single loads or small groups 70 to 130 um from their driver,
# behind the rest of the net (clknet_1_1__leaf_spine_free_3: nine leaf buffers beside its driver and one
# 100 um west, routed 335 um long over M6 and M7 and 176 ps to that load on the eighth pass's extraction).
# Each such group gets a repeater of its own halfway from the driver, which leaves the driver's net short.
set repeater_cell BUFx12f_ASAP7_75t_L
set repeater_reach 70.0
set repeater_count 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_.*_spine_(tap|free)_[0-9]+$} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  lassign [pin_centre $output] driver_x driver_y
  set groups {}
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} {
      continue
    }
    lassign [pin_centre $load] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $repeater_reach} {
      continue
    }
    set joined 0
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [lindex $groups $k] group_x group_y loads
      if {abs($x - $group_x) + abs($y - $group_y) <= 40.0} {
        lset groups $k [list $group_x $group_y [concat $loads [list $load]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list $load]]
    }
  }
  foreach group $groups {
    lassign $group group_x group_y loads
    set xs [lmap load $loads {lindex [pin_centre $load] 0}]
    set ys [lmap load $loads {lindex [pin_centre $load] 1}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach load $loads {
      $load disconnect
    }
    set repeater_net [add_buffer spine_repeater_$repeater_count $repeater_cell [expr {($driver_x + $centre_x) / 2}] \
      [expr {($driver_y + $centre_y) / 2}] $net]
    foreach load $loads {
      $load connect $repeater_net
    }
    incr repeater_count
  }
}
puts "htree: $repeater_count repeaters for far loads below the spine taps"

# The builder places the root of a gate's own tree up to 70 um from the gate, which ICGx1 drives
# slowly. That root buffer is moved next to the gate, so that it drives the long wire. Moving the gate
# instead would leave the tap tree built for the gate's old place. The builder's dummy loads on the
# gate's net go along. A gate that the builder left without a buffer gets one at its output where its
# registers spread more than 40 um.
set root_cell BUFx12f_ASAP7_75t_L
foreach iterm $gates {
  set gate [$iterm getInst]
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach load [$output getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lappend loads $load
    }
  }
  set driven {}
  foreach load $loads {
    set load_output [[$load getInst] getFirstOutput]
    if {$load_output ne "NULL" && $load_output ne "" && [$load_output getNet] ne "NULL"} {
      lappend driven $load
    }
  }
  lassign [pin_centre [$gate findITerm GCLK]] x y
  if {[llength $driven] == 1 && [[[[lindex $driven 0] getInst] getMaster] getName] eq $root_cell} {
    foreach load $loads {
      place_near [$load getInst] $x $y
    }
    continue
  }
  set xs [lmap load $driven {lindex [pin_centre $load] 0}]
  set ys [lmap load $driven {lindex [pin_centre $load] 1}]
  if {[llength $driven] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= 40.0} {
    continue
  }
  foreach load $loads {
    $load disconnect
  }
  set root_net [add_buffer [$output getName]_root $root_cell $x $y $output]
  foreach load $loads {
    $load connect $root_net
  }
  puts [format "htree: %s drives its %d registers through a buffer" [$gate getName] [llength $loads]]
}
# A gate of up to 32 registers keeps only the root buffer next to it, which drives every register.
# The builder's second level added about 25 ps to each gated register and nothing to the slew.
set gate_most 32
set direct_gates 0
set direct_buffers 0
foreach iterm $gates {
  set output [[[$iterm getInst] findITerm GCLK] getNet]
  set roots {}
  foreach load [$output getITerms] {
    if {[$load getIoType] eq "INPUT" && [[[$load getInst] getMaster] getName] eq $root_cell} {
      lappend roots [$load getInst]
    }
  }
  if {[llength $roots] != 1} {
    continue
  }
  set root_net [[[lindex $roots 0] findITerm Y] getNet]
  set registers {}
  set buffers {}
  set dummies {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      set load_output [$inst getFirstOutput]
      if {[$inst findITerm CLK] in {NULL ""} && ($load_output in {NULL ""} || [$load_output getNet] in {NULL ""})} {
        lappend dummies $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [$load_output getNet]
      } else {
        lappend registers $load
      }
    }
  }
  if {![llength $buffers] || [llength $registers] > $gate_most} {
    continue
  }
  foreach load $registers {
    $load disconnect
  }

  # The builder's dummy loads balanced the tree that goes, so they go too.
  foreach dummy $dummies {
    odb::dbInst_destroy $dummy
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach load $registers {
    $load connect $root_net
  }
  incr direct_gates
  incr direct_buffers [llength $buffers]
}
puts [format "htree: %d clock gates drive their registers from the root buffer, %d buffers removed" $direct_gates $direct_buffers]

# wide leaf nets shared with buffers beside their drivers (leaf_split.tcl)
source [file join [file dirname [info script]] leaf_split.tcl]
puts [format "htree: %d leaf nets split, %d buffers beside their drivers" {*}[leaf_split 0]]
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
estimate_parasitics -placement

# insertion of a partition's own tree, as its timing view gives it, midway between early and late
proc view_insertion {corner side} {
  set file [open $::env(TOP_PORT_VIEWS)/htb_port_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[-0-9.\]+)\"\\)" $text -> value]} {
    error "htree: no ${side}_clock_tree_path in the $corner view"
  }
  return $value
}

# Spine registers by column and kind, traced back through the tree, and in padding groups: a gated
# register by its nearest clock gate, a free one by the leaf buffer that drives only registers, or alone.
# With gates padded alone, the free trees' own spread left their earliest registers 60 ps ahead of the
# spine's target (runs/htb_top_closure.rst, Clock estimates against extraction).
set groups {}
set pad_groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} {
    continue
  }
  set kind free
  set gate {}
  set net [$clock_pin getNet]
  set leaf [list [$inst getName] CLK]
  set first [$net getFirstOutput]
  if {$first ne "NULL" && $first ne "" && [string match BUF* [[[$first getInst] getMaster] getName]]
      && ![regexp {^spine_(tap|free|delay)_} [[$first getInst] getName]]} {
    set only_registers 1
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT" && ([[$load getMTerm] getName] ne "CLK"
          || [string match ICG* [[[$load getInst] getMaster] getName]])} {
        set only_registers 0
      }
    }
    if {$only_registers} {
      set leaf [list [[$first getInst] getName] A]
    }
  }
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver_pin [$net getFirstOutput]
    if {$driver_pin eq "NULL" || $driver_pin eq ""} {
      break
    }
    set driver [$driver_pin getInst]
    if {[regexp {^spine_(tap|free)_([0-9]+)$} [$driver getName] -> leg column]} {
      dict lappend groups "$column $kind" "[$inst getName]/CLK"
      if {$gate ne ""} {
        dict lappend pad_groups [list [$gate getName] CLK] "[$inst getName]/CLK"
      } else {
        dict lappend pad_groups $leaf "[$inst getName]/CLK"
      }
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$kind eq "free"} {
        set gate $driver
      }
      set kind gated
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

# The held H-tree reads its own wire value and the trees below the taps the signal value, so a spine
# register is timed on the signal value and moved by the difference that the two values give at its tap.
# Timing the whole path on the signal value put the taps 187 ps late and left every column unpadded.
set register_taps {}
dict for {key pins} $groups {
  foreach pin $pins {
    dict set register_taps $pin [expr {[lindex $key 1] eq "gated" ? "spine_tap_[lindex $key 0]" : "spine_free_[lindex $key 0]"}]
  }
}
proc tap_shifts {} {
  global tap_shift
  set taps [lmap inst [get_cells {spine_tap_* spine_free_*}] {get_full_name $inst}]
  set_wire_rc -clock -resistance 1.32e-02 -capacitance 2.10e-01
  estimate_parasitics -placement
  set held [lmap tap $taps {dict get [arrival $tap/A] slow}]
  set_wire_rc -clock -resistance 3.23e-02 -capacitance 1.73e-01
  estimate_parasitics -placement
  foreach tap $taps time $held {
    dict set tap_shift $tap [expr {$time - [dict get [arrival $tap/A] slow]}]
  }
}
proc spine_arrival {pin} {
  global tap_shift register_taps
  return [expr {[dict get [arrival $pin] slow] + [dict get $tap_shift [dict get $register_taps $pin]]}]
}
proc mean_arrival {pins} {
  if {[llength $pins] > 400} {
    set pins [lmap {pin skip1 skip2 skip3} $pins {set pin}]
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [spine_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
tap_shifts

# earliest, mean and latest arrival of the pins at the slow corner
proc spread {pins} {
  set times [lmap pin $pins {spine_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}

# a chain of slow buffers in front of the pins, placed at x, y
set delay_cell BUFx2_ASAP7_75t_R
set delay_count 0
proc add_delay {pins count x y} {
  global delay_cell delay_count
  set net [[lindex $pins 0] getNet]
  foreach pin $pins {
    $pin disconnect
  }
  for {set k 0} {$k < $count} {incr k} {
    set net [add_buffer spine_delay_$delay_count $delay_cell $x $y $net]
    incr delay_count
  }
  foreach pin $pins {
    $pin connect $net
  }
}

# every load of the tap, to pad the whole column behind it
proc tap_loads {name} {
  global block
  set loads {}
  foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The spine's registers are brought to the partitions' mean register arrival at the slow corner, and
# kept under the latest that both the insertion limit and the skew over both levels allow.
set partition_mean [expr {[tcl::mathop::+ {*}$partition_times] / [llength $partition_times]}]
# On the fifth pass's extraction the spine registers came out 22 ps later against the partitions'
# registers than on this estimate, so they are aimed that much earlier. The ninth pass aimed them 32 ps
# early and kept the latest 25 ps inside its limit: its spine trees came out 195.6 to 337.8 ps below the
# taps on extraction against 189.5 to 277.7 ps estimated, wider than the trial on the eighth pass's
# placement with these aims (skew over both levels 146.8 against 107.2 ps at SS, flat), so these aims
# stand again.
set spine_lag 22.0
set target [expr {$partition_mean + ([view_insertion slow min] + [view_insertion slow max]) / 2 - $spine_lag}]
set latest [expr {min(600.0, [tcl::mathfunc::min {*}$partition_times] + [view_insertion slow min] + 100.0) - 10.0}]
set stage 25.0
puts [format "htree: spine registers aimed at %.1f ps, latest %.1f ps" $target $latest]

# Each column's taps are sized to bring its gated and its free registers to the target, and a tap
# that is early even at the smallest size gets delay cells behind it.
for {set k 0} {$k < [llength $columns]} {incr k} {
  set cells {}
  set counts {}
  foreach tap [list spine_tap_$k spine_free_$k] kind {gated free} {
    if {![dict exists $groups "$k $kind"]} {
      lappend cells none
      lappend counts 0
      continue
    }
    set pins [dict get $groups "$k $kind"]
    lappend counts [llength $pins]
    lassign [size_for $tap $target $pins] error cell
    set pads 0
    for {set pass 0} {$pass < 3 && $error < -$stage / 2} {incr pass} {
      set count [expr {int(round(-$error / $stage))}]
      lassign [[$block findInst $tap] getLocation] x y
      add_delay [tap_loads $tap] $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
      detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
      estimate_parasitics -placement
      set mean [mean_arrival $pins]
      set stage [expr {max(15.0, ($mean - $target - $error) / $count)}]
      set error [expr {$mean - $target}]
      incr pads $count
    }
    lappend cells "$cell+$pads"
  }
  puts [format "htree: spine column %d, %d gated and %d free registers, taps and delay cells %s and %s" $k \
    {*}$counts {*}$cells]
}
tap_shifts

# the delay cell right in front of the pin is taken out again
proc drop_delay {pin} {
  set net [$pin getNet]
  set pad [[$net getFirstOutput] getInst]
  if {![string match spine_delay_* [$pad getName]] || [llength [$net getITerms]] != 2} {
    return 0
  }
  set input [[$pad findITerm A] getNet]
  $pin disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $pin connect $input
  return 1
}

# Each padding group whose registers are still early gets delay cells in front of its gate, leaf buffer
# or register, as long as its latest register stays under the limit. A group that a delay cell has taken
# past the limit loses it. The cells are legalized before each measurement, since the placer can move
# them well away from the gate in the east strip.
for {set pass 0} {$pass < 4} {incr pass} {
  set padded 0
  set dropped 0
  dict for {key pins} $pad_groups {
    lassign $key name pin_name
    set owner [$block findInst $name]
    set pin [$owner findITerm $pin_name]
    lassign [spread $pins] low mean high
    if {$high > $latest + 5.0} {
      incr dropped [drop_delay $pin]
      continue
    }
    set count [expr {int(round(($target - $mean) / $stage))}]
    set count [expr {min($count, int(floor(($latest - $high) / $stage)))}]
    if {$count > 0 && $pass < 3} {
      lassign [$owner getLocation] x y
      add_delay [list $pin] $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
      incr padded
    }
  }
  puts [format "htree: pass %d, %d groups padded, %d delay cells taken out" $pass $padded $dropped]
  if {$padded + $dropped == 0} {
    break
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  estimate_parasitics -placement
}

set delay_cells {}
foreach inst [$block getInsts] {
  if {[string match spine_delay_* [$inst getName]]} {
    lappend delay_cells $inst
  }
}
puts [format "htree: %d delay cells below the spine taps" [llength $delay_cells]]
lappend htree_buffers {*}$delay_cells
foreach inst $htree_buffers {
  $inst setDoNotTouch 1
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# The repair against the built tree runs in a session of its own (htree_repair.tcl). On the layout of
# the response-crossbar repair, repair_design in this session stopped on a segmentation fault after the
# tree's edits, twice in the same place, while a fresh session on the same tree repairs it.
orfs_write_db $::env(RESULTS_DIR)/4_0_htree_built.odb
