===========
top-route-1
===========

The top of ``top-cts-4`` through global routing with repair and detailed routing, on bank views
written from the clock tree stage of ``bank-route-5``. The final stage was run into a scratch
folder on the same early views, for its extraction and timing; the committed final stage reads
the routed bank's views, which do not exist yet, so there is no top GDS.

Global routing took 1 min 14 s without overflow (M2 26.2%, M4 29.3%, M7 0.2% of the derated
tracks). After repair on its parasitics::

    worst slack max -79.0     (u_intake/u_skid_gate/u_icg/ENA)
    worst slack min -61.3     (u_intake/skid_valid/D from sk_valid)

Detailed routing converged in 16 iterations and 1 h 13 min: 12,659 violations after the first,
2,017, 1,409, 7, and 0 at the end.

The final stage's own extraction (``extract_parasitics`` with the platform's rules) and timing,
both corners in one session, bank views from the clock tree stage::

    worst slack max 10.3
    worst slack min -47.0
    tns max 0.0
    clock pins: 5842, arrival 75.0 to 419.3 ps, median 364.8 ps

Setup closes on extracted parasitics. Hold misses by 47 ps; the worst path was not read in this
run. These figures rest on bank views with placement-stage wire estimates and are not sign-off
figures.

Not run: the committed final stage on the routed bank's views, GDS, views, sign-off, flat timing.
