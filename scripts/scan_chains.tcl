# Scan chains traced back from each scan output, and the netlist for simulation

set out_dir $::env(OUT_DIR)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set chain_count 16

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# A net driven by the scan_en port, directly or through buffers
proc from_scan_enable {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_en"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Walk from a scan output to its scan input. Buffers pass, inverters and the
# flops' QN outputs invert, and the scan_en gate ahead of the port passes its A input.
proc trace_chain {chain} {
  global block
  set port_name "scan_in\[$chain\]"
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  while 1 {
    if {$net eq "NULL"} {
      error "chain $chain is open"
    }
    foreach port [$net getBTerms] {
      if {[$port getName] eq $port_name} {
        return [list [lreverse $flops] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "chain $chain: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      SDFH* {
        lappend flops [$inst getName]
        if {[$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
          incr inversions
        }
        set input SI
      }
      BUF* - HB* { set input A }
      INV* {
        incr inversions
        set input A
      }
      AND2* {
        if {![from_scan_enable [[$inst findITerm B] getNet]]} {
          error "chain $chain passes [$inst getName], an AND2 not gated by scan_en"
        }
        set input A
      }
      default {
        error "chain $chain passes [$inst getName] ($master)"
      }
    }
    set net [[$inst findITerm $input] getNet]
  }
}

# Every scan flop must lie on exactly one chain
set scan_flops 0
set other_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]] &&
            [$master getType] eq "CORE"} {
    incr other_flops
  }
}

set lengths {}
set parities {}
set on_chains 0
array set seen {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] flops inversions
  foreach flop $flops {
    if {[info exists seen($flop)]} {
      error "$flop lies on chains $seen($flop) and $chain"
    }
    set seen($flop) $chain
  }
  set length [llength $flops]
  if {$length == 0} {
    error "chain $chain holds no flop"
  }
  incr on_chains $length
  lappend lengths $length
  lappend parities [expr {$inversions % 2}]
  puts "scan_chains: chain $chain length $length inversions $inversions"
}
puts "scan_chains: $on_chains of $scan_flops scan flops on chains, $other_flops other sequential cells"
if {$on_chains != $scan_flops} {
  error "[expr {$scan_flops - $on_chains}] scan flops lie on no chain"
}

# Chain table for the testbench
set table [open $out_dir/chains.svh w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $table "chain_length\[$chain\] = [lindex $lengths $chain];"
  puts $table "chain_parity\[$chain\] = [lindex $parities $chain];"
}
close $table

write_verilog $out_dir/tradewind.v
puts "scan_chains: done"
