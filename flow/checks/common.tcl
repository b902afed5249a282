set platform $::env(FLOW_HOME)/platforms/asap7
set results {}

# results as JSON, rewritten after each one so that a later error keeps the earlier ones
proc record {name value target pass {note ""}} {
  global results
  dict set results $name [list $value $target $pass $note]
  if {$value eq ""} {
    set shown "no figure"
    set value null
  } else {
    set shown $value
  }
  puts [format "check %s: %s, target %s: %s%s" $name $shown $target [expr {$pass ? "PASS" : "FAIL"}] \
    [expr {$note eq "" ? "" : " ($note)"}]]

  set entries {}
  dict for {key entry} $results {
    lassign $entry value target pass note
    if {$value eq ""} {
      set value null
    }
    lappend entries [format {  "%s": {"value": %s, "target": "%s", "pass": %s, "note": "%s"}} \
      $key $value $target [expr {$pass ? "true" : "false"}] [string map {\" '} $note]]
  }
  set file [open $::env(BME_CHECK_RESULT) w]
  puts $file "\{\n[join $entries ",\n"]\n\}"
  close $file
}

proc read_libraries {corner} {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      # A family can ship a second, newer file. The flow reads the older one.
      set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
      if {[llength $files] == 0} {
        error "no $family $vt Liberty for $corner"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]}]
}

# A cell without Liberty is a black box to the timer and can hide flops, so the
# database must use none.
proc check_liberty {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![physical_only $master]} {
      dict incr masters [$master getName]
    }
  }
  set missing {}
  dict for {name count} $masters {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      lappend missing "$name ($count)"
    }
  }
  if {[llength $missing]} {
    error "cells without Liberty: [join $missing {, }]"
  }
}

# Spare cells stand unclocked, with tied inputs and outside the chains, until a
# metal-only fix takes one, so the flop checks leave out every instance whose name
# starts with this prefix and say how many they left out.
set spare_prefix spare_

proc spare_cell {inst} {
  global spare_prefix
  return [string match $spare_prefix* [$inst getName]]
}

proc report_spares {check count} {
  global spare_prefix
  puts "spare flops: $count named $spare_prefix* left out of $check, as spare cells stand unclocked for metal-only fixes"
}

# flop clock pins, the memories left out
proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set term [sta::sta_to_db_pin $pin]
    if {[[[$term getInst] getMaster] getType] ne "BLOCK"} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "no flops found"
  }
  return $pins
}

# Arrival in ps of the rising edge of clk as a rising transition at a pin, from
# propagated clock tags only. Empty when the pin has none. The path iterator does
# not start the arrival search, so the property is read first.
proc clock_arrival {pin min_max} {
  get_property $pin arrival_${min_max}_rise
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp { \^(min|max) clk \^ \(clock prop\)} [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || ($min_max eq "max" && $time > $arrival) || ($min_max eq "min" && $time < $arrival)} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}
