# Scan chain stitching by location

source flow/common.tcl
open_stage global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      if {[set input [$inst findITerm $pin]] ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net on a pin, made if the pin has none
proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Gather the scan flops by clock domain
set flops {}
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "cannot trace the clock of [$inst getName] to a port"
  }
  dict lappend flops $port $inst
  dict set names [$inst getName] $inst
}
dict for {port list} $flops {
  puts [format "Clock %-5s %6d scan flops" $port [llength $list]]
}
set capture 0
foreach name [dict keys $names] {
  if {[regexp {\.u_bank[^.]*\.(frame_data|host_data)} $name]} {
    incr capture
  }
}
puts "SRAM capture registers: $capture flops"

# Keep each synchronizer's first stage directly ahead of its second, so that it feeds nothing else and no chain ends on it
set partner {}
dict for {name inst} $names {
  if {![regexp "^(.*)\\.${synchronizer_first_stage}(\\\$.*)?\$" $name -> prefix]} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  set second ""
  if {$q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] {
      set reader [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [string match "$prefix.${synchronizer_last_stage}*" [$reader getName]]} {
        set second $reader
      }
    }
  }
  if {$second eq ""} {
    error "synchronizer first stage $name has no second stage"
  }
  dict set partner [$inst getName] $second
}
puts "Synchronizers kept in pairs: [dict size $partner]"

# Units of one flop or one synchronizer pair, ordered along bands of the die
proc units_of {insts partner} {
  set seconds {}
  dict for {first second} $partner {
    dict set seconds [$second getName] 1
  }
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
      continue
    }
    if {[dict exists $partner $name]} {
      lappend units [list {*}[centre $inst] [list $inst [dict get $partner $name]]]
    } else {
      lappend units [list {*}[centre $inst] [list $inst]]
    }
  }
  return $units
}

proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr {$x / $band}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $unit]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Cut the units into chains of the given lengths, taking a later single flop where a pair would overrun
proc cut_chains {units targets} {
  set chains {}
  set pending $units
  foreach target $targets {
    set chain {}
    set count 0
    while {$count < $target} {
      set pick -1
      for {set i 0} {$i < [llength $pending]} {incr i} {
        if {$count + [llength [lindex $pending $i 2]] <= $target} {
          set pick $i
          break
        }
      }
      if {$pick < 0} {
        error "cannot fill a chain of $target flops"
      }
      set unit [lindex $pending $pick]
      set pending [lreplace $pending $pick $pick]
      lappend chain {*}[lindex $unit 2]
      incr count [llength [lindex $unit 2]]
    }
    lappend chains $chain
  }
  return $chains
}

set band [expr {round(40.0 * $dbu)}]
set chains {}
foreach domain [lsort -unique [dict values $scan_chains]] {
  set indexes {}
  dict for {index clock} $scan_chains {
    if {$clock eq $domain} {
      lappend indexes $index
    }
  }
  if {![dict exists $flops $domain]} {
    error "no scan flops on clock $domain"
  }
  set insts [dict get $flops $domain]
  set total [llength $insts]
  set count [llength $indexes]
  set targets {}
  for {set k 0} {$k < $count} {incr k} {
    lappend targets [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
  }

  # Split the domain into vertical strips, one for each chain, then run each strip as a serpentine
  set units [lsort -integer -index 0 [units_of $insts $partner]]
  set strips [cut_chains $units $targets]
  foreach index $indexes strip $strips {
    set strip_units [units_of $strip $partner]
    set ordered {}
    foreach unit [serpentine $strip_units $band] {
      lappend ordered {*}[lindex $unit 2]
    }
    dict set chains $index $ordered
  }
}
dict for {clock list} $flops {
  if {$clock ni [dict values $scan_chains]} {
    error "[llength $list] scan flops on clock $clock, which has no chain"
  }
}

# Stitch scan_in[k], the chain and scan_out[k]
set report [open $build_dir/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $in_net
  }
  set previous $in_net
  set position 0
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [pin_net $block $inst Q]
    puts $report "$index\t$position\t[$inst getName]"
    incr position
  }
  set old [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set readers 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts [format "Chain %d on %-5s %6d flops, %s to %s" $index [dict get $scan_chains $index] [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

save_stage scan_stitch
write_verilog $build_dir/scan_stitch.v
