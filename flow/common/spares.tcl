set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# GROUP CONTENTS
# Kind, cell and count of one group. The kit has no 2:1 mux, so an AO22 with
# one of the inverters on its select stands for it. The kit's scan flop has
# no reset pin, and a synchronous reset is a NAND, NOR or AO21 ahead of D.
set spare_kinds {
  flop      SDFHx1_ASAP7_75t_R   2
  gate      ICGx1_ASAP7_75t_R    1
  nand      NAND2x1_ASAP7_75t_R  2
  nor       NOR2x1_ASAP7_75t_R   2
  inv       INVx1_ASAP7_75t_R    2
  ao        AO21x1_ASAP7_75t_R   1
  oa        OA21x2_ASAP7_75t_R   1
  xor       XOR2x1_ASAP7_75t_R   1
  mux       AO22x1_ASAP7_75t_R   1
  buf       BUFx2_ASAP7_75t_R    1
  delay     HB2xp67_ASAP7_75t_R  1
  tiehi     TIEHIx1_ASAP7_75t_R  1
  tielo     TIELOx1_ASAP7_75t_R  1
}

# REGISTERS BY REGION
# spare_regions lists each region's name and the name prefixes of its
# registers; a register goes to the first region that matches it.
set flops_per_group [expr {[info exists spare_flops_per_group] ? $spare_flops_per_group : 600}]
set region_flops [dict create]
foreach {region prefixes} $spare_regions { dict set region_flops $region {} }
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {region prefixes} $spare_regions {
    set hit 0
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} { set hit 1; break }
    }
    if {$hit} {
      set box [$inst getBBox]
      dict lappend region_flops $region [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}

# Centres of k clusters of points, each moved onto the nearest point so that
# a centre never falls on a macro or outside the rows
proc cluster_centres {points k} {
  set sorted [lsort -integer -index 0 $points]
  set count [llength $sorted]
  set centres {}
  for {set i 0} {$i < $k} {incr i} { lappend centres [lindex $sorted [expr {(2 * $i + 1) * $count / (2 * $k)}]] }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $k {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} { set best $i; set best_distance $distance }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set i 0} {$i < $k} {incr i} {
      lassign [lindex $sums $i] sx sy n
      if {$n} { lset centres $i [list [expr {$sx / $n}] [expr {$sy / $n}]] }
    }
  }
  set snapped {}
  foreach centre $centres {
    lassign $centre cx cy
    set best_distance inf
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} { set best $point; set best_distance $distance }
    }
    lappend snapped $best
  }
  return $snapped
}

# GROUP POSITIONS
# spare_points adds groups at fixed points (name, x and y in um).
set groups {}
dict for {region points} $region_flops {
  if {[llength $points] == 0} { error "spare region $region holds no register" }
  set k [expr {max(1, round([llength $points] / double($flops_per_group)))}]
  set index 0
  foreach centre [cluster_centres $points $k] {
    lappend groups $region$index {*}$centre
    incr index
  }
}
foreach {name x y} [expr {[info exists spare_points] ? $spare_points : {}}] {
  lappend groups $name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# REACH
# Groups are added at the register farthest from any group until every
# register has one within spare_reach (um, Manhattan).
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] inf]
}
proc nearer {registers x y} {
  lmap entry $registers {
    lassign $entry rx ry distance
    list $rx $ry [expr {min($distance, abs($rx - $x) + abs($ry - $y))}]
  }
}
foreach {name x y} $groups { set registers [nearer $registers $x $y] }
set reach_limit [expr {$spare_reach * $dbu}]
for {set index 0} {$index < 100} {incr index} {
  set farthest [lindex [lsort -real -decreasing -index 2 $registers] 0]
  lassign $farthest x y distance
  if {$distance <= $reach_limit} break
  lappend groups reach$index $x $y
  set registers [nearer $registers $x $y]
}

# Rows from bottom to top, and the index of the row nearest a point
set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]]
set rows [lmap entry $rows { lindex $entry 0 }]
proc row_at {rows y} {
  set best 0
  set best_distance inf
  set index 0
  foreach row $rows {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} { set best $index; set best_distance $distance }
    incr index
  }
  return [expr {min($best, [llength $rows] - 2)}]
}

# DESIGN CLOCK GATES BY CLOCK PORT
# Port at the root of a gate's clock, through other gates
proc gate_clock_port {inst} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set inst [$iterm getInst] }
    }
    if {$inst eq ""} { return "" }
  }
  return ""
}
# spare_gate_patterns, where given, limits the gates to those whose names
# match, so that spare flops stay off gates that are open in most cycles.
set design_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists spare_gate_patterns]} {
    set hit 0
    foreach pattern $spare_gate_patterns { if {[string match $pattern $name]} { set hit 1 } }
    if {!$hit} continue
  }
  set box [$inst getBBox]
  dict lappend design_gates [gate_clock_port $inst] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GROUPS
# Each group is laid out in two rows at its point and left for the
# legalizer of the next stage, which then fixes it. Its inputs are tied low
# by its own tie cell and its outputs are open. The flops are extra sinks of
# the nearest design gate on their clock, so they take the clock only when
# that gate is open, and an ECO that uses them changes neither the tree nor
# the chains. A spare that never takes the clock would hold its value, and
# a held register with no twin in the RTL is what equivalence can't decide.
# A region listed in spare_region_clocks clocks its flops from that port,
# the others from spare_clock_port. The flops of a region listed in
# spare_free_regions take that clock with no gate, like the reset
# synchronizer's own flops.
set region_clocks [expr {[info exists spare_region_clocks] ? $spare_region_clocks : {}}]
set scan_enable [$block findNet scan_en]
set created 0
foreach {group x y} $groups {
  set clock_port $spare_clock_port
  dict for {region port} $region_clocks {
    if {[regexp "^${region}\\d+\$" $group]} { set clock_port $port }
  }
  set best_distance inf
  foreach entry [dict get $design_gates $clock_port] {
    lassign $entry gate gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best_distance} { set nearest $gate; set best_distance $distance }
  }
  set gated_clock [[$nearest findITerm GCLK] getNet]
  set behind [$nearest getName]
  foreach region [expr {[info exists spare_free_regions] ? $spare_free_regions : {}}] {
    if {[regexp "^${region}\\d+\$" $group]} {
      set gated_clock [[$block findBTerm $clock_port] getNet]
      set behind "no gate"
    }
  }
  set row_index [row_at $rows $y]
  set row [lindex $rows $row_index]
  set site_width [[$row getSite] getWidth]
  set y0 [[$row getBBox] yMin]
  set x0 [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site_width) * $site_width - round(4.5 * $dbu)}]
  set x0 [expr {max($x0, [[$row getBBox] xMin])}]

  set low [odb::dbNet_create $block spare_${group}_low]
  set column $x0
  set line 0
  set members {}
  foreach {kind cell count} $spare_kinds {
    for {set n 0} {$n < $count} {incr n} {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master spare_${group}_$kind$n]
      lappend members $inst
      if {$line == 0 && $column - $x0 > round(4.5 * $dbu)} {
        set line 1
        set column $x0
      }
      set line_row [lindex $rows [expr {$row_index + $line}]]
      $inst setOrient [$line_row getOrient]
      $inst setLocation $column [[$line_row getBBox] yMin]
      $inst setPlacementStatus PLACED
      set column [expr {$column + [$master getWidth]}]

      switch $kind {
        tielo { [$inst findITerm L] connect $low }
        tiehi { }
        flop {
          foreach pin {D} { [$inst findITerm $pin] connect $low }
          [$inst findITerm CLK] connect $gated_clock
          [$inst findITerm SE] connect $scan_enable
          set loop [odb::dbNet_create $block spare_${group}_$kind$n.scan_loop]
          [$inst findITerm QN] connect $loop
          [$inst findITerm SI] connect $loop
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
          }
        }
      }
      # The tree builder rewires the flops, so only the others are kept
      # from repair.
      if {$kind ne "flop"} { $inst setDoNotTouch 1 }
      incr created
    }
  }
  $low setDoNotTouch 1
  puts [format "Spare group %-12s at (%.1f, %.1f) um, %d cells, flops behind %s" $group \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [llength $members] $behind]
}
global_connect
puts "Spare cells: [expr {[llength $groups] / 3}] groups, $created cells"
