.. ============================================================================
.. bank-route-10-electrical-and-branch.rst : electrical stage, earlier branch
.. ============================================================================

=====================================================================
Runs route-10 and route-10b: electrical stage and an earlier branch
=====================================================================

1 Cause
=======

Route-09f's sign-off failed the electrical check on three pins that the ECO
stages' own extraction read inside their 10% margins:

::

    slew        _17423_/C       2.847 ns   limit 2.507   sg13g2_nand2_1 driving 355 um
    slew        _17422_/Y       2.824 ns   limit 2.507
    capacitance fanout3012/X    357.6 fF   limit 300     sg13g2_buf_1, 8 loads over 412 um
    capacitance _17422_/Y       304.5 fF   limit 300

The ECO stages judge the nets that ``repair_design`` changes on its own wire
estimates, and their setup repair can take a buffer out of a long net after
it. The partition's port register branch also reached its registers at 1.37
to 1.43 ns, which left the crossing registers of the top too far ahead of
them (crossing-skew check).

2 Fix
=====

- A stage ``5_5_electrical`` after the two ECO stages reads the extracted
  wires and lists every pin over the Liberty limits tightened by 25% (slew,
  1.881 ns) and 20% (capacitance, 240 fF). A driver on a net that reaches
  further than the repeater spacing gets repeaters on the straight way to
  its loads; a shorter one is sized up, or buffered where no stronger cell of
  its kind exists. Only new and resized cells move in legalization, and only
  the changed nets are routed again. The stage then extracts again and warns
  on every pin over the untightened limits.
- The branch is stopped one delay buffer earlier: ``port_register_skew`` goes
  from 0.85 to 1.0 ns (route-10) and, in trial route-10b, to 1.1 ns.

The stage's first run strung four buffers in a row behind each driver,
because a driver's old net keeps its extracted wire in the session and still
reads over the limit after a buffer is put in; the last buffer of each chain
then drove up to 410 fF (an input pin's reset net of 1,700 um, and data nets
of 1,400 um). Each driver is now buffered once. In route-10b the stage with
a repeater spacing of 450 um stopped in its detailed route (one worker at
12 GB for 25 minutes in the third pass, 62 markers); with 500 um it routed
clean.

3 Results
=========

Both runs start from the same placement (RTL of commit 8003a45). Timing is
the flow's own extraction at the slow corner for setup and the fast corner
for hold; the branch is on placement estimates after the tree.

==========================================  ======================  ======================
Figure                                      route-10                route-10b (trial)
==========================================  ======================  ======================
port_register_skew                          1.0 ns                  1.1 ns
branch delay buffers, estimate              4, 1.238 to 1.305 ns    3, 1.103 to 1.170 ns
hold cells after the tree                   520                     567
global route                                setup +0.208, hold      setup +0.297, hold
                                            +0.062                  +0.062
detailed route                              setup +0.101, hold      setup +0.131, hold
                                            +0.039                  +0.046
after the ECO stages                        setup +0.124, hold      setup +0.144, hold
                                            +0.038                  +0.054
electrical stage, pins over tightened       80, then 17             66, then 30
repeaters and buffers                       63 (46 drivers)         49
after the electrical stage                  setup +0.098, hold      setup +0.132, hold
                                            +0.036, 0 markers       +0.051, 0 markers
pins over the untightened limits            0                       2 (310 and 300.4 fF)
slow view clock tree path                   1.097 to 1.581 ns       0.983 to 1.563 ns
==========================================  ======================  ======================

Sign-off of route-10 (``signoff run --record``, partition flow of commit
a691339) ends SIGNOFF OPEN l2c_bank: 28 checks pass, electrical
and slack among them (setup +0.098 ns, hold +0.036 ns), and the die-area
goal stays open under its pending row. The earlier sign-off run of the same
build without ``--record`` failed the record check only, on the figures
that the lookup slot moved (19,318 cells against 18,245 recorded for
route-07d, 445,150 um2 of cell area against 427,514).

4 Repeatability
===============

Three builds of the partition made on this machine from empty build folders,
at 8 threads (route-09f's settings, route-10 and route-10b), wrote the same
netlist and the same databases from synthesis to detailed placement (SHA-256
``542408a648443418...`` for ``1_synth.v``, ``76111e45f535442d...`` for
``3_3_detail_place.odb``). The first of them, with route-09f's settings, read
the same slack after detailed routing as route-09f had on another machine
(setup +0.073 ns, hold +0.026 ns).

5 Not done
==========

Route-10b's two capacitance misses (an electrical buffer and the bank_clk
leaf ``clkbuf_6_60__f_bank_clk``, which the stage leaves alone as a clock
net) are not repaired, and route-10b was not signed off. It served the top
trial top-22 (run record top-21). The first version of the stage
was not kept.
