.. ============================================================================
.. top-21-divider-mux-and-crossings.rst : runs top-21 and top-22
.. ============================================================================

=====================================================================
Runs top-21 and top-22: divider multiplexer and crossing registers
=====================================================================

1 Runs
======

- **top-21**: the RTL of commits 8003a45 (request slot) and 49270c1
  (divider clock multiplexer), the top flow of commit 1998b63, over the
  partition of route-10, from synthesis to GDS under make on 8 threads in
  an empty build folder. Sign-off ``signoff run --record``.
- **top-22** (trial): top-21's placement over route-10b (branch one delay
  buffer shorter), with the crossbar's crossing registers aimed at 3.05 ns
  on placement estimates in place of 2.8. Not signed off.

2 Causes and fixes
==================

The first clock tree of top-21 put the partitions' clock pins at 5.15 ns
and core_clk's registers at a mean of 3.23 ns on estimates. With the
divider's new clock multiplexer on both core_clk and core_clk_int, the tree
builder saw child trees of core_clk that end at the divider and balanced
them against the partitions' clock pins behind it:

::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 50 delay buffers
    end: delaybuf_49_core_clk -> clkbuf_1_0__f_core_clk     (the divider's A0)
    end: delaybuf_24_core_clk -> clkbuf_0_core_clk_int       (the whole core tree)

The top's clock tree stage now takes the multiplexer's inputs off those
nets while the tree is built and joins them again after it, A0 behind the
core_clk tree's root buffer (``flow/issoire_l2c/cts.tcl``). The clock roots
stage then joins A1 to a leaf net of the core tree; its first version looked
for nets named ``clknet_leaf_*_core_clk_int`` while the builder names them
``..._core_clk_int_regs`` and stopped with FLW-0078.

3 Results
=========

=======================================  ======================  ======================
Stage (slow corner setup, fast hold)     top-21                  top-22 (trial)
=======================================  ======================  ======================
detailed placement                       -0.998 ns, TNS -78.5    same database
partition clock pins, estimate           2.20 to 2.23 ns         2.20 to 2.24 ns
crossing registers, estimate             2.70 to 2.95 ns         2.95 to 3.05 ns
late leaf branches                       15, 15 cells            257, 502 cells
core_clk registers, estimate mean        2.76 ns                 2.78 ns
after the repair that follows the tree   -0.983 ns, TNS -77.6    -0.983 ns, TNS -108.3
hold cells (func and shift passes)       1,771 and 404           1,285 and 409
global route                             -0.643 ns, TNS -183.8,  -0.593 ns, TNS -175.1
                                         0 overflow
detailed route                           +0.008 ns, 0 markers    -0.150 ns, TNS -1.97
trim stage (hold, fast corner alone)     -0.021 to +0.076 ns,    -0.015 to +0.032 ns,
                                         1 hold cell             2 hold cells
setup ECO stage                          -0.001 to +0.080 ns     -0.190 to -2.450 ns
=======================================  ======================  ======================

Sign-off of top-21 (``signoff run --record``, configuration of commit
89d4415):

::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 3570 s     (density not checked)
    PASS  lvs          10 of 10 items passed
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row issoire_l2c:clocks: remove the row
    FAIL  levels       0 of 1 items passed
            fail l2c_bank: build/signoff/release-l2c_bank/report.json says FAIL
    OPEN  goals        1 of 3 items passed            (die area 10,849,040 um2, bank rate 2,700 MB/s)
    figures: ... setup_slack_ns=0.080041 hold_slack_ns=0.037901 cell_area_um2=1.7258e+06 power_mw=350.14
    SIGNOFF FAIL issoire_l2c (not signed off): 26 passed; failed: clocks, levels; open: design, goals

The two failures come from the run's surroundings. The shift-mode clock row
was removed from the pending list (commit 8149166), after which ``--only
clocks`` passed 16 of 16. The levels check had read the report of the
partition's ``--release`` run, which had been written to a folder of its
own beside the partition's ordinary run; with that folder moved away it
reads the ordinary run and is OPEN. A full sign-off run of the top after
both changes was not made.

The own checks on top-21 over route-10, from the sign-off runs' netlists and
parasitics:

::

    flat-timing: PASS setup WNS +0.080 ns (func/slow core_clk), hold WNS +0.036 ns (func/fast bank_clk0)
    recovery-removal: PASS 27423 endpoints, recovery WNS +0.822 ns, removal WNS +0.087 ns
    clock-insertion-skew: PASS core_clk 2.57/0.36, bank_clk0 3.56/0.51, cfg_clk 2.42/0.02, dma_clk 2.15/0.18
    copy        launch   first    last  capture   first    last  spread  limit
    u_bank0        321   2.392   2.540      322   3.048   3.111   0.719   0.30
    u_bank1        321   2.373   2.459      322   3.064   3.127   0.754   0.30
    u_bank2        321   2.325   2.482      322   3.015   3.078   0.753   0.30
    u_bank3        321   2.379   2.570      322   3.046   3.109   0.730   0.30

4 Crossing skew
===============

The spread fell from 1.20 to 1.25 ns (top-19) to 0.72 to 0.75 ns, since
the partition's port registers now sit on their branch 1.097 ns behind the
clock pin. The partition pin itself is reached about 1.95 ns after core_clk
(3.05 ns at the port registers less the branch), and core_clk's insertion
limit of 2.7 ns leaves the crossbar's registers at least 0.35 ns ahead of
them whatever the clock roots stage aims at.

Trial top-22 aimed the crossing registers at 3.05 ns on estimates over
route-10b, whose branch is 0.983 ns long (slow view). Its routed setup ECO
stage took the worst setup slack from -0.190 to -2.450 ns, and the flat
checks on its flow databases (``FLAT_FROM=flow``) first read figures that
did not fit the stages' reports. Both causes were found afterwards
(section 6): top-22 misses setup and the core_clk insertion limit, and its
crossing registers lie 0.47 to 0.53 ns apart.

5 Not done
==========

No clean clone ran ``make signoff`` on this commit. The bank clock's path
from core_clk to the partition pins (the divider, the stop gates and about
1,000 um of repeated route) was not shortened, which is what the crossing
skew now needs.

6 Trial top-22, measured again
==============================

The flat checks with ``FLAT_FROM=flow`` write the netlists and SPEF of the
two final databases themselves (``scripts/sta/write_netlist.tcl``). They
extracted with the kit's magic rules files, which on top-21 gave 3,695 pF
of net capacitance at the slow corner against sign-off's 1,146 pF read at a
unit of 1.12 pF, and put the crossbar's crossing registers 3.7 to 4.2 ns
after core_clk. The script now runs the flow's own extraction
(``flow/common/extract.tcl``, the kit's nominal rules scaled by 1.12 and
0.88 as sign-off does). On top-21 over route-10 it then gives the same
figures as the sign-off parasitics, to the last digit printed:
crossing skew 0.719, 0.754, 0.753 and 0.730 ns, clock insertion and skew
as in section 3, flat timing setup +0.080 ns and hold +0.036 ns.

Read so, top-22 over route-10b gives:

::

    copy        launch   first    last  capture   first    last  spread  limit
    u_bank0        321   2.533   2.675      322   2.964   3.021   0.489   0.30
    u_bank1        321   2.516   2.640      322   2.924   2.981   0.465   0.30
    u_bank2        321   2.451   2.687      322   2.920   2.977   0.525   0.30
    u_bank3        321   2.496   2.706      322   2.921   2.978   0.481   0.30
    clock-insertion-skew: FAIL insertion/skew ns: core_clk 2.71/0.55, bank_clk0 3.57/0.61,
      bank_clk1 3.53/0.61, bank_clk2 3.53/0.61, bank_clk3 3.53/0.61, cfg_clk 2.42/0.01,
      dma_clk 2.14/0.17; first fault: core_clk insertion 2.706 ns over 2.7 ns
    flat-timing: FAIL setup WNS -1.479 ns (func/slow core_clk), hold WNS +0.051 ns
      (func/fast bank_clk0); 3 endpoints

The crossing registers come 0.2 to 0.25 ns closer than in top-21: the
crossbar's registers are later (2.45 to 2.71 ns) and the partition's port
registers earlier (2.92 to 3.02 ns). The crossbar's latest register
already breaks core_clk's insertion limit of 2.7 ns and its skew limit of
0.5 ns, so the clock roots stage cannot aim them later.

The setup miss is the setup ECO stage's. It took out 19 buffers with one
load on the failing paths, among them ``wire47748``, a buffer on a long
route, after which its report read -2.448 ns against -0.190 before; its
sizing then changed nothing. On the routed result the worst path runs from
``u_dma_port.u_snoop.alloc_line[21]`` to ``alloc_line[12]``, and
``_206836_`` (``sg13g2_nand3_1``) drives 251 fF alone, at a slew of
3.38 ns and a delay of 2.58 ns. The stage keeps a removal whatever it does
to the slack. In top-21 the same step took six buffers out and the slack
from -0.001 to +0.080 ns. The stage is not changed in this round.

What the crossing skew still needs, read from top-21's flat timing at
the slow corner: the partition's clock pin is reached 1.84 ns after
core_clk (divider multiplexer 0.62, divider clock to output and its buffer
1.18, bank multiplexer 1.39, stop gate 1.63, repeater 1.80), the port
registers 1.27 ns after the pin and the partition's latest clock pins
1.72 ns after it. The bank clock's skew limit of 0.7 ns keeps the port
registers at least 1.02 ns behind the pin, so they cannot lie earlier than
about 2.86 ns. The crossbar's registers may lie no later than 2.7 ns. So
all 643 registers of a copy would have to fit in 2.56 to 2.86 ns, each side
within 0.1 to 0.15 ns, at the limit of both budgets. Closing the 0.3 ns
needs a shorter partition tree, which allows an earlier branch, or a
shorter path from core_clk to the partition pins.

