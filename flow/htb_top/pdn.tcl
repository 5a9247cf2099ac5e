add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The partition abstract has no M5 obstruction, for the global router's sake, so the top's M5 straps would
# run across the partitions and short their M5 wiring. Each partition holds M5 while the grid is built,
# and the hold is released after it (pdn_release.tcl).
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $m5 [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
  }
}

# middle of the partitions' M5 supply pins
# The ir check draws a partition's current from the middle of each 0.12 um M5 supply pin, about
# 3.9 ohm a micron, so the M6 and M8 pairs are centred on that height. The north and south rows
# are mirrored and their middles differ by about 130 um, so the pairs sit between the two phases.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set pitch 10.0
set phases {}
set partition_bottom [$core yMax]
set partition_top [$core yMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set partition_bottom [expr {min($partition_bottom, [$outline yMin])}]
  set partition_top [expr {max($partition_top, [$outline yMax])}]
  set middles {}
  foreach name {VDD VSS} {
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend middles [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
  }
  set middle [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  if {[$inst getOrient] in {MX R180}} {
    set middle [expr {[$master getHeight] - $middle}]
  }
  set phase [expr {fmod(([$outline yMin] + $middle - [$core yMin]) / $dbu, $pitch)}]
  if {[llength $phases] > 0} {
    set phase [expr {$phase - $pitch * round(($phase - [lindex $phases 0]) / $pitch)}]
  }
  lappend phases $phase
}
set phase [expr {[tcl::mathop::+ {*}$phases] / [llength $phases]}]
puts "pdn: partition supply pin middle at [format %.3f $phase] um in a $pitch um pitch"

# rails and M5 straps in the top's own area, M6 to M9 over everything; bumps land on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.072 -pitch $pitch -offset [expr {fmod($phase - 0.18 + $pitch, $pitch)}]
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 4.712 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $pitch -offset [expr {fmod($phase - 1.5 + $pitch, $pitch)}]
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.5

# The strips between the partition rows and the core's north and south edges fall between two
# M6 pairs, so each gets a pair of its own at its middle.
set south [expr {(([$core yMin] + $partition_bottom) / 2.0 - [$core yMin]) / $dbu}]
set north [expr {(([$core yMax] + $partition_top) / 2.0 - [$core yMin]) / $dbu}]
foreach middle [list $south $north] {
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.072 -pitch $pitch -offset [expr {$middle - 0.18}] -number_of_straps 1
}

# The default via arrays between M6 and M7 put the cuts 34 nm apart and between M8 and M9 too close
# for the deck, so both get a cut pitch of their own.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# the M6 straps cross each partition and drop onto its M5 supply pins
# The rows start 1.08 um from a partition, so the first rail lies on the edge of a 1.08 um halo, where
# the top's M5 straps end, and got no via except in the channels (the first routed top dropped 94 mV on
# the spine's south VSS rail). With a halo of 0.54 um the straps cross that rail.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells htb_port -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partition -layers {M5 M6}
