# Netlist and scan trace of a layout

read_db $::env(ODB)
set block [ord::get_db_block]

# Write the netlist
write_verilog $::env(NETLIST)
puts "scan netlist: wrote $::env(NETLIST) from $::env(ODB)"

# Follow a net to the next scan data pin, a partition's scan input or the
# chain's scan_out port. Buffers, inverters and the delay cells that hold
# repair puts on shift paths are passed over.
proc chain_next {net output} {
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $output} {
        return [list end $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name eq "SCD" || [string match {scan_in\[*\]} $name]} {
        return [list $iterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return [list NULL 0]
}

# Follow each chain from scan_in to scan_out, through the partitions at the top
set broken 0
set seen {}
set inputs [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]
foreach name [lsort -dictionary $inputs] {
  set input [$block findBTerm $name]
  regexp {\[(\d+)\]} $name -> chain
  set output "scan_out\[$chain\]"
  set length 0
  set inversions 0
  set passes {}
  lassign [chain_next [$input getNet] $output] next inverted
  while {$next ne "end" && $next ne "NULL"} {
    incr inversions $inverted
    set inst [$next getInst]
    set pin [[$next getMTerm] getName]
    if {$pin eq "SCD"} {
      if {[dict exists $seen [$inst getName]]} {
        puts "scan trace: chain $chain passes [$inst getName] twice"
        break
      }
      dict set seen [$inst getName] $chain
      incr length
      set net [[$inst findITerm Q] getNet]
    } else {
      regexp {\[(\d+)\]} $pin -> index
      if {"[$inst getName]:$index" in $passes} {
        puts "scan trace: chain $chain passes [$inst getName] chain $index twice"
        break
      }
      lappend passes "[$inst getName]:$index"
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    }
    lassign [chain_next $net $output] next inverted
  }
  incr inversions $inverted
  if {$next eq "end"} {
    puts "scan trace: chain $chain has $length flops and $inversions inverting links, through {$passes}"
  } else {
    puts "scan trace: chain $chain stops after $length flops short of $output"
    incr broken
  }
}

# Put every scan flop of this level on exactly one chain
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
