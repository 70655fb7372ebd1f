=============
eco-signoff-2
=============

A full sign-off of the ECO revision on the database of ``eco-10``, run as ``signoff run
signoff/rsi_index_eco.toml -j 10 --record``. Every check of the revision passes, and the run fails
only because the two pending rows of ``eco-signoff-1`` no longer cover a failure::

    FAIL  electrical   13 of 14 items passed, 90 s
            fail pending/*: nothing fails under the pending row rsi_index-eco:electrical: remove the row
    FAIL  routing      6 of 7 items passed, 508 s
            fail pending/*: nothing fails under the pending row rsi_index-eco:routing: remove the row
    PASS  frozen       4 of 4 items passed, 115 s
    PASS  drc          3 of 3 items passed, 2038 s
    SIGNOFF FAIL rsi_index-eco (not signed off): 28 passed; failed: routing, electrical; not applicable: antenna, rebuilt, faults, record

The rows were removed, and ``eco-signoff-3`` is the run without them.

Flat timing read this run's netlist and parasitics with the revision's constraints. In function mode
at SS it fails by 3.1 ps (TNS -8.7 ps) on eight sketch-link inputs into the intake entry registers,
``sk_data[107]`` into ``u_intake/g_entry[1].stored[107]`` the worst, and by 0.1 ps on ``sk_valid``
into one entry clock gate, which ``eco-7`` missed by 11.7 ps. The data inputs were not part of the
script's change and keep about 12 ps at the top alone. The other three sessions of that flat run
failed to read their files, because the next sign-off run emptied the folder, and were run again
on ``eco-signoff-3``.
