# one line per instance: name, master, origin in database units, orientation
read_db $::env(BASE_DB)
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend lines [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]]
}
set channel [open $::env(BASE_LIST) w]
puts -nonewline $channel [join [lsort $lines] \n]\n
close $channel
puts "base: [llength $lines] instances listed in $::env(BASE_LIST)"
