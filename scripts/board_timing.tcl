# ============================================================================
# board_timing.tcl : pin timing of the board interfaces
# ============================================================================
#
# Run from the project's root:  sta -no_splash -exit scripts/board_timing.tcl
# Settings come from the environment as in flat_timing.tcl, with BOARD_ in
# place of FLAT_. Every figure is taken at the pins, after the board's
# drivers and into its 10 pF, in function mode from the routed chip and its
# slices with parasitics. The exit status is 1 when a margin is negative or
# a figure cannot be found.

source [file join [file dirname [info script]] flat_design.tcl]

set out_dir     [setting BOARD_OUT build/checks/board_timing]
set constraints [setting BOARD_CONSTRAINTS constraints]
set chip_dir    [setting BOARD_CHIP build/chip/final]
set slice_dir   [setting BOARD_SLICE build/slice/final]
set corners     [setting BOARD_CORNERS "slow fast"]
set threads     [setting BOARD_THREADS 4]
set chip_spef   [setting BOARD_CHIP_SPEF $chip_dir/mobara_chip.spef]
set slice_spef  [setting BOARD_SLICE_SPEF $slice_dir/mobara_slice.spef]

# ---------------------------------------------------------------- limits
# Windows of the specification in ns, and its clock uncertainty, which every
# margin below keeps in hand.
set transmit_window 1.2
set receive_window  2.0
set serial_window   10.0
set serial_output   40.0
set setup_uncertainty 0.25
set hold_uncertainty  0.05

# ============================================================================
# Tables of every corner
# ============================================================================

if {![info exists ::env(BOARD_SESSION)]} {
  file mkdir $out_dir
  set status 0

  foreach corner $corners {
    set ::env(BOARD_SESSION) $corner
    set log $out_dir/$corner.log
    file delete -force $out_dir/$corner.tsv
    if {[catch {exec sta -no_splash -threads $threads -exit [info script] > $log 2>@1}]} {
      set status 1
    }
  }
  unset ::env(BOARD_SESSION)

  set rows {}
  foreach corner $corners {
    if {[catch {open $out_dir/$corner.tsv} channel]} {
      puts "no result at corner $corner, see $out_dir/$corner.log"
      set status 1
      continue
    }
    foreach line [split [string trim [read $channel]] "\n"] {
      set fields [split $line "\t"]
      if {[llength $fields] != 8} {
        puts "unreadable line in $out_dir/$corner.tsv: $line"
        set status 1
        continue
      }
      lappend rows [linsert $fields 1 $corner]
    }
    close $channel
  }

  foreach interface {transmit receive serial} {
    puts ""
    puts "$interface interface"
    puts [format "  %-5s %-22s %9s %9s %7s %8s  %s" corner figure worst limit uncert margin "worst pin"]
    foreach row $rows {
      lassign $row name corner figure value limit uncertainty margin pin verdict
      if {$name ne $interface} {
        continue
      }
      puts [format "  %-5s %-22s %9s %9s %7s %8s  %s %s" $corner $figure $value $limit $uncertainty $margin $pin \
        [expr {$verdict eq "pass" ? "" : "FAIL"}]]
      if {$verdict ne "pass"} {
        set status 1
      }
    }
  }
  puts ""
  puts "ns at the pins. Transmit: data against the rising tx_clk edge. Receive and serial inputs:"
  puts "setup and hold that the chip needs against the window. spi_miso: from the falling spi_sclk edge."
  puts "Each margin is left after the clock uncertainty."
  puts [expr {$status == 0 ? "BOARD TIMING PASS" : "BOARD TIMING FAIL"}]
  exit $status
}

# ============================================================================
# One corner
# ============================================================================

set corner $::env(BOARD_SESSION)
lassign [read_flat_design $corner $chip_dir $slice_dir $chip_spef $slice_spef \
  $constraints/mobara_chip_func.sdc $out_dir/${corner}_spef.log] slices physical

set results {}
set report [open $out_dir/$corner.rpt w]

# Figures of the worst path end of a kind at a pin, in ns. They are read at
# once, because the next search frees the timer's path ends.
proc worst_end {direction pin kind} {
  set ends [find_timing_paths -$direction $pin -path_delay $kind]
  if {[llength $ends] == 0} {
    fail "no $kind path $direction [get_full_name $pin]"
    return {}
  }
  set end [lindex $ends 0]
  set data [$end path]
  set figures [dict create \
    slack    [expr {[$end slack] * 1e9}] \
    margin   [expr {[$end margin] * 1e9}] \
    delay    [expr {([$data arrival] - [[$data start_path] arrival]) * 1e9}]]
  set clock [$end target_clk_path]
  if {$clock ne "NULL" && $clock ne ""} {
    dict set figures insertion [expr {[$end target_clk_delay] * 1e9}]
  }
  return $figures
}

# A row of the table: the worst figure over the pins, with its margin
proc record {interface figure values limit uncertainty} {
  set worst ""
  foreach {pin value margin} $values {
    if {$worst eq "" || $margin < [lindex $worst 2]} {
      set worst [list $pin $value $margin]
    }
  }
  if {$worst eq ""} {
    fail "$interface $figure has no timed pin"
    return
  }
  lassign $worst pin value margin
  set verdict [expr {$margin >= 0 ? "pass" : "fail"}]
  if {$verdict ne "pass"} {
    fail "$interface $figure margin [format %.3f $margin] ns at $pin"
  }
  lappend ::results [join [list $interface $figure [format %.3f $value] [format %.2f $limit] \
    [format %.2f $uncertainty] [format %.3f $margin] $pin $verdict] "\t"]
}

# ============================================================================
# Transmit
# ============================================================================
# The output delays hold the window against the forwarded clock at its pin,
# so each figure is the data's arrival less that edge, with the clock's
# common path credited. The window must be the specification's.

set late {}
set early {}
foreach port [get_ports {tx_data* tx_valid tx_first}] {
  set name [get_full_name $port]
  set setup_end [worst_end to $port max]
  set hold_end [worst_end to $port min]
  if {$setup_end eq {} || $hold_end eq {}} {
    continue
  }
  set window_late [expr {-[dict get $setup_end margin]}]
  if {$window_late > $transmit_window + 1e-6} {
    fail "$name is given $window_late ns late, more than the specification's window"
  }
  set setup_slack [dict get $setup_end slack]
  set hold_slack [dict get $hold_end slack]
  lappend late $name [expr {$transmit_window - $setup_uncertainty - $setup_slack}] $setup_slack
  lappend early $name [expr {$hold_slack + $hold_uncertainty - $transmit_window}] $hold_slack
}
record transmit "late data" $late $transmit_window $setup_uncertainty
record transmit "early data" $early -$transmit_window $hold_uncertainty

puts $report [timer_text {report_checks -to [get_ports {tx_data* tx_valid tx_first}] -path_delay max -format full_clock_expanded -digits 3}]
puts $report [timer_text {report_checks -to [get_ports {tx_data* tx_valid tx_first}] -path_delay min -format full_clock_expanded -digits 3}]

# ============================================================================
# Receive and serial inputs
# ============================================================================
# Setup and hold that the chip needs at its pins, from its own paths: the
# data's delay from its pin to the register and the clock's from its pin,
# each with the board driver of the constraints. The clocks have no source
# latency, so each path counts from its own pin. Each need
# is compared with the window that the board gives, independently of the
# input delays in the constraints.

proc input_figures {ports window} {
  set setup_rows {}
  set hold_rows {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach kind {max min} {
      set end [worst_end from $port $kind]
      if {$end eq {} || ![dict exists $end insertion]} {
        fail "no clocked $kind path from $name"
        continue
      }
      dict with end {}
      if {$kind eq "max"} {
        # The margin of a register check is its setup or hold time.
        set needed [expr {$delay + $margin - $insertion}]
        lappend setup_rows $name $needed [expr {$window - $needed - $::setup_uncertainty}]
      } else {
        set needed [expr {$insertion + $margin - $delay}]
        lappend hold_rows $name $needed [expr {$window - $needed - $::hold_uncertainty}]
      }
    }
  }
  return [list $setup_rows $hold_rows]
}

lassign [input_figures [get_ports {rx_data* rx_valid rx_first}] $receive_window] setup_rows hold_rows
record receive "setup needed" $setup_rows $receive_window $setup_uncertainty
record receive "hold needed" $hold_rows $receive_window $hold_uncertainty

lassign [input_figures [get_ports {spi_mosi spi_cs_n}] $serial_window] setup_rows hold_rows
record serial "setup needed" $setup_rows $serial_window $setup_uncertainty
record serial "hold needed" $hold_rows $serial_window $hold_uncertainty

puts $report [timer_text {report_checks -from [get_ports {rx_data* rx_valid rx_first}] -path_delay max -format full_clock_expanded -digits 3}]
puts $report [timer_text {report_checks -from [get_ports {rx_data* rx_valid rx_first}] -path_delay min -format full_clock_expanded -digits 3}]

# ============================================================================
# Serial output
# ============================================================================
# spi_miso leaves on the falling edge and is sampled on the next rising one,
# half a period later, less the master's setup in the output delay.

set port [get_ports spi_miso]
set setup_end [worst_end to $port max]
if {$setup_end ne {}} {
  set period [get_property [get_clocks spi_sclk] period]
  set output_delay [dict get $setup_end margin]
  set slack [dict get $setup_end slack]
  if {abs($period / 2 - $output_delay - $serial_output) > 1e-6} {
    fail "spi_miso is given [expr {$period / 2 - $output_delay}] ns, not the specification's $serial_output ns"
  }
  set delay [expr {$period / 2 - $output_delay - $setup_uncertainty - $slack}]
  record serial "spi_miso clock to out" [list spi_miso $delay $slack] $serial_output $setup_uncertainty
}
puts $report [timer_text {report_checks -to [get_ports spi_miso] -path_delay max -format full_clock_expanded -digits 3}]
close $report

# ---------------------------------------------------------------- result
set channel [open $out_dir/$corner.tsv w]
puts $channel [join $results "\n"]
close $channel
exit [expr {[llength $failures] == 0 ? 0 : 1}]
