===========
top-route-3
===========

Global routing of ``top-cts-6`` stopped with overflow after its 50 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1051185        324640           30.88%             4 /  0 / 485
    M4             1150792        376736           32.74%            10 /  0 / 187
    M7              732306          1470            0.20%             0 /  4 / 42
    Total          6126829       1139252           18.59%            21 / 15 / 1489
    [ERROR GRT-0116] Global routing finished with congestion.

All 973 congested gcells lie within 35 um of the die's south centre and 16 um of the south edge,
and every net named there is a scan or AHB-Lite pin net. The bank's abstract now blocks M1 to M6
over its whole outline, so over the two middle south banks only M7 is open. The 158 south pins stood
on consecutive free M7 tracks within 24 um (from 290.4 to 314.2 um), which filled the vertical
capacity of their gcells, and no net could leave its pin's gcell sideways. In ``top-route-2`` the
clock-tree abstract still left a band of about 1 um open along the bank edge, which the router used
for those jogs.

The next build put the south pins on every fourth free M7 track within 60 um of the centre
(``top-route-4``), which made the overflow worse, so the diagnosis above is incomplete.

Not run: repair, detailed routing.
