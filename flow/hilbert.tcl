# Hilbert curve

# Index of a point along a Hilbert curve over a 2^order grid, so that flops that are near in the
# order are near on the die
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
