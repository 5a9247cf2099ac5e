source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# each query notes a pattern that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::check_COMMAND {*}$args]
    if {![llength $result] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}

# the first mode is the flow's, and its timing setup must be clean; the others are read for their patterns only
set sdc_files $::env(CHECK_SDC)
foreach sdc $sdc_files {
  set ::unmatched {}
  read_sdc $sdc
  foreach entry $::unmatched {
    lappend failures "constraint: [file tail $sdc] matches nothing with '$entry'"
  }
  if {$sdc eq [lindex $sdc_files 0]} {
    estimate_parasitics -placement
    if {![check_setup -verbose]} {
      lappend failures "timing: [file tail $sdc] leaves endpoints unconstrained or unclocked (check_setup)"
    }
  }
}

# macros: fixed, upright, inside the core, apart, and pins facing the core
set core [$block getCoreArea]
set pin_clearance [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 R180 MX MY}} {
    lappend failures "macro: $name is turned $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {$orient in {R0 MX} && [$box xMin] - [$core xMin] < $pin_clearance} {
    lappend failures "macro: $name has its pins against the west core edge"
  }
  if {$orient in {MY R180} && [$core xMax] - [$box xMax] < $pin_clearance} {
    lappend failures "macro: $name has its pins against the east core edge"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [$first getName] overlaps [$second getName]"
    }
  }
}
if {![llength $macros]} {
  lappend failures "macro: none found"
}

# standard cells legal
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# every supply pin on its net, and each net joined to its grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach type {POWER GROUND} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq $type} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    lappend failures "supply: no $type net"
  }
  foreach net $nets {
    if {![llength [$net getBTerms]]} {
      lappend failures "supply: [$net getName] has no block pin"
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "supply: [$net getName] grid check failed ($message)"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures in [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "check_placed: [file tail $::env(CHECK_ODB)] passes"
