# written by make base-digest-rev1_1 (eco/base/digest.tcl) from run R11's 6_final.odb
# sha256 of the sorted instance list, then its line count
beb37a8ab4f617cb03cf80f8c3c073570a3e3b897ef6922cb553061d51b584f6 205871
