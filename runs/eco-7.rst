=====
eco-7
=====

The revision built by ``make eco`` on ``top-route-12`` with the script of ``eco-6``, which moves the
result pins after the incremental global router has started. It is the first revision with a
routed database, and the first to reach sign-off (``eco-signoff-1``).

Repair and global routing ran as in ``eco-5``, on placement parasitics::

    revision: 4 buffers removed from res_ready
    revision: 2 M7 blockages removed
    [INFO RSZ-0039] Resized 64 instances.
    [INFO RSZ-0038] Inserted 2 buffers in 51 nets.
    ...
        final |  0 |  33 |  3 |  0 |  0 | +0.0% |   -1.165 | ... | u_intake/g_entry\[1\].u_entry_gate/u_icg_split3/ENA
    [INFO RSZ-0032] Inserted 2 hold buffers.
    revision: 96 of 37370 cells added or changed, 18 of them moved (limit 3%: 1121)
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Setup repair left -1.2 ps on the intake's entry gates (the sketch link at 650 ps), and
``res_ready`` into the result output gates is no longer the worst path (it was -16.2 ps in
``eco-4``). Where the global router's congestion lies was not looked at.

Detailed routing ran 54 passes in 1 h 4 min and stopped at 4 faults::

    898. 443. 434. 13. 13. 12 ... 10. 9. 9. 11. 10. 10. 10. 6. 6 ... 4. 4. 4.

    violation type: Short
        srcs: inst:g_bank\[6\].u_bank net:res_valid
        bbox = (602.5490, 300.7360) - (602.6670, 300.7680) on Layer M6
    violation type: Short
        srcs: inst:g_bank\[6\].u_bank net:res_data[6]
        bbox = (581.4290, 300.7360) - (582.0590, 300.7680) on Layer M6
    violation type: Short
        srcs: inst:g_bank\[6\].u_bank net:res_data[41]
        bbox = (593.3970, 290.1760) - (594.3470, 290.2080) on Layer M6
    violation type: Lef58CutSpacingTable
        srcs: net:res_valid
        bbox = (602.5920, 300.7360) - (602.6240, 300.7680) on Layer V6

Three moved nets still jog on M6 over the north-east bank, two of them 1.3 um below their pins and
one 12 um below, against 726 such faults in ``eco-5``. The open-net stage found no open net, and the
final stage and the GDS ran through.

==============================  ==============  ==============
Figure                          eco-5           eco-7
==============================  ==============  ==============
Base                            top-route-11    top-route-12
Cells added or changed (moved)  96 (18)         96 (18)
Global routing                  no congestion   GRT-0115
Detailed routing                stopped, 712    54 passes, 4
Faults over the bank (M6, V6)   about 600       4
Routed database                 none            with 4 faults
==============================  ==============  ==============
