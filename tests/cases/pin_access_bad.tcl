# An M4 obstruction over one signal pin that reaches 1 um past the outline in
# front of it, so that no wire can enter the pin from outside.
set pin $::env(BME_PIN)
set file [open $::env(BME_LEF)]
set text [read $file]
close $file

if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $text -> width height]} {
  error "$::env(BME_LEF) has no size"
}
set escaped [string map {\[ \\\[ \] \\\]} $pin]
if {![regexp "\n  PIN $escaped\n.*?LAYER M4 ;\\s+RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;.*?\n  END $escaped\n" $text -> x1 y1 x2 y2]} {
  error "$::env(BME_LEF) has no M4 pin $pin"
}
if {$x1 == 0} {
  set x1 -1
} elseif {$x2 == $width} {
  set x2 [expr {$width + 1}]
} else {
  error "pin $pin is on neither the west nor the east edge"
}
if {![regsub {\n  OBS\n((?:.*?\n)*?)    LAYER M4 ;\n} $text "\n  OBS\n\\1    LAYER M4 ;\n     RECT $x1 $y1 $x2 $y2 ;\n" text]} {
  error "$::env(BME_LEF) has no M4 obstruction"
}

set file [open $::env(BME_BAD_LEF) w]
puts -nonewline $file $text
close $file
puts "obstruction $x1 $y1 $x2 $y2 on M4 over pin $pin"
