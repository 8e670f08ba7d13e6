# Clock tree helpers

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Whether the net hangs on the port's tree through buffers alone, with no clock gate between; where the settings name
# an SRAM clock root (a clock gate), whether it hangs on that gate's output instead
proc on_port_tree {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port && ![info exists ::sram_clock_root]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && [info exists ::sram_clock_root] && [[$driver getInst] getName] eq $::sram_clock_root} {
      return 1
    }
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Nets of the port's own tree near the pin, ahead of every clock gate, with room under the fanout limit
# The tree has no inverters, so every such net carries the rising edge.
proc leaf_nets_near {block iterm radius limit port} {
  lassign [pin_centre $iterm] x y
  set found {}
  foreach net [$block getNets] {
    if {![string match "clk*" [$net getName]] || ![on_port_tree $net $port]} {
      continue
    }
    set driver ""
    set loads 0
    set near 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } else {
        incr loads
      }
      lassign [pin_centre $pin] px py
      if {abs($px - $x) + abs($py - $y) <= $radius} {
        set near 1
      }
    }
    if {$driver ne "" && $near && $loads < $limit} {
      lappend found [list $net $driver]
    }
  }
  return $found
}

# The net of the tree whose arrival leads the registers' mean by a time within the window, nearest the middle of the window; empty if none
proc net_in_window {block iterm radius limit mean window} {
  lassign $window least most
  set aim [expr {$mean - ($least + $most) / 2}]
  set best ""
  set best_gap 0
  foreach candidate [leaf_nets_near $block $iterm $radius $limit clk] {
    lassign $candidate net driver
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [rise_arrival $pin clk slow]
    if {$arrival eq "" || $arrival < $mean - $most || $arrival > $mean - $least} {
      continue
    }
    set gap [expr {abs($arrival - $aim)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

# Clock net for an SRAM: a tree net near it in the window, else a new buffer at its pin fed from a tree net further off
# The buffer's delay is taken out of the window of the net that feeds it.
proc clock_net_for_macro {block iterm radius limit mean window buffer buffer_delay} {
  set net [net_in_window $block $iterm $radius $limit $mean $window]
  if {$net ne ""} {
    return $net
  }
  lassign $window least most
  set feed_window [list [expr {$least + $buffer_delay}] [expr {$most + $buffer_delay}]]
  set feed ""
  for {set reach [expr {2 * $radius}]} {$feed eq "" && $reach <= 16 * $radius} {set reach [expr {2 * $reach}]} {
    set feed [net_in_window $block $iterm $reach $limit $mean $feed_window]
  }
  if {$feed eq ""} {
    error "no clock net with room for [[$iterm getInst] getName] within [expr {16 * $radius / 1000.0}] um"
  }
  set name [[$iterm getInst] getName]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "clkbuf_macro_[string map {. _} $name]"]
  lassign [pin_centre $iterm] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed
  set net [odb::dbNet_create $block "clknet_macro_[string map {. _} $name]"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  puts "Buffered the clock of $name from [$feed getName]"
  return $net
}

# Early and late arrival of a rising clock at a pin, midway between the two
proc rise_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Print the registers' mean clock arrival and each SRAM's, at both corners
proc report_clock_arrivals {block master_name pin_name} {
  foreach corner {slow fast} {
    foreach clock {clk hclk} {
      puts [format "Mean arrival of %-4s at the %s corner: %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
    set mean [mean_clock_arrival clk $corner]
    set offsets {}
    foreach inst [macro_insts $block $master_name] {
      set arrival [rise_arrival [get_pins [$inst getName]/$pin_name] clk $corner]
      if {$arrival eq ""} {
        puts "[$inst getName]/$pin_name has no clock at the $corner corner"
        continue
      }
      lappend offsets [expr {$arrival - $mean}]
      puts [format "  %s/%s at the %s corner: %.3f ns against that mean" [$inst getName] $pin_name $corner [expr {$arrival - $mean}]]
    }
    if {[llength $offsets]} {
      set offsets [lsort -real $offsets]
      puts [format "SRAM clock pins against that mean at the %s corner: %.3f to %.3f ns" $corner [lindex $offsets 0] [lindex $offsets end]]
    }
  }
}
