# Scan chain order by clock group
#
# A flop's clock group is the net on its clock pin before the tree is built:
# the output of its clock gate, or the clock itself for an ungated flop. Flops
# of one group share a subtree after clock tree synthesis; flops of two groups
# see the skew between two subtrees. Ordered by location alone, neighbouring
# stages came from different groups at almost every step, and the partition's
# tree run inserted 2,900 hold buffers on scan inputs, most of them in the port
# band. Ordering each run of a chain group by group leaves one group change per
# group instead.

# Return the clock group of a flop
proc scan_clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# Order entries {inst x y} along coordinate index (1 for x, 2 for y),
# increasing or decreasing, window by window and in each window group by group
# A window is a slice of the given length (in database units) along the
# coordinate, so that a group spread along the run costs at most one window's
# length of extra wire. In a window the groups follow each other in the order
# of their mean coordinate and each group's flops follow the same direction.
proc scan_order_by_group {entries index direction window} {
  set windows [dict create]
  foreach entry $entries {
    dict lappend windows [expr {[lindex $entry $index] / $window}] $entry
  }
  set ordered {}
  foreach slice [lsort -integer -$direction [dict keys $windows]] {
    set groups [dict create]
    foreach entry [dict get $windows $slice] {
      dict lappend groups [scan_clock_group [lindex $entry 0]] $entry
    }
    set keyed {}
    dict for {group members} $groups {
      set sum 0.0
      foreach entry $members {
        set sum [expr {$sum + [lindex $entry $index]}]
      }
      lappend keyed [list [expr {$sum / [llength $members]}] $group]
    }
    foreach pair [lsort -real -$direction -index 0 $keyed] {
      lappend ordered {*}[lsort -integer -$direction -index $index [dict get $groups [lindex $pair 1]]]
    }
  }
  return $ordered
}
