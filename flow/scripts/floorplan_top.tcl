set scripts [file dirname [info script]]
source $scripts/lefs.tcl
source $scripts/libraries.tcl
source $scripts/checks.tcl

read_verilog $::env(STAGE_DIR)/1_synth.v
link_design sayama_rpe
source $scripts/settings.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# the partition as hardened
set partition_master [[ord::get_db] findMaster rpe_partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# outline: two strips of 23 um for the top's logic outside two partition columns, 10.8 um channels between
# partitions (a multiple of 2.16 um, so that partition pins stay on the M4 tracks), and margins for the
# buses along the north and south edges
set strip [expr {426 * $site_width}]
set column_gap [expr {222 * $site_width}]
set row_gap 10.8
set south_margin 6.48
set north_margin 8.1
set die_width [expr {2 * $strip + 2 * $partition_width + $column_gap}]
set die_height [expr {$south_margin + 4 * $partition_height + 3 * $row_gap + $north_margin}]
set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um" $die_width $die_height]

# partitions 0 to 3 in the west column from north to south, 4 to 7 mirrored in the east column,
# so that every partition's ports face its own die edge
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rpe_partition"} {
    if {![regexp {g_part\\?\[(\d)\\?\]} [$inst getName] -> index]} {
      error "partition [$inst getName] has no index"
    }
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 8} {
  error "found [dict size $partitions] partitions, not 8"
}
dict for {index inst} $partitions {
  set row [expr {3 - $index % 4}]
  set y [expr {$south_margin + $row * ($partition_height + $row_gap)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $strip $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$strip + $partition_width + $column_gap}] $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
}

# channel pins face their partition's pins of the same name across the strip, on the same M4 track
proc pin_center_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^ch(\d)_(.*)$} $name -> index suffix]} {
    continue
  }
  set partition [dict get $partitions $index]
  set iterm [$partition findITerm ch_$suffix]
  if {$iterm eq "NULL"} {
    error "partition $index has no pin ch_$suffix for $name"
  }
  set y [expr {[pin_center_y $iterm] / double($dbu)}]
  set x [expr {$index < 4 ? 0.25 : $die_width - 0.25}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.5 0.024} -force_to_die_boundary -placed_status
}

# the job stream and AHB-Lite on the north edge above the west strip's bus logic, and the TAP, scan, clk and
# rst_n on the south edge, as M5 pins two tracks apart
proc ports_named {block pattern} {
  set found {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [string match $pattern [$term getName]]} {
      lappend found [$term getName]
    }
  }
  return [lsort -dictionary $found]
}
proc place_row {names y first_x pitch} {
  set x $first_x
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.5} -force_to_die_boundary -placed_status
    set x [expr {$x + $pitch}]
  }
}
set north {}
foreach pattern {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp
                 job_valid job_ready job_channel* job_page* job_gen* job_line* job_size*
                 job_done_valid job_done_ready job_done_channel* job_done_page* job_done_gen* job_done_status*} {
  lappend north {*}[ports_named $block $pattern]
}
set south {}
foreach pattern {trst_n tck tms tdi tdo scan_en scan_in* scan_out* rst_n clk} {
  lappend south {*}[ports_named $block $pattern]
}
foreach name [ports_named $block *] {
  if {$name ni $north && $name ni $south && ![string match ch* $name]} {
    error "port $name has no edge"
  }
}
place_row $north [expr {$die_height - 0.25}] [expr {$margin + 0.012}] 0.096
place_row $south 0.25 [expr {$margin + 0.012}] 0.096

# taps, kept out of the partitions
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# power grid: rails and M5 and M6 straps for the top's own cells, M7 straps over everything and the M8 and M9
# mesh, with each partition's M6 supply pins joined from the M7 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
# M8 and M9 pairs at the deck's widest, 2 um, and 6.25 um apart. Sign-off gives both layers M7's 0.401 ohm
# per square, and with pairs 12.5 um apart it read 2.40% on VDD and 2.86% on VSS of top-route-5, fed at the
# bumps' pads, against the top's 1.9% share. Wide straps need 1 um of spacing.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays between M6 and M7 and between M8 and M9 break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rpe_partition
# the stock via arrays between M6 and M7 break the deck's cut spacing
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# a copy of each broadcast register for each partition, then scan flops in place of the plain ones
source $scripts/clone_broadcast.tcl
source $scripts/scan_swap.tcl
global_connect

check_macros $block
check_supplies $block floorplan

write_db $::env(STAGE_DIR)/2_floorplan.odb
report_design_area
