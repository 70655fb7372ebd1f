======
eco-10
======

The revision built by ``make eco`` on ``top-route-12`` with the script of ``eco-9``, its enable gates
named apart from their nets. It is the first revision with a clean routed database.

The script ran as in ``eco-9``::

    revision: 4 buffers removed from res_ready
    revision: 2 M7 blockages removed
    revision: 5 intake enable cells added, 2 old drivers removed
    [INFO RSZ-0039] Resized 64 instances.
    [INFO RSZ-0038] Inserted 2 buffers in 58 nets.
        final |  0 |  43 |  5 |  0 |  3 | +0.0% |   -3.029 | ... | u_intake/g_entry\[0\].u_entry_gate/u_icg_split4/ENA
    [INFO RSZ-0032] Inserted 2 hold buffers.
    revision: 111 of 37370 cells added or changed, 20 of them moved (limit 3%: 1121)

Setup repair ends at -3.0 ps against ``sk_valid`` at 665 ps, that is +12.0 ps at the budget of
650 ps. The global router reported no congestion. Detailed routing converged in 7 passes and 43
minutes, with the same sequence as ``eco-9``::

    652. 428. 428. 4. 2. 2. 0.
    [INFO DRT-0267] cpu time = 05:09:45, elapsed time = 00:43:13, memory = 13090.89 (MB), peak = 15703.22 (MB)

The open-net stage found no open net before and after its pass (``open nets: 0``), with no SPEF
warning, and the final stage and GDS ran through.

.. image:: eco-final-10.png

The picture shows the result pins in the north-east corner and their M7 wires straight down over
``g_bank[6]`` to the spine.

==============================  ==============  ==============
Figure                          eco-7           eco-10
==============================  ==============  ==============
Result pins                     every 4th track every 8th track
Cells added or changed (moved)  96 (18)         111 (20)
Global routing                  GRT-0115        no congestion
Detailed routing                54 passes, 4    7 passes, 0
Open nets after routing         0               0
==============================  ==============  ==============

Sign-off of this database is ``eco-signoff-2`` and ``eco-signoff-3``.
