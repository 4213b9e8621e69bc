# DETAILED ROUTE ON A ROUTED DATABASE, WITH RETRIES
# On a routed database the router can stop on a pin for which it finds no access point
# (DRT-1231), on a net that repair did not touch: a scan flop's SE pin in slice run 7 and in tile
# run 6, both beside new cells. The error names the pin only in the log, so the router's output
# is also written to log_file. On DRT-1231 every net of that pin's cell loses its wires, gets new
# guides from an incremental global route, and the router runs again, at most four times in all.
# Any other error stops the stage.
proc detailed_route_retrying {drc_file log_file args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc_file
    set command [list detailed_route -output_drc $drc_file {*}$args]
    if {![catch {tee -file $log_file $command} message]} {
      puts "detailed route: attempt $attempt finished"
      return $attempt
    }
    if {![string match *DRT-1231* $message] || $attempt >= 4} {
      error "detailed route, attempt $attempt: $message"
    }
    set file [open $log_file]
    set text [read $file]
    close $file
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "detailed route stopped on DRT-1231, but the log names no pin"
    }
    global_route -start_incremental
    set nets {}
    foreach {- pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "DRT-1231 names pin $pin, whose cell is not in the database" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set nets [$net getName] 1
      }
    }
    global_route -end_incremental
    puts "detailed route: attempt $attempt stopped on DRT-1231 at [expr {[llength $pins] / 2}] pin(s) ([join [lmap {- p} $pins {set p}] {, }]); [dict size $nets] nets of their cells lose their wires"
  }
}
