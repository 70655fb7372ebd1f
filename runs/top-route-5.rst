===========
top-route-5
===========

The top of ``top-route-3`` with the south pins moved from M7 over the two middle south banks to M3
in the middle channel, the clocks nearest the die centre. Over a bank only M7 is open, and a net
whose pin stands there cannot leave it sideways. In the channel every layer is open, and the nets
climb the channel to the spine.

The clock tree, after its repair::

    clock: banks' registers 2.8 ps after the top's with 5 delay buffers, bank insertion 335.1 ps
    [INFO RSZ-0046] Found 1096 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max 8.4
    worst slack min -50.3
    tns max 0.0

Setup is met at this stage on the changed RTL. The hold misses are the sketch-link inputs again
(``sk_valid`` into ``u_intake/ev_sketch`` -50.3 ps, ``u_intake/write_pointer`` -22.7 ps), as in
``top-cts-6``.

Global routing ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1051009        341092           32.45%             0 /  0 /  0
    M3             1351526        225208           16.66%             0 /  0 /  0
    Total          6126653       1133357           18.50%             0 /  0 /  0

===================  ===========  ===========  ===========
Figure               top-route-3  top-route-4  top-route-5
===================  ===========  ===========  ===========
South pins           M7, packed   M7, spread   M3, channel
Overflow             1,489        7,712        0
Setup at CTS (ps)    -19.7        -1.9         +8.4
Hold at CTS (ps)     -89.5        -76.3        -50.3
===================  ===========  ===========  ===========

On global-route parasitics before repair the worst paths are the bank scan chains' outputs to the
south-centre scan pins (``g_bank[7].u_bank`` to ``scan_out[30]``, -258.4 ps against the function
mode's 200 ps output budget), which now run along the spine and down the channel.

Not run in the session: the rest of the global-route stage's repair was still running when the
session ended, and detailed routing, the repair stage, the final stage and sign-off did not start.
