=============
top-signoff-7
=============

The full sign-off of ``top-route-11``, run as ``signoff run signoff/rsi_index.toml -j 8 --record``
beside the revision's build. It failed on two checks::

    FAIL  electrical   11 of 13 items passed, 148 s
            fail slew/func/FF: 8 pins over; worst u_return_xbar/_11027_/A3 0.3297 ns (at most 0.32), ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail rsi_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL rsi_index (not signed off): 27 passed; failed: electrical, levels; ...

The level check failed because ``make`` had streamed the bank's GDS again that morning. The bank
was signed off again on it (``bank-signoff-7``) and the top run again (``top-signoff-8``). With the
level check failing, the run counted no power for the banks, so its power (19.2 mW) and IR drop
(0.668% VDD, 0.967% VSS) cover the top's own cells only and are not comparable with
``top-signoff-6``.

The slew miss is on one net. ``u_return_xbar/net14583`` has 55 loads over about 37 x 25 um,
driven by a BUFx10 that the placement repair put in (``place14583``). The flow reads its far loads
at 317.8 ps on its own extraction, below the 320 ps limit, so neither the threshold swaps nor the
buffer round split it, and sign-off's extraction reads 329.7 ps at FF and 317.8 ps at SS. The
flow's repair needs a slew margin for such nets.

Setup passed at +2.8 ps at SS (``u_intake`` entry to ``u_tracker/count[4]``) and hold at +2.3 ps at
FF. The port registers stand within 21.8 ps of the mean at SS, the result output registers
among them. DRC ran 258 rules with no class beyond a stock block's, LVS is clean, mutants 93.3%
and 95%, coverage 100% and 99.6%.

=====================  =============  =============
Figure                 top-signoff-6  top-signoff-7
=====================  =============  =============
Setup, SS func         +25.1 ps       +2.8 ps
Hold, FF func          +1.1 ps        +2.3 ps
Slew over 320 ps       4 pins (SS)    8 pins (FF only)
Port register skew     42.0 ps        21.8 ps
Level check            pass           fail (bank GDS)
=====================  =============  =============
