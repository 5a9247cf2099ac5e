# the long wires of the tree run on M4 and M5 at about 19 ohm/um, far under the platform clock estimate of 51
set_wire_rc -clock -layer M5

# the tree builder would give the srams a macro tree of their own, clocked apart from the registers;
# their clock pins are taken off here and hung on the register tree once it is built
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] disconnect
    incr released
  }
}
puts "cts: $released sram clock pins taken off the clock"

# the tree builder divides its h-tree down to 15 sinks a region, which left single buffers driving 80 to 90 um
# of branch across the policer's gated registers; with a fanout limit of 10 it divides once more, and the limit
# is lifted again after the tree
set_max_fanout 10 [current_design]
