source [file dirname [info script]]/setup.tcl
read_stage post_route
read_corner_libraries
set block [ord::get_db_block]

# LAST REPAIR BY FLAVOUR SWAPS
# After the repair on routed wires, the last misses are fixed on the routed database by swapping
# cells between threshold flavours alone. The flavours of a cell share its layout, so the wires
# stay as they are and no routing is needed. In tile run 9 the repair on routed wires left 6
# pins over the slew limit at SS (343.4 ps at worst).
# Timing is on the SPEF of the repaired database, extracted in a session of its own.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/post_route.spef
}
read_constraints_on_tree
puts "before: [corner_slacks]"
report_check_types -max_slew -violators

set flavours {R L SL}
# The same cell in the next faster (step 1) or slower (step -1) flavour, or "".
proc other_flavour {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return "" }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  set name $stem[lindex $::flavours $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

set swaps {}
proc swap {inst master} {
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend ::swaps "[$inst getName]: $old to $master"
}

# SLEW
# The driver of each pin over the limit at SS goes to the next faster flavour.
proc slew_drivers {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set drivers {}
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$::block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} { error "slew report names $name, whose cell is not in the database" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {[$iterm isInputSignal]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set inst [$other getInst] }
      }
    }
    dict set drivers [$inst getName] $inst
  }
  return $drivers
}
# Timing is not brought up to date after a swap in this session: in tile run 9 every update
# after a master swap on the extracted database crashed OpenROAD, through replace_cell or
# swapMaster, with or without the router's incremental mode. So the slew drivers are swapped in
# one round, and the setup and hold loops are left out; the final report reads the result.
dict for {name inst} [slew_drivers] {
  set faster [other_flavour [[$inst getMaster] getName] 1]
  if {$faster ne ""} { swap $inst $faster }
}

puts "flavour swaps: [llength $swaps]"
foreach line $swaps { puts "  $line" }
# Every signal net must still carry its wires.
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
    if {$open <= 10} { puts "net [$net getName] has no wires" }
  }
}
if {$open} { error "$open nets lost their wires" }

# Every cell must still stand where it stood.
check_placement -verbose
write_stage flavour_swap
