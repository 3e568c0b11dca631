# Spare cell clusters, after the first global placement and the scan stitching

source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Obstacles: every macro with its halo, and the hard placement blockages.
# The soft ones repeat the halos, and reach the strip east of the tiles,
# whose cells need clusters too.
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margins left bottom right top
  lappend ::spare_obstacles [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x0 y0 x1 y1} {
  foreach box $::spare_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Rows from south to north: height, orientation and site grid. The
# macros split some rows, and their pieces share one grid.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [list $y [$row getOrient]]
  set site [$row getSite]
}
set rows [lsort -integer -index 0 [dict values $rows]]
set row_height [$site getHeight]
set site_width [$site getWidth]
set ::spare_grid_x [$core xMin]

# Cells of a cluster, {name master} each, in rows of at most the given
# width, widest first: a list of {width cells} rows
proc spare_pack {cells width} {
  set sorted [lsort -command {apply {{a b} {
    expr {[[lindex $b 1] getWidth] - [[lindex $a 1] getWidth]}
  }}} $cells]
  set packed {}
  foreach cell $sorted {
    set cell_width [[lindex $cell 1] getWidth]
    set placed 0
    for {set index 0} {$index < [llength $packed]} {incr index} {
      lassign [lindex $packed $index] used row_cells
      if {$used + $cell_width <= $width} {
        lset packed $index [list [expr {$used + $cell_width}] [concat $row_cells [list $cell]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend packed [list $cell_width [list $cell]]
    }
  }
  return $packed
}

# Cluster contents: spare cells by kind and master, then one tie-low for
# each eight input pins
proc spare_contents {master_names} {
  set cells {}
  set input_pins 0
  foreach master_name $master_names {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 70 "Spare cell $master_name is not in the library."
    }
    regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1} kind
    set count [llength [lsearch -all -glob [lmap cell $cells {lindex $cell 0}] ${kind}_*]]
    lappend cells [list ${kind}_$count $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "RESET_B"} {
        incr input_pins
      }
    }
  }
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]
  for {set tie 0} {$tie < ($input_pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout} {incr tie} {
    lappend cells [list tielo_$tie $tie_master]
  }
  return $cells
}
set ::spare_tie_fanout 8
set tie_fanout $::spare_tie_fanout

# Where the full cluster finds no room, as in the narrow strip east of the
# tiles, a cluster without the flop takes its place.
set narrow_width [expr {10 * $dbu}]
set narrow_names [lmap name $::env(SPARE_CELLS) {
  if {[[$db findMaster $name] getWidth] > $narrow_width} continue
  set name
}]
set mixes [list [spare_contents $::env(SPARE_CELLS)] [spare_contents $narrow_names]]

# Cluster targets: one for each grid cell of the level's pitch, at the
# free point nearest the centre of the grid cell's free area. The dense box,
# where set, has a finer grid of its own.
set sample [expr {10 * $dbu}]
lassign [lmap value $::env(SPARE_PITCH) {expr {round($value * $dbu)}}] pitch_x pitch_y
set dense {}
if {[info exists ::env(SPARE_DENSE)] && [llength $::env(SPARE_DENSE)] == 6} {
  set dense [lmap value $::env(SPARE_DENSE) {expr {round($value * $dbu)}}]
}
set grid {}
for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
  for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
    if {![spare_free [expr {$x - $sample / 2}] [expr {$y - $sample / 2}] [expr {$x + $sample / 2}] [expr {$y + $sample / 2}]]} {
      continue
    }
    set px [expr {$x - [$core xMin]}]
    set py [expr {$y - [$core yMin]}]
    set key [list main [expr {$px / $pitch_x}] [expr {$py / $pitch_y}]]
    if {[llength $dense]} {
      lassign $dense dx0 dy0 dx1 dy1 dpx dpy
      if {$px >= $dx0 && $px < $dx1 && $py >= $dy0 && $py < $dy1} {
        set key [list dense [expr {($px - $dx0) / $dpx}] [expr {($py - $dy0) / $dpy}]]
      }
    }
    dict lappend grid $key [list $x $y]
  }
}

# A grid cell with less than a tenth of a cluster's share of free area
# is left to its neighbours.
set targets {}
dict for {key points} $grid {
  set share [expr {[lindex $key 0] eq "dense" ? [lindex $dense 4] * [lindex $dense 5] : $pitch_x * $pitch_y}]
  if {[llength $points] * $sample * $sample < 0.1 * $share} {
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set target $point
    }
  }
  lappend targets [list {*}[lrange $key 1 2] [lindex $key 0] {*}$target]
}

# clusters numbered from south to north, west to east in each row
set targets [lsort -integer -index 4 [lsort -integer -index 3 $targets]]

# A box for packed rows near a point: the free spot nearest to it within
# 100 um, on the rows and their site grid, keeping a gap to every obstacle.
proc spare_spot {x y packed rows row_height site_width gap} {
  set height [expr {[llength $packed] * $row_height}]
  set width [tcl::mathfunc::max {*}[lmap row $packed {lindex $row 0}]]
  set home_row [expr {int(round(($y - $height / 2.0 - [lindex $rows 0 0]) / double($row_height)))}]
  set step [expr {10 * $site_width}]
  set candidates {}
  for {set dy -27} {$dy <= 27} {incr dy} {
    for {set dx -21} {$dx <= 21} {incr dx} {
      lappend candidates [list [expr {abs($dy) * $row_height + abs($dx) * $step}] $dy $dx]
    }
  }
  set limit [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance dy dx
    if {$distance > $limit} {
      break
    }
    set row [expr {$home_row + $dy}]
    if {$row < 0 || $row + [llength $packed] > [llength $rows]} {
      continue
    }
    set row_y [lindex $rows $row 0]
    set left [expr {$x - $width / 2 + $dx * $step}]
    set left [expr {$::spare_grid_x + (($left - $::spare_grid_x) / $site_width) * $site_width}]
    set right [expr {$left + $width}]
    set top [expr {$row_y + $height}]
    if {[spare_free [expr {$left - $gap}] [expr {$row_y - $gap}] [expr {$right + $gap}] [expr {$top + $gap}]]} {
      return [list $row $left]
    }
  }
  return {}
}

# the core's east edge counts as an obstacle for the cluster boxes
lappend ::spare_obstacles [list [$core xMax] [$core yMin] [expr {[$core xMax] + 1000 * $dbu}] [$core yMax]]

# Nets of the spare flops: the ungated clock at the port, and the reset that
# most of the flops on that clock use. Each reset pin is traced back through
# buffers and inverters to the farthest net of the same polarity.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set resets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[scan_clock_port [$inst findITerm CLK]] ne $::env(SPARE_CLOCK) || ![scan_has_reset $inst]} {
    continue
  }
  set net [[$inst findITerm RESET_B] getNet]
  set root $net
  set inverted 0
  for {set step 0} {$step < 32} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master_name -> kind]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    if {!$inverted} {
      set root $net
    }
  }
  dict incr resets [$root getName]
}
set reset_name [lindex [lsort -integer -decreasing -stride 2 -index 1 $resets] 0]
set reset_net [$block findNet $reset_name]
utl::info FLW 71 "Spare flops on clock net [$clock_net getName] and reset net $reset_name ([dict get $resets $reset_name] flops)."

# Free points of the core, for the reach of the clusters
set points {}
dict for {key cell_points} $grid {
  lappend points {*}$cell_points
}
set nearest [lmap point $points {expr {1e12}}]
set reach [expr {0.9 * $::env(SPARE_REACH) * $dbu}]

# The grid's targets first. Then each free point still beyond 90% of the
# level's reach from every cluster, the farthest first, gets one of its
# own. The margin allows for the cells at the edges of the free area.
set gap [expr {2 * $site_width}]
set number 0
set area 0
set added 0
set centres {}
while {1} {
  if {![llength $targets]} {
    set worst -1
    set index 0
    foreach point $points distance $nearest {
      lassign $point x y
      foreach centre $centres {
        set distance [expr {min($distance, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
      }
      lset nearest $index $distance
      if {$distance > $worst} {
        set worst $distance
        set farthest $point
        set farthest_index $index
      }
      incr index
    }
    set centres {}
    if {$worst <= $reach} {
      break
    }
    set targets [list [list 0 0 reach {*}$farthest]]
    incr added
  }
  set targets [lassign $targets target]
  lassign $target column row kind x y

  # the widest box that fits near the target, in up to six rows
  set spot {}
  foreach cluster_cells $mixes {
    set total_width [tcl::mathop::+ {*}[lmap cell $cluster_cells {[lindex $cell 1] getWidth}]]
    set widest [tcl::mathfunc::max {*}[lmap cell $cluster_cells {[lindex $cell 1] getWidth}]]
    foreach rows_wanted {1 2 3 4 5 6} {
      set width [expr {max($total_width / $rows_wanted + $site_width, $widest)}]
      set packed [spare_pack $cluster_cells $width]
      set spot [spare_spot $x $y $packed $rows $row_height $site_width $gap]
      if {[llength $spot]} {
        break
      }
    }
    if {[llength $spot]} {
      break
    }
  }
  if {![llength $spot]} {
    utl::warn FLW 72 "No room for a spare cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um."
    if {$kind eq "reach"} {
      lset nearest $farthest_index 0
    }
    continue
  }
  lassign $spot first_row left

  # cells, row by row from the box's lower left corner
  set prefix "spare_$number"
  set placed {}
  set row_index $first_row
  set right $left
  foreach packed_row $packed {
    lassign [lindex $rows $row_index] row_y orient
    set cursor $left
    foreach cell [lindex $packed_row 1] {
      lassign $cell name master
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      lappend placed [list $inst [$master getName]]
      set cursor [expr {$cursor + [$master getWidth]}]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set right [expr {max($right, $cursor)}]
    incr row_index
  }
  set box [list $left [lindex $rows $first_row 0] $right [expr {[lindex $rows [expr {$row_index - 1}] 0] + $row_height}]]
  lappend ::spare_obstacles $box
  lappend centres [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]

  # Inputs onto the cluster's shared tie-low cells, eight pins to a cell;
  # the flop's clock and reset join the design's nets.
  set ties [lmap item $placed {
    if {[lindex $item 1] ne "sg13g2_tielo"} continue
    lindex $item 0
  }]
  set tie_index 0
  set loads 0
  set tie_net ""
  set tie_nets {}
  foreach item $placed {
    lassign $item inst master_name
    if {$master_name eq "sg13g2_tielo"} {
      continue
    }
    set flop [string match sg13g2_sdf* $master_name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch -- [$mterm getName] {
        CLK {
          $iterm connect $clock_net
          continue
        }
        RESET_B {
          $iterm connect $reset_net
          continue
        }
      }
      if {$tie_net eq "" || $loads == $tie_fanout} {
        set tie [lindex $ties $tie_index]
        set tie_net [odb::dbNet_create $block ${prefix}_low_$tie_index]
        [$tie findITerm L_LO] connect $tie_net
        lappend tie_nets $tie_net
        incr tie_index
        set loads 0
      }
      $iterm connect $tie_net
      incr loads
    }
    # A dont_touch flop stops the clock tree builder, so the flops stay free.
    if {!$flop} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  foreach tie $ties {
    $tie setDoNotTouch 1
  }
  incr number
}
utl::info FLW 73 "Spare clusters: $number, $added of them for reach, [format %.1f [expr {$area / double($dbu * $dbu)}]] um2."
