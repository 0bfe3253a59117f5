.. ============================================================================
.. flow-01-repeatable-stages.rst : stage repeats, thread count, ECO procedures
.. ============================================================================

==================================================================
Run flow-01: repeatable stages and shared ECO procedures
==================================================================

1 Runs
======

Every run below was made outside make, with the stage's script and the
environment that its make rule gives, on copies of the working build's
partition databases (route-07d): the scan-stitched placement
``3_2_stitch.odb`` and the detailed route ``5_2_detail_route.odb``. The
working runs use 8 threads, and these used 1, 2 or 4 beside other runs.
A database is compared by its SHA-256 and, for the placement runs, by a
sorted list of every instance's master, location and orientation and every
net's pins, written after each command of the stage.

2 Detailed placement
====================

The partition that ``make signoff`` rebuilt on a clean clone of commit
2340c65 (clean-b) has the same netlist and the same databases as the working
build from synthesis through scan stitching (``3_2_stitch.odb``, SHA-256
``0af09b4829204222...`` in both), and its detailed placement is the first
database that differs (``84ff3ee60a8e3a41...`` against
``7c1a569112b20158...``).

Two runs of the partition's detailed placement stage at once, at 2 threads,
were identical after ``repair_design``, the tie repair, legalization,
``repair_timing`` and the second legalization, and differed after
``optimize_mirroring``:

.. code-block:: text

   run a:  [INFO DPL-0020] Mirrored 11062 instances
           [INFO DPL-0022] HPWL after           1429671.6 u
   run b:  [INFO DPL-0020] Mirrored 11062 instances
           [INFO DPL-0022] HPWL after           1429662.6 u

   < fill_data_q\[124\]$_DFF_PN0_ sg13g2_sdfrbpq_1 1760640 132300 R180
   > fill_data_q\[124\]$_DFF_PN0_ sg13g2_sdfrbpq_1 1760640 132300 MX

A third run at 4 threads mirrored 11,063 instances. The database before
mirroring, written out and read in a new session, was mirrored the same way
on every run: three at once at 1 thread and three in a row at 4 threads all
mirrored 11,060 instances and gave one digest, also after a legalization in
the same session. The result of ``optimize_mirroring`` therefore depends on
the state that the repairs leave in the session, and not on the thread
count. The stages that mirror (detailed placement, the repair after the
tree and the hold stage) now save their database and mirror it in a session
of its own (``save_stage_mirrored`` and ``flow/common/mirror.tcl``). The
top's hold stage mirrors once, at the end of its shift pass, where it
mirrored after each pass before. The reports that these stages write before
saving are now taken before mirroring.

The results after the change are given below.

==========================================  =======  ==============================
Run                                         Threads  Output database (SHA-256)
==========================================  =======  ==============================
detailed placement, first run               4        ``5c0cfb6e91378e0d...``
detailed placement, second run              4        ``5c0cfb6e91378e0d...``
detailed placement                          2        ``5c0cfb6e91378e0d...``
clock tree on that output, first run        4        ``1450e808cbd0982a...``
clock tree on that output, second run       4        ``1450e808cbd0982a...``
==========================================  =======  ==============================

Each run of the placement stage mirrored 11,060 instances and took about
18 s.

3 Thread count
==============

The table lists where a stage's thread count was set before this change and
where it is set now. The detailed router, global router, placer and repairs
of this OpenROAD take no thread option of their own and follow
``set_thread_count``.

=============================================  ============================  ============================
Place                                          Before                        Now
=============================================  ============================  ============================
``openroad -threads`` of each stage            8 in ``flow/flow.mk``         ``FLOW_THREADS`` (8) in
                                                                             ``flow/flow.mk``, hashed
                                                                             into every stage
``set_thread_count``                           8 in ``setup.tcl``            ``FLOW_THREADS``
sub-sessions (extraction, shift hold pass)     8 in each script              ``FLOW_THREADS``
ORFS ``NUM_CORES``                             8 in each ``config.mk``       ``FLOW_THREADS``
Yosys thread pool                              the machine's cores           ``YOSYS_MAX_THREADS``, set to
                                                                             ``FLOW_THREADS``
``make -j`` of ``make signoff``                the caller's (2 on the        1 for the build
                                               clean clone)
``signoff run -j``                             8, or the environment's       8 (``JOBS`` in the Makefile)
                                               ``JOBS`` (6 on the clean
                                               clone)
floorplan check, partition SPEF, route check   8                             ``FLOW_THREADS``, ``JOBS``
=============================================  ============================  ============================

A missing ``FLOW_THREADS`` stops a stage (FLW-0093) and synthesis. The own
checks under ``scripts/`` keep their own counts, since they only read a
layout.

4 Shared ECO procedures
=======================

``eco.tcl``, ``eco_trim.tcl`` and ``eco_setup.tcl`` take their opening,
extraction, slack reports, buffer removal, changed-net search and
incremental route from ``flow/common/eco_procs.tcl``, which also holds the
chained rebuffer removal of the repair after the tree. The partition's ECO
stages were run at 2 threads from route-07d's detailed route with the
scripts before and after the change, on the settings before the new repair
margins.

=====================================  ====================  ====================  ====================
Figure                                 Scripts before        Scripts after         route-07d (8 threads)
=====================================  ====================  ====================  ====================
``5_3_eco``: hold cells shortened      4                     4                     n/a
``5_3_eco``: nets routed again         508                   508                   508
``5_3_eco``: markers                   0                     0                     0
``5_3_eco`` database                   ``e4bf8d82c6e3de27``  ``e4bf8d82c6e3de27``  ``e4bf8d82c6e3de27``
``5_4_eco``: nets routed again         11                    11                    11
``5_4_eco``: markers                   0                     0                     0
``5_4_eco`` database                   ``0744527bedb5c64f``  ``0744527bedb5c64f``  ``0744527bedb5c64f``
=====================================  ====================  ====================  ====================

Both stages wrote at 2 threads, with either set of scripts, the databases
that route-07d's run wrote at 8 threads, so they repeat, detailed routing
included, and do not depend on the thread count.

The slack that a stage reports at its end is read in the session that made
the edits, and it is not repeatable: on the same ``5_3_eco`` database it
read -0.045 ns here and +0.012 ns in the working build's log of that stage,
and a new session on that database (the start of ``5_4_eco``) read -0.045 ns
in both. Each stage took about 15 and 7 minutes at 2 threads.

The top's routed stages were first opened on copies of the working build's
``5_2_detail_route.odb`` and ``5_3_trim.odb`` (top-18) at 2 threads, with
the first edit of each stage replaced by a report and a stop, and then run
to the end at 2 threads. Their figures are those of the working runs' logs
(top-18 and top-19, at 8 threads), as given below, and each wrote the
working run's database.

==========================================  ==========================  ==========================
Figure                                      Working run (top-18)        Shared procedures
==========================================  ==========================  ==========================
``5_3_trim``: fast hold after extraction    -0.064 ns                   -0.064 ns
``5_4_setup``: slow setup after extraction  -0.130 ns, TNS -1.450 ns    -0.130 ns, TNS -1.450 ns
``5_4_setup``: single-pin buffers found     11                          11 (the same cells)
``5_3_trim``: cells out, nets routed again  4, 274, 0 markers           4, 274, 0 markers
``5_3_trim`` database                       ``734cd40ebd7d3e25``        ``734cd40ebd7d3e25``
``5_4_setup``: resized, nets routed again   1, 13, 0 markers            1, 13, 0 markers
``5_4_setup``: setup after its route        +0.065 ns                   +0.065 ns
``5_4_setup`` database                      ``b34075d497a30e0b``        ``b34075d497a30e0b``
==========================================  ==========================  ==========================

The two stages took 24 and 25 minutes at 2 threads beside other runs.

5 Capacitance margin trials
===========================

The partition's first ECO stage was run from route-07d's detailed route at
2 threads with other capacitance settings, and its output read with the
slow corner of its own extraction. That extraction read route-07d's worst
pin at 288 fF, where sign-off read 287.8 fF. The pin ``wire6170/X`` is not in
the detailed route; it is a ``sg13g2_buf_1`` that the stage's
``repair_design`` puts on a net of about 700 um, whose routed load then
passes the 270 fF that the repair aimed at. The clean rebuild's
``wire6177/X`` (318.9 fF at sign-off) is the same kind of cell on the same
kind of net.

=========================================  ======================  ===========================
Setting                                    Worst capacitance pin   Capacitance violations
                                                                   found by the repair
=========================================  ======================  ===========================
10% (route-07d)                            ``wire6170/X``, 288 fF  29, 38 buffers inserted
20%                                        ``wire6170/X``, 327 fF  54, 61 buffers inserted
10%, no ``sg13g2_buf_1`` in the repair     see below               29, 38 buffers inserted
=========================================  ======================  ===========================

With ``sg13g2_buf_1`` kept out of the repair (``eco_repair_dont_use``), the
worst capacitance slack after the stage is 19 fF, on a tag macro's output
(``u_tag1.u_macro/A_DOUT[11]``, 45 fF against 64), so every pin with the
300 fF limit reads at most 281 fF. The stage routed 626 nets again (508
before), ended with 0 markers after two antenna rounds, and its own report
read setup +0.018 ns and hold +0.039 ns, with the worst slew 2.255 ns. The
partition's settings take this form. Both ECO stages with it are compared
below with route-07d's, each figure from the stage's own extraction at the
slow corner for setup, slew and capacitance and at the fast corner for hold.

=====================================  ====================  ===========================
After ``5_4_eco``                      route-07d (10%)       10%, no ``sg13g2_buf_1``
=====================================  ====================  ===========================
nets routed again, first and second    508, 11               626, 37
markers                                0                     0
setup                                  +0.029 ns             +0.022 ns
hold                                   +0.043 ns             +0.039 ns
worst slew                             2.236 ns (1)          2.255 ns
worst capacitance slack                12 fF (1)             19 fF, on a 64 fF macro pin
=====================================  ====================  ===========================

(1) After the first stage; sign-off of route-07d read 2.240 ns and 287.8 fF.
The run has not been through the finish stage or sign-off.

6 Not run
=========

- No stage was run at 8 threads after the change, and only the stages above
  were repeated. A clean rebuild may still differ in a stage that was not.
- No build has been made with the repair margins of the specification
  (section 7.4).
