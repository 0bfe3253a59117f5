.. ============================================================================
.. bank-eco-trials.rst : partition ECO trials on routed loads and antennas,
.. not landed
.. ============================================================================

==================================================================
Runs route-06a to route-06c: partition ECO trials, not landed
==================================================================

1 Purpose
=========

route-05's sign-off left three items of the partition open: 20 antenna
nets, 11 outputs over 300 fF and 2 slews over 2.507 ns at the slow corner,
and setup -0.013 ns on 3 input ports. The ECO stage (``eco.tcl``) reads the
routed wires' extraction, but its ``repair_design`` works on estimated wires
and does not see the routed loads, and it adds no antenna diodes. These
trials changed only the ECO stage and ran both ECO passes, finish, views and
a full ``signoff run`` on the partition in a separate build folder, from
route-05's detailed route, on 8 threads. None was landed: the partition
stays at route-05, and the flow's ECO stage is that of route-05.

2 Changes tried
===============

- **Loads on the extracted wires.** With the slow corner's extraction
  loaded, ``report_check_types -max_capacitance -max_slew -violators``
  against limits 15% under the cell library's defaults (0.3 pF, 2.5074 ns);
  each driver over them had its loads split in two, the farther half behind
  a new buffer.
- **Antenna diodes.** ``check_antennas`` on the input database, and a diode
  (``sg13g2_antennanp``) beside each gate pin over the ratio, its net routed
  again with the other touched nets.
- **Setup.** Margin 0.04 ns with a full repair, in place of 0.0 ns on the
  worst path of each group, since route-05's own extraction read +0.012 ns
  where sign-off read -0.013 ns.

A first form ran ``repair_antennas`` after the ECO's detailed route; the
router then stopped on congested guides (DRT-0352), as it had after the
incremental route in session 2.

3 Results
=========

==========  =================================  ========  ===========  ==============  =========================
Run         Form                               Antenna   Electrical   Setup, slow     Other sign-off items
==========  =================================  ========  ===========  ==============  =========================
route-05    landed                             20 nets   11 cap,      -0.013 ns,      all pass
                                                         2 slew       3 endpoints
route-06a   splits and diodes before the       13 nets   pass         -0.821 ns,      parasitics: 63 nets
            incremental route starts                                  2 endpoints     without parasitics
route-06b   edits inside the incremental       10 nets   7 cap        -0.345 ns,      all pass (DRC, LVS,
            route; new buffer (buf_4) among                           30 endpoints    routing, parasitics)
            the far loads
route-06c   new buffer (buf_8) half way to     7 nets    7 cap,       -0.215 ns,      routing: 2 shorts of a
            the far loads; weak drivers                  10 slew      6 endpoints     new net to VDD and VSS
            made sg13g2_buf_4                                                         on Metal5
==========  =================================  ========  ===========  ==============  =========================

- route-06a: the nets that the splits created before ``global_route
  -start_incremental`` were never routed (``load_split_net5831`` and 62
  more), so the edits were moved inside the incremental route.
- route-06b: a new buffer placed among the far loads left the driver with
  the whole wire; sign-off read:

  .. code-block:: text

     2  363.2509    2.2966    1.5547    3.3949 ^ load_slew5947/X (sg13g2_buf_1)
     1  123.3830    0.2620    1.2300    4.6249 ^ load_split_buffer6060/X (sg13g2_buf_4)
                                              -0.3452   slack (VIOLATED)

- route-06c: the buffers half way along the wires lowered the antennas and
  the setup miss, but one new net was routed through the Metal5 supply
  straps and the detailed router left 5 markers.

4 Conclusion
============

Splitting loads on the extracted wires and placing diodes from the input
database's own antenna check reduce the antenna nets from 20 to 7, but each
form of the edit broke setup or routing somewhere else, and no form beat
route-05 on every item. The next form to try keeps the splits off the
datapath band under the Metal5 straps and repairs setup on the extraction
again after the splits.
