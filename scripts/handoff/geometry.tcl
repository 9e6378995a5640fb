# Rectangles {x1 y1 x2 y2} in database units, for the abstract and its check

# A rectilinear polygon as rectangles. Cut into slabs at every vertex
# height, each slab is inside between pairs of vertical edges; a slab of
# the same span as the one below joins it.
proc polygon_rects {points} {
  if {[lindex $points 0] ne [lindex $points end]} {
    lappend points [lindex $points 0]
  }
  set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set rects {}
  for {set index 0} {$index < [llength $heights] - 1} {incr index} {
    set bottom [lindex $heights $index]
    set top [lindex $heights [expr {$index + 1}]]
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x1 y1
      lassign $to x2 y2
      if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
        lappend crossings $x1
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      set joined 0
      for {set other 0} {$other < [llength $rects]} {incr other} {
        lassign [lindex $rects $other] x1 y1 x2 y2
        if {$x1 == $left && $x2 == $right && $y2 == $bottom} {
          lset rects $other 3 $top
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend rects [list $left $bottom $right $top]
      }
    }
  }
  return $rects
}

# rectangles minus one rectangle
proc subtract {rects cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set result {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
      lappend result $rect
      continue
    }
    if {$cx1 > $x1} {
      lappend result [list $x1 $y1 $cx1 $y2]
    }
    if {$cx2 < $x2} {
      lappend result [list $cx2 $y1 $x2 $y2]
    }
    set left [expr {max($x1, $cx1)}]
    set right [expr {min($x2, $cx2)}]
    if {$cy1 > $y1} {
      lappend result [list $left $y1 $right $cy1]
    }
    if {$cy2 < $y2} {
      lappend result [list $left $cy2 $right $y2]
    }
  }
  return $result
}

# area shared by two rectangles, 0 where they only touch
proc overlap_area {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$width <= 0 || $height <= 0} {
    return 0
  }
  return [expr {wide($width) * $height}]
}

proc rect_area {rect} {
  lassign $rect x1 y1 x2 y2
  return [expr {wide($x2 - $x1) * ($y2 - $y1)}]
}
