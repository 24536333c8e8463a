# Power grid: M1/M2 rails, M5/M6 straps, M7 straps that tie M6 to M8, M8/M9 mesh, pins on M9

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 3_taps]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set [string tolower $layer]_straps] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Vias above M6 are spread to the cut spacing of V6, V7 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Their supply pins are M4 stripes, reached by the core's M5 straps over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Supply pins on M9 only
# The grid also puts pin shapes where rails and straps of lower layers meet the die's edge, so each
# supply keeps one pin of its M9 shapes alone.
foreach name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus FIRM
}

check_supplies

set report [open [report_file 4_pdn] w]
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  set shapes 0
  foreach swire [$net getSWires] {
    incr shapes [llength [$swire getWires]]
  }
  puts $report "$name shapes $shapes"
}
close $report

save_stage 4_pdn
