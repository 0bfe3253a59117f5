.. ============================================================================
.. table.rst : one row per flow run
.. ============================================================================

===========
Flow runs
===========

Every run of the flow is listed below, with the figures of the last stage it
reached. Most runs were made on an uncommitted tree, so the source state is the
first twelve digits of the hash of the synthesis inputs, which the flow keeps
beside the netlist (``1_synth.v.sha256``). bank-07 is commit bdbe390 and top-04
the RTL of commit 448db0b. route-17 is route-16 built again on a new machine from the same inputs. top-29a is the rtl-08 netlist placed with the stock timing-driven weights, top-29b top-28b's netlist with the weights of commit 245bfd3, and top-29 the rtl-08 netlist with those weights (run record top-29). route-18 and top-30 are route-17 and top-29 built again from an empty build folder at commit b20a884, to GDS; top-30's channel ECO row is that stage's own extraction after its route, which top-final no longer takes since commit 6ccfaef, and its trade row the hold cell trade stage's, taken from the hold trim's database, with the trim's fast hold; its GDS row gives sign-off's setup and the fast corner's worst hold, in the shift mode, and top-30b, a trial of the shift-mode hold stage on top-30's trade database, the same from a sign-off run of the slack check alone (run record top-30). Timing is at the slow corner with placement
parasitics, scan flops, 5% OCV and the specification's uncertainty, or with
global-route parasitics for the route rows. Hold is the fast corner's worst
slack, before any hold repair on placement rows and after it on route rows.
Overflow is the global placer's final density overflow on placement rows and
the global router's on route rows. Rows marked cut were stopped at global
route to change the floorplan, and route-03 gives its figures after the ECO
stage on extracted parasitics (run record bank-route-03), and route-04 and
route-05 the figures of the sign-off runs on their final databases. The top
rows give setup and hold after the repair that follows the tree, at
placement parasitics, and the global router's overflow after ten rounds; the
second top-07 row gives sign-off's setup at the slow corner, the flow's hold
at the fast corner on its own extraction, and the detailed router's markers
after five passes. The first top-08 row gives setup after global routing and
the hold of the stage that repairs it with the fast corner alone; the second
gives sign-off's setup at the slow corner and hold at the fast corner, and
the detailed router's markers (run record top-08). route-06a to route-06c are
ECO trials on the partition, with sign-off's setup; none was landed (run
record bank-eco-trials). route-07 to route-07d give sign-off's setup and
hold on their final databases; route-07d was landed (run record
bank-route-07). top-09 was stopped in its global route stage; its row gives setup after the
tree at placement parasitics (slow-corner wires scaled by 1.4) and the hold
of the stage that repairs it in both modes. The first top-10 row gives setup
after global routing on scaled wires, the second sign-off's setup at the slow
corner and hold at the fast corner, and the detailed router's markers (run
record top-10); the top-11 rows are read the same way, and so are the top-12 rows, whose GDS row
gives core_clk's sign-off slack (the run's worst, -2.354 ns, is on a dma_clk input) and the
sign-off TNS of every setup endpoint (run record top-12). The top-13 rows are read as top-12's (its
worst, -1.138 ns, is on core_clk), and the top-14 rows too, except that its last row comes from a
sign-off run of the slack check alone and its area was not measured; top-15 was stopped after its
detailed placement, whose row gives the repair's end figures (run record top-13). The top-16 rows are read as top-13's,
with the RTL of commit c86e8d2 from synthesis on; its detailed placement row gives the repair's end
figures. top-17 takes top-16's database up to the clock roots and runs the flow of commit faebeaa from
the repair after the tree, and of commit 0a38340 for its routed ECO stage (run record top-16). route-08
is a trial of the partition from route-07d's detailed placement with its input port registers on a
branch of their own; its row gives the repair after the tree (setup at the slow corner, hold at the
fast corner), and its global route stage stopped with GRT-0232 (run record bank-route-08). The top-18
rows are read as top-16's, with the RTL of commit 4b11fbe and the flow of commit 2340c65; top-19 takes
top-18's database to its routed ECO stage and runs the setup ECO stage of commit 7e3dc3d. clean-b and
clean-t are the partition and the top that ``make signoff`` built on a clean clone of commit 2340c65,
with their sign-off figures (run record top-18). route-10 and route-10b are the partition with the
request slot of commit 8003a45 and the electrical stage, their GDS rows the flow's own extraction
after that stage (route-10 signed off at the same figures); top-21 is the top over route-10, its GDS
row sign-off's figures, and top-22 a trial over route-10b whose first GDS row is its setup ECO stage's own
report and whose second is the own flat timing check on the flow's extraction, TNS not taken (run
records bank-route-10 and top-21, its sections 4 and 6). rel-b and rel-t are the partition and the
top that ``make signoff`` built on a clean clone of commit 755760e, release 1.0, with their sign-off
figures; the global route rows are the flow's own reports (run record release-1.0-clean-run). Route-09a to route-09f (run record bank-route-09)
were built in a cache that was lost with its machine and have no rows. DRC is the detailed router's marker count
where it ran. Area is the placed standard-cell area. The WNS of a top run is
core_clk's; top-01 to top-03 ran without setup repair and top-04 repaired the
worst path of each group. route-14 is a rebuild of the partition with the RTL
and flow of commit 4a25996, with its sign-off figures; the top-24 rows give the
end of the detailed placement stage's repair, the report of the clock roots
step, whose hold is the worst over both corners loaded, and the repair after
the tree with the hold of the hold stage, and global and detailed route with
their own reports, the latter on its extraction (run record top-24). The top-24c rows
give the setup ECO stage's own report and sign-off's figures on its GDS, with the functional
mode's hold at the fast corner; top-24d is top-24c's setup ECO database taken through the
channel ECO stage, whose row is the stage's own report on its extraction, and its GDS row
sign-off's figures; top-24e is top-24d's channel ECO database taken through the slow-corner hold
stage, whose row is that stage's own report, and its GDS row sign-off's (run record top-24,
sections 8 and 10 to 12). route-15 and top-25 are both levels built from a clean build folder with
the RTL of commit 1669479; their rows give the same figures as route-14's and top-24's (run record
top-25). top-26 is top-25's hold trim database taken again through the channel ECO stage of commit
9c3e30d, without the DMA tree's scan delay and with branches for late outputs; its channel ECO row is
the stage's own report with the slow-corner hold stage's hold, and its GDS row sign-off's figures
(run record top-26). route-16 and top-27 are both levels built again from a clean build folder with the
flow of commit 9f0373b, whose clock roots stage puts the stop gates' repeaters in order and whose
stage ``5_7_trade`` trades hold cells for buffers; their clock roots row gives the stage's hold before
repair, the trade row the stage's own report, and the GDS row sign-off's figures, with DRC run later
on its own (run record top-27). top-28a and top-28b are placement trials of the RTL of run record
rtl-07 in a build folder of their own, whose rows give the end of the detailed placement stage's
repair; top-28 takes top-28b's placement through the flow of commit 9f0373b, and its rows are read
as top-27's (run record top-28).

==========  ===========  ==============  ===================  ========  =========  =======  ========  ====  ========
Run         Level        Source state    Stage reached        WNS ns    TNS ns     Hold ns  Overflow  DRC   Area um2
==========  ===========  ==============  ===================  ========  =========  =======  ========  ====  ========
flow-00     l2c_bank     scratch         global placement     n/a       n/a        n/a      0.10      n/a   n/a
bank-01     l2c_bank     first RTL       detailed placement   -2.956    -1803.9    -0.213   0.10      n/a   408,200
bank-02     l2c_bank     first RTL       detailed placement   failed    failed     n/a      0.10      n/a   n/a
bank-03     l2c_bank     later RTL       detailed placement   -0.897    -204.7     -0.217   0.10      n/a   n/a
bank-04     l2c_bank     9757adf51609    detailed placement   -1.078    -446.7     -0.220   0.10      n/a   409,750
top-01      issoire_l2c  first top RTL   scan stitching       -5.431    n/a        n/a      0.10      n/a   n/a
bank-05     l2c_bank     c045c08f1f31    detailed placement   -1.156    -144.3     -0.219   0.10      n/a   405,598
bank-06     l2c_bank     96c18cbbf80e    detailed placement   -0.036    -0.1       -0.236   0.10      n/a   404,368
top-02      issoire_l2c  0ad59f6c0302    detailed placement   -12.622   -36929.9   0.168    0.10      n/a   905,273
top-03      issoire_l2c  2467a0ba6be6    detailed placement   -16.456   -73221.7   0.078    0.10      n/a   1,380,539
route-01    l2c_bank     d6d5523a036a    detail route, cut    0.046     0.0        0.060    0         6752  465,023
route-02    l2c_bank     08f1827a29a1    detail route, cut    -0.135    -0.190     0.065    0         14k   467,399
top-04      issoire_l2c  ff5e151121ca    detailed placement   -3.073    -9579.4    0.154    0.10      n/a   1,396,936
bank-07     l2c_bank     1c80453c2c5b    detailed placement   -0.345    -0.773     -0.230   0.10      n/a   366,558
bank-08     l2c_bank     1c80453c2c5b    global route, cut    -0.019    n/a        +0.048   2,113     n/a   n/a
bank-09     l2c_bank     1c80453c2c5b    global route, cut    -0.537    -4.940     -0.014   4,306     n/a   n/a
bank-10     l2c_bank     1c80453c2c5b    global route, cut    -0.077    n/a        +0.005   154       n/a   n/a
bank-11     l2c_bank     1c80453c2c5b    global route, cut    -0.077    n/a        +0.005   0         n/a   n/a
bank-12     l2c_bank     1c80453c2c5b    global route         +0.029    0.0        +0.059   0         n/a   n/a
route-03    l2c_bank     1c80453c2c5b    GDS and views        +0.021    0.0        +0.031   0         0     n/a
route-04    l2c_bank     1c80453c2c5b    GDS and views        -0.129    -0.278     +0.031   0         0     421,358
route-05    l2c_bank     1c80453c2c5b    GDS and views        -0.013    -0.019     +0.032   0         0     422,150
top-05      issoire_l2c  3a30f2862779    detailed placement   -2.833    -7570.9    n/a      0.10      n/a   n/a
top-06      issoire_l2c  3a30f2862779    global route, cut    -4.572    -8684.0    -0.016   12,395    n/a   n/a
top-07      issoire_l2c  3a30f2862779    global route         -3.089    -12696.5   +0.058   2,193     n/a   n/a
top-07      issoire_l2c  3a30f2862779    GDS, dirty           -4.921    -16930     +0.024   2,193     717   1,656,881
route-06a   l2c_bank     1c80453c2c5b    GDS, not landed      -0.821    -0.916     n/a      0         0     n/a
route-06b   l2c_bank     1c80453c2c5b    GDS, not landed      -0.345    -6.827     n/a      0         0     n/a
route-06c   l2c_bank     1c80453c2c5b    GDS, not landed      -0.215    -0.750     n/a      0         5     n/a
top-08      issoire_l2c  3a30f2862779    global route         -3.268    -12035.1   +0.047   38        n/a   n/a
top-08      issoire_l2c  3a30f2862779    GDS                  -5.154    -16280     -0.038   38        0     1,554,030
route-07    l2c_bank     1c80453c2c5b    GDS, not landed      -0.005    -0.008     +0.040   0         0     427,300
route-07b   l2c_bank     1c80453c2c5b    GDS, not landed      -0.005    -0.008     +0.036   0         0     427,410
route-07c   l2c_bank     1c80453c2c5b    GDS, not landed      -0.003    -0.003     +0.036   0         0     n/a
route-07d   l2c_bank     1c80453c2c5b    GDS and views        +0.023    0.0        +0.043   0         0     427,510
top-09      issoire_l2c  3a30f2862779    global route, cut    -3.846    -13230.7   +0.049   n/a       n/a   n/a
top-10      issoire_l2c  3a30f2862779    global route         -3.384    -13350.2   +0.049   64        n/a   n/a
top-10      issoire_l2c  3a30f2862779    GDS                  -2.963    -9640      -0.057   64        10    1,674,530
top-11      issoire_l2c  3a30f2862779    global route         -3.257    -12561.2   +0.050   63        n/a   n/a
top-11      issoire_l2c  3a30f2862779    GDS                  -3.085    -9213      -0.055   63        0     1,673,830
top-12      issoire_l2c  3a30f2862779    global route         -1.563    -3193.8    +0.090   127       n/a   n/a
top-12      issoire_l2c  3a30f2862779    GDS                  -1.073    -723.5     +0.050   127       0     1,720,700
top-13      issoire_l2c  3a30f2862779    global route         -1.482    -3131.5    +0.090   138       n/a   n/a
top-13      issoire_l2c  3a30f2862779    GDS                  -1.138    -589.6     +0.026   138       0     1,719,300
top-14      issoire_l2c  3a30f2862779    global route         -1.606    -3726.3    +0.097   0         n/a   n/a
top-14      issoire_l2c  3a30f2862779    GDS, not landed      -1.184    -903.9     -0.050   0         0     n/a
top-15      issoire_l2c  3a30f2862779    detailed placement   -1.960    -2026.7    n/a      n/a       n/a   n/a
top-16      issoire_l2c  cc542730b1e4    detailed placement   -1.443    -450.5     n/a      n/a       n/a   n/a
top-16      issoire_l2c  cc542730b1e4    global route         -1.195    -816.7     +0.095   4         n/a   n/a
top-16      issoire_l2c  cc542730b1e4    GDS                  -0.524    -96.2      -0.054   4         0     1,712,050
top-17      issoire_l2c  cc542730b1e4    global route         -1.067    -406.2     +0.095   4         n/a   n/a
top-17      issoire_l2c  cc542730b1e4    GDS                  -0.366    -24.3      +0.027   4         0     1,711,025
route-08    l2c_bank     1c80453c2c5b    global route fails   -0.010    -0.010     +0.038   n/a       n/a   n/a
top-18      issoire_l2c  6a90721026fc    detailed placement   -0.452    -31.6      n/a      n/a       n/a   n/a
top-18      issoire_l2c  6a90721026fc    global route         -0.606    -264.7     +0.101   0         n/a   n/a
top-18      issoire_l2c  6a90721026fc    GDS                  -0.130    -1.45      +0.019   0         0     1,712,422
top-19      issoire_l2c  6a90721026fc    GDS                  +0.065    0.0        +0.019   0         0     1,712,244
clean-b     l2c_bank     1c80453c2c5b    GDS and views        +0.030    0.0        +0.054   0         0     427,670
clean-t     issoire_l2c  6a90721026fc    GDS                  -0.090    -0.09      +0.010   0         0     1,712,768
route-10    l2c_bank     b1846ff5887a    global route         +0.208    0.0        +0.062   0         n/a   n/a
route-10    l2c_bank     b1846ff5887a    GDS and views        +0.098    0.0        +0.036   0         0     445,150
route-10b   l2c_bank     b1846ff5887a    GDS and views        +0.132    0.0        +0.051   0         0     n/a
top-21      issoire_l2c  714597649ef3    detailed placement   -0.998    -78.5      n/a      n/a       n/a   n/a
top-21      issoire_l2c  714597649ef3    global route         -0.643    -183.8     +0.117   0         n/a   n/a
top-21      issoire_l2c  714597649ef3    GDS                  +0.080    0.0        +0.038   0         0     1,725,800
top-22      issoire_l2c  714597649ef3    GDS, not signed off  -2.450    -8.97      +0.032   0         0     n/a
top-22      issoire_l2c  714597649ef3    GDS, flat checks     -1.479    n/a        +0.051   0         0     n/a
rel-b       l2c_bank     b1846ff5887a    global route         +0.208    0.0        +0.062   0         n/a   n/a
rel-b       l2c_bank     b1846ff5887a    GDS and views        +0.098    0.0        +0.036   0         0     445,150
rel-t       issoire_l2c  714597649ef3    global route         -0.643    -183.8     +0.117   0         n/a   n/a
rel-t       issoire_l2c  714597649ef3    GDS                  +0.080    0.0        +0.038   0         0     1,725,800
route-11    l2c_bank     scratch         GDS and views        -0.026    -0.03      +0.034   0         0     444,290
route-12    l2c_bank     b067a6b847e7    GDS and views        +0.132    0.0        +0.039   0         0     470,770
route-13    l2c_bank     b067a6b847e7    GDS and views        +0.080    0.0        +0.032   0         0     469,777
top-23      issoire_l2c  8f694f546561    clock tree repair    -2.627    -7619.5    n/a      n/a       n/a   n/a
route-14    l2c_bank     b067a6b847e7    GDS and views        +0.080    0.0        +0.032   0         0     469,780
top-24      issoire_l2c  5269a8b9fdad    detailed placement   -2.993    -6694.6    n/a      n/a       n/a   n/a
top-24      issoire_l2c  5269a8b9fdad    clock roots          -3.245    n/a        -1.941   n/a       n/a   n/a
top-24      issoire_l2c  5269a8b9fdad    clock tree repair    -3.361    -7224.9    +0.088   n/a       n/a   n/a
top-24      issoire_l2c  5269a8b9fdad    global route         -3.492    -10311.8   -0.858   94        n/a   n/a
top-24      issoire_l2c  5269a8b9fdad    detailed route       -2.718    -4513.2    -0.857   n/a       0     n/a
top-24c     issoire_l2c  5269a8b9fdad    setup ECO            -3.196    -4057.0    n/a      n/a       0     n/a
top-24c     issoire_l2c  5269a8b9fdad    GDS                  -2.918    -3918.1    +0.052   n/a       0     n/a
top-24d     issoire_l2c  5269a8b9fdad    channel ECO          -2.918    -3912.8    n/a      n/a       0     n/a
top-24d     issoire_l2c  5269a8b9fdad    GDS                  -2.918    -3914      +0.027   n/a       0     n/a
top-24e     issoire_l2c  5269a8b9fdad    slow-corner hold     -2.918    -3912.8    n/a      n/a       0     n/a
top-24e     issoire_l2c  5269a8b9fdad    GDS                  -2.918    -3914      +0.052   n/a       0     n/a
route-15    l2c_bank     b067a6b847e7    GDS and views        +0.080    0.0        +0.032   0         0     469,777
top-25      issoire_l2c  ea70d7e376c7    detailed placement   -2.473    -5718.4    n/a      n/a       n/a   n/a
top-25      issoire_l2c  ea70d7e376c7    clock roots          -3.110    n/a        -1.542   n/a       n/a   n/a
top-25      issoire_l2c  ea70d7e376c7    clock tree repair    -2.602    -6718.8    +0.109   n/a       n/a   n/a
top-25      issoire_l2c  ea70d7e376c7    global route         -2.714    -8610.8    -0.576   0         n/a   n/a
top-25      issoire_l2c  ea70d7e376c7    detailed route       -2.070    -2759.3    -0.693   n/a       0     n/a
top-25      issoire_l2c  ea70d7e376c7    channel ECO          -2.054    -2726.5    +0.036   n/a       0     n/a
top-25      issoire_l2c  ea70d7e376c7    GDS                  -2.054    -2726      -0.222   n/a       0     n/a
top-26      issoire_l2c  ea70d7e376c7    channel ECO          -2.054    -2741.1    +0.028   n/a       0     n/a
top-26      issoire_l2c  ea70d7e376c7    GDS                  -2.054    -2742      +0.040   n/a       0     3,071,278
route-16    l2c_bank     b067a6b847e7    GDS and views        +0.080    0.0        +0.032   0         0     469,780
top-27      issoire_l2c  ea70d7e376c7    clock roots          -3.110    n/a        -1.174   n/a       n/a   n/a
top-27      issoire_l2c  ea70d7e376c7    clock tree repair    -2.616    -5623.4    +0.109   n/a       n/a   n/a
top-27      issoire_l2c  ea70d7e376c7    global route         -2.683    -7576.8    -0.701   0         n/a   n/a
top-27      issoire_l2c  ea70d7e376c7    detailed route       -2.069    -2009.8    -0.645   n/a       0     n/a
top-27      issoire_l2c  ea70d7e376c7    hold cell trade      -2.096    -1976.0    n/a      n/a       0     n/a
top-27      issoire_l2c  ea70d7e376c7    GDS                  -2.096    -1976      +0.034   n/a       n/a   3,039,300
top-28a     issoire_l2c  39e36b2b4294    detailed placement   -1.386    -1654.4    n/a      n/a       n/a   n/a
top-28b     issoire_l2c  a1f0f52b059e    detailed placement   -0.356    -27.9      n/a      n/a       n/a   n/a
top-28      issoire_l2c  a1f0f52b059e    clock roots          -1.000    n/a        -1.104   n/a       n/a   n/a
top-28      issoire_l2c  a1f0f52b059e    clock tree repair    -0.542    -32.0      +0.092   n/a       n/a   n/a
top-28      issoire_l2c  a1f0f52b059e    global route         -0.832    -78.4      -0.665   0         n/a   n/a
top-28      issoire_l2c  a1f0f52b059e    detailed route       -0.180    -0.6       -0.568   n/a       0     n/a
route-17    l2c_bank     b067a6b847e7    GDS and views        +0.080    0.0        +0.032   0         0     469,780
top-29a     issoire_l2c  6ccdd2b21908    detailed placement   -1.543    -326.2     n/a      n/a       n/a   n/a
top-29b     issoire_l2c  a1f0f52b059e    detailed placement   -0.553    -10.7      n/a      n/a       n/a   n/a
top-29      issoire_l2c  6ccdd2b21908    detailed placement   -0.951    -28.8      n/a      n/a       n/a   n/a
top-29      issoire_l2c  6ccdd2b21908    clock roots          -1.221    n/a        -1.273   n/a       n/a   n/a
top-29      issoire_l2c  6ccdd2b21908    clock tree repair    -1.051    -13.0      +0.102   n/a       n/a   n/a
top-29      issoire_l2c  6ccdd2b21908    global route         -1.047    -137.4     -0.688   97        n/a   n/a
top-29      issoire_l2c  6ccdd2b21908    detailed route       -0.366    -9.2       -0.581   n/a       0     n/a
route-18    l2c_bank     b067a6b847e7    GDS and views        +0.080    0.0        +0.032   0         0     469,780
top-30      issoire_l2c  6ccdd2b21908    detailed placement   -0.951    -28.8      n/a      n/a       n/a   n/a
top-30      issoire_l2c  6ccdd2b21908    detailed route       -0.366    -9.2       -0.581   n/a       0     n/a
top-30      issoire_l2c  6ccdd2b21908    channel ECO (trial)  -2.583    -32.8      n/a      n/a       0     n/a
top-30      issoire_l2c  6ccdd2b21908    hold cell trade      -0.343    -7.8       +0.021   n/a       0     n/a
top-30      issoire_l2c  6ccdd2b21908    GDS                  -0.343    -3.3       -0.379   n/a       0     n/a
top-30b     issoire_l2c  6ccdd2b21908    GDS (trial)          -0.984    n/a        -0.044   n/a       0     n/a
==========  ===========  ==============  ===================  ========  =========  =======  ========  ====  ========
