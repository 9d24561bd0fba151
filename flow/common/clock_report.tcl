# ============================================================================
# clock_report.tcl : clock latency and skew per gate and per tree
# ============================================================================

# Sourced in a session that holds a built tree, with the stage name in
# ::clock_report_stage (6_final if unset). Arrivals are those of the rising
# clock edge at the slow corner, derates included, as report_arrival gives
# them. Latency and skew are taken from the late arrivals, so that the early
# derate does not count as skew.

set block  [ord::get_db_block]
set stage  [expr {[info exists ::clock_report_stage] ? $::clock_report_stage : "6_final"}]
set report [open [file join $::env(REPORTS_DIR) ${stage}_clock_gates.rpt] w]

set ::clock_report_scene {}
if {[llength [get_scenes]] > 1} {
  set ::clock_report_scene [list -scene slow]
}

# ---------------------------------------------------------------- helpers
proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_cell {master} {
  return [expr {[string match *_buf_* $master] || [string match *_inv_* $master]}]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] != "NULL"}]
}

# Arrival {min max} of the named clock's rising edge at a pin, or {} if the
# clock does not reach it.
proc clock_arrival {pin clock_name} {
  with_output_to_variable text { report_arrival {*}$::clock_report_scene -digits 4 $pin }
  foreach line [split $text \n] {
    if {[string match "($clock_name ^) *" $line]
        && [regexp {(-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

# Sequential clock pins below a clock net, through the tree's buffers and
# inverters, and the tree cells passed on the way.
proc clock_sinks {net} {
  set sinks {}
  set cells 0
  set nets  [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_tree_cell $master]} {
        incr cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $cells]
}

proc pin_clocks {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# Earliest early arrival, least and greatest late arrival and their spread,
# from a list of {early late} pairs.
proc spread {arrivals} {
  if {[llength $arrivals] == 0} {
    return [list - - - -]
  }
  set early [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 0}]]
  set lates [lmap pair $arrivals {lindex $pair 1}]
  set low   [tcl::mathfunc::min {*}$lates]
  set high  [tcl::mathfunc::max {*}$lates]
  return [lmap value [list $early $low $high [expr {$high - $low}]] {format %.3f $value}]
}

# ---------------------------------------------------------------- gates
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

puts $report "Clock gates at $stage: [llength $gates]"
puts $report "Rising clock edge at the slow corner, in ns: the late arrival at the gate's"
puts $report "CLK pin, the earliest early arrival at its sinks, the least and greatest late"
puts $report "arrival at its sinks, and their spread as skew. Reach is the farthest sink"
puts $report "from the gate (um, Manhattan).\n"
puts $report [format "%-48s %-8s %6s %5s %5s %6s %8s %8s %8s %8s %8s" \
  gate clock direct cells sinks reach "gate CLK" early "late min" "late max" skew]

set gated_sinks [dict create]
set over_fanout 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net    [$output getNet]
  if {$net == "NULL"} {
    puts $report [format "%-48s no output net" [$gate getName]]
    continue
  }
  set direct [expr {[llength [$net getITerms]] - 1}]
  if {$direct > 8} {
    incr over_fanout
  }
  lassign [clock_sinks $net] sinks cells

  set dbu [$block getDbUnitsPerMicron]
  lassign [$gate getLocation] gate_x gate_y
  set reach 0.0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set reach [expr {max($reach, (abs($sink_x - $gate_x) + abs($sink_y - $gate_y)) / double($dbu))}]
  }

  # A gate behind a test clock multiplexer is reached by both of its clocks.
  set clock_pin [sta_pin [$gate findITerm CLK]]
  foreach sink $sinks {
    dict set gated_sinks [get_full_name [sta_pin $sink]] 1
  }
  foreach clock [pin_clocks $clock_pin] {
    set gate_arrival [lindex [clock_arrival $clock_pin $clock] 1]
    set arrivals {}
    foreach sink $sinks {
      set arrival [clock_arrival [sta_pin $sink] $clock]
      if {$arrival ne {}} {
        lappend arrivals $arrival
      }
    }
    puts $report [format "%-48s %-8s %6d %5d %5d %6.0f %8s %8s %8s %8s %8s" [$gate getName] $clock \
      $direct $cells [llength $sinks] $reach [expr {$gate_arrival eq {} ? "-" : [format %.3f $gate_arrival]}] \
      {*}[spread $arrivals]]
  }
}
if {$over_fanout > 0} {
  puts $report "\n$over_fanout gates drive more than 8 pins directly."
}

# ---------------------------------------------------------------- trees
# Every register clock pin of each clock: behind a gate, free, or a macro's.
puts $report "\nRegister clock pins by clock, rising edge at the slow corner, in ns.\n"
puts $report [format "%-12s %-6s %6s %8s %8s %8s %8s" clock sinks count early "late min" "late max" skew]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals [dict create free {} gated {} macro {}]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [clock_arrival $pin $clock_name]
    if {$arrival eq {}} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst != "NULL" && [[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[dict exists $gated_sinks [get_full_name $pin]]} {
      set kind gated
    } else {
      set kind free
    }
    dict lappend arrivals $kind $arrival
  }
  set flops [concat [dict get $arrivals free] [dict get $arrivals gated]]
  foreach kind {free gated flops macro} values [list [dict get $arrivals free] [dict get $arrivals gated] \
                                                     $flops [dict get $arrivals macro]] {
    puts $report [format "%-12s %-6s %6d %8s %8s %8s %8s" $clock_name $kind \
      [llength $values] {*}[spread $values]]
  }
}

# ---------------------------------------------------------------- shift hold
# A chain link whose two flip-flops sit behind different gates, or one
# behind a gate and one not, is a crossing of a gate boundary. Its hold
# slack at the scan input is the worst over the loaded corners.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [$inst getName]
    }
    if {![is_tree_cell [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net != "NULL" && $depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      return $inst
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

set crossings {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input == "NULL" || [$scan_input getNet] == "NULL"} {
    continue
  }
  set source [scan_source $scan_input]
  if {$source == "NULL" || [$source findITerm SCD] == "NULL"} {
    continue
  }
  set gate      [clock_gate_of [$inst findITerm CLK]]
  set from_gate [clock_gate_of [$source findITerm CLK]]
  if {$gate eq $from_gate} {
    continue
  }
  set slack [get_property [sta_pin $scan_input] slack_min]
  lappend crossings [list $slack [$source getName] [$inst getName]]
}
set crossings [lsort -real -index 0 $crossings]

puts $report "\nScan links across a gate boundary: [llength $crossings]"
if {[llength $crossings] > 0} {
  puts $report "Worst hold slack at the scan input, over the loaded corners, in ns.\n"
  foreach crossing [lrange $crossings 0 9] {
    lassign $crossing slack from to
    puts $report [format "%8.3f  %s -> %s" $slack $from $to]
  }
}

close $report
utl::info FLW 951 "clock report of [llength $gates] gates in ${stage}_clock_gates.rpt"
