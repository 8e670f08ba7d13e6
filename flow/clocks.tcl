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

# Lead of the rising clk edge at an SRAM clock pin on the registers' mean at the slow corner, with the pin's own wire
# and load in the estimate; empty if the pin has no clock
proc sram_pin_lead {iterm mean} {
  estimate_parasitics -placement
  set arrival [rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] clk slow]
  if {$arrival eq ""} {
    return ""
  }
  expr {$mean - $arrival}
}

# Whether the net already clocks an SRAM, directly or through an SRAM's own buffer
proc feeds_sram_clock {net} {
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq $::sram_clock_pin && [[$inst getMaster] getName] eq $::macro_master} {
      return 1
    }
    if {[string match "clkbuf_macro_*" [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# The net, of those given, on which the SRAM pin itself leads the registers' mean by a time within the window shrunk
# by the margin, nearest the middle of the window; empty if none. Each net is tried by hanging the pin on it, or on
# the buffer that drives the pin where one is given, and the pin is left off the clock.
# Only nets whose own driver leads by at least the window's least lead are tried, since the pin's wire and load add to
# the driver's arrival, and only nets that clock no other SRAM, so that a later pin does not load an earlier one's net.
proc net_by_pin_lead {iterm candidates mean window margin {buffer ""}} {
  lassign $window least most
  set aim [expr {($least + $most) / 2}]
  set best ""
  set best_lead 0
  set tried 0
  foreach candidate $candidates {
    lassign $candidate net driver
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [rise_arrival $pin clk slow]
    if {$arrival eq "" || $arrival > $mean - $least || [feeds_sram_clock $net]} {
      continue
    }
    set input [expr {$buffer eq "" ? $iterm : [$buffer findITerm A]}]
    $input connect $net
    set lead [sram_pin_lead $iterm $mean]
    $input disconnect
    incr tried
    if {$lead eq "" || $lead < $least + $margin || $lead > $most - $margin} {
      continue
    }
    if {$best eq "" || abs($lead - $aim) < abs($best_lead - $aim)} {
      set best $net
      set best_lead $lead
    }
  }
  if {$best eq ""} {
    puts "Tried $tried nets for [[$iterm getInst] getName]: none gives a lead in the window"
  } else {
    puts [format "Tried %d nets for %s: on %s it leads by %.3f ns" $tried [[$iterm getInst] getName] [$best getName] $best_lead]
  }
  return $best
}

# Clock net for an SRAM, where the settings give a lead margin: the pin's own lead decides, as measured by
# net_by_pin_lead, on a tree net near it, else through a new buffer at its pin fed from a tree net further off
proc clock_net_by_pin_lead {block iterm radius limit mean window margin buffer} {
  set net [net_by_pin_lead $iterm [leaf_nets_near $block $iterm $radius $limit clk] $mean $window $margin]
  if {$net ne ""} {
    return $net
  }
  set name [[$iterm getInst] getName]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "clkbuf_macro_[string map {. _} $name]"]
  lassign [pin_centre $iterm] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_macro_[string map {. _} $name]"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $iterm connect $net
  set feed ""
  for {set reach [expr {2 * $radius}]} {$feed eq "" && $reach <= 16 * $radius} {set reach [expr {2 * $reach}]} {
    set feed [net_by_pin_lead $iterm [leaf_nets_near $block $iterm $reach $limit clk] $mean $window $margin $inst]
  }
  if {$feed eq ""} {
    error "no clock net, direct or through a buffer, gives [[$iterm getInst] getName] a lead within $window ns less $margin ns within [expr {16 * $radius / 1000.0}] um"
  }
  $iterm disconnect
  [$inst findITerm A] connect $feed
  puts "Buffered the clock of $name from [$feed getName]"
  return $net
}

# Clock net for an SRAM: a tree net near it in the window, else a new buffer at its pin fed from a tree net further off
# The buffer's delay is taken out of the window of the net that feeds it.
proc clock_net_for_macro {block iterm radius limit mean window buffer buffer_delay} {
  if {[info exists ::sram_clock_lead_margin]} {
    return [clock_net_by_pin_lead $block $iterm $radius $limit $mean $window $::sram_clock_lead_margin $buffer]
  }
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

# Hang again, with every other SRAM in place, each SRAM pin whose lead has left the window less the margin, since a pin
# hung later on an earlier net of the tree delays every net below it; up to three rounds. A pin on its own buffer has
# the buffer fed again from the nets further off, any other pin is tried on the nets near it.
proc settle_sram_clocks {block pins radius limit window margin} {
  lassign $window least most
  for {set round 1} {$round <= 3} {incr round} {
    set mean [mean_clock_arrival clk slow]
    set moved 0
    dict for {name iterm} $pins {
      set lead [sram_pin_lead $iterm $mean]
      if {$lead ne "" && $lead >= $least + $margin && $lead <= $most - $margin} {
        continue
      }
      set net [$iterm getNet]
      set own [$block findInst "clkbuf_macro_[string map {. _} $name]"]
      set feed ""
      if {$own ne "NULL" && [[$own findITerm X] getNet] eq $net} {
        set input [$own findITerm A]
        set old [$input getNet]
        $input disconnect
        for {set reach [expr {2 * $radius}]} {$feed eq "" && $reach <= 16 * $radius} {set reach [expr {2 * $reach}]} {
          set feed [net_by_pin_lead $iterm [leaf_nets_near $block $iterm $reach $limit clk] $mean $window $margin $own]
        }
        $input connect [expr {$feed eq "" ? $old : $feed}]
      } else {
        $iterm disconnect
        set feed [net_by_pin_lead $iterm [leaf_nets_near $block $iterm $radius $limit clk] $mean $window $margin]
        $iterm connect [expr {$feed eq "" ? $net : $feed}]
      }
      if {$feed eq ""} {
        puts [format "Round %d: %s leads by %s ns, and no other net does better" $round $name $lead]
      } else {
        puts [format "Round %d: %s led by %s ns, hung again from %s" $round $name $lead [$feed getName]]
        incr moved
      }
    }
    if {!$moved} {
      break
    }
  }
}

# Stop the stage if an SRAM clock pin's lead on the registers' mean at the slow corner is outside the window
proc check_sram_leads {block master_name pin_name window} {
  lassign $window least most
  set mean [mean_clock_arrival clk slow]
  set outside 0
  foreach inst [macro_insts $block $master_name] {
    set arrival [rise_arrival [get_pins [$inst getName]/$pin_name] clk slow]
    if {$arrival eq "" || $mean - $arrival < $least || $mean - $arrival > $most} {
      puts "[$inst getName]/$pin_name: lead [expr {$arrival eq "" ? "unknown" : [format %.3f [expr {$mean - $arrival}]]}] ns, outside $least to $most ns"
      incr outside
    }
  }
  if {$outside} {
    error "$outside SRAM clock pins lead the registers' mean by a time outside $least to $most ns"
  }
  puts "Every SRAM clock pin leads the registers' mean by $least to $most ns at the slow corner"
}
