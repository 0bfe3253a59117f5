.. ============================================================================
.. bank-route-08-port-branch-trial.rst : partition trial with its input port
.. registers on a branch of their own, not landed
.. ============================================================================

==================================================================
Run route-08: input port registers on an early branch, not landed
==================================================================

1 Purpose
=========

The clock latency budget of the specification puts the partition's port
registers on the first branch of its tree, the far flops and the SRAM clock
pins later, within the 0.7 ns bank skew. The stock tree builder hangs every
sink at its leaves: the slow view of route-07d gives the clock tree path from
``bank_clk`` as 1.22 to 1.45 ns, and flat timing of top-17 puts the
partitions' port registers 1.21 to 1.27 ns after the crossbar's registers
that feed them (design review I3, limit 0.3 ns). The trial moved the input
port registers onto a branch of their own and was judged at the global
route stage. It ran from route-07d's detailed placement in a build folder of
its own, on 8 threads, with the top's run top-18 beside it.

2 Change tried
==============

The clock tree stage, once the stock tree and the root buffer at the pin
were built, took the registers whose D pin an input port reaches through
buffers or inverters (322: the request, fill and control inputs) off their
leaves and clocked them from a tree of their own on the net of the pin's
root buffer: 41 ``sg13g2_buf_8`` over at most 8 registers lying close
together, and 6 ``sg13g2_buf_16`` over those. Straight off the root buffer
the branch reached its registers 1.86 ns ahead of the latest leaf at the
slow corner on placement estimates (0.23 against 2.08 ns), beyond the 0.7 ns
skew limit, so ``sg13g2_buf_4`` cells were put in one by one at the top of
the branch until its earliest register lay within 0.65 ns of the latest
other clock pin: five, which put the registers at 1.46 to 1.64 ns against
2.08 ns. The code and settings are on branch ``bank-port-branch`` (commit
4fcadf4), not on main.

Sign-off's clock check holds the registers on port paths within 0.5 ns of
the mean clock arrival of the partition's registers (3% of the period, or
500 ps with macros), so the branch cannot lead the leaves by much more
than the trial's 0.65 ns on estimates.

3 Results
=========

==========================================  ===============  ===============
Figure                                      route-07d        route-08
==========================================  ===============  ===============
repair after the tree: hold buffers         570              356
repair after the tree: setup, slow          -0.018 ns        -0.010 ns
global route stage: hold endpoints to       52, -0.038 ns    293, -0.052 ns
repair (fast corner, global-route wires)
cells that its hold repair put in           58               301
legalization after that repair: mean and    0.1 um, 62 um    3.5 um, 154 um
largest displacement
incremental global route                    routed           GRT-0232
==========================================  ===============  ===============

The global route stage's repair put 301 ``sg13g2_dlygate4sd3_1`` cells into
the port register column (its table's buffer column read 1; the instance
count went from 23,604 to 23,905 in a rerun of the stage up to that repair,
which also found the placement illegal after it, DPL-0033). Their
legalization moved the column's cells 3.5 um on average, and after 10 extra
rounds the incremental global route stopped:

::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The worst hold endpoints lie on the input ports themselves
(``in_valid_q/D``, ``in_wdata_q[2]/D``). Why the global-route wires left so
many more of them than the placement estimates, on which the repair after
the tree had met hold with its margin, was not established: the port
budgets count from the mean clock arrival, and the branch's delay was set on
slow-corner placement estimates alone, which is one reading that was not
checked.

4 Decision
==========

Not landed; the partition stays at route-07d, and the top's run top-18 uses
its views. A next trial would set the branch's delay at both corners, on
wires that the global route estimate would give, or repair the input ports'
hold at the repair after the tree with a margin that covers the change to
global-route wires, so that the hold cells go in before global routing. The
crossing skew of design review I3 stays open, and a branch alone would not
close it. On top-17's routed wires the partition pins are reached at about
2.0 ns; the top's crossing registers are capped by core_clk's limits (2.7
ns, and 0.5 ns of skew over registers from 1.93 ns), so the port registers
would have to lie at most 0.7 to 1.0 ns behind the pin, while sign-off's
clock check keeps them within 0.5 ns of the mean of the partition's
registers, which lies about 1.3 ns behind the pin: at most 0.2 ns lies
between the two bounds.
