.. ============================================================================
.. table.rst : one row per flow run
.. ============================================================================

===========
Flow runs
===========

Every run of the flow is listed below, with the figures of the last stage it
reached. The runs were made on an uncommitted tree, so the source state is the
first twelve digits of the hash of the synthesis inputs, which the flow keeps
beside the netlist (``1_synth.v.sha256``). Timing is at the slow corner with
placement parasitics, scan flops, 5% OCV and the specification's uncertainty.
Hold is the fast corner's worst slack before any hold repair. Overflow is the
global placer's final density overflow, since no run has been routed, and no
DRC has been run. Area is the placed standard-cell area.

==========  ===========  ==============  ===================  ========  =========  =======  ========  ====  ========
Run         Level        Source state    Stage reached        WNS ns    TNS ns     Hold ns  Overflow  DRC   Area um2
==========  ===========  ==============  ===================  ========  =========  =======  ========  ====  ========
flow-00     l2c_bank     scratch         global placement     n/a       n/a        n/a      0.10      n/a   n/a
bank-01     l2c_bank     first RTL       detailed placement   -2.956    -1803.9    -0.213   0.10      n/a   408,200
bank-02     l2c_bank     first RTL       detailed placement   failed    failed     n/a      0.10      n/a   n/a
bank-03     l2c_bank     later RTL       detailed placement   -0.897    -204.7     -0.217   0.10      n/a   n/a
bank-04     l2c_bank     9757adf51609    detailed placement   -1.078    -446.7     -0.220   0.10      n/a   409,750
top-01      issoire_l2c  first top RTL   scan stitching       -5.431    n/a        n/a      0.10      n/a   n/a
==========  ===========  ==============  ===================  ========  =========  =======  ========  ====  ========
