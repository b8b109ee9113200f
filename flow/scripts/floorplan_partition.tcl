set scripts [file dirname [info script]]
source $scripts/lefs.tcl
source $scripts/libraries.tcl

read_verilog $::env(STAGE_DIR)/1_synth.v
link_design rpe_partition
read_sdc $::env(SDC_FILE)
source $scripts/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# snaps a length in um down to a multiple of step
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# outline: 1.3:1 sized for 54% utilization at 31,400 cells (partition-place-3 gave 58.4% in 154 x 119 um),
# four rows of margin, rows and sites on the ASAP7 grid
set die_width [expr {2966 * $site_width}]
set die_height [expr {458 * $row_height}]
set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_right [expr {$die_width - $margin}]
set core_bottom $margin
set core_top [expr {$die_height - $margin}]

# macros by query, in bank order from north to south
proc macros_matching {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "no macro matches $pattern"
  }
  return [lsort -dictionary $found]
}
set source_banks [macros_matching $block *u_src_bank*]
set repacked_banks [macros_matching $block *u_dst_bank*]
set metadata_banks [macros_matching $block *u_meta_bank*]

set bank_width 16.72
set bank_height 21.6
set metadata_width 33.25
set metadata_height 46.8

# macro origins sit on multiples of 2.16 um in y, which puts the M4 pins on tracks and the edges on rows
set macro_pitch_y 2.16

# stacked macros stand one macro pitch apart, because an rdata pin at a bank's lower edge broke M4 spacing against
# the bank abutting it (partition-route-4, 7 markers)
set macro_gap $macro_pitch_y
set column_bottom [expr {$core_bottom + [snap [expr {($core_top - $core_bottom - 4 * $bank_height - 3 * $macro_gap) / 2}] $macro_pitch_y]}]
set metadata_bottom [expr {$core_bottom + [snap [expr {($core_top - $core_bottom - 2 * $metadata_height - $macro_gap) / 2}] $macro_pitch_y]}]

# columns from the west: 15 um of channel, fill, drain and hit logic, then A facing east, then the mover,
# then B facing west, a 12 um strip of metadata-cache logic, and the metadata macros facing west at the east edge
set source_x [expr {$core_left + [snap 15.0 $site_width]}]
set metadata_x [snap [expr {$core_right - $metadata_width}] $site_width]
set repacked_x [snap [expr {$metadata_x - 12.0 - $bank_width}] $site_width]

for {set bank 0} {$bank < 4} {incr bank} {
  set y [expr {$column_bottom + (3 - $bank) * ($bank_height + $macro_gap)}]
  place_macro -macro_name [lindex $source_banks $bank] -location [list $source_x $y] -orientation MY
  place_macro -macro_name [lindex $repacked_banks $bank] -location [list $repacked_x $y] -orientation R0
}
for {set bank 0} {$bank < 2} {incr bank} {
  set y [expr {$metadata_bottom + (1 - $bank) * ($metadata_height + $macro_gap)}]
  place_macro -macro_name [lindex $metadata_banks $bank] -location [list $metadata_x $y] -orientation R0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# no cells in the gaps between stacked macros
proc block_gap {block dbu x1 y1 x2 y2} {
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
for {set bank 0} {$bank < 3} {incr bank} {
  set y [expr {$column_bottom + (3 - $bank) * ($bank_height + $macro_gap) - $macro_gap}]
  block_gap $block $dbu $source_x $y [expr {$source_x + $bank_width}] [expr {$y + $macro_gap}]
  block_gap $block $dbu $repacked_x $y [expr {$repacked_x + $bank_width}] [expr {$y + $macro_gap}]
}
set y [expr {$metadata_bottom + $metadata_height}]
block_gap $block $dbu $metadata_x $y [expr {$metadata_x + $metadata_width}] [expr {$y + $macro_gap}]

# keep-out of the droop detector, in the mover region 14 um clear of B's pin edge and 6 um north of the
# centre line, with cells barred and signal routing on M1 to M4 blocked while the grid crosses it
set keepout_size 15.0
# its edges lie on the common grid of sites and vertical tracks (0.108 um) and on rows, and cells keep a halo of
# four rows from it, because cells abutting its M2 obstruction left 11 spacing markers on its west edge
# (partition-route-4)
set keepout_grid [expr {2 * $site_width}]
set keepout_size [expr {[snap $keepout_size $keepout_grid] + $keepout_grid}]
set keepout_x [snap [expr {$repacked_x - 14.0 - $keepout_size}] $keepout_grid]
set keepout_y [snap [expr {($core_bottom + $core_top) / 2 + 6.0}] $row_height]
set keepout_y_size [expr {ceil($keepout_size / $row_height) * $row_height}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_y_size}]]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
set halo [expr {round(4 * $row_height * $dbu)}]
odb::dbBlockage_create $block [expr {$keepout_x1 - $halo}] [expr {$keepout_y1 - $halo}] [expr {$keepout_x2 + $halo}] $keepout_y1
odb::dbBlockage_create $block [expr {$keepout_x1 - $halo}] $keepout_y2 [expr {$keepout_x2 + $halo}] [expr {$keepout_y2 + $halo}]
odb::dbBlockage_create $block [expr {$keepout_x1 - $halo}] $keepout_y1 $keepout_x1 $keepout_y2
odb::dbBlockage_create $block $keepout_x2 $keepout_y1 [expr {$keepout_x2 + $halo}] $keepout_y2
puts "keep-out at $keepout"

# pins on the west edge in the order of the data flow, north to south: job and requests, then the three
# beat buses bit by bit so that each byte lane faces its bank, then completion, BIST, TAP and scan
proc ports_named {block pattern} {
  set found {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [string match $pattern [$term getName]]} {
      lappend found [$term getName]
    }
  }
  return [lsort -dictionary $found]
}
set order {}
foreach pattern {
  job_valid job_ready job_page* job_gen* job_line* job_size* cfg_meta_base*
  ch_req_valid ch_req_ready ch_req_write ch_req_addr* ch_req_len* ch_fence_valid ch_fence_page* ch_fence_ready
  ch_hit_req_valid ch_hit_req_ready ch_hit_req_page* ch_hit_req_line* ch_rd_valid ch_rd_ready
  ch_hit_rsp_valid ch_hit_rsp_status* ch_hit_rsp_last ch_wr_valid ch_wr_ready
} {
  lappend order {*}[ports_named $block $pattern]
}
for {set bit 0} {$bit < 256} {incr bit} {
  if {$bit == 128} {
    lappend order clk rst_n
  }
  lappend order "ch_rd_data\[$bit\]" "ch_hit_rsp_data\[$bit\]" "ch_wr_data\[$bit\]"
}
foreach pattern {
  job_done_valid job_done_ready job_done_page* job_done_gen* job_done_status* job_delivered
  bist_sel bist_valid bist_elem* bist_op* bist_step* bist_pol bist_clear bist_done bist_idle bist_fail
  tck tap_sel tap_capture tap_shift tap_tdi tap_tdo scan_en test_mode scan_in* scan_out* part_id*
} {
  lappend order {*}[ports_named $block $pattern]
}
foreach name [ports_named $block *] {
  if {$name ni $order} {
    error "port $name has no place in the pin order"
  }
}
if {[llength $order] != [llength [lsort -unique $order]]} {
  error "the pin order names a port twice"
}

set track 0.048
set pitch [expr {max(2 * $track, [snap [expr {($core_top - $core_bottom) / [llength $order]}] $track])}]
set first_y [expr {0.012 + [snap [expr {($die_height + $pitch * ([llength $order] - 1)) / 2}] $track]}]
set index 0
foreach name $order {
  place_pin -pin_name $name -layer M4 -location [list 0.25 [expr {$first_y - $index * $pitch}]] \
    -pin_size {0.5 0.024} -force_to_die_boundary -placed_status
  incr index
}
puts "[llength $order] pins at a pitch of $pitch um"

# taps, with the rows running through the keep-out so that the rails stay whole, and any tap placed there removed
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    if {[$box xMin] < $keepout_x2 && [$box xMax] > $keepout_x1 && [$box yMin] < $keepout_y2 && [$box yMax] > $keepout_y1} {
      odb::dbInst_destroy $inst
    }
  }
}

# power grid: rails on M1 and M2, M5 and M6 straps, supply pins on the M6 straps, macros joined from M4 to M5
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at half the M6 pitch, which halves the rails' longest run to a via stack; the drop at 5.4 um was
# 0.666% against the partition's 0.5% (partition-route-4)
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram7_64x256} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# the keep-out's routing obstructions come after the grid, which would otherwise leave out the rails' vias
# there, and they spare supply nets
foreach layer {M1 M2 M3 M4} {
  set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
  $obstruction setExceptPGNetsObstruction
}

# scan flops in place of the plain ones
source $scripts/scan_swap.tcl
global_connect

source $scripts/checks.tcl
check_macros $block
check_supplies $block floorplan

write_db $::env(STAGE_DIR)/2_floorplan.odb
report_design_area
