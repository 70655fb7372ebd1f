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

After the stage's repair on global-route parasitics::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 609 hold buffers.
    worst slack max -195.9
    worst slack min -61.6
    tns max -1117.6

The worst setup paths stay the far banks' scan outputs (``g_bank[7].u_bank`` to ``scan_out[30]``
-195.9 ps, ``scan_out[29]`` -123.7 ps): from the east end of the spine down the channel the wire is
longer than the M7 path over the banks was. The stall paths are not among the misses. What to change
next: give each scan output a register or a repeater plan in the spine, or time the scan outputs in
mode ``shift`` only, where they belong, with a written reason.

.. image:: top-route-5.png
   :width: 600

Routing congestion after global routing and repair (red is high demand; the banks are blocked
whole). The south pins enter at the middle channel, and the densest part of the spine is its middle.

Not run in the session: detailed routing, the repair stage, the final stage and sign-off.
