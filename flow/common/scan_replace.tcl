# ============================================================================
# scan_replace.tcl : flip-flops swapped for their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- enable
set enable_name $::env(SCAN_ENABLE)
if {[string first / $enable_name] >= 0} {
  set owner [$block findInst [file dirname $enable_name]]
  set enable_net [[$owner findITerm [file tail $enable_name]] getNet]
} else {
  set enable_net [[$block findBTerm $enable_name] getNet]
}
if {$enable_net == "NULL"} {
  error "scan enable $enable_name has no net"
}

# ---------------------------------------------------------------- swap
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  # The twin has two more pins, so it is a new instance under the old name.
  # A net held against buffering is freed while its pins move.
  set twin      [$db findMaster [dict get $scan_twins $name]]
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${flop_name}__scan]
  set held      {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
    [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  [$scan_flop findITerm SCE] connect $enable_net
  foreach net $held {
    $net setDoNotTouch 1
  }
  incr swapped
}

puts "Scan: $swapped flip-flops take scan enable from $enable_name"
