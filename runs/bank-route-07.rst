.. ============================================================================
.. bank-route-07.rst : partition on calibrated wire loads, with antenna repair
.. in its ECO stages
.. ============================================================================

=====================================================================
Runs route-07 to route-07d: calibrated wire loads and ECO antennas
=====================================================================

1 Purpose
=========

route-05's sign-off left three items of the partition open: 20 antenna
nets, 11 outputs over 300 fF with 2 slews over 2.507 ns at the slow corner,
and setup -0.013 ns on 3 input ports (run record bank-eco-trials). The
trials route-06a to route-06c edited loads on the extracted wires and broke
setup or routing elsewhere. These runs change the estimates that every
repair works on, and let the ECO stages repair antennas on their detailed
routes. Each ran on 8 threads in a build folder of its own, from the
partition's detailed placement (route-07) or from route-07's detailed
route (route-07b to route-07d), and each was judged by ``signoff run`` on
its final database.

2 Wire loads
============

The platform's wire values (``setRC.tcl``) are a fit to small designs. On
top-08's routed nets whose global-route estimate exceeded 80 fF (2,506
nets), sign-off's extraction read a median of 1.27 times the estimate at the
typical corner (quartiles 1.15 and 1.42); on route-05's (139 nets), 1.34
(quartiles 1.05 and 1.72). The slow corner's extraction adds 12% (its SPEF
has a capacitance unit of 1.12 pF, the fast corner's 0.88). The estimates
were taken in a session with the slow Liberty and the global-route database
of each run, the extraction from the typical-corner SPEF of its sign-off.
The flow now scales the wire capacitance of every layer and of the default
wires by 1.4 at the slow corner (``wire_cap_scale`` in the level's
settings, applied by ``read_constraints`` with ``set_layer_rc -corner`` and
``set_wire_rc -corner``), and leaves the fast corner at the platform's
values, since short nets read lower than the estimate.

3 Changes and results
=====================

===========  ==========================================  ========  ===========  ============  ========
Run          Change against the row above                Antenna   Electrical   Setup, slow   Hold,
                                                                                              fast
===========  ==========================================  ========  ===========  ============  ========
route-05     landed before                               20 nets   11 cap,      -0.013 ns     +0.032
                                                                   2 slew
route-07     wire capacitance scaled by 1.4 at the slow  11 nets   2 slew       -0.005 ns     +0.040
             corner; antenna repair at global route
             with a ratio margin of 30, not 10
route-07b    each ECO stage repairs antennas on its      pass      2 slew       -0.005 ns     +0.036
             detailed routes, up to three rounds
route-07c    ECO setup margin 0.05 ns, not 0             n/a       2 slew       -0.003 ns     +0.036
route-07d    ECO electrical repair 10% under the         pass      pass         +0.023 ns     +0.043
             limits; a hold delay cell on a path that
             misses setup is made one step shorter
             where the fast corner keeps over 0.2 ns
             of hold
===========  ==========================================  ========  ===========  ============  ========

route-07c was judged with ``--only parasitics,slack,electrical,antenna``;
the others with a full run. route-07, route-07b and route-07d passed every
other check (DRC with density not checked, LVS, routing, IR drop, bench,
gatesim, equivalence, mutants).

- route-07: the global-route stage found 39 antenna violations, and its
  repair (8 jumpers, 36 diodes) left one; the detailed route left 6 and the
  two ECO stages' new routes 11, the worst at 279 on Metal3
  (``in_wstrb_q[2]``). Its ECO stages read setup +0.026 ns on their own
  extraction where sign-off read -0.005 ns, on input port ``req_wdata[79]``.
- route-07b: in each ECO stage, ``repair_antennas`` on the detailed routes
  and a second ``detailed_route`` took the first stage from 11 nets to 2 and
  then 0, with no routing marker. An earlier form, with the diodes placed
  between the incremental global route and the detailed route, had stopped
  on congested guides (DRT-0352; run record bank-eco-trials).
- route-07c: the ECO's setup repair with a margin found no move on the
  input port path, whose 0.84 ns came mostly from a hold delay cell:

  .. code-block:: text

     2   48.4882    0.0819    0.0576   11.0027 v req_wdata[79] (in)
     1   41.5478    0.2423    0.8409   11.8435 v hold5953/X (sg13g2_dlygate4sd3_1)
     1   32.7345    0.1068    0.2742   12.1177 v input4688/X (sg13g2_buf_2)
                                       -0.0053   slack (VIOLATED)

  and the same path kept 0.35 ns of hold at the fast corner. The two slews
  stood at one ``sg13g2_a221oi_1`` driving 142 fF of wire to a single load
  (2.84 ns), which the ECO's own extraction had read under the limit.
- route-07d: 4 hold delay cells were made one step shorter in the first ECO
  stage (none in the second); the electrical repair on the extraction,
  aimed 10% under the limits, found 11 slews. The ECO stages' resized cells
  now count as moved, so their nets are routed again.

4 Landed
========

route-07d's flow was committed (1cc1773) with the pending rows of the
three items removed, and ``signoff run --record`` on that commit's build
gives the partition's verdict (README and runs table).
