set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(TILE_BUILD)
set slice_views $::env(SLICE_VIEWS)
set flow_dir [file normalize [file dirname [info script]]]
set project_root [file normalize $flow_dir/../..]
set top_layer M7

source $project_root/flow/common/stage_checks.tcl

proc read_stage {stage} {
  read_db $::build_dir/$stage.odb
}

proc write_stage {stage} {
  write_db $::build_dir/$stage.odb
}

# Slow-corner timing, with every flavour the flow may use and the slice's own model.
proc read_slow_timing {{mode func}} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $::slice_views/fdp_slice_SS.lib
  read_sdc $::project_root/constraints/fdp_tile.$mode.sdc
  source $::platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* ICG*}
}

# Libraries of several corners, with the Liberty dates that sign-off reads, and the slice's model
# of each corner.
proc read_corner_libraries {{corners {SS FF}}} {
  source $::platform_dir/liberty_suppressions.tcl
  set lib_dir $::platform_dir/lib/NLDM
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $::slice_views/fdp_slice_$corner.lib
  }
  source $::platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* ICG*}
}

# Once the tree is built, the SDC propagates the clocks and counts the port budgets from the
# register nearest the mean clock arrival, as timed when it is read. Parasitics must be in place
# by then, or another register is chosen.
proc read_constraints_on_tree {{mode func}} {
  set ::clock_tree_built 1
  read_sdc $::project_root/constraints/fdp_tile.$mode.sdc
}

# Setup and hold slack at each corner, in ps.
proc corner_slacks {{corners {SS FF}}} {
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  join $lines \n
}

# NETWORK INPUT DELAY CELLS
# Hold repair takes its longest delay cell (HB4xp67) for every fix. On a network input it sits
# near the pin and drives the wire to the input buffer, where it costs 147 ps at SS for 47 ps at
# FF, and setup at SS missed by 20 ps (tile run 9, global route). Each such cell goes down to the
# shortest delay cell that keeps hold_margin. The inputs do not share paths, so all cells step
# up together.
proc shorten_network_delay_cells {hold_margin} {
  set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set cells {}
  foreach bterm [$::block getBTerms] {
    if {![string match noc_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set inst ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^HB[1-4]xp67_} [[[$iterm getInst] getMaster] getName]]} {
          set inst [$iterm getInst]
        }
      }
      if {$inst eq ""} break
      regexp {^(HB[1-4]xp67)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix
      lappend cells [list [$inst getName] $size $suffix]
      set net [[$inst findITerm Y] getNet]
    }
  }

  set shortened [dict create of [llength $cells] kept 0]
  set open $cells
  foreach candidate [lrange $sizes 0 end-1] {
    set trial {}
    foreach cell $open {
      lassign $cell name size suffix
      if {[lsearch $sizes $candidate] < [lsearch $sizes $size]} {
        replace_cell [get_cells $name] $candidate$suffix
        lappend trial $cell
        continue
      }
      if {[[[$::block findInst $name] getMaster] getName] ne "$size$suffix"} {
        replace_cell [get_cells $name] $size$suffix
      }
      dict incr shortened kept
    }
    # get_property gives the slack in the SDC's unit (ps), where sta::worst_slack_scene gives
    # seconds.
    set open {}
    foreach cell $trial {
      lassign $cell name size suffix
      if {[get_property [get_pins $name/Y] slack_min] >= $hold_margin} {
        dict incr shortened $candidate
      } else {
        lappend open $cell
      }
    }
  }
  foreach cell $open {
    lassign $cell name size suffix
    replace_cell [get_cells $name] $size$suffix
    dict incr shortened kept
  }
  return $shortened
}

# SLICE INSERTION DELAY
# The slice's model gives the shortest and longest clock path inside the slice, for rise and
# fall; the slice's registers are taken at the middle of that range (ps). A model of a slice
# without a tree has no such paths and gives 0.
proc slice_insertion {corner} {
  set file [open $::slice_views/fdp_slice_$corner.lib]
  set text [read $file]
  close $file
  set delays [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.e]+)"\);} $text]
  if {![llength $delays]} { return 0.0 }
  if {[llength $delays] != 6} { error "unexpected clock tree paths in fdp_slice_$corner.lib" }
  set values [lmap {match rise fall} $delays { list $rise $fall }]
  set values [concat {*}$values]
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# CLOCK BALANCE
# At each corner, the mean clk latency of the spine's registers and, for every slice, its clock
# pin's arrival plus its insertion delay (ps). Needs propagated clocks and the signoff procs.
proc clock_balance {{corners {SS FF}}} {
  set sinks [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == $::slice_master" *] -filter "name == clk"]
  set balance {}
  foreach corner $corners {
    set latencies [lmap {pin times} $sinks { dict get $times $corner }]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] * 1e12}]
    set insertion [slice_insertion $corner]
    set slices {}
    foreach pin $slice_pins {
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
      lappend slices [expr {$arrival * 1e12 + $insertion}]
    }
    dict set balance $corner [list $mean $slices]
  }
  return $balance
}

# SLICES
# Slice s stands at level s/2 from the north, even slices in the east row and odd ones in the
# west row, so the first load-bus repeater's slices (0 to SLICES/2-1) stand north of the second's.
set slice_master fdp_slice
set slice_halo 1.08     ;# rows cut around every slice
set channel 10.0        ;# between neighbouring slices of a row
set edge_margin 5.0     ;# east and west edges
set north_strip 15.0    ;# network port registers
set south_strip 5.0

proc find_slices {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} continue
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "cannot tell the index of slice [$inst getName]"
    }
    lappend slices [list $index $inst]
  }
  set slices [lsort -integer -index 0 $slices]
  set count [llength $slices]
  if {$count < 2 || $count % 2} {
    error "expected an even number of $::slice_master instances, found $count"
  }
  foreach entry $slices expected [lsearch -all $slices *] {
    if {[lindex $entry 0] != $expected} { error "slice indices are not 0 to [expr {$count - 1}]" }
  }
  return [lmap entry $slices { lindex $entry 1 }]
}

# POWER STRAPS
# Shared by the grid and by the pin placement, which keeps pins off the straps' columns.
# Each entry: layer, width, spacing, pitch, offset from the core's lower-left corner.
# M8 and M9 carry the supply alone. Their straps stand 1 um apart, as the sign-off deck asks of
# wires with edges over 1 um long (M8.S.8, M9.S.8; tile run 6 had 0.4 um), and stay under the
# width at which the technology asks for two cuts from below (1.805 um). The M7 offset is
# replaced in the power grid, which sets it from the slices' centre lines.
set straps {
  M5 0.12  0.072 2.16 0.3
  M6 0.288 0.096 2.7  0.513
  M7 0.544 0.128 5.4  1.0
  M8 1.7   1.0   5.4  1.0
  M9 1.7   1.0   5.4  1.0
}

proc strap {layer field} {
  foreach {name width spacing pitch offset} $::straps {
    if {$name eq $layer} { return [set $field] }
  }
  error "no straps on $layer"
}

# SYNCHRONIZERS
# The two stages of every fdp_sync keep plain flops: they are neither swapped nor chained.
proc is_synchronizer {inst} {
  regexp {(^|\.)[^.]*sync[^.]*\.(meta|q)\$} [$inst getName]
}

# NETWORK PORT REGISTERS
# The registers behind a port, through buffers and inverters: the ones it loads for an input, the
# one that drives it for an output. The buffers and inverters on the way are returned too.
proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set registers {}
  set buffers {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
      }
    }
  }
  return [list $registers $buffers]
}

# ROWS
# Rows that overlap the band from y0 to y1 keep only their parts within the spans x0 x1 ... (dbu).
proc keep_rows {y0 y1 args} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set inside 0
    foreach {x0 x1} $args {
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1} { set inside 1 }
    }
    if {$inside} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set part 0
    foreach {x0 x1} $args {
      set start [expr {$x + max(0, int(ceil(double($x0 - $x) / $site_width))) * $site_width}]
      set sites [expr {(min([$box xMax], $x1) - $start) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block [expr {$part ? "${name}_$part" : $name}] $site $start $y $orient HORIZONTAL $sites $site_width
        incr part
      }
    }
    incr cut
  }
  return $cut
}
