=====
eco-8
=====

The revision of ``eco-7`` with two changes to the result pins, built by ``make eco`` on
``top-route-12``. It routed without a fault but left no database, because the script file was
edited while the run was still reading it.

The four faults of ``eco-7`` came from the global router. A probe run of the script up to global
routing, with the guides written out, showed two causes. ``res_valid``, the one result net that no
repair touches, kept its guide to the old pin on the east edge, since a pin that moves alone does not
mark its net for the incremental router. Detailed routing then found its own way to the new pin
through M6 over ``g_bank[6]``. And on every fourth free M7 track some gcell columns held three result
pins. The router reported congestion and jogged one net of two such columns through M6 in the first
gcell row under the pins (``res_data[6]``, ``res_data[41]``)::

    res_data[6]
    581400 299250 581970 302400 M7
    581400 299250 582540 299820 M6
    581970 176700 582540 299820 M7

The script now connects each pin again after its move, and places the pins on every eighth free
track, about one per gcell column (x from 556.9 to 602.5 um instead of 579.7 to 602.5 um). In the
probe the global router reported no congestion, no result net had M6 in its guide over a bank, and
``res_valid`` had an M7 guide down to the spine.

The extracted ``eco-7`` also explained the slew miss. Read from its SPEF, the result outputs reach
190 to 212 ps at SS, except ``res_data[6]`` (321.2 ps) and ``res_data[8]`` (296.1 ps), the two
detoured nets in the crowded column. Placement parasitics, timed on the same database in a session of
their own, read 330 to 374 ps for every result pin, so they overcount these wires rather than
undercount them, and the miss is the detour's.

Detailed routing converged in 53 passes and 53 minutes::

    574. 425. 425. 4. 4. 3. 3. 3 ... 2. 5. 3. 2 ... 7. 3. 3. 2 ... 4. 3. 3. 3. 0.
    [INFO DRT-0267] cpu time = 06:08:25, elapsed time = 00:53:26, memory = 13203.43 (MB), peak = 15817.08 (MB)
    Error: eco_result_link.tcl, 226 invalid command name "ire]"

OpenROAD reads a script as it runs it. The intake change of ``eco-9`` was written into the file
during routing, and the line after ``detailed_route`` no longer matched, so fill, the database and
the later stages were not run. No sign-off or timing figure exists for this run.

==============================  ==============  ==============
Figure                          eco-7           eco-8
==============================  ==============  ==============
Result pins                     every 4th track every 8th track
Cells added or changed (moved)  96 (18)         96 (18)
Global routing                  GRT-0115        no congestion
Detailed routing                54 passes, 4    53 passes, 0
Routed database                 with 4 faults   not written
==============================  ==============  ==============
