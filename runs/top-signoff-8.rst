=============
top-signoff-8
=============

The full sign-off of ``top-route-11`` again, after ``bank-signoff-7`` had judged the bank's new GDS,
run as ``signoff run signoff/rsi_index.toml -j 8 --record``. The level check now passes, and only
the slew miss of ``top-signoff-7`` is left, on its pending row::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 8 pins over; worst u_return_xbar/_11027_/A3 0.3297 ns (at most 0.32), ...
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN rsi_index (not signed off): 28 passed; open: electrical; ...

With the banks' power counted again, power and IR drop match ``top-signoff-6``. The project's own
checks on this database: the scan flush passes on all 37 chains, the four-state reset simulation
and the layout targets pass (SLVT 16.9% of the whole design, bank utilization 48.24%, channels
10.37 um), the summed IR drop passes at 2.57% at most (VSS at ``g_bank[1]``, 2.56 mV in the bank and
15.41 mV in the top), and flat timing of the whole hierarchy passes in both modes: setup +2.8 ps
at SS, hold +2.3 ps at FF (it missed by 6.9 ps on ``top-signoff-6``, before hold repair counted the
banks' arcs fast), skew 83.7 ps at SS and 59.9 ps at FF.

==================  ===============  =========================
Figure              top-signoff-6    top-signoff-8
==================  ===============  =========================
Verdict             FAIL (slew)      OPEN (slew)
Setup, SS func      +25.1 ps         +2.8 ps
Hold, FF func       +1.1 ps          +2.3 ps
Slew over 320 ps    4 pins (SS)      8 pins (FF only, one net)
Port register skew  42.0 ps          21.8 ps
IR, VDD / VSS       1.605% / 2.201%  1.605% / 2.201%
Power               264.3 mW         264.2 mW
Mutants             93.3% / 95%      93.3% / 95%
Coverage            100% / 99.6%     100% / 99.6%
DRC, LVS            clean            clean
==================  ===============  =========================

Setup fell from +25.1 to +2.8 ps at an internal path from an intake entry to the tracker's
counter. It still passes, and no change of this build aimed at it, so it was not investigated.
