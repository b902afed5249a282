# Faults for the views check, applied to a copy of the views. Each of them must be
# reported.
set views [file normalize $::env(BME_VIEWS)]
set bad $::env(BME_BAD)
file mkdir $bad

proc read_view {name} {
  global views
  set file [open $views/$name]
  set text [read $file]
  close $file
  return $text
}

proc write_bad {name text} {
  global bad
  set file [open $bad/$name w]
  puts -nonewline $file $text
  close $file
}

# unchanged views, linked
foreach name {bme.gds bme.spef bme.v bme_pg.v bme_ss.lib bme_tt.lib bme_func.sdc} {
  exec ln -s $views/$name $bad/$name
}

# the fast model empty and the shift constraints left out
close [open $bad/bme_ff.lib w]

# res_valid dropped from the abstract, and scan_out[15] renamed to a bit that the
# netlist does not have
set text [read_view bme.lef]
if {![regsub {\n  PIN res_valid\n.*?\n  END res_valid\n} $text "\n" text]} {
  error "bme.lef has no pin res_valid to drop"
}
set text [string map {"PIN scan_out\[15\]\n" "PIN scan_out\[16\]\n" "END scan_out\[15\]\n" "END scan_out\[16\]\n"} $text]
write_bad bme.lef $text

# chain_3 dropped from the DEF, and one flop added to the length of chain_7 in
# the STIL
set text [read_view bme_scan.def]
if {![regsub {\n  - chain_3\n.*?\+ STOP PIN scan_out\[3\] ;\n} $text "\n" text]
    || ![regsub {\nSCANCHAINS 16 ;\n} $text "\nSCANCHAINS 15 ;\n" text]} {
  error "bme_scan.def has no chain_3 of 16 chains to drop"
}
write_bad bme_scan.def $text

set text [read_view bme_scan.stil]
if {![regexp {ScanChain "chain_7" \{\s*ScanLength (\d+);} $text -> length]} {
  error "bme_scan.stil has no length of chain_7"
}
regsub {(ScanChain "chain_7" \{\s*ScanLength )\d+;} $text "\\1[expr {$length + 1}];" text
write_bad bme_scan.stil $text
