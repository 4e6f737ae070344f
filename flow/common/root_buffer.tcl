# Root buffer at the clock pin
# The router draws the wire from a port to its first cell at the default width, so the
# clock tree's root buffer stands in the first row, centred over the clk pin, where that
# wire stays inside the port's access.

set clock_port [[ord::get_db_block] findBTerm clk]
lassign [$clock_port getFirstPinLocation] found port_x port_y
foreach pin [[$clock_port getNet] getITerms] {
  set root [$pin getInst]
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} continue
  set root_x [expr {$port_x - [[$root getMaster] getWidth] / 2}]
  $root setLocation [expr {$root_x - $root_x % [[[$root getMaster] getSite] getWidth]}] \
    [[[ord::get_db_block] getCoreArea] yMin]
  puts "root buffer: [$root getName] over the clk pin at [ord::dbu_to_microns $port_x] um"
}
