# Writes the [power] sources of the top for signoff/ishim_hf.toml: one feed
# point on each TopMetal1 stripe where it meets the south edge of the die.
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set lines {}
foreach name {VDD VSS} {
  set points {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] == [$die yMin]} {
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[llength $points] == 0} {
    error "no TopMetal1 stripe of $name reaches the south edge"
  }
  set entries [lmap x [lsort -integer $points] {format {["TopMetal1", %.2f, 1.0]} [expr {$x / double($dbu)}]}]
  lappend lines "sources.$name = \[[join $entries {, }]\]"
}
set file [open $::env(OUT) w]
puts $file [join $lines \n]
close $file
