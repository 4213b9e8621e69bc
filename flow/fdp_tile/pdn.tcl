source [file dirname [info script]]/setup.tcl
read_stage pin_place

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 in the spine, as in the slice. M7 straps run over
# the whole tile and cross the slices' M6 supply pins, and the M8 and M9 mesh carries the supply
# from the bumps; the M9 straps are the tile's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M7 pairs are set so that one pair straddles the centre line of every slice: the slice
# columns stand a whole pitch apart (floorplan), and sign-off feeds a slice's supply pins at their
# centres. pdngen puts the first strap's centre, VSS, at the core's edge plus the offset, and VDD
# one width and spacing further east.
set block [ord::get_db_block]
set core_x [expr {[[$block getCoreArea] xMin] / 1e3}]
set slice_box [[lindex [find_slices] 0] getBBox]
set slice_centre [expr {([$slice_box xMin] + [$slice_box xMax]) / 2e3}]
set m7_pitch [strap M7 pitch]
set m7_half_pair [expr {([strap M7 width] + [strap M7 spacing]) / 2}]
set m7_offset [expr {fmod($slice_centre - $m7_half_pair - $core_x, $m7_pitch)}]
set m7_offset [expr {round(($m7_offset < 0 ? $m7_offset + $m7_pitch : $m7_offset) * 1e3) / 1e3}]
foreach layer {M5 M6 M7 M8 M9} {
  set offset [expr {$layer eq "M7" ? $m7_offset : [strap $layer offset]}]
  add_pdn_stripe -grid core -layer $layer -width [strap $layer width] -spacing [strap $layer spacing] \
    -pitch [strap $layer pitch] -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen sets V6 cuts 34 nm apart and the sign-off deck wants 45 (V6.S), and its default V8
# arrays break the deck's wire rules, so both get the cut pitch that passed sign-off.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# The M7 straps that cross a slice drop onto its M6 supply pins.
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE \
  -halo [lrepeat 4 $slice_halo]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

write_stage pdn
