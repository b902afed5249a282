# Routed against estimated signal wires on a routed and extracted database: the
# measurement behind ECO_WIRE_RES_SCALE and ECO_WIRE_CAP_SCALE (flow/config.mk).
# For every signal net whose pins span 40 um or more (half perimeter), it reads
# the wire capacitance and the worst input-pin slew at SS from the SPEF, then
# from placement estimates at three scales of the platform's signal wire RC, and
# prints the ratios routed/estimated. It is a probe, not a stage; run it through
# the flow's generic target, for instance
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<scratch> run \
#     RUN_SCRIPT=$PWD/flow/probes/wire_rc.tcl RUN_LOG_NAME_STEM=wire_rc \
#     RESULTS_DIR=<results folder holding 5_2_route.odb and 5_2_route.spef>
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] { read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef }
set block [ord::get_db_block]
# long signal nets by the half perimeter of their pins
set sample {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
  set xs {}; set ys {}
  foreach it [$net getITerms] { set b [$it getBBox]; lappend xs [$b xCenter]; lappend ys [$b yCenter] }
  set hp [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
  if {$hp >= 40} { lappend sample [list [$net getName] $hp] }
}
puts "sample [llength $sample] nets with HPWL >= 40 um"
proc measure {sample} {
  set r {}
  foreach s $sample {
    set name [lindex $s 0]
    sta::redirect_string_begin
    report_net -corner slow $name
    set text [sta::redirect_string_end]
    regexp {Wire capacitance:?\s+([0-9.]+)} $text -> cap
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      set sl [get_property $pin slew_max_rise]
      set sl2 [get_property $pin slew_max_fall]
      set worst [expr {max($worst, $sl, $sl2)}]
    }
    lappend r [list $cap $worst]
  }
  return $r
}
set ref [measure $sample]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {rs cs} {1.0 1.0 1.3 1.5 1.5 2.0} {
  set_wire_rc -signal -resistance [expr {3.23151E-02*$rs}] -capacitance [expr {1.73323E-01*$cs}]
  estimate_parasitics -placement
  set est [measure $sample]
  set ratios {}; set sr {}; set under 0; set over320 0; set est320 0
  foreach a $ref b $est s $sample {
    lappend ratios [expr {[lindex $a 0]/max(0.01,[lindex $b 0])}]
    lappend sr [expr {[lindex $a 1]/max(0.1,[lindex $b 1])}]
    if {[lindex $a 1] > 320} {incr over320; if {[lindex $b 1] > 320} {incr est320}}
  }
  set ratios [lsort -real $ratios]; set sr [lsort -real $sr]; set n [llength $ratios]
  puts [format "R x%.1f C x%.1f: cap routed/est median %.2f p90 %.2f p99 %.2f | slew routed/est median %.2f p90 %.2f p99 %.2f | routed >320: %d, of them est >320: %d" $rs $cs \
    [lindex $ratios [expr {$n/2}]] [lindex $ratios [expr {$n*9/10}]] [lindex $ratios [expr {$n*99/100}]] \
    [lindex $sr [expr {$n/2}]] [lindex $sr [expr {$n*9/10}]] [lindex $sr [expr {$n*99/100}]] $over320 $est320]
  # by length bin
  foreach lo {40 80 120} hi {80 120 1000} {
    set rr {}
    foreach a $ref b $est s $sample { if {[lindex $s 1] >= $lo && [lindex $s 1] < $hi} { lappend rr [expr {[lindex $a 0]/max(0.01,[lindex $b 0])}] } }
    set rr [lsort -real $rr]; set m [llength $rr]
    if {$m} { puts [format "   HPWL %d-%d um: %d nets, cap routed/est median %.2f p90 %.2f" $lo $hi $m [lindex $rr [expr {$m/2}]] [lindex $rr [expr {$m*9/10}]]] }
  }
}
