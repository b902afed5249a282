set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Reports every name that one view has and the other lacks, and every direction
# that differs. Directions are compared only where both views give them.
proc compare {found found_view wanted wanted_view} {
  puts "[dict size $found] pins of $found_view against [dict size $wanted] ports of $wanted_view"
  dict for {name direction} $wanted {
    if {![dict exists $found $name]} {
      fail "port $name of $wanted_view is not in $found_view"
    } elseif {$direction ne "" && [dict get $found $name] ne "" && [dict get $found $name] ne $direction} {
      fail "$name is [dict get $found $name] in $found_view and $direction in $wanted_view"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $wanted $name]} {
      fail "pin $name of $found_view is not in $wanted_view"
    }
  }
}

set views $::env(BME_VIEWS)
set names {bme.gds bme.lef bme.v bme_pg.v bme_ss.lib bme_tt.lib bme_ff.lib bme.spef bme_func.sdc bme_shift.sdc
  bme_scan.def bme_scan.stil}
set usable {}
foreach name $names {
  if {![file exists $views/$name]} {
    fail "$name is missing"
  } elseif {[file size $views/$name] == 0} {
    fail "$name is empty"
  } else {
    lappend usable $name
  }
}

# netlist ports, from the declarations of module bme
foreach name {bme.v bme_pg.v} {
  set ports {}
  if {$name in $usable} {
    set file [open $views/$name]
    set text [read $file]
    close $file
    set start [string first "module bme " $text]
    set end [string first "endmodule" $text $start]
    set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} \
      [string range $text $start $end]]
    foreach {line direction left right port} $declarations {
      if {$left eq ""} {
        dict set ports $port $direction
        continue
      }
      for {set bit [expr {min($left, $right)}]} {$bit <= max($left, $right)} {incr bit} {
        dict set ports "$port\[$bit\]" $direction
      }
    }
    if {![dict size $ports]} {
      fail "$name declares no port of module bme"
    }
  }
  dict set netlist $name $ports
}
set signal_ports [dict get $netlist bme.v]
set all_ports [dict get $netlist bme_pg.v]

# LEF pins, as the tool reads them
if {"bme.lef" in $usable} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  if {[catch {read_lef $views/bme.lef} message]} {
    fail "bme.lef cannot be read: $message"
  } elseif {[set master [[ord::get_db] findMaster bme]] eq "NULL"} {
    fail "bme.lef has no macro bme"
  } else {
    set signal_pins {}
    set all_pins {}
    foreach term [$master getMTerms] {
      set direction [string tolower [$term getIoType]]
      dict set all_pins [$term getName] $direction
      if {[$term getSigType] ni {POWER GROUND}} {
        dict set signal_pins [$term getName] $direction
      }
    }
    if {"bme.v" in $usable} {
      compare $signal_pins bme.lef $signal_ports bme.v
    }
    if {"bme_pg.v" in $usable} {
      compare $all_pins bme.lef $all_ports bme_pg.v
    }
  }
}

# Timing model ports. The tool writes the supply pins as plain inputs, so the
# models are held to the netlist with supply pins, by name only.
foreach corner {ss tt ff} {
  set name bme_$corner.lib
  if {$name ni $usable} {
    continue
  }
  if {[catch {read_liberty $views/$name} message]} {
    fail "$name cannot be read: $message"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins -quiet bme_$corner/bme/*] {
    if {![$pin is_bus]} {
      dict set pins [get_name $pin] ""
    }
  }
  if {![dict size $pins]} {
    fail "$name has no cell bme with pins"
  } elseif {"bme_pg.v" in $usable} {
    compare $pins $name $all_ports bme_pg.v
  }
}

# cells of bme.v with their pins
set cells {}
set scan_flops 0
if {"bme.v" in $usable} {
  set file [open $views/bme.v]
  set text [read $file]
  close $file
  set statements [regexp -all -inline {\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\);} $text]
  foreach {statement master cell connections} $statements {
    if {$master eq "module"} {
      continue
    }
    if {[string index $cell 0] eq "\\"} {
      set cell [string range $cell 1 end]
    }
    set pins [lmap {connection pin} [regexp -all -inline {\.(\w+)\s*\(} $connections] {set pin}]
    dict set cells $cell $pins
    if {"SI" in $pins && "SE" in $pins} {
      incr scan_flops
    }
  }
  unset text statements
  puts "[dict size $cells] cells in bme.v, $scan_flops of them scan flops"
}

# Scan chains of the DEF. Every line must be one that the check knows, so a
# damaged or reformatted file cannot pass unread.
set wanted_chains $::env(BME_SCAN_CHAINS)
set def_chains {}
set def_cells {}
if {"bme_scan.def" in $usable} {
  set design ""
  set units ""
  set declared ""
  set chain ""
  set unread 0
  set file [open $views/bme_scan.def]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [regexp {^(VERSION \S+|DIVIDERCHAR "/"|BUSBITCHARS "\[\]") ;$} $line]
        || $line in {"+ ORDERED" "END SCANCHAINS" "END DESIGN"}} {
      continue
    }
    if {[regexp {^DESIGN (\S+) ;$} $line -> design]
        || [regexp {^UNITS DISTANCE MICRONS (\d+) ;$} $line -> units]
        || [regexp {^SCANCHAINS (\d+) ;$} $line -> declared]} {
      continue
    }
    if {[regexp {^- (\S+)$} $line -> chain]} {
      dict set def_chains $chain {in "" out ""}
      dict set def_cells $chain {}
    } elseif {$chain ne "" && $line eq "+ PARTITION $chain"} {
      continue
    } elseif {$chain ne "" && [regexp {^\+ START PIN (\S+)$} $line -> port]} {
      dict set def_chains $chain in $port
    } elseif {$chain ne "" && [regexp {^(\S+) \( IN (\S+) \) \( OUT (\S+) \)$} $line -> cell in out]} {
      dict lappend def_cells $chain [list [string map {\\\[ \[ \\\] \]} $cell] $in $out]
    } elseif {$chain ne "" && [regexp {^\+ STOP PIN (\S+) ;$} $line -> port]} {
      dict set def_chains $chain out $port
      set chain ""
    } elseif {!$unread} {
      fail "line $number of bme_scan.def is not understood: $line"
      incr unread
    }
  }
  close $file
  if {$design ne "bme" || $units eq ""} {
    fail "bme_scan.def lacks the design bme or its units"
  }
  if {$declared ne [dict size $def_chains]} {
    fail "bme_scan.def declares $declared chains and holds [dict size $def_chains]"
  }
  if {[dict size $def_chains] != $wanted_chains} {
    fail "bme_scan.def has [dict size $def_chains] chains, $wanted_chains wanted"
  }
}

# chain ports, against the LEF
set indices {}
dict for {chain entry} $def_chains {
  set in [dict get $entry in]
  set out [dict get $entry out]
  if {![regexp {^scan_in\[(\d+)\]$} $in -> index] || $out ne "scan_out\[$index\]"
      || $index >= $wanted_chains || $index in $indices} {
    fail "$chain runs from '$in' to '$out', not from scan_in\[i\] to scan_out\[i\] of its own i"
  } else {
    lappend indices $index
  }
  foreach port [list $in $out] {
    if {![info exists signal_pins]} {
      fail "port $port of $chain not checked, bme.lef unread"
    } elseif {![dict exists $signal_pins $port]} {
      fail "port $port of $chain is not in bme.lef"
    }
  }
}

# chain cells, against bme.v
set chained {}
set total 0
dict for {chain items} $def_cells {
  foreach item $items {
    lassign $item cell in out
    incr total
    if {"bme.v" ni $usable} {
      continue
    } elseif {![dict exists $cells $cell]} {
      fail "cell $cell of $chain is not in bme.v"
    } elseif {"SI" ni [dict get $cells $cell] || "SE" ni [dict get $cells $cell]} {
      fail "cell $cell of $chain is not a scan flop in bme.v"
    } elseif {$in ni [dict get $cells $cell] || $out ni [dict get $cells $cell]} {
      fail "cell $cell of $chain has no pin $in or $out in bme.v"
    }
    if {[dict exists $chained $cell]} {
      fail "cell $cell is in [dict get $chained $cell] and $chain"
    }
    dict set chained $cell $chain
  }
}
if {"bme_scan.def" in $usable && "bme.v" ni $usable} {
  fail "cells of bme_scan.def not checked, bme.v unusable"
} elseif {"bme_scan.def" in $usable && $total != $scan_flops} {
  fail "$total cells in the chains of bme_scan.def, $scan_flops scan flops in bme.v"
}

# STIL chains against the DEF, and the shift protocol
if {"bme_scan.stil" in $usable} {
  set file [open $views/bme_scan.stil]
  set text [read $file]
  close $file
  if {![string match "STIL 1.0;*" $text]} {
    fail "bme_scan.stil does not begin with STIL 1.0"
  }
  if {![regexp {Period '10ns';} $text]
      || ![regexp {"load_unload" \{[^\}]*C \{[^\}]*"rst_n" = 1; "scan_en" = 1;} $text]} {
    fail "bme_scan.stil lacks the 10 ns period or rst_n and scan_en held at 1 in load_unload"
  }
  set stil_chains {}
  set chain ""
  set inside 0
  set unread 0
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "ScanStructures \{"} {
      set inside 1
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^ScanChain "(\S+)" \{$} $line -> chain]} {
      dict set stil_chains $chain {length "" in "" out ""}
    } elseif {$chain ne "" && [regexp {^ScanLength (\d+);$} $line -> value]} {
      dict set stil_chains $chain length $value
    } elseif {$chain ne "" && [regexp {^ScanIn "(\S+)";$} $line -> value]} {
      dict set stil_chains $chain in $value
    } elseif {$chain ne "" && [regexp {^ScanOut "(\S+)";$} $line -> value]} {
      dict set stil_chains $chain out $value
    } elseif {$chain ne "" && [regexp {^Scan(Inversion [01]|MasterClock "clk");$} $line]} {
      continue
    } elseif {$line eq "\}" && $chain ne ""} {
      set chain ""
    } elseif {$line eq "\}"} {
      break
    } elseif {!$unread} {
      fail "line $number of bme_scan.stil is not understood: $line"
      incr unread
    }
  }
  if {[dict size $stil_chains] != $wanted_chains} {
    fail "bme_scan.stil has [dict size $stil_chains] chains, $wanted_chains wanted"
  }
  dict for {chain entry} $stil_chains {
    if {![dict exists $def_chains $chain]} {
      fail "$chain of bme_scan.stil is not in bme_scan.def"
      continue
    }
    set length [llength [dict get $def_cells $chain]]
    if {[dict get $entry length] ne $length} {
      fail "$chain has $length cells in bme_scan.def and ScanLength [dict get $entry length] in bme_scan.stil"
    }
    if {[dict get $entry in] ne [dict get $def_chains $chain in] || [dict get $entry out] ne [dict get $def_chains $chain out]} {
      fail "$chain has other ports in bme_scan.stil than in bme_scan.def"
    }
  }
  dict for {chain entry} $def_chains {
    if {![dict exists $stil_chains $chain]} {
      fail "$chain of bme_scan.def is not in bme_scan.stil"
    }
  }
}

if {$failures} {
  puts "views check: $failures failed"
  exit 1
}
puts "views check: [llength $names] views, [dict size $all_pins] pins, $wanted_chains scan chains of $total flops, passed"
