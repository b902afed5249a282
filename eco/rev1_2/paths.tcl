source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_FIGURES)
load_design $::env(PATHS_DATABASE) 5_1_grt.sdc
set_propagated_clock [all_clocks]
eco_read_spef $::env(RESULTS_DIR)/$::env(PATHS_SPEF)
set out [open $::env(REPORTS_DIR)/$::env(PATHS_REPORT) w]

proc section {out title text} {
  puts $out "== $title"
  puts $out [string trim $text]
  puts $out ""
}

# every endpoint that a winner bit reaches, worst first, at SS in sign-off's
# func mode
eco_func_mode 1
set cells [dict create]
foreach cell [get_cells -hierarchical *] {
  dict set cells [string map {\\ {}} [get_full_name $cell]] $cell
}
set winners {}
dict for {name cell} $cells {
  if {[regexp {^select/winner\[\d} $name]} {
    lappend winners $cell
  }
}
if {[llength $winners] != 4} {
  error "paths: [llength $winners] winner registers, not 4"
}
foreach cell $winners {
  sta::redirect_string_begin
  report_checks -from $cell -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end
  set text [sta::redirect_string_end]
  set slacks [regexp -all -inline -line {(-?\d+\.\d+) \((MET|VIOLATED)\)$} $text]
  if {![llength $slacks]} {
    error "paths: no path from [get_full_name $cell]:\n$text"
  }
  section $out "setup at SS from [get_full_name $cell]" $text
}

# paths into the changed registers
source $::env(REV12_CUT)
set ends {}
foreach entry $cut_registers {
  if {[dict exists $cells [lindex $entry 0]]} {
    lappend ends [get_pins -of_objects [dict get $cells [lindex $entry 0]] -filter "lib_pin_name == [lindex $entry 1]"]
  }
}
if {[llength [concat {*}$ends]] != [llength $cut_registers]} {
  error "paths: [llength [concat {*}$ends]] of [llength $cut_registers] changed registers found"
}
sta::redirect_string_begin
report_checks -to [concat {*}$ends] -corner slow -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end
section $out "setup at SS into the changed registers" [sta::redirect_string_end]
sta::redirect_string_begin
report_checks -to [concat {*}$ends] -corner fast -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end
section $out "hold at FF into the changed registers" [sta::redirect_string_end]
sta::redirect_string_begin
report_checks -to [concat {*}$ends] -corner slow -path_delay max -format full
section $out "worst setup path at SS into the changed registers" [sta::redirect_string_end]

# paths through the rebound spare gates
set nets [get_nets -quiet rev1_2_*]
if {[llength $nets]} {
  sta::redirect_string_begin
  report_checks -through $nets -corner slow -path_delay max -format full
  section $out "worst setup path at SS through the spare gates" [sta::redirect_string_end]
  sta::redirect_string_begin
  report_checks -through $nets -corner fast -path_delay min -format full
  section $out "worst hold path at FF through the spare gates" [sta::redirect_string_end]
} else {
  puts $out "== no net of revision 1.2 in this database\n"
}

# the worst hold path of the block at FF, in sign-off's func mode
sta::redirect_string_begin
report_checks -corner fast -path_delay min -format full_clock_expanded
section $out "worst hold path at FF" [sta::redirect_string_end]
eco_func_mode 0
close $out
