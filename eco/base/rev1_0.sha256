# written by make base-digest-rev1_0 (eco/base/digest.tcl) from run R10's 5_2_route.odb
# sha256 of the sorted instance list, then its line count
4ab86437f21002c277b230e818310ae648bb6f6b0232bd38aec345888ab604d1 80681
