=============
top-signoff-3
=============

A partial sign-off of the make-built top of ``top-route-7`` (groups timing, routing, placement and
IR drop), run when the session had no time left for the whole run. DRC, LVS, the function checks,
power and the levels check were not run on this database, and ``runs/signoff.csv`` still holds the
figures of ``top-signoff-2``::

    SIGNOFF PARTIAL rsi_index (not signed off): 8 passed; open: slack, clocks, electrical

Results
=======

=============================  ======================  ======================
Item                           top-signoff-2           top-signoff-3
=============================  ======================  ======================
setup, func SS                 -9.9 ps, 48 endpoints   +30.9 ps
hold, FF                       -9.9 ps, 12 endpoints   -22.7 ps, 123 endpoints
hold TNS, FF                   -0.031 ns               -0.684 ns
port registers from the mean   55.4 ps (limit 50)      within the limit
clock slew, TT                 86.9 ps on 1 pin        74.7 ps on 5 pins
slew over 320 ps, SS           19 pins                 11 pins (5 scan outputs)
ports without a buffer         20 (AHB-Lite)           3 (resets, ``sk_valid``)
constraint check (sdc)         fail (output delay 0)   pass
routing, placement, IR         pass                    pass
=============================  ======================  ======================

The worst hold path runs from ``g_bank[5]``'s ``scr_pass_epoch[1]`` output into
``u_return_xbar/pass_near[41]``. The bank clock pins now arrive 258.8 to 297.5 ps at SS (24 ps apart
in ``top-signoff-2``, 39 ps now), the east banks earliest, so bank outputs launch early against the
top's registers. The five scan outputs over the slew limit (``scan_out[25]`` 704.6 ps,
``scan_out[27]`` 597.2 ps) are driven straight from a bank pin. The transition limit on the outputs
is new in this revision, so these pins were not measured before, and repair left them unbuffered.

Own checks
==========

Flat timing on this run's netlist and parasitics with those of ``bank-signoff-3``::

    FAIL  flat func/slow  setup WNS -37.8 ps TNS -155.6 ps, hold WNS -50.2 ps TNS -1882.6 ps,
          core_clk skew 171.5 ps over 56987 clock pins (limit 100 ps)
    FAIL  flat func/fast  setup WNS 236.9 ps TNS 0.0 ps, hold WNS -52.6 ps TNS -6690.0 ps,
          core_clk skew 129.2 ps over 56987 clock pins (limit 100 ps)

The top's own registers arrive within 45.5 ps before and 44.1 ps after their mean at SS (83 ps
before and 60 ps after in ``top-signoff-2``), so the leaf balance worked there. The flat skew grew
because the banks' registers now arrive about 31 ps before the top's mean (15.5 ps after the
clock tree stage, where the delay line could not lose its last buffer) and the bank trunk spread
from 24 to 39 ps. Scan flush, four-state, layout targets and the summed IR drop were not run on
this database.

Next
====

Shorten the bank trunk's path against the register tree (a delay line of its own ahead of the
top's tree root instead of one buffer of the register line), balance the trunk's routed wires per
column, buffer the scan outputs that come straight from a bank pin, and run the whole sign-off.
