.. ============================================================================
.. release-1.0-clean-run.rst : runs rel-b and rel-t, the run of release 1.0
.. ============================================================================

=====================================================================
Runs rel-b and rel-t: make signoff on a clean clone, release 1.0
=====================================================================

1 Run
=====

``make signoff`` on a clean clone of commit 755760e, on a machine of 15
cores with nothing else running apart from one run of ``.ci/run`` in its
first ten minutes, from an empty build folder. The Makefile builds one
stage at a time at the committed 8 threads (``FLOW_THREADS``), then runs
``signoff run`` on each level at ``-j 8``, every own check and ``make
handoff``. Commit 755760e is the flow, RTL and sign-off configuration of
route-10 and top-21; it changes from them only the flat timing's input
script for ``FLAT_FROM=flow``, which ``make signoff`` does not use.

``signoff run --release`` was run beside it on each level, into folders
of their own outside the build folder, at ``-j 6``: on the partition as
soon as its GDS stood, on the top as soon as the partition's sign-off run
had ended.

=========================  ==========  =====================================
Step                       Ended at    Took
=========================  ==========  =====================================
start                      20:33:51
partition GDS and views    21:22:41    49 min (synthesis to views)
top GDS                    23:51:42    2 h 29 min (synthesis to GDS)
partition sign-off         00:07       about 15 min
top sign-off               01:07       about 60 min (DRC 3,399 s)
own checks and hand-off    01:35:23    28 min; 5 h 1 min 32 s in all
=========================  ==========  =====================================

2 The builds repeat route-10 and top-21
========================================

Every stage report that the flow writes gave the figures of route-10 and
top-21 (run records bank-route-10 and top-21):

==================================  ===================  ===================
Stage report                        rel-b / rel-t        route-10 / top-21
==================================  ===================  ===================
partition, global route             setup +0.208 ns,     +0.208, +0.062
                                    hold +0.062 ns
partition, after the electrical     setup +0.098 ns,     +0.098, +0.036
stage                               hold +0.036 ns, 0
                                    markers
top, global route                   setup -0.643 ns,     -0.643, -183.8
                                    TNS -183.8 ns
top, routed trim stage              hold -0.021 then     the same
                                    +0.076 ns, 2 cells
                                    out
top, setup ECO stage                -0.001 ns, 6         the same
                                    single-load buffers
                                    out, +0.080 ns
==================================  ===================  ===================

The partition's picture after routing, rendered from this run's final DEF
by ``scripts/layout_png.py``, is byte for byte the committed one of
route-10 (``runs/img/l2c_bank_routed.png``).

The partition's electrical stage took 25 minutes (20:57 to 21:22): as
in route-10 it found 80 pins over the tightened limits and left 17 (none
over the untightened ones), and its detailed route ran twice in full, pin
access included, around one antenna round. Its log showed no new line for
about 20 minutes while the router ran on about two threads (a stack read
with gdb showed the pin access); the stage ended normally.

3 Sign-off
==========

Partition, ``make signoff``'s run (rel-b)::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  goals        0 of 1 items passed
            fail die_area_um2: 1.9836e+06 (at most 1.942e+06) [open: ...]
    PASS  record       15 of 15 items passed
    figures: synth_cells=19318 die_area_um2=1.9836e+06 cell_area_um2=4.4515e+05
      power_mw=40.426 setup_slack_ns=0.098352 hold_slack_ns=0.035842
    SIGNOFF OPEN l2c_bank (not signed off): 29 passed; open: goals;
      not applicable: frozen, rebuilt, levels, faults

Top, ``make signoff``'s run (rel-t)::

    OPEN  design       13 of 14 items passed
            fail bench/inside: 2 places where the bench reaches inside the
            design: tb/l2c_bank_probe.sv:151 bind RM_IHPSG13_1P_2048x64_c2_bm_bist,
            tb/l2c_bank_probe.sv:152 bind l2c_bank [open: tool: ...]
    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 3399 s
    PASS  lvs          10 of 10 items passed
    OPEN  levels       0 of 1 items passed
            fail l2c_bank: build/signoff/l2c_bank/report.json says OPEN
    OPEN  goals        1 of 3 items passed
            fail bench_bank_mbyte_per_s: 2700 (at least 5600) [open: ...]
            fail die_area_um2: 1.0849e+07 (at most 1.069e+07) [open: ...]
    PASS  record       20 of 20 items passed
    SIGNOFF OPEN issoire_l2c (not signed off): 28 passed; open: design,
      levels, goals; not applicable: frozen, rebuilt, faults

The top's figures: 132,233 cells synthesized (64,503 buffers and ties
aside, 13,627 flops), die 10,849,040 um2, cells 1,725,800 um2, power 350.1
mW at the typical corner (88.9 mW in the clock network), setup +0.080 ns,
hold +0.038 ns, bank rate 2,700 MB/s, port rate 2,336 MB/s, hit latency 16
core cycles. Static IR drop: top VDD 0.130% (1.56 mV), VSS 0.188% (2.25
mV); partition VDD 0.077% (0.93 mV), VSS 0.068% (0.82 mV).

``signoff run --release``, each into a folder of its own outside the build
folder::

    SIGNOFF FAIL l2c_bank (not signed off): 29 passed; failed: goals;
      not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL issoire_l2c (not signed off): 28 passed; failed: design,
      levels, goals; not applicable: frozen, rebuilt, faults

Coverage of the first bench alone: top 99.4% of lines and 98.3% of
branches, partition 99.4% and 98.9%. Mutants of the first bench alone: top
30 of 30 and 18 of 20 control (survivors: the write-merge buffer's head
drop and the configuration slave's ``~ack``), partition 27 of 30 and 20 of
20 control (survivors: ``in_valid_q`` without reset and two in
``in_behind``).

4 Own checks
============

Every own check of ``make signoff`` ran on the final databases of this
run. Six of them (flat timing, recovery and removal, clock insertion and
skew, crossing skew, hold-buffer share, utilization) first ran their bad
case, which failed as it must. Their verdict lines::

    scan-shift: PASS 12 chains of issoire_l2c, lengths 1863 1863 1863 1863
      1863 1863 1863 1863 6362 6363 106 796
    reset-sim: PASS 50 control outputs known by core cycle 1 after release
    restart-latency: PASS worst 3.0 bank cycles from the wake (1.5 from the
      request register), limit 3, 40 restarts, 4 banks, both phases, RTL
    restart-latency: PASS worst 1.5 bank cycles from the wake (1.5 from the
      request register), limit 3, 39 restarts, 4 banks, final netlists
    tag-parity: PASS 3 seeds
    tag-init: PASS 2 runs from 4 starts of the macro contents each, final netlists
    cfg-ack-proof: PASS proved with abc pdr
    throughput: PASS bank_mbyte_per_s 2700, port_mbyte_per_s 2336
    bubbles: PASS 6 streams, no bubble where none is allowed
    flat-timing: PASS setup WNS +0.080 ns (func/slow core_clk), hold WNS
      +0.036 ns (func/fast bank_clk0)
    recovery-removal: PASS 27423 endpoints, recovery WNS +0.822 ns, removal
      WNS +0.087 ns
    clock-insertion-skew: PASS insertion/skew ns: core_clk 2.57/0.36,
      bank_clk0 3.56/0.51, bank_clk1 3.57/0.51, bank_clk2 3.52/0.51,
      bank_clk3 3.55/0.51, cfg_clk 2.42/0.02, dma_clk 2.15/0.18
    crossing-skew: FAIL spread ns: u_bank0 0.719, u_bank1 0.754, u_bank2
      0.753, u_bank3 0.730 (u_xbar.bank_req_wstrb[15] to u_bank0/in_wstrb_q[15])
    hold-buffer-share: PASS l2c_bank 2.06% (561 buffers), issoire_l2c 2.06%
      (2176 buffers) of cell area
    utilization: PASS l2c_bank 55.5% (52.1% of the core less macro
      footprints alone), issoire_l2c 63.1% (information)

The throughput and bubble runs pass as checks of the bench; the bank rate
of 2,700 MB/s misses its goal of 5,600 in sign-off's goals check (run
records rtl-01 to rtl-03). The crossing skew is the one own check that
fails, as in top-21 (run record top-21, sections 4 and 6).

5 Hand-off
==========

``make handoff`` wrote the 20 views of both levels with their checksums,
the tree reports and the SDC comparison::

    handoff: 20 views in build/handoff, checksums in build/handoff/MANIFEST.sha256
    clock-trees-test: PASS the bad case fails on its missing clocks, tree and resets
    clock-trees: PASS 9 clocks and 3 resets reported in build/handoff/trees
    sdc-check-test: PASS the bad case fails on its setup slack
    sdc-check: PASS l2c_bank func: the written file times as the committed one,
      setup +0.0984, hold +0.2088
    sdc-check: PASS issoire_l2c func: ... setup +0.0800, hold +0.3532
    sdc-check: PASS l2c_bank shift: ... setup +23.2889, hold +0.2088
    sdc-check: PASS issoire_l2c shift: ... setup +25.9120, hold +0.0854

``make signoff`` ended ``signoff: 1 failed`` (the crossing skew) with exit
status 2. The views are not committed; the tree reports were not excerpted
again, since the run repeats top-21, whose excerpts stand in
``runs/clock-trees-top-21.rst``.

6 What the run decides
======================

Release 1.0 is this run, on commit 755760e (tag ``v1.0``). It is not signed
off: the partition's and the top's die-area goals, the bank rate, the
bench's probes (a ``tool:`` row) and the top's levels check stay open in
sign-off, and the crossing skew among the own checks, each with its figure
in the README's release section.
