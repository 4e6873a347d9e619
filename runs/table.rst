.. ----------------------------------------------------------------------------
.. table.rst    Table of layout runs
.. ----------------------------------------------------------------------------

===========
Run table
===========

Every layout run that decided something is listed below, one row per stage
reached. Slack is in ns at the slow corner for setup and at slow and fast for
hold, from the flow's stage reports (placement and CTS on estimated wires,
later stages on extracted parasitics). Area is the standard-cell area in
um2, utilization is (cells + macros) / core. R01 to R05 ran on the working
tree between commits 0dbe2e1 and a35a32c; R06 is the flow of commit a35a32c,
whose final database was signed off by R07, and R08 the flow of commit
bbcc966 after R07's fixes.

====== ========== ====== ======== ======== ======== ======== ======== ======= ========= =====
Run    Stage      WNS    TNS      Hold     Hold     Overflow Router   Cells   Area      Util.
                                  slow     fast              markers          (um2)
====== ========== ====== ======== ======== ======== ======== ======== ======= ========= =====
R01    synthesis  -1.285 -553.05  --       --       --       --       105,088 1,442,419 --
R02    place      +0.137 0        -0.620   -0.250   --       --       --      --        0.560
R03    cts, first -0.023 -0.048   +0.260   +0.100   --       --       --      --        --
R03    cts        +0.334 0        +0.179   +0.096   0        --       --      1,732,110 0.567
R04    grt        +0.389 0        +0.223   +0.100   0        --       --      1,737,869 0.568
R04    route      +0.403 0        +0.147   +0.048   0        0        --      1,738,065 0.568
R04    eco, final +0.403 0        +0.304   +0.102   0        0        --      1,751,685 0.571
R06    place      -0.032 -0.032   -0.632   -0.255   --       --       --      1,688,103 0.560
R06    cts        +0.453 0        +0.209   +0.100   0        --       --      1,734,829 0.568
R06    grt        +0.486 0        +0.204   +0.100   0        --       --      1,741,336 0.569
R06    route      +0.540 0        +0.176   +0.050   0        0        --      1,741,499 0.569
R06    eco, final +0.541 0        +0.342   +0.140   0        0        --      1,753,267 0.571
R08    eco, final +0.502 0        +0.338   +0.137   0        0        --      1,757,011 0.565
====== ========== ====== ======== ======== ======== ======== ======== ======= ========= =====

R01 is synthesis before any repair, with ideal clocks and fan-out wires.
The R03 first tree is the tree of buf_4 and buf_8 with no skew bound (4.5 ns
of insertion), which R03 replaced. R04 took the SRAM views from the
platform, whose 512x64 Liberty gave 192 false capacitance violations; R06
takes them from the kit and has none.
