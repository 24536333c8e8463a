# Macro clock pins driven through their own clock gates on the final layout

source [file join [file dirname [info script]] .. flow lib.tcl]

# Seven 256x128 macros with one clock each and three register files with a read and a write clock
set expected_pins 13
array set gate_of_pin {clk u_clock_gate rclk u_read_gate wclk u_write_gate}

read_db $::env(CHECK_DB)
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc describe {iterm} {
  set inst [$iterm getInst]
  return "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
}

# Port behind a net, through the buffers and inverter pairs that repair put on a high fanout net; an
# odd count of inverters gives the port's name with a tilde in front
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "~" : ""}][$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match INV* $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The gate's own path: the macro's wrapper, then the gate's instance, then the cell if the names keep it
proc own_gate {macro_name gate_name instance_name} {
  if {![regexp {^(.*)[./][^./]+$} $macro_name -> wrapper]} {
    return 0
  }
  foreach separator {. /} {
    set prefix $wrapper$separator$gate_name
    if {$instance_name eq $prefix} {
      return 1
    }
    if {[string first $prefix $instance_name] == 0 \
      && [string index $instance_name [string length $prefix]] in {. /}} {
      return 1
    }
  }
  return 0
}

proc trace_pin {macro iterm} {
  set pin_name [[$iterm getMTerm] getName]
  set gate_name $::gate_of_pin($pin_name)
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list 0 "unconnected"]
  }
  set buffer_output [driver_of $net]
  if {$buffer_output eq ""} {
    return [list 0 "net [$net getName] has no cell driver"]
  }
  set buffer [$buffer_output getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return [list 0 "driven by [describe $buffer_output], not a buffer"]
  }
  set buffer_input [$buffer findITerm A]
  set input_net [$buffer_input getNet]
  set gate_output [expr {$input_net eq "NULL" ? "" : [driver_of $input_net]}]
  if {$gate_output eq ""} {
    return [list 0 "buffer [$buffer getName] has no driver on its input"]
  }
  set gate [$gate_output getInst]
  set gate_cell [[$gate getMaster] getName]
  if {![string match ICG* $gate_cell] || [[$gate_output getMTerm] getName] ne "GCLK"} {
    return [list 0 "no clock gate: buffer [$buffer getName] is fed by [describe $gate_output]"]
  }
  if {![own_gate [$macro getName] $gate_name [$gate getName]]} {
    return [list 0 "buffer [$buffer getName] is fed by [$gate getName], not by $gate_name of its own wrapper"]
  }
  set clocks [lmap clock [get_property [sta::find_pin "[$gate getName]/CLK"] clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || $clocks ni {clk hclk}} {
    return [list 0 "gate [$gate getName] has its CLK on clocks {$clocks}, not on clk or hclk"]
  }
  set test_net [[$gate findITerm SE] getNet]
  set test_port [expr {$test_net eq "NULL" ? "" : [source_port $test_net]}]
  if {$test_port ne "scan_en"} {
    return [list 0 "gate [$gate getName] has its test enable on [expr {$test_port eq {} ? {no port} : $test_port}], not on scan_en"]
  }
  return [list 1 "[[$buffer getMaster] getName] [$buffer getName] <- [$gate getName]/GCLK ($gate_cell, CLK on $clocks, SE on scan_en)"]
}

set pins 0
set gated 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni $macro_clock_pins} continue
    incr pins
    lassign [trace_pin $inst $iterm] good detail
    if {$good} {
      incr gated
      puts "macro_gate [$inst getName]/$pin_name pass: $detail"
    } else {
      puts "macro_gate [$inst getName]/$pin_name FAIL: $detail"
    }
  }
}

set summary "$gated of $pins macro clock pins driven through their gates"
if {$pins != $expected_pins} {
  append summary ", and the layout has $pins macro clock pins, not $expected_pins"
}
if {$pins == $expected_pins && $gated == $pins} {
  puts "check macro_gates pass: $summary"
} else {
  puts "check macro_gates FAIL: $summary"
  exit 1
}
