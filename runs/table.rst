.. ----------------------------------------------------------------------------
.. table.rst    Table of layout runs
.. ----------------------------------------------------------------------------

===========
Run table
===========

Every layout run that decided something is listed below, one row per stage
reached. Slack is in ns at the slow corner for setup and at slow and fast for
hold, from the flow's stage reports (placement and CTS on estimated wires,
later stages on extracted parasitics). Area is the standard-cell area in um2,
utilization is (cells + macros) / core. R01 to R05 ran on the working tree
between commits 0dbe2e1 and a35a32c; R06 is the flow of commit a35a32c, whose
final database was signed off by R07, and R08 the flow of commit bbcc966 after
R07's fixes. R09 and R10 laid out the netlist of commit a2b7808 in the new
SRAM arrangement (R09 with 40 um channels, R10 with the 80 um channels of
commit 7d39d7d). R11 and R12 are the flow of the RTL frozen at commit 579315d
with the fitted wire RC: R11 with the first, single-constant table (commit
f13a7a7), R12 with the table that counts neighbours (commit ecf5545); R13 is
the whole sign-off run on R12's final layout, with the sign-off command's own
extraction and timing, and R14 every check but drc on it again with the
emptied pending list. R15 is the release run, ``make signoff`` from a clean
clone of commit 9e5f606, whose layout is identical to R12's. R16 and R17 are
the first layouts of the single-lane derivative ``lle_1lane``, R16 of the
netlist of commit 14f6229 and R17 of its frozen RTL with the reset bypass
kept (commit a7f4c67). R18 is the clean run of both levels from commit
6d4b07b; its rows give the sign-off figures of each level, ``lle``'s being
those of R15 on the same layout. R19 is the release run of 1.1, ``make
signoff`` of both levels from a clean clone of commit 482efb9, with the
same two layouts; both levels passed sign-off. R20 is the functional ECO of
revision B (``lle_eco1``) on R15's layout, with the resynthesis of the
patched RTL, the ECO stage and sign-off runs of it with ``--only``. R21 is
the release run of 1.2 from a clean clone of commit ef1a33b; its ``lle``
run was killed for memory and gives no row. R22 is the release run of 1.2
again, ``make signoff`` of all three levels from a clean clone of commit
9114bf4, two levels at a time; all three passed sign-off. R24 is the
release run of set-up 1.3, the same from a clean clone of commit 45fd02b,
with the same three layouts; all three passed sign-off. R25 is the same
again from a clean clone of commit 6211691, whose clock-tree check and
routed stage reports time each corner with its wire capacitance; its
stage figures are in its record, section 4.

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
R09    place      +0.152 0        -0.624   -0.252   --       --       --      1,685,088 0.607
R09    cts        +0.280 0        +0.237   +0.100   --       --       --      1,729,386 0.615
R09    grt        +0.303 0        +0.225   +0.100   30       --       --      1,736,176 0.617
R09    eco, final +0.340 0        +0.226   +0.101   --       0        --      1,746,603 0.618
R10    place      +0.175 0        -0.625   -0.252   --       --       --      1,683,545 0.606
R10    cts        +0.479 0        +0.200   +0.100   --       --       --      1,731,261 0.615
R10    grt        +0.516 0        +0.202   +0.098   0        --       --      1,738,406 0.616
R11    synthesis  -1.458 -687.97  --       --       --       --       105,031 1,438,352 --
R11    place      +0.186 0        -0.618   -0.249   --       --       --      1,680,978 0.606
R11    cts        +0.416 0        +0.225   +0.100   --       --       --      1,728,788 0.615
R11    grt        +0.431 0        +0.213   +0.099   0        --       --      1,733,616 0.616
R11    route      +0.462 0        +0.099   +0.041   --       0        --      1,733,790 0.616
R11    eco, final +0.461 0        +0.272   +0.115   --       0        --      1,747,481 0.619
R12    place      +0.169 0        -0.621   -0.250   --       --       --      1,682,148 0.607
R12    cts        +0.258 0        +0.214   +0.095   --       --       --      1,727,683 0.615
R12    grt        +0.278 0        +0.213   +0.096   1        --       --      1,732,471 0.616
R12    route      +0.294 0        +0.136   +0.057   --       0        --      1,732,661 0.616
R12    eco, final +0.295 0        +0.304   +0.128   --       0        --      1,744,914 0.618
R13    sign-off   +0.296 0        +0.326   +0.117   --       0        --      1,744,914 0.618
R14    sign-off   +0.296 0        +0.326   +0.117   --       --       --      1,744,914 0.618
R15    sign-off   +0.296 0        +0.326   +0.117   --       0        --      1,744,914 0.618
R16    place      +0.289 0        -0.631   -0.255   --       --       67,638  --        0.612
R16    cts        +0.576 0        +0.222   +0.094   --       --       --      --        0.621
R16    grt        +0.618 0        +0.163   -0.024   --       --       --      --        0.623
R16    route      +0.622 0        +0.144   -0.001   --       0        --      --        0.623
R16    eco, final +0.622 0        +0.282   +0.131   --       0        --      1,181,140 0.625
R17    place      +0.145 0        -0.627   -0.253   --       --       67,831  1,120,933 0.606
R17    cts        +0.379 0        +0.214   +0.093   --       --       --      1,160,233 0.615
R17    grt        +0.402 0        +0.200   +0.100   3        --       --      1,169,531 0.617
R17    route      +0.423 0        +0.130   +0.046   3        0        --      1,169,695 0.617
R17    eco, final +0.423 0        +0.297   +0.107   3        0        --      1,182,446 0.620
R18    lle        +0.296 0        +0.326   +0.117   --       0        105,018 1,744,914 0.618
R18    lle_1lane  +0.413 0        +0.309   +0.089   --       0        67,831  1,182,446 0.620
R19    lle        +0.296 0        +0.326   +0.117   --       0        105,018 1,744,914 0.618
R19    lle_1lane  +0.413 0        +0.309   +0.089   --       0        67,831  1,182,446 0.620
R20    synthesis  --     --       --       --       --       --       104,792 1,435,829 --
R20    eco, final +0.295 0        +0.304   +0.130   --       0        --      1,748,819 0.619
R20    sign-off   +0.296 0        +0.326   +0.117   --       0        --      1,748,819 0.619
R21    lle_eco1   +0.296 0        +0.326   +0.117   --       0        104,792 1,748,819 0.619
R21    lle_1lane  +0.413 0        +0.309   +0.089   --       0        67,831  1,182,446 0.620
R22    lle_eco1   +0.296 0        +0.326   +0.117   --       0        104,792 1,748,819 0.619
R22    lle_1lane  +0.413 0        +0.309   +0.089   --       0        67,831  1,182,446 0.620
R22    lle        +0.296 0        +0.326   +0.117   --       0        105,018 1,744,914 0.618
R24    lle_eco1   +0.296 0        +0.326   +0.117   --       0        104,792 1,748,819 0.619
R24    lle_1lane  +0.413 0        +0.309   +0.089   --       0        67,831  1,182,446 0.620
R24    lle        +0.296 0        +0.326   +0.117   --       0        105,018 1,744,914 0.618
R25    lle_eco1   +0.296 0        +0.326   +0.117   --       0        104,792 1,748,819 0.619
R25    lle_1lane  +0.413 0        +0.309   +0.089   --       0        67,831  1,182,446 0.620
R25    lle        +0.296 0        +0.326   +0.117   --       0        105,018 1,744,914 0.618
====== ========== ====== ======== ======== ======== ======== ======== ======= ========= =====

R23 re-timed the stage databases of R22 under the stage model and made no
layout (record ``r23_stage_margins.rst``); its placement figure of
``lle_1lane`` is +0.163 ns where R17 and R22 give +0.145 ns.
R01 and R11's synthesis rows are before any repair, with ideal clocks and
fan-out wires. Overflow is in tracks over the global router's adjusted
capacity; every such edge still had free tracks.
The R03 first tree is the tree of buf_4 and buf_8 with no skew bound (4.5 ns
of insertion), which R03 replaced. R04 took the SRAM views from the
platform, whose 512x64 Liberty gave 192 false capacitance violations; R06
takes them from the kit and has none.
