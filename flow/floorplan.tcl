# Floorplan: outline, rows, tracks, macros, taps and pins

source flow/settings.tcl

read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints
check_constraints [stage_dir floorplan]/check_setup.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Fixed at RTL freeze. The core then held the synthesized cells (6,630.1 um2) and the
# macros at 52%, as a 2.2 : 1 rectangle whose height is a whole number of 2.16 um,
# where rows (0.27 um) and M4 tracks (0.048 um) meet, so that macros against the north
# edge stay on their tracks. The utilization that the netlist gives today is reported
# below, and the floorplan check holds it within half a point of 52%.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.270
set site_width 0.054
set core_width 252.936
set core_height 114.480
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set floorplan_report [open [stage_dir floorplan]/outline.rpt w]
puts $floorplan_report [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $floorplan_report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $floorplan_report [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $floorplan_report

# Macro plan, in core coordinates from the lower left
# West zone for the framer, configuration, tracker and sequencer, then the two
# kernels against the north edge with their pins facing each other, a gap for the
# Horner pipeline, the lane field and an east zone for the packer.
set west_zone 40.0
set east_zone 24.0
set kernel_channel 10.0
set kernel_gap 20.0
set lane_channel 10.0
set halo 2.0

proc place_at {inst x y orientation} {
  global margin site_width
  set x [expr {round(($margin + $x) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$margin + $y}]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set kernels [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp {kernel_([ab])\.} $name -> kernel]} {
        error "kernel macro $name is neither kernel A nor B"
      }
      dict set kernels $kernel $inst
    }
    fakeram7_256x32 {
      if {![regexp {g_lane\[(\d+)\]\..*_(even|odd)\.} $name -> lane bank]} {
        error "history macro $name is no lane's even or odd bank"
      }
      dict set banks $lane $bank $inst
    }
  }
}
if {[dict size $kernels] != 2 || [dict size $banks] != 8} {
  error "expected 2 kernel macros and 8 lanes of history macros"
}

# Kernels: A mirrored so that its pins face B across the channel
lassign [macro_size [dict get $kernels a]] kernel_width kernel_height
set kernel_y [expr {$core_height - $kernel_height}]
place_at [dict get $kernels a] $west_zone $kernel_y MY
place_at [dict get $kernels b] [expr {$west_zone + $kernel_width + $kernel_channel}] $kernel_y R0
set kernel_end [expr {$west_zone + 2 * $kernel_width + $kernel_channel}]

# Lane tiles: even bank mirrored, odd bank as drawn, pins facing the tile's channel.
# Lanes 0 to 3 go along the north edge and 4 to 7 along the south edge, spread
# evenly over the lane field.
lassign [macro_size [dict get $banks 0 even]] bank_width bank_height
set tile_width [expr {2 * $bank_width + $lane_channel}]
set field_start [expr {$kernel_end + $kernel_gap}]
set field_width [expr {$core_width - $east_zone - $field_start}]
set tile_pitch [expr {$field_width / 4}]
if {$tile_pitch < $tile_width + 2 * $halo} {
  error "the lane field of [format %.1f $field_width] um holds no four tiles"
}
dict for {lane tile} $banks {
  set column [expr {$lane % 4}]
  set x [expr {$field_start + $column * $tile_pitch + ($tile_pitch - $tile_width) / 2}]
  set y [expr {$lane < 4 ? $core_height - $bank_height : 0.0}]
  place_at [dict get $tile even] $x $y MY
  place_at [dict get $tile odd] [expr {$x + $bank_width + $lane_channel}] $y R0
}

# Macros inside the core and apart, halos included
set core [$block getCoreArea]
set placed [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set reach [expr {round($halo * $dbu)}]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $reach && [$near xMin] < [$box xMax] + $reach &&
        [$box yMin] < [$near yMax] + $reach && [$near yMin] < [$box yMax] + $reach} {
      error "macros [$inst getName] and [$other getName] overlap or share a halo"
    }
  }
}

# Rows and taps
# Rows stop a halo short of each macro, and row pieces too short for a tap are dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Pins
proc ports_like {pattern} {
  set found [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
    expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]}
  }]]
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return $found
}

proc pin_column {ports layer x y_centre pitch} {
  set y [expr {$y_centre - ([llength $ports] - 1) * $pitch / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

proc pin_row {ports layer y x_centre pitch} {
  set x [expr {$x_centre - ([llength $ports] - 1) * $pitch / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Streams on M4 at the middle of the west and east edges
set middle [expr {$margin + $core_height / 2}]
set stream_pitch 0.192
pin_column [concat in_valid in_ready [ports_like in_kind*] [ports_like in_group*] [ports_like in_timestamp*] \
  [ports_like in_data*]] M4 0 $middle $stream_pitch
pin_column [concat out_valid out_ready [ports_like out_kind*] [ports_like out_group*] [ports_like out_timestamp*] \
  [ports_like out_data*]] M4 $die_width $middle $stream_pitch

# Pass-through on M6 in the north and south thirds, each bit at the same height on
# both edges, so that the bus runs straight across the macro rows
set pass_pitch 0.256
set north_third [expr {$margin + 5 * $core_height / 6}]
set south_third [expr {$margin + $core_height / 6}]
foreach {edge x} [list in 0 out $die_width] {
  set high [list pass_${edge}_valid]
  set low {}
  for {set bit 0} {$bit < 256} {incr bit} {
    if {$bit < 128} {
      lappend low "pass_${edge}_data\[$bit\]"
    } else {
      lappend high "pass_${edge}_data\[$bit\]"
    }
  }
  pin_column $low M6 $x $south_third $pass_pitch
  pin_column $high M6 $x $north_third $pass_pitch
}

# Clock, reset, strobe and scan on M5 over the middle of the lane field
set field_middle [expr {$margin + $field_start + $field_width / 2}]
pin_row [concat [ports_like scan_in*] scan_mode scan_en rst_n clk instant_strobe [ports_like instant_time*] \
  [ports_like scan_out*]] M5 $die_height $field_middle 0.192

set unplaced [lmap term [$block getBTerms] {expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}}]
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

save_stage floorplan
