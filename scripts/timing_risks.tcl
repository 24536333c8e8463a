# Worst setup path of each of the specification's timing risks, at the slow corner in func mode

set signoff_dir $::env(RISK_SIGNOFF)
set corner SS

# Parasitics and Liberty as sign-off timed them
set spef [file join $signoff_dir parasitics $corner.spef]
if {![file exists $spef]} {
  puts "risk ERROR: no $corner parasitics in $signoff_dir/parasitics"
  exit 1
}

# Sign-off keeps a mended copy of a Liberty file under its own folder (the kit's clock gates carry a
# condition that would stop the gated clock), so that copy is read wherever it exists.
set libs {}
foreach lib $::env(RISK_LIBS) {
  set copy [file join $signoff_dir liberty {*}[lrange [file split [file normalize $lib]] 1 end]]
  if {[file exists $copy]} {
    lappend libs $copy
  } else {
    lappend libs $lib
  }
}

# Design
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(RISK_NETLIST)
link_design $::env(DESIGN_NAME)

# Sign-off writes a bar as the divider where names hold a slash. The reader here takes a slash only.
if {[lindex [exec grep -m1 {^\*DIVIDER} $spef] 1] ne "/"} {
  puts "risk ERROR: $spef does not divide names with a slash"
  exit 1
}
read_spef $spef

# Constraints, after the tree, as sign-off reads them
set ::clock_tree_built 1
foreach sdc $::env(RISK_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ns -capacitance fF

# The SDC's port loads replace the annotated ones, so the parasitics are read once more after it.
read_spef $spef

puts "risk netlist $::env(RISK_NETLIST)"
puts "risk parasitics $spef"
foreach lib $libs {
  puts "risk liberty $lib"
}
report_parasitic_annotation

# Path ends
proc registers {args} {
  set found {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}

proc outputs {pattern} {
  set found {}
  foreach port [all_outputs] {
    if {[string match $pattern [get_full_name $port]]} {
      lappend found $port
    }
  }
  return $found
}

set color_banks [get_cells {u_color.g_bank*.bank.macro}]
set depth_banks [get_cells {u_depth.g_slice*.u_slice.u_bank.macro}]
set depth_writes {}
foreach pin [get_pins -of_objects $depth_banks] {
  if {[regexp {/(wd_in|addr_in)\[} [get_full_name $pin]]} {
    lappend depth_writes $pin
  }
}

# One row: number, label, -from and -to, where any takes every start or end point. Row 0 is the
# whole design, to set this session against sign-off's own worst path.
set rows [list \
  [list 0 "whole design" any any] \
  [list 1a "stall copies to every load" [registers {u_stall.g_copy*}] any] \
  [list 1b "stall copies to the clock-gate enables" [registers {u_stall.g_copy*}] [get_pins {*/ENA}]] \
  [list 2 "depth loop, depth macros to their write data and address" $depth_banks $depth_writes] \
  [list 3a "color macros to the beat register" $color_banks [registers {u_color.beat_data*}]] \
  [list 3b "beat register to resolve" [registers {u_color.beat_data*}] [registers {u_resolve.*}]] \
  [list 3c "resolve to the axi_* outputs" [registers {u_resolve.*}] [outputs {axi_*}]] \
  [list 3d "dispatch to the disp_* outputs" [registers {u_dispatch.*}] [outputs {disp_*}]] \
  [list 4a "setup coefficients to the raster" [registers {u_setup.out_edge_*} {u_setup.out_depth_*}] \
     [registers {u_raster_coarse.*} {u_raster_fine.*}]] \
  [list 4b "coarse raster coefficients to the fine raster" \
     [registers {u_raster_coarse.coef_edge_d*} {u_raster_coarse.coef_depth_d*}] [registers {u_raster_fine.*}]] \
  [list 4c "fine raster copy to the pixel evaluators" \
     [registers {u_raster_fine.edge_d*_q*} {u_raster_fine.depth_d*_q*}] [registers {u_raster_fine.g_pixel*}]]]

# A changed endpoint, where the make call names one
if {[info exists ::env(RISK_ENDPOINT)] && $::env(RISK_ENDPOINT) ne ""} {
  lappend rows [list 5 "changed endpoint" any [get_pins $::env(RISK_ENDPOINT)]]
}

# Empty groups
set failed 0
foreach row $rows {
  lassign $row number label from to
  if {($from ne "any" && ![llength $from]) || ($to ne "any" && ![llength $to])} {
    puts "risk ERROR: group $number ($label) matches no pins"
    incr failed
  }
}
if {$failed} {
  exit 1
}

# Worst path of each row
foreach row $rows {
  lassign $row number label from to
  set options [list -path_delay max]
  foreach side {from to} {
    if {[set $side] ne "any"} {
      lappend options -$side [set $side]
    }
  }
  puts "risk $number: $label"
  if {![llength [find_timing_paths {*}$options]]} {
    puts "risk ERROR: group $number ($label) has no timed path"
    incr failed
    continue
  }
  report_checks {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 4
}
if {$failed} {
  exit 1
}
puts "risk done"
