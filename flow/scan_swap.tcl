# The scan twin keeps the instance's name, so later checks still pair registers with the RTL by name.
# SE and SI stay open until the chains are stitched after a first placement.
set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_[LR]$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> drive flavour
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour in the libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    set iterm [$scan findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_swap: $name has no pin $pin on its scan twin"
    }
    $iterm connect $net
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "scan_swap: $left flops have no scan twin"
}
puts "scan_swap: $swapped flops replaced by their scan twins"
