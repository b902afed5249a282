# Runs

Each run is of the committed flow at the commit named, with `NUM_CORES` = 8.
Slack is at SS (0.63 V, 100 C) with 30 ps setup uncertainty, 5% OCV and 10% on
the SRAMs' typical-only view, in ps. Area is standard cells plus macros.

| run | commit | stage reached | WNS | TNS | hold | overflow | DRC | area um2 | record |
|---|---|---|---|---|---|---|---|---|---|
| P1 | RTL of d402d6e, flow scripts as before b66cc5d (bank channel 26 um) | detailed placement | 0 (worst +33) | 0 | -1.5 ideal clock | GPL 0.169 | not routed | 23,296 | P1_first_placement.rst |
| C1 | b66cc5d, then the fixes of C1 | clock tree, stopped in the SRAM clock step | | | | | | | C1_sram_clock_lead.rst |
