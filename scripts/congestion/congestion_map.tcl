# ============================================================================
# congestion_map.tcl : global-route usage per gcell and layer
# ============================================================================
# openroad -exit -no_init scripts/congestion/congestion_map.tcl
#   CONGESTION_DB=5_1_global_route.odb CONGESTION_OUT=usage.csv

read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 200 "$::env(CONGESTION_DB) holds no global route"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

set out [open $::env(CONGESTION_OUT) w]
puts $out "x_um,y_um,width_um,height_um,layer,capacity,usage"
set cells 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 5} {
    continue
  }
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x  [lindex $xs $i]
    set dx [expr {[lindex $xs [expr {$i + 1}]] - $x}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y  [lindex $ys $j]
      set dy [expr {[lindex $ys [expr {$j + 1}]] - $y}]
      puts $out [format "%.2f,%.2f,%.2f,%.2f,%s,%d,%d" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                   [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] [$layer getName] \
                   [expr {int([$grid getCapacity $layer $i $j])}] [expr {int([$grid getUsage $layer $i $j])}]]
      incr cells
    }
  }
}
close $out
if {$cells == 0} {
  utl::error FLW 201 "no routing layer between Metal2 and Metal5"
}
utl::report "$cells gcell entries written to $::env(CONGESTION_OUT)"
