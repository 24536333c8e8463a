# Pins by interface: west edge, south edge east of a, and the two notch edges

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 4_pdn]
set block [ord::get_db_block]
set side [outline_side]
set half [expr {$side / 2}]

# Bits of a bus in ascending order, or the port itself
proc bits {name width} {
  if {$width == 0} {
    return [list $name]
  }
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# One pin after the other along an edge, on the M4 or M5 tracks, from start in steps of pitch.
# Edges: west (x = 0, going north), east (x = a, going north), south (y = 0, going east) and north
# (y = a/2, going east). Pins on M5 step over the power straps, which stand on the same layer.
proc place_edge {edge layer names start pitch} {
  global pin_depth side half m5_straps core_margin
  set track 0.048
  set offset 0.012
  # The grid counts the strap offset from the core's edge to the middle of the VDD strap, and the VSS
  # strap follows it; pins keep 0.1 um from either.
  lassign $m5_straps strap_width strap_spacing strap_pitch strap_offset
  set strap_start [expr {$core_margin + $strap_offset - $strap_width / 2 - 0.1}]
  set strap_end [expr {$core_margin + $strap_offset + 1.5 * $strap_width + $strap_spacing + 0.1}]
  set at $start
  foreach name $names {
    set position [expr {$offset + round(($at - $offset) / $track) * $track}]
    if {$layer eq "M5"} {
      set phase [expr {fmod($position, $strap_pitch)}]
      if {$phase > $strap_start - 0.012 && $phase < $strap_end + 0.012} {
        set at [expr {$at + $strap_end + 0.012 - $phase}]
        set position [expr {$offset + ceil(($at - $offset) / $track) * $track}]
      }
    }
    switch $edge {
      west {
        set location [list [expr {$pin_depth / 2}] $position]
        set size [list $pin_depth 0.024]
      }
      east {
        set location [list [expr {$side - $pin_depth / 2}] $position]
        set size [list $pin_depth 0.024]
      }
      south {
        set location [list $position [expr {$pin_depth / 2}]]
        set size [list 0.024 $pin_depth]
      }
      north {
        set location [list $position [expr {$half - $pin_depth / 2}]]
        set size [list 0.024 $pin_depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set at [expr {$at + $pitch}]
  }
  return $at
}

# West edge, from the south corner up to the first macro of the row
# Fabric interface lowest, then scan, then the core clock, reset and primitive input next to setup.
set west_pitch 0.288
set group_gap 1.44
set y 1.0
set y [place_edge west $pin_layer_west [concat hclk ahb_hresetn ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp \
  [bits ahb_htrans 2] [bits ahb_hsize 3] [bits ahb_haddr 12] [bits ahb_hwdata 32] [bits ahb_hrdata 32]] $y $west_pitch]
set y [expr {$y + $group_gap}]
set y [place_edge west $pin_layer_west [concat scan_en [bits scan_in 16] [bits scan_out 16]] $y $west_pitch]
set y [expr {$y + $group_gap}]
set y [place_edge west $pin_layer_west [concat clk rst_n prim_valid prim_last prim_ready [bits prim_data 64]] $y $west_pitch]
set west_top $side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < [dbu 1.0]} {
    set west_top [expr {min($west_top, [microns [[$inst getBBox] yMin]] - $macro_halo)}]
  }
}
if {$y > $west_top} {
  error [format "pins: the west edge needs %.2f um, %.2f are free under the macros" $y $west_top]
}

# South edge east of a: resolve
set x [expr {$side + 2.0}]
set x [place_edge south $pin_layer_south [concat axi_awvalid axi_awready [bits axi_awaddr 32] [bits axi_awlen 8] \
  axi_wvalid axi_wready axi_wlast [bits axi_wdata 256] axi_bvalid axi_bready [bits axi_bresp 2]] $x 0.432]
if {$x > 2 * $side - 1.0} {
  error [format "pins: the south edge needs up to x = %.2f um" $x]
}

# Notch, east-facing edge: quad dispatch, entering the channel east of C3
set y [expr {$half + 2.0}]
set y [place_edge east $pin_layer_notch_east [concat disp_valid disp_ready [bits disp_data 64]] $y 0.48]
if {$y > $side - 1.0} {
  error [format "pins: the east-facing notch edge needs up to y = %.2f um" $y]
}

# Notch, north-facing edge: shaded return, above the reorder macros
set x [expr {$side + 2.0}]
set x [place_edge north $pin_layer_notch_north [concat shd_valid shd_ready [bits shd_data 136]] $x 0.96]
if {$x > 2 * $side - 1.0} {
  error [format "pins: the north-facing notch edge needs up to x = %.2f um" $x]
}

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}

set report [open [report_file 5_pins] w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  puts $report [format "%-16s %8.3f %8.3f" [$bterm getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $report

save_stage 5_pins
