.. ============================================================================
.. bank-route-03-routable-floorplan.rst : partition floorplan that routes
.. ============================================================================

=================================================
Runs bank-08 to route-03: a partition that routes
=================================================

1 Runs
======

The partition RTL is that of commit ff552a1 (synthesis hash
``1c80453c2c5b``, the source state of bank-07). Runs bank-08 to bank-12 changed only the
floorplan and flow settings between them, each judged at global route, and
route-03 took the last of them through detailed routing, the ECO stage and
the finish stage. Every stage ran on 8 threads. The flow commits are afb22e0
and a9e33d2.

2 Global route over the data macros
===================================

bank-08 lowered the target utilization to 0.50, widened the pin column to
240 um and used the usual layer adjustments (0.65, 0.5 and 0.15). Global
route ended with 2,113 overflows, most of them on Metal5 over the data macros:

.. code-block:: text

   Metal5          197170         95163           48.26%             1 /  1 / 1768
   Total           542828        277928           51.20%             3 /  5 / 2113
   [ERROR GRT-0116] Global routing finished with congestion.

The overflowing nets ran from the input buffers at the east edge to port
registers up to 1,300 um to the west, for example ``req_wdata[110]`` from
(1,834, 680) to ``in_wdata_q[110]`` at (527, 95). The placer had pulled the
port registers towards their wide fanout, and their wires crossed the data
macros, where only Metal5 is free and the macro grid leaves it little room.

bank-09 set every port register down next to its pin before global
placement (464 registers) and held it there. The overflow rose to 4,306
(Metal5 3,194), now from pins between 600 and 800 um, whose nets still
crossed a data macro on their way to the datapath band. The hold repair also
put two ``sg13g2_dlygate4sd3_1`` on some input paths and legalized them up to
172 um away, which cost 0.72 ns of setup.

bank-10 kept the pins between 30 and 560 um, level with the band, and left
gaps between the port registers for their buffers. Overflow fell to 154, at
the corner where the pin column meets the band (capacity 20, usage 21 on
Metal3 and Metal5), and only one hold buffer was needed after the tree.
bank-11 gave Metal4 and Metal5 an adjustment of 0.05, and global route ended
with no overflow.

3 Utilization and legalization
==============================

The utilization check counts the macros' keep-out ring as taken. On bank-11
after repair it read 62.1% (57.6% without the ring) against the
specification's 56%, because the floorplan had assumed a placement growth of
1.08. bank-12 sizes the core with the ring counted and the growth measured on
bank-11 (1.25), for a target of 54%: the core grew from 1,839 x 983 um to
1,839 x 1,062 um.

``repair_design`` on global-route parasitics dropped a wire buffer on a route
over a data macro, more than 100 rows from a free row, and its own
legalization stopped (DPL-0036). The stage now legalizes again with a wider
search when that happens.

4 Detailed route and ECO
========================

route-03 routed clean after four passes of the detailed router (8,309
markers after the first, 0 after the fifth, 20 minutes). Timing from
parasitics extracted in a separate session then showed setup -0.468 ns and
hold -0.002 ns, with the SRAM data inputs (hold time 1.0 ns at the slow
corner) among the hold endpoints. The new ECO stage repaired hold and setup
on those parasitics, routed the 126 changed nets again and ended clean. An
extraction in the same session as the detailed router had shown other
figures (setup +0.491 ns, hold -0.604 ns), and the router then rejected that
database's wires at the SRAM pins as non-orthogonal (DRT-1010), so extraction
now runs in a session of its own.

The figures of each run are given below. Timing is at the slow corner for
setup and at the fast corner for hold, with 5% OCV and the specification's
uncertainty.

=========  ==============================  ========  ========  ========  ==========  =======
Run        Change                          Setup ns  Hold ns   Overflow  Core um     Markers
=========  ==============================  ========  ========  ========  ==========  =======
bank-08    utilization 0.50, column 240    -0.019    +0.048    2,113     1,839x983   n/a
bank-09    port registers at their pins    -0.537    -0.014    4,306     1,839x983   n/a
bank-10    pins 30 to 560 um, gaps         -0.077    +0.005    154       1,839x983   n/a
bank-11    Metal4, Metal5 at 0.05          -0.077    +0.005    0         1,839x983   n/a
bank-12    growth 1.25, keep-outs counted  +0.029    +0.059    0         1,839x1062  n/a
route-03   detailed route and ECO          +0.021    +0.031    0         1,839x1062  0
=========  ==============================  ========  ========  ========  ==========  =======

The setup and hold of bank-08 to bank-11 are after the repair that follows
the tree, with placement parasitics; bank-12 at global route; route-03 after
the ECO stage on extracted parasitics.

5 Sign-off of the partition
===========================

The first finish stage repaired antennas and routed again in a session of
its own. Sign-off on that database found 320 port nets without connected
parasitics, although LVS passed:

.. code-block:: text

   fail slow_1p08V_125C: 320 of 23673 loaded nets have no or partial parasitics
   (unrouted or open?): ctl_way_alloc[0], ctl_way_alloc[1], ...

The same nets were whole in the ECO stage's database, so antenna repair left
the finish stage, which now only reports; that database is route-03. The
power analysis had also rejected the parasitics, because the input diodes'
names (``antenna_req_wdata[100]``) read as nets in SPEF coupling entries, and
the ECO stage now renames them. Sign-off on route-03 read setup -0.759 ns at
the slow corner, where it takes the capacitance 12% above the kit's nominal
rules. The ECO stage was changed to read the extraction scaled the same way,
and its run on that basis is route-04. The sign-off run of route-04
(``signoff run --record``) gave the verdict below. DRC, LVS, IR drop, the
bench on the netlist, equivalence, and hold and setup in every other mode and
corner passed.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.12918 ns (at least 0), req_wdata[81] to
   in_wdata_q[81]$_DFF_PN0_/D; 9 of 7379 endpoints miss, by 0.2781 ns in all
   fail nets: 22 nets break an antenna rule: net537 on Metal3 at wire536/A (ratio 274.57, ...
   SIGNOFF FAIL l2c_bank (not signed off): 25 passed; failed: antenna, slack,
   electrical, record

The three sign-off runs compare as follows.

=====================================  ==============  ==============  ==============
Figure                                 First finish    route-03        route-04
=====================================  ==============  ==============  ==============
Setup, slow corner (ns)                -0.683          -0.759          -0.129
Setup endpoints missing                72              67              9
Nets with partial parasitics           320             0               0
Antenna nets over the ratio            0               19              22
Capacitance misses, slow corner        50              39              36
Slew misses, slow corner               44              18              2
DRC, LVS                               not run, pass   pass, pass      pass, pass
=====================================  ==============  ==============  ==============

The record check failed on route-04 only because its pending row was still
listed; the run wrote ``runs/signoff.csv``.

route-05 adds a second ECO pass and three repairs that ``repair_design`` did
not make: it splits nets over the fanout limit (a tag macro's ten bit-mask
pins on one buffer), buffers each SRAM data output whose net spans more than
150 um (the SRAMs allow 64 fF at the typical and fast corners, which the flow
does not load), and removes the tree builder's dummy load from a clock leaf
that took an SRAM clock pin beside eight sinks. The inserted buffers first
shared their names with their nets, which stopped Yosys on the netlist
(``Failed to detect width for identifier \sram_out5906``), and now have names
of their own. Sign-off on route-05 against route-04:

=====================================  ==============  ==============
Figure                                 route-04        route-05
=====================================  ==============  ==============
Setup, slow corner (ns)                -0.129          -0.013
Setup endpoints missing                9               3
Capacitance misses, slow corner        36              11
Slew misses, slow corner               2               2
Fanout misses                          4               0
Antenna nets over the ratio            22              20
=====================================  ==============  ==============

6 Not checked
=============

The partition's clock skew was above its 0.7 ns limit at placement estimates
(0.89 ns on bank-11), with the flops of the upper pin column latest. It is
measured by the project's own flat timing script only once the top is
routed. route-05 still misses on 20 antenna nets, 11 capacitance and 2 slew
limits and setup on 3 input ports; the ECO stage adds no diodes, and
``repair_design`` runs there on wire-load estimates (EST-0027), so it does
not see the routed capacitance of the nets that its own buffers drive.
