# Scan chain trace

# Tell how a cell passes a chain: "same" or "inverted" for a cell with one
# signal input and one signal output whose Liberty function is that input or
# its complement (buffers, inverters, hold delay cells), "none" otherwise.
# Such a cell without a Liberty view stops the trace, since its polarity is
# unknown.
proc chain_pass {master} {
  global chain_pass_cache
  set name [$master getName]
  if {[info exists chain_pass_cache($name)]} {
    return $chain_pass_cache($name)
  }
  set inputs {}
  set outputs {}
  set others 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {lappend inputs [$mterm getName]}
      OUTPUT {lappend outputs [$mterm getName]}
      default {incr others}
    }
  }
  set pass [list none {}]
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && !$others && ![$master isBlock]} {
    set input [lindex $inputs 0]
    set output [lindex $outputs 0]
    set pin [get_lib_pins -quiet $name/$output]
    if {[llength $pin] == 0} {
      error "scan trace: $name has no Liberty view, so its polarity on a chain is unknown"
    }
    set function [string map {" " ""} [get_property [lindex $pin 0] function]]
    if {$function eq $input} {
      set pass [list same $output]
    } elseif {$function in [list "!$input" "$input'" "!($input)"]} {
      set pass [list inverted $output]
    }
  }
  set chain_pass_cache($name) $pass
  return $pass
}

# Find what a chain reaches from a net: a scan data pin, its scan_out port, or
# nothing. Single-input cells that repair put on the way are passed over, and
# a link through an odd number of inverting cells is reported as inverted.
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
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [chain_pass [$inst getMaster]] pass pin
      if {$pass eq "same"} {
        lappend queue [list [[$inst findITerm $pin] getNet] $inverted]
      } elseif {$pass eq "inverted"} {
        lappend queue [list [[$inst findITerm $pin] getNet] [expr {!$inverted}]]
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
