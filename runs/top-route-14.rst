============
top-route-14
============

The top's repair, reconnect, final and GDS stages of the clean-checkout ``make -j2 signoff``
(release clone at commit ``ec7aa23``), resumed on the routed database of ``top-route-13``, whose
stage inputs did not change. The repair stage now routes once more any net that its detailed
routing leaves without a wire, and the make rule keeps the access pins recorded on the same routed
database. The top reaches its final database and GDS.

The bank's repair stage uses the same script, so its stamp changed with it. The new lines act only
when detailed routing leaves a net unrouted, and the bank's repair stage of ``bank-route-12`` had
passed its check that every net is routed. The bank's stamp was therefore renewed by hand instead
of repeating its repair stage (about 3.7 hours), and the bank databases of ``bank-route-12`` stand.

Repair stage
============

The stage repeated ``top-route-13`` up to its detailed routing: setup -47.7 ps and hold -17.0 ps on
extracted parasitics, -20.2 ps and -8.6 ps after the swaps, 74 new cells and 139 nets routed again
(the two recorded access pins included). The -20.2 ps belongs to ``sk_valid`` into the clock gate
of intake entry 0, at the flow's 650 ps sketch-link budget, which is +29.8 ps at the base's 600 ps
(read in a copy of the stage that stopped after the swaps)::

    u_intake/g_entry[0].u_entry_gate/u_icg/ENA (ICGx3_ASAP7_75t_SL) 1420.2 1440.3  -20.2 (VIOLATED)
    u_intake/g_entry[0].u_entry_gate/u_icg_split1/ENA (ICGx3_ASAP7_75t_SL) 1421.5 1440.2  -18.7 (VIOLATED)

The stage's own line ``worst slack max -1789.7`` after the swaps is not found by
``report_checks`` in that state, whose worst path groups read -20.2 ps (``core_clk``), +249.9 ps
(``path delay``) and +1,046.7 ps (``fab_clk``). Its cause was not found.

Detailed routing converged again in 23 passes (1,424, 676, 677, 17, then 2 to 4, then 0) and again
left ``core_clk`` without its wire. The new step routed it::

    [WARNING ODB-0232] Net core_clk is not routed.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

That second detailed routing took 21 passes (3, 3, 5, then 2 to 4, then 0) and 48 minutes at 8
threads. The stage passed its check that every net is routed, in one attempt of the make rule
(2 hours 4 minutes in all, with a CI run beside it for its first 30 minutes).

Reconnect, final and GDS
========================

The extraction found no open net before or after the reconnect stage (``open nets: 0``). The final
stage read, on its own extraction::

    worst slack max 17.6
    worst slack min 0.4
    tns max 0.0

The worst setup path runs from ``u_tracker/bucket[181]`` through the tracker's compare into
``u_tracker/busy[42]``. The GDS was written.

.. image:: top-final-8.png

============================  ==========================  ==========================
Figure                        top-route-13                top-route-14
============================  ==========================  ==========================
Repair stage                  failed, ``core_clk`` open   passed, one attempt
Detailed routing passes       23 (third attempt)          23, then 21 for ``core_clk``
Open nets after repair        not reached                 0
Final setup, flow's timing    not reached                 +17.6 ps
Final hold, flow's timing     not reached                 +0.4 ps
============================  ==========================  ==========================

The cause of the lost wire is still not known: detailed routing counts no fault for it, and the
same net kept its wire in the full detailed routing of ``top-route-13``.
