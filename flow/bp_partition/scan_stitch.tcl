# Scan chain stitching

set block [ord::get_db_block]
set chains 4

# Find the port that clocks a net, through clock gates and buffers
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Every flop of the partition must be on clk, through the lane gates or not,
# so chains are cut by place alone. Gated and free flops may share a chain
# because shift forces the lane gates on.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ne "clk"} {
      error "scan: [$inst getName] is clocked from '$source', not clk"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total < $chains} {
  error "scan: only $total scan flops"
}

# Cut the core into one horizontal stripe a chain, with equal flop counts
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil(double($total) / $chains))}]
set lane [expr {40 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Snake through lanes 40 um high, east to west and back
  set bottom [lindex $members 0 2]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {($y - $bottom) / $lane}]
    set along [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  # End the chain on a flop that drives no port and is no synchronizer's
  # first stage, so that scan_out gets a net of its own
  set last [llength $order]
  while {[incr last -1] >= 0} {
    set inst [lindex $order $last]
    set q [[$inst findITerm Q] getNet]
    if {![string match *stage1* [$inst getName]] && ($q eq "NULL" || [llength [$q getBTerms]] == 0)} {
      break
    }
  }
  if {$last < 0} {
    error "scan: chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $last $last] [list $inst]]

  # Chain the scan data pins from scan_in to scan_out
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $net
  }
  set link 0
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$link"]
      $q connect $net
    }
    incr link
  }

  # Hand the port over from its tie cell to the last flop
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output connect $net
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
