# TIE SHARING
# A tie drives at most 8 loads, the default max_fanout of the kit's Liberty,
# and is put at the centroid of its loads with none more than 20 um away.
# The net then spans a few GCells (7.2 um) and is routed locally on Metal2
# and Metal3. Detailed placement moves the tie a few um to a free site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tie_fanout 8
set tie_reach [expr {20 * $dbu}]

proc load_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [centre [$iterm getInst]]
}

# Centroid of a group of loads and the distance to its farthest member
proc group_spread {loads members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [lindex $loads $member] iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {round(double($sum_x) / [llength $members])}]
  set centre_y [expr {round(double($sum_y) / [llength $members])}]
  set farthest 0
  foreach member $members {
    lassign [lindex $loads $member] iterm x y
    set farthest [expr {max($farthest, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  return [list $centre_x $centre_y $farthest]
}

foreach {cell pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [[ord::get_db] findMaster $cell]

  # LOADS
  # A tie net that reaches a port or is marked dont_touch is left alone.
  set ties {}
  set loads {}
  set keyed {}
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] != $master} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] == $inst} {
        continue
      }
      lassign [load_point $iterm] x y
      set index [llength $loads]
      lappend loads [list $iterm $x $y $inst]
      lappend keyed [list $index [expr {$y / $tie_reach}] $x]
      dict lappend buckets "[expr {$x / $tie_reach}] [expr {$y / $tie_reach}]" $index
    }
  }
  set ties_before [llength $ties]
  set loads_before [llength $loads]

  # GROUPS
  # Loads are taken in bands one reach high, from left to right. Each free
  # load starts a group, and its free neighbours join it nearest first while
  # every member stays within reach of the centroid. No load more than twice
  # the reach away can join, so the search covers the 5 x 5 buckets around it.
  set taken [dict create]
  set groups {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    set seed [lindex $item 0]
    if {[dict exists $taken $seed]} {
      continue
    }
    lassign [lindex $loads $seed] iterm seed_x seed_y
    set near {}
    for {set column [expr {$seed_x / $tie_reach - 2}]} {$column <= $seed_x / $tie_reach + 2} {incr column} {
      for {set row [expr {$seed_y / $tie_reach - 2}]} {$row <= $seed_y / $tie_reach + 2} {incr row} {
        if {![dict exists $buckets "$column $row"]} {
          continue
        }
        foreach other [dict get $buckets "$column $row"] {
          if {$other == $seed || [dict exists $taken $other]} {
            continue
          }
          lassign [lindex $loads $other] iterm x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$distance <= 2 * $tie_reach} {
            lappend near [list $other $distance]
          }
        }
      }
    }

    set group_loads [list $seed]
    set centre_x $seed_x
    set centre_y $seed_y
    foreach entry [lsort -integer -index 1 $near] {
      if {[llength $group_loads] == $tie_fanout} {
        break
      }
      set trial [concat $group_loads [lindex $entry 0]]
      lassign [group_spread $loads $trial] trial_x trial_y farthest
      if {$farthest <= $tie_reach} {
        set group_loads $trial
        set centre_x $trial_x
        set centre_y $trial_y
      }
    }
    foreach member $group_loads {
      dict set taken $member 1
    }
    lappend groups [list $centre_x $centre_y $group_loads]
  }

  # RECONNECTION
  # Each group keeps the tie of one of its loads. After repair_tie_fanout
  # every tie drives one load, so a group always finds one not yet kept.
  set width [$master getWidth]
  set height [$master getHeight]
  set kept [dict create]
  foreach group $groups {
    lassign $group centre_x centre_y group_loads
    set tie ""
    foreach member $group_loads {
      set candidate [lindex $loads $member 3]
      if {![dict exists $kept $candidate]} {
        set tie $candidate
        break
      }
    }
    if {$tie == ""} {
      utl::error FLW 50 "no $cell left for a group of [llength $group_loads] loads at ($centre_x, $centre_y)"
    }
    dict set kept $tie 1

    # Loads moved onto a tie made by repair_tie_fanout lost their constant in
    # the timer's incremental update once their old ties were removed, and
    # check_setup then took the macro pins among them for unconstrained.
    # Connecting the tie output after its loads passes its value to all.
    set output [$tie findITerm $pin]
    set net [$output getNet]
    $output disconnect
    foreach member $group_loads {
      set iterm [lindex $loads $member 0]
      if {[$iterm getNet] != $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $output connect $net

    set x [expr {min(max($centre_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($centre_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }

  # REMOVAL
  foreach tie $ties {
    if {[dict exists $kept $tie]} {
      continue
    }
    set net [[$tie findITerm $pin] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }

  # CHECK
  # Figures are read back from the database. Every load must still sit on a
  # tie of this polarity, within the fanout and the reach.
  set ties_after 0
  set loads_after 0
  set largest 0
  set longest 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] != $master} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} {
      continue
    }
    incr ties_after
    lassign [centre $inst] tie_x tie_y
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] == $inst} {
        continue
      }
      incr fanout
      lassign [load_point $iterm] x y
      set longest [expr {max($longest, abs($x - $tie_x) + abs($y - $tie_y))}]
    }
    incr loads_after $fanout
    set largest [expr {max($largest, $fanout)}]
  }
  puts [format "tie sharing: %s %d cells before, %d after, %d loads, largest fanout %d, longest distance %.1f um" \
    $cell $ties_before $ties_after $loads_after $largest [expr {double($longest) / $dbu}]]
  if {$loads_after != $loads_before || $largest > $tie_fanout || $longest > $tie_reach} {
    utl::error FLW 51 "$cell sharing left $loads_after of $loads_before loads, fanout up to $largest,\
      distance up to [expr {double($longest) / $dbu}] um"
  }
}
