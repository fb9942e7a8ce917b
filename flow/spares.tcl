# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc plain_name {name} {
  string map {\\ {}} $name
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Collect the keep-outs
# Macro halos are blockages. The channels are the gaps between blocks that
# stand one above the other, out to the halos at their ends, where they meet
# the core edge or the spine. The spine between the columns is no channel.
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [box_list [$blockage getBBox]]
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [box_list [$inst getBBox]]
    lappend keepouts [box_list [$inst getBBox]]
  }
}
set channels {}
foreach first $blocks {
  foreach second $blocks {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    if {$ay1 <= $by0 && min($ax1, $bx1) > max($ax0, $bx0)} {
      set halo [expr {round($macro_halo * $dbu)}]
      lappend channels [list [expr {max($ax0, $bx0) - $halo}] $ay1 [expr {min($ax1, $bx1) + $halo}] $by0]
    }
  }
}

# Find the H-tree's path
# The tree is built after placement. Its root stands at the centre of the
# slice clock pins, a tap beside each pin and the trunk runs up the middle
# from the clock port, as the tree's own script places them.
set htree {}
if {[info exists htree_script]} {
  set clock_port [$block findBTerm clk]
  set pins {}
  foreach iterm [[$clock_port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [lrange [$iterm getAvgXY] 1 2]
    }
  }
  set clearance [expr {round($spare_htree_clearance * $dbu)}]
  set root_x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]]] / [llength $pins])}]
  set root_y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]]] / [llength $pins])}]
  set port_y [[$clock_port getBBox] yMin]
  set pin_ys [lmap pin $pins {lindex $pin 1}]
  set high_y [expr {max($root_y + round(1.0 * $dbu), [tcl::mathfunc::max {*}$pin_ys])}]
  lappend htree [list [expr {$root_x - $clearance}] $port_y [expr {$root_x + $clearance}] [expr {$high_y + $clearance}]]
  foreach y [lsort -unique -integer $pin_ys] {
    set row_xs {}
    foreach pin $pins {
      if {[lindex $pin 1] == $y} {
        lappend row_xs [lindex $pin 0]
      }
    }
    lappend htree [list [expr {[tcl::mathfunc::min {*}$row_xs] - $clearance}] [expr {$y - $clearance}] \
      [expr {[tcl::mathfunc::max {*}$row_xs] + $clearance}] [expr {$y + $clearance}]]
  }
}

# Read the mix
set mix {}
set cluster_width 0
foreach {role master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set index 1} {$index <= $count} {incr index} {
    lappend mix [list ${role}_$index $master]
    set cluster_width [expr {$cluster_width + [$master getWidth]}]
  }
}
foreach {role master_name} [list tie_lo $spare_tie_low tie_hi $spare_tie_high] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lappend mix [list $role $master]
  set cluster_width [expr {$cluster_width + [$master getWidth]}]
}

# Size a cluster
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
}
set first_row_y [tcl::mathfunc::min {*}[dict keys $row_orients]]
set half_x [expr {($cluster_width / $spare_rows + 4 * $site_width) / 2}]
set half_y [expr {$spare_rows * $row_height / 2}]

# Collect the fixed cells by row
# Where the spares are held before legalization, a cluster keeps a micron
# clear of the fixed cells of its rows, such as the taps, so that it stands
# whole at its centre.
set hold_spares [expr {[info exists spare_hold_before_legalizing] && $spare_hold_before_legalizing}]
set fixed_rows [dict create]
if {$hold_spares} {
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lassign [box_list [$inst getBBox]] x0 y0 x1 y1
      for {set y $y0} {$y < $y1} {incr y $row_height} {
        dict lappend fixed_rows $y [list $x0 $x1]
      }
    }
  }
}

proc meets_fixed {x0 y0 x1 y1} {
  global fixed_rows row_height
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    if {![dict exists $fixed_rows $y]} continue
    foreach span [dict get $fixed_rows $y] {
      lassign $span fx0 fx1
      if {$x0 < $fx1 && $x1 > $fx0} {
        return 1
      }
    }
  }
  return 0
}

# List the free centres
# A centre is free when its cluster stands inside the core, clear of every
# keep-out, channel and the H-tree's path. Channels and the path are not
# blockages, so a micron is kept from them for the legalizer's moves, and
# from the fixed cells where the spares are held.
proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}
proc clear_at {x y half_x} {
  global half_y first_row_y row_height spare_rows keepouts channels htree hold_spares dbu
  set x0 [expr {$x - $half_x}]
  set y0 [expr {$y - $half_y}]
  set x1 [expr {$x + $half_x}]
  set y1 [expr {$y + $half_y}]
  set rows_y0 [expr {$first_row_y + int(round((double($y) - $half_y - $first_row_y) / $row_height)) * $row_height}]
  expr {![overlaps $x0 $y0 $x1 $y1 $keepouts]
    && ![overlaps [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}] [concat $channels $htree]]
    && !($hold_spares && [meets_fixed [expr {$x0 - $dbu}] $rows_y0 [expr {$x1 + $dbu}] [expr {$rows_y0 + $spare_rows * $row_height}]])}
}
set step [expr {2 * $row_height}]
set free {}
for {set y [expr {[$core yMin] + $half_y + $row_height}]} {$y <= [$core yMax] - $half_y - $row_height} {incr y $step} {
  for {set x [expr {[$core xMin] + $half_x + $site_width}]} {$x <= [$core xMax] - $half_x - $site_width} {incr x $step} {
    if {[clear_at $x $y $half_x]} {
      lappend free $x $y
    }
  }
}
puts "spares: [expr {[llength $free] / 2}] free centres, [llength $channels] channels, [llength $htree] H-tree boxes"

# Read the extra cells of the units
# The clusters of a unit in spare_unit_mix take its cells beyond the mix,
# and are wider, so they stand only at the free centres that clear their
# own width. A spare flip-flop whose role spare_role_clocks names is tied to
# that clock port, whatever the vote of the registers around it.
set unit_mix {}
set unit_half_x {}
set unit_free {}
set role_clocks {}
if {[info exists spare_role_clocks]} {
  foreach {role port} $spare_role_clocks {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "spares: no clock port $port for the role $role"
    }
    dict set role_clocks $role [[$bterm getNet] getName]
  }
}
if {[info exists spare_unit_mix]} {
  set mix_roles [lmap {role master_name count} $spare_mix {set role}]
  foreach {unit entries} $spare_unit_mix {
    if {![dict exists $spare_units $unit]} {
      error "spares: extra cells for $unit, which is not in spare_units"
    }
    set width $cluster_width
    set extras {}
    foreach {role master_name count} $entries {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      if {$role in $mix_roles || [string match tie_* $role]} {
        error "spares: the extra role $role of $unit is a role of the mix"
      }
      for {set index 1} {$index <= $count} {incr index} {
        lappend extras [list ${role}_$index $master]
        set width [expr {$width + [$master getWidth]}]
      }
    }
    set unit_width [expr {($width / $spare_rows + 4 * $site_width) / 2}]
    dict set unit_mix $unit $extras
    dict set unit_half_x $unit $unit_width
    dict set unit_free $unit [concat {*}[lmap {x y} $free {
      if {![clear_at $x $y $unit_width]} continue
      list $x $y
    }]]
    puts [format "spares: %s takes %d cells beyond the mix, %d free centres for its clusters" $unit [llength $extras] \
      [expr {[llength [dict get $unit_free $unit]] / 2}]]
  }
}

proc nearest_free {x y {centres ""}} {
  global free
  if {$centres eq ""} {
    set centres $free
  }
  set best {}
  set best_distance 1e30
  foreach {fx fy} $centres {
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best [list $fx $fy]
      set best_distance $distance
    }
  }
  return $best
}

# Collect the cells to serve
# Each cell's limit is the level's distance, or the channel's for a cell in
# a channel. Half a micron is kept back for legalization.
set xs {}
set ys {}
set limits {}
set names {}
set allowance [expr {round(0.5 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set limit $spare_distance
  if {[overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] $channels]} {
    set limit $spare_channel_distance
  }
  lappend xs $x
  lappend ys $y
  lappend limits [expr {round($limit * $dbu) - $allowance}]
  lappend names [plain_name [$inst getName]]
}

# Serve the free rows too
# The clock tree and the repairs place cells after the spares, anywhere in
# the rows. With spare_serve_free set, points every spare_serve_pitch over
# the core outside the keep-outs are served as cells are, so that such a
# cell also finds a cluster within the distance.
if {[info exists spare_serve_free] && $spare_serve_free} {
  set pitch [expr {round($spare_serve_pitch * $dbu)}]
  set points 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      if {[overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] $keepouts]} continue
      set limit $spare_distance
      if {[overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] $channels]} {
        set limit $spare_channel_distance
      }
      lappend xs $x
      lappend ys $y
      lappend limits [expr {round($limit * $dbu) - $allowance}]
      lappend names "free rows at $x $y"
      incr points
    }
  }
  puts "spares: $points points of the free rows served with the cells"
}
set cell_count [llength $xs]
set distances [lrepeat $cell_count 1e30]

proc add_cluster {x y {pattern ""} {unit ""}} {
  global clusters xs ys distances cell_count
  lappend clusters [list $x $y $pattern $unit]
  for {set i 0} {$i < $cell_count} {incr i} {
    set distance [expr {abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y)}]
    if {$distance < [lindex $distances $i]} {
      lset distances $i $distance
    }
  }
}

proc nearest_apart {x y {unit ""}} {
  global free clusters half_x half_y dbu unit_free unit_half_x
  set centres $free
  set own_half_x $half_x
  if {[dict exists $unit_free $unit]} {
    set centres [dict get $unit_free $unit]
    set own_half_x [dict get $unit_half_x $unit]
  }
  set best {}
  set best_distance 1e30
  foreach {fx fy} $centres {
    set apart 1
    foreach cluster $clusters {
      lassign $cluster cx cy pattern other
      set other_half_x [expr {[dict exists $unit_half_x $other] ? [dict get $unit_half_x $other] : $half_x}]
      if {abs($fx - $cx) < $own_half_x + $other_half_x + $dbu && abs($fy - $cy) < 2 * $half_y + $dbu} {
        set apart 0
        break
      }
    }
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$apart && $distance < $best_distance} {
      set best [list $fx $fy]
      set best_distance $distance
    }
  }
  return $best
}

# Seed a cluster at each unit where fixes are likely
# A seed that falls within half the distance of an earlier one is left out,
# unless its unit takes extra cells, in which case it moves to the nearest
# free centre clear of the earlier clusters. A unit that takes more than one
# cluster gets the others at the nearest free centres clear of every
# cluster placed so far.
set clusters {}
foreach {unit pattern} $spare_units {
  set widened [dict exists $unit_mix $unit]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  for {set i 0} {$i < $cell_count} {incr i} {
    if {[regexp $pattern [lindex $names $i]]} {
      set sum_x [expr {$sum_x + [lindex $xs $i]}]
      set sum_y [expr {$sum_y + [lindex $ys $i]}]
      incr count
    }
  }
  if {!$count} {
    error "spares: no cell of unit $unit ($pattern)"
  }
  lassign [nearest_free [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] \
    [expr {$widened ? [dict get $unit_free $unit] : ""}]] x y
  set close 0
  foreach cluster $clusters {
    lassign $cluster other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) < $spare_distance * $dbu / 2} {
      set close 1
    }
  }
  if {$close && $widened} {
    lassign [nearest_apart $x $y $unit] x y
    set close 0
  }
  if {!$close} {
    add_cluster $x $y $pattern $unit
  }
  puts [format "spares: %s, %d cells, seed at (%.2f, %.2f)%s" $unit $count [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {$close ? " served by an earlier seed" : ""}]]
  set wanted 1
  if {[info exists spare_unit_clusters] && [dict exists $spare_unit_clusters $unit]} {
    set wanted [dict get $spare_unit_clusters $unit]
  }
  for {set extra 1} {$extra < $wanted} {incr extra} {
    lassign [nearest_apart $x $y $unit] x y
    add_cluster $x $y "" $unit
    puts [format "spares: %s, cluster %d at (%.2f, %.2f)" $unit [expr {$extra + 1}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# Lay clusters on a diamond lattice
# Centres a pitch apart on alternate points of a square grid leave no point
# farther than the pitch from one of them. The pitch keeps 0.6 um back for
# the move to a free centre. Nine phases of the lattice are tried, and the
# one that needs the fewest clusters is kept.
set seeds [llength $clusters]
set seed_clusters $clusters
set seed_distances $distances
set pitch [expr {round(($spare_distance - 0.6) * $dbu) - $allowance}]
set cells_x0 [tcl::mathfunc::min {*}$xs]
set cells_y0 [tcl::mathfunc::min {*}$ys]
set cells_x1 [tcl::mathfunc::max {*}$xs]
set cells_y1 [tcl::mathfunc::max {*}$ys]

proc lay_lattice {phase_x phase_y} {
  global pitch cells_x0 cells_y0 cells_x1 cells_y1 distances limits xs ys cell_count
  for {set row -1} {$cells_y0 + $phase_y + ($row - 1) * $pitch <= $cells_y1} {incr row} {
    for {set column [expr {($row + 2) % 2 - 2}]} {$cells_x0 + $phase_x + ($column - 1) * $pitch <= $cells_x1} {incr column 2} {
      set x [expr {$cells_x0 + $phase_x + $column * $pitch}]
      set y [expr {$cells_y0 + $phase_y + $row * $pitch}]
      set wanted 0
      for {set i 0} {$i < $cell_count} {incr i} {
        if {[lindex $distances $i] > [lindex $limits $i]
            && abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y) <= [lindex $limits $i]} {
          set wanted 1
          break
        }
      }
      if {$wanted} {
        add_cluster {*}[nearest_free $x $y]
      }
    }
  }
}

# Serve the cells still out of reach
# Each new cluster goes to the middle of the unserved cells within reach of
# the cell farthest out of reach, or next to that cell if the middle is not
# free.
proc serve_rest {} {
  global clusters distances limits xs ys names cell_count spare_max_clusters dbu
  while {1} {
    set worst -1
    set worst_excess 0
    for {set i 0} {$i < $cell_count} {incr i} {
      set excess [expr {[lindex $distances $i] - [lindex $limits $i]}]
      if {$excess > $worst_excess} {
        set worst $i
        set worst_excess $excess
      }
    }
    if {$worst < 0} break
    if {[llength $clusters] >= 3 * $spare_max_clusters} {
      error "spares: a lattice phase needs more than [expr {3 * $spare_max_clusters}] clusters"
    }
    set far_x [lindex $xs $worst]
    set far_y [lindex $ys $worst]
    set reach [lindex $limits $worst]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    for {set i 0} {$i < $cell_count} {incr i} {
      if {[lindex $distances $i] > [lindex $limits $i]
          && abs([lindex $xs $i] - $far_x) + abs([lindex $ys $i] - $far_y) <= $reach} {
        set sum_x [expr {$sum_x + [lindex $xs $i]}]
        set sum_y [expr {$sum_y + [lindex $ys $i]}]
        incr count
      }
    }
    lassign [nearest_free [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] x y
    if {abs($x - $far_x) + abs($y - $far_y) > $reach} {
      lassign [nearest_free $far_x $far_y] x y
      if {abs($x - $far_x) + abs($y - $far_y) > $reach} {
        error [format "spares: no free place within reach of %s at (%.2f, %.2f)" [lindex $names $worst] \
          [expr {double($far_x) / $dbu}] [expr {double($far_y) / $dbu}]]
      }
    }
    add_cluster $x $y
  }
}

# Drop the clusters that others cover
# Seeds stay. Of the others, those within reach of the fewest cells are
# tried first, and one goes if each of its cells has another cluster in
# reach.
proc reached {cluster} {
  global xs ys limits cell_count
  lassign $cluster cx cy
  set cells {}
  for {set i 0} {$i < $cell_count} {incr i} {
    if {abs([lindex $xs $i] - $cx) + abs([lindex $ys $i] - $cy) <= [lindex $limits $i]} {
      lappend cells $i
    }
  }
  return $cells
}
proc drop_covered {} {
  global clusters seeds cell_count
  set cover [lrepeat $cell_count 0]
  set candidates {}
  set index 0
  foreach cluster $clusters {
    set cells [reached $cluster]
    foreach i $cells {
      lset cover $i [expr {[lindex $cover $i] + 1}]
    }
    if {$index >= $seeds} {
      lappend candidates [list $index [llength $cells] $cells]
    }
    incr index
  }
  set dropped {}
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate index count cells
    set needed 0
    foreach i $cells {
      if {[lindex $cover $i] < 2} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      foreach i $cells {
        lset cover $i [expr {[lindex $cover $i] - 1}]
      }
      lappend dropped $index
    }
  }
  foreach index [lsort -integer -decreasing $dropped] {
    set clusters [lreplace $clusters $index $index]
  }
  return [llength $dropped]
}

set best {}
foreach phase_y {0 1 2} {
  foreach phase_x {0 1 2} {
    set clusters $seed_clusters
    set distances $seed_distances
    lay_lattice [expr {$phase_x * $pitch / 3}] [expr {$phase_y * $pitch / 3}]
    serve_rest
    set dropped [drop_covered]
    puts "spares: lattice phase $phase_x $phase_y, [llength $clusters] clusters, $dropped dropped as covered by others"
    if {$best eq "" || [llength $clusters] < [llength $best]} {
      set best $clusters
    }
  }
}
set clusters $best
puts "spares: [llength $clusters] clusters, $seeds seeded"
if {[llength $clusters] > $spare_max_clusters} {
  error "spares: [llength $clusters] clusters needed, more than $spare_max_clusters"
}

# Number the clusters from south-west to north-east
# Clusters are read in bands 10 um high, west to east in each.
set band [expr {10 * $dbu}]
set clusters [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lmap cluster $clusters {
  lassign $cluster x y pattern unit
  list [expr {$y / $band}] $x $y $pattern $unit
}]]] {lrange $entry 1 4}]

# Find the clock nets of the domains
# A register's domain is the port whose net reaches its clock pin, directly
# or through one clock gate. A seeded cluster's flip-flop takes the domain
# of most of its unit's registers, and any other cluster's that of most
# registers within reach.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set clock_ports [[$bterm getNet] getName] [$bterm getName]
    }
  }
}
proc register_port {inst} {
  global clock_ports
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set net [$iterm getNet]
    for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
      if {[dict exists $clock_ports [$net getName]]} {
        return [$net getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set net NULL
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] eq "CLK"} {
          set net [$input getNet]
        }
      }
    }
  }
  return ""
}
set registers {}
foreach cell [all_registers -edge_triggered] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    set port_net [register_port $inst]
    if {$port_net ne ""} {
      lassign [box_list [$inst getBBox]] x0 y0 x1 y1
      lappend registers [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $port_net \
        [plain_name [$inst getName]]
    }
  }
}

# Step past the fixed cells of a row
# A guard only, since a held cluster's centre keeps clear of them.
proc clear_of_fixed {x y width} {
  global fixed_rows site_width core
  if {![dict exists $fixed_rows $y]} {
    return $x
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $fixed_rows $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x [expr {[$core xMin] + (($x1 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  return $x
}

# Make and place the clusters
# The cells of a cluster share its rows, widest first into the emptiest row.
set number 0
set spare_cluster_units {}
set extra_cells 0
foreach cluster $clusters {
  incr number
  lassign $cluster centre_x centre_y pattern unit
  set prefix [format "spare_c%02d" $number]
  dict set spare_cluster_units $number $unit
  set cluster_mix $mix
  if {[dict exists $unit_mix $unit]} {
    set cluster_mix [concat $mix [dict get $unit_mix $unit]]
    incr extra_cells [llength [dict get $unit_mix $unit]]
  }

  set votes {}
  foreach {x y port_net name} $registers {
    if {$pattern ne "" ? [regexp $pattern $name] : abs($x - $centre_x) + abs($y - $centre_y) <= $spare_distance * $dbu} {
      dict incr votes $port_net
    }
  }
  set clock_net [lindex [dict keys $clock_ports] 0]
  set most 0
  dict for {port_net count} $votes {
    if {$count > $most} {
      set clock_net $port_net
      set most $count
    }
  }

  set row_index [expr {int(round((double($centre_y) - $half_y - $first_row_y) / $row_height))}]
  set first_y [expr {$first_row_y + $row_index * $row_height}]
  set fill [lrepeat $spare_rows 0]
  set placed [lrepeat $spare_rows {}]
  foreach entry [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
  }}} $cluster_mix] {
    set least 0
    for {set row 1} {$row < $spare_rows} {incr row} {
      if {[lindex $fill $row] < [lindex $fill $least]} {
        set least $row
      }
    }
    lset placed $least [concat [lindex $placed $least] [list $entry]]
    lset fill $least [expr {[lindex $fill $least] + [[lindex $entry 1] getWidth]}]
  }

  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set spares {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    set y [expr {$first_y + $row * $row_height}]
    set orient [dict get $row_orients $y]
    set x [expr {$centre_x - [lindex $fill $row] / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    foreach entry [lindex $placed $row] {
      lassign $entry role master
      if {$hold_spares} {
        set x [clear_of_fixed $x $y [$master getWidth]]
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus [expr {$hold_spares ? "FIRM" : "PLACED"}]
      set x [expr {$x + [$master getWidth]}]
      lappend spares $inst
    }
  }
  set forced {}
  foreach inst $spares {
    set role [string range [$inst getName] [string length ${prefix}_] end]
    set role_clock $clock_net
    set role_forced [dict exists $role_clocks [regsub {_[0-9]+$} $role ""]]
    if {$role_forced} {
      set role_clock [dict get $role_clocks [regsub {_[0-9]+$} $role ""]]
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$role eq "tie_lo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {[$mterm getName] eq "CLK"} {
        $iterm connect [$block findNet $role_clock]
        if {$role_forced} {
          lappend forced "$role on $role_clock"
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }

  # Keep the spares from repair
  # The flip-flop is marked once the clock tree stands, since the tree
  # builder stops on a sink that is marked.
  foreach inst $spares {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  set_dont_touch [get_nets [$tie_net getName]]
  set extras ""
  if {[dict exists $unit_mix $unit]} {
    set extras [format ", %d cells of the %s beyond the mix%s" [llength [dict get $unit_mix $unit]] $unit \
      [expr {[llength $forced] ? ", [join $forced {, }]" : ""}]]
  }
  puts [format "spares: %s at (%.2f, %.2f), %d cells, flip-flop on %s%s" $prefix [expr {double($centre_x) / $dbu}] \
    [expr {double($centre_y) / $dbu}] [llength $spares] $clock_net $extras]
}
puts "spares: [llength $clusters] clusters of [llength $mix] cells[expr {$extra_cells ? ", $extra_cells cells beyond the mix" : ""}]"
