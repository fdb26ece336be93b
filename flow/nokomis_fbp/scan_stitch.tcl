# Scan chain stitching

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Chains of the top by clock, by the scan port index
set chain_ports [list clk {16 17 18 19 20 21} apb_clk {22} pix_clk {23}]

# The synchronizer wrappers name their first register stage1, and no chain may end there
set first_stage_pattern {*.stage1*}

# Strip height for the serpentine order, in rows
set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Collect the scan flops of each clock
set total 0
set stitched {}
foreach {clock ports} $chain_ports {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  foreach cell [all_registers -fall_clock [get_clocks $clock] -cells] {
    error "scan: [get_full_name $cell] is clocked on the falling edge of $clock"
  }
  set domain($clock) $flops
  incr total [llength $flops]
  set stitched [concat $stitched $flops]
}

# Refuse a scan flop that no clock reaches, or that two clocks reach
set all_scan 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr all_scan
  }
}
if {$all_scan != $total || [llength [lsort -unique $stitched]] != $total} {
  error "scan: $all_scan scan flops, but $total of them by clock, [llength [lsort -unique $stitched]] distinct"
}

foreach {clock ports} $chain_ports {
  set flops $domain($clock)
  set count [llength $ports]

  # Split the domain into bands from south to north, one band a chain
  set by_height [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[scan_location $inst]}]]
  set per_chain [expr {int(ceil([llength $by_height] / double($count)))}]

  for {set index 0} {$index < $count} {incr index} {
    set port [lindex $ports $index]
    set band [lrange $by_height [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    if {![llength $band]} {
      error "scan: chain $port of $clock has no flop"
    }

    # Order the band as a serpentine over strips of a few rows
    set keyed {}
    foreach entry $band {
      lassign $entry inst x y
      set row [expr {int($y / $strip)}]
      lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    # Move a synchronizer's first stage away from the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set back $last} {$back >= 0} {incr back -1} {
      if {![string match $first_stage_pattern [[lindex $order $back] getName]]} break
    }
    if {$back < 0} {
      error "scan: chain $port holds only synchronizer first stages"
    }
    if {$back != $last} {
      set tail [lindex $order $back]
      set order [concat [lreplace $order $back $back] [list $tail]]
    }

    # Wire scan_in, the flops and scan_out
    set input_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set output_term [$block findBTerm "scan_out\[$port\]"]
    set previous $input_net
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # Drive scan_out from the last flop through a buffer, and drop the tie that synthesis left there
    set old_net [$output_term getNet]
    $output_term disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set ties {}
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }
    set output_net [odb::dbNet_create $block "scan_out_chain_$port"]
    $output_term connect $output_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output_net
    lassign [scan_location [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts [format "scan: chain %2d on %-7s %5d flops, from %s to %s" $port $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# Join the new buffers to the supply
global_connect
