======
eco-11
======

The revision of ``eco-10`` with every sketch-link input, not only ``sk_valid``, repaired against
15 ps more than its budget, built on ``top-route-12`` in a folder of its own and then moved to the
revision's build folder. It routes clean and passes flat timing, with nothing to spare.

Flat timing of ``eco-10`` failed by 3.1 ps on eight ``sk_data`` inputs into the intake entry
registers (``eco-signoff-2``), which the script had repaired against the top's own clock reference
only. With the tighter target on all of them, setup repair resized 106 cells instead of 43, nearly
all by a faster threshold voltage::

    revision: 5 intake enable cells added, 2 old drivers removed
        final |  0 | 106 |  5 |  0 |  3 | +0.0% |   -3.029 | ... | u_intake/g_entry\[0\].u_entry_gate/u_icg_split4/ENA
    [INFO RSZ-0051] Resized 106 instances: 6 up, 0 up match, 0 down, 100 VT
    revision: 174 of 37370 cells added or changed, 28 of them moved (limit 3%: 1121)

Detailed routing converged in 7 passes and 41 minutes (``699. 429. 428. 4. 2. 2. 0.``), and the
open-net stage found no open net.

Flat timing of its sign-off run (``eco-signoff-4``) with the revision's constraints::

    PASS  flat func/slow  setup WNS 0.0 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps, core_clk skew 83.9 ps over 56987 clock pins (limit 100 ps)

.. image:: eco-final-11.png

The worst paths are now ``sk_valid`` into the clock gates of entry 0 (0.0 to 0.9 ps), whose setup
repair ended 3.0 ps short of its tighter target.

==============================  ==============  ==============
Figure                          eco-10          eco-11
==============================  ==============  ==============
Inputs repaired 15 ps beyond    sk_valid        sk_valid, sk_data
Cells added or changed (moved)  111 (20)        174 (28)
Detailed routing                7 passes, 0     7 passes, 0
Flat setup, SS func             -3.1 ps         0.0 ps
==============================  ==============  ==============
