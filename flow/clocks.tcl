# Clock tree helpers

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the register tree near the pin, driven by a tree buffer, that reach rising-edge clock pins and have room under the fanout limit
proc leaf_nets_near {block iterm radius limit} {
  lassign [pin_centre $iterm] x y
  set found {}
  foreach net [$block getNets] {
    if {![string match "clk*" [$net getName]]} {
      continue
    }
    set driver ""
    set loads 0
    set sinks 0
    set near 0
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isOutputSignal]} {
        set driver $load
        continue
      }
      incr loads
      if {[[$load getMTerm] getName] eq "CLK" && ([$master isSequential] || [string match "sg13g2_*lgcp*" [$master getName]])} {
        incr sinks
      }
      lassign [pin_centre $load] lx ly
      if {abs($lx - $x) + abs($ly - $y) <= $radius} {
        set near 1
      }
    }
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {$near && $sinks > 0 && $loads < $limit} {
      lappend found [list $net $driver]
    }
  }
  return $found
}

# The net whose arrival leads the registers' mean by a time within the window, nearest the middle of the window
proc leaf_net_for_macro {block iterm radius limit mean window} {
  lassign $window least most
  set aim [expr {$mean - ($least + $most) / 2}]
  set best ""
  set best_gap 0
  foreach candidate [leaf_nets_near $block $iterm $radius $limit] {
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
  if {$best eq ""} {
    error "no clock net near [[$iterm getInst] getName] with room and an arrival [format %.3f [expr {$mean - $most}]] to [format %.3f [expr {$mean - $least}]] ns"
  }
  return $best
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
    }
    if {[llength $offsets]} {
      set offsets [lsort -real $offsets]
      puts [format "SRAM clock pins against that mean at the %s corner: %.3f to %.3f ns" $corner [lindex $offsets 0] [lindex $offsets end]]
    }
  }
}
