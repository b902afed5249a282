# a copy of a base with its first filler moved right by one site
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set fillers [lsort [lmap inst [$block getInsts] {
  expr {[string match FILLER* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $fillers]} {
  error "base: no filler in $::env(BASE_DB)"
}
set inst [$block findInst [lindex $fillers 0]]
set site [[lindex [$block getRows] 0] getSite]
lassign [$inst getOrigin] x y
$inst setOrigin [expr {$x + [$site getWidth]}] $y
puts "base: [$inst getName] moved from $x to [lindex [$inst getOrigin] 0]"
write_db $::env(BASE_OUT)
