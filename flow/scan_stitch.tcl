# CHAIN SETTINGS
# SDFH has only QN, so every link of a chain inverts; the shift test takes the order from the chain file.
set block [ord::get_db_block]
set core_chains 15                 ;# chains 0 to 14 shift on clk_core
set apb_chain 15                   ;# the last one on clk_apb
set bin_height [expr {10.0 * [$block getDbUnitsPerMicron]}]  ;# rows of the serpentine order

# CLOCK OF EACH FLOP
# Walks back from a clock pin through buffers, inverters and clock gates to the clock port.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk_core clk_apb}} {
      error "scan_stitch: [$inst getName] is clocked from '$clock', not from clk_core or clk_apb"
    }
    dict set flops [$inst getName] [list $inst $clock]
  }
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage must feed its second stage and nothing else, so the two travel together
# and the first stage never ends a chain. A pair is a stage1 register whose output reaches the D pin of the
# stage2 register of the same instance through at most three gates (inversion, reset).
proc feeds {first second} {
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $second && [[$iterm getMTerm] getName] eq "D"} {
          return 1
        }
        set output [$inst findITerm Y]
        if {![$iterm isOutputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

set units {}
set paired {}
dict for {name entry} $flops {
  set members [list [lindex $entry 0]]
  set second [regsub {\.stage1(\\?\[\d+\\?\])?(\$|$)} $name {.stage2\1\2}]
  if {$second ne $name && [dict exists $flops $second] && [feeds [lindex $entry 0] [lindex [dict get $flops $second] 0]]} {
    if {[lindex [dict get $flops $second] 1] ne [lindex $entry 1]} {
      error "scan_stitch: $name and $second are on different clocks"
    }
    lappend paired $second
    lappend members [lindex [dict get $flops $second] 0]
  }
  dict set units $name [list [lindex $entry 1] $members]
}
puts "scan_stitch: [llength $paired] synchronizer pairs kept together"
set core_units {}
set apb_units {}
foreach name [dict keys $units] {
  if {$name in $paired} {
    continue
  }
  lassign [dict get $units $name] clock members
  lassign [[lindex $members 0] getLocation] x y
  set row [expr {int($y / $bin_height)}]
  # Serpentine order: rows of bins from south to north, alternate rows run east to west.
  set key [expr {$row % 2 ? -$x : $x}]
  set item [list $row $key $name $members]
  if {$clock eq "clk_core"} {
    lappend core_units $item
  } else {
    lappend apb_units $item
  }
}
set core_units [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $core_units]]]
set apb_units [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $apb_units]]]

# CHAINS
set core_flops 0
foreach unit $core_units {
  incr core_flops [llength [lindex $unit 3]]
}
set chains {}
set chain 0
set count 0
set members {}
foreach unit $core_units {
  set members [concat $members [lindex $unit 3]]
  incr count [llength [lindex $unit 3]]
  if {$chain < $core_chains - 1 && $count >= ($chain + 1) * $core_flops / double($core_chains)} {
    lappend chains [list $chain clk_core $members]
    incr chain
    set members {}
  }
}
lappend chains [list $chain clk_core $members]
set members {}
foreach unit $apb_units {
  set members [concat $members [lindex $unit 3]]
}
lappend chains [list $apb_chain clk_apb $members]

# PORT NETS
# The RTL ties scan_out low until stitching: cut each tie cell (and any buffer after it) loose.
proc drop_driver_chain {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 || $driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF)} $master]} {
      return
    }
    set next "NULL"
    if {[string match BUF* $master]} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry index clock members
  if {[llength $members] == 0} {
    error "scan_stitch: chain $index on $clock has no flop"
  }
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  set tied [$out_port getNet]
  $out_port disconnect
  drop_driver_chain $tied
  $out_port connect $previous
}

# CHAIN FILE
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set lines {}
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry index clock members
  set names [lmap inst $members {json_string [$inst getName]}]
  lappend lines "  {\"chain\": $index, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\",\
\"inverting_links\": true, \"length\": [llength $members],\n   \"flops\": \[[join $names {, }]\]}"
  puts "scan_stitch: chain $index on $clock, [llength $members] flops"
}
set stream [open $::env(FLOW_OUT)/scan_chains.json w]
puts $stream "{\"chains\": \[\n[join $lines ",\n"]\n\]}"
close $stream
