# Macro column

# The six SRAMs stand in one column on the west side, from the south:
# accumulators 3 and 1, the odd and even projection banks, accumulators 2 and 0.
# Each pair faces its pin edges across a logic band, and pairs meet back to
# back. Accumulators of rows r and r + 2 share a band, because at LANES = 2
# one lane writes both. Paired otherwise, the lanes' read-modify-write and
# address logic settles in the projection band between its two accumulators,
# and the global route overflows there and over the macros. All pins of these macros lie on their lower edge, so the lower macro
# of a pair is mirrored (MX) and the upper one stays R0.
set ::column_pairs {
  {u_acc_3 u_acc_1}
  {u_bank_odd u_bank_even}
  {u_acc_2 u_acc_0}
}
# The projection band carries both banks' read data, their shared write data
# and addresses out of its east end, and the detailed route failed at its
# mouth when all three bands were 50 um tall. It gets 8 um that the
# accumulator bands give up, so the column and the outline keep their size.
set ::column_bands_um {46.0 58.0 46.0}
set ::column_halo_um 10.0

# Back-to-back edges are kept apart by the widest Metal4 spacing of the kit,
# because both macros bring Metal4 supply pins to those edges.
set ::column_gap_um 0.6

proc column_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${pattern}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "column: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Return {inst orient x y} for each macro, in dbu, with every macro's lower
# edge on a row boundary counted from y0.
proc column_plan {block x0 y0 row_height} {
  set dbu [[$block getDataBase] getTech]
  set dbu [$dbu getDbUnitsPerMicron]
  set gap [expr {round($::column_gap_um * $dbu)}]
  set plan {}
  set y $y0
  foreach pair $::column_pairs band_um $::column_bands_um {
    set band [expr {round($band_um * $dbu)}]
    lassign $pair lower upper
    set lower [column_macro $block $lower]
    set upper [column_macro $block $upper]
    lappend plan [list $lower MX $x0 $y]
    set y [expr {$y + [[$lower getMaster] getHeight] + $band}]
    set y [expr {$y0 + $row_height * int(ceil(double($y - $y0) / $row_height))}]
    lappend plan [list $upper R0 $x0 $y]
    set y [expr {$y + [[$upper getMaster] getHeight] + $gap}]
    set y [expr {$y0 + $row_height * int(ceil(double($y - $y0) / $row_height))}]
  }
  return $plan
}

# Top of the column, in dbu
proc column_top {plan} {
  lassign [lindex $plan end] inst orient x y
  return [expr {$y + [[$inst getMaster] getHeight]}]
}
