# Scan chain trace

# Find what a chain reaches from a net: a scan data pin, its scan_out port, or
# nothing. Buffers and inverter pairs that repair put on the way are passed
# over; a link through an odd number of inverters is reported as inverted.
proc chain_next {net output} {
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $output} {
        return [list end $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $iterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
    set queue [lsearch -all -inline -not -index 0 $queue NULL]
  }
  return [list NULL 0]
}

set block [ord::get_db_block]
set seen {}
set broken 0

# Follow each chain from scan_in to scan_out
foreach input [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$input getName] -> chain]} {
    continue
  }
  set output "scan_out\[$chain\]"
  set length 0
  set inversions 0
  lassign [chain_next [$input getNet] $output] next inverted
  while {$next ne "end" && $next ne "NULL"} {
    incr inversions $inverted
    set flop [$next getInst]
    if {[dict exists $seen [$flop getName]]} {
      puts "scan trace: chain $chain passes [$flop getName] twice"
      break
    }
    dict set seen [$flop getName] $chain
    incr length
    lassign [chain_next [[$flop findITerm Q] getNet] $output] next inverted
  }
  incr inversions $inverted
  if {$next eq "end"} {
    puts "scan trace: chain $chain has $length flops and $inversions inverting links"
  } else {
    puts "scan trace: chain $chain stops after $length flops short of $output"
    incr broken
  }
}

# Put every scan flop on exactly one chain
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $seen [$inst getName]]} {
      puts "scan trace: [$inst getName] is on no chain"
      incr broken
    }
  }
}
puts "scan trace: [dict size $seen] of $flops scan flops on chains, $broken faults"
if {$broken} {
  error "scan trace: the chains are broken"
}
