=====
eco-9
=====

The revision with the pins of ``eco-8`` and new enables for the intake's clock gates, built in a
folder of its own on ``top-route-12``. Detailed routing ended clean, and the open-net stage then
reported the four new enable nets as open, so the run was stopped there.

Flat timing of ``eco-7`` (the netlist and parasitics that a sign-off run exported from it) with the
revision's constraints failed in function mode at SS on ``sk_valid`` into the clock gates of both
intake entries::

    FAIL  flat func/slow  setup WNS -11.7 ps TNS -107.2 ps, hold WNS 8.5 ps TNS 0.0 ps, core_clk skew 83.9 ps over 56987 clock pins (limit 100 ps)
    PASS  flat func/fast  setup WNS 118.4 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps, core_clk skew 60.0 ps over 56987 clock pins (limit 100 ps)
    PASS  flat shift/slow  setup WNS 384.5 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps, core_clk skew 83.9 ps over 56987 clock pins (limit 100 ps)
    PASS  flat shift/fast  setup WNS 649.8 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps, core_clk skew 60.0 ps over 56987 clock pins (limit 100 ps)
    flat timing: 1 of 4 sessions failed

The same path, timed on the top alone with the bank's Liberty (as sign-off times it), has +3.2 ps.
The input delay counts from the register whose clock arrival is nearest the mean, and the flat mean
includes every bank register: the reference pin arrives at 610.0 ps flat and at 595.1 ps at the top.
At the base's 600 ps the same paths keep about 38 ps flat. The enable of entry 1 ran through a
NAND2, an OR2 and one inverter for the column of eight gates, and that of entry 0 through one AND3x4
for its eight gates and one other load. The gates' setup time was 64 to 71 ps.

The script now gives each half column of four gates its own AND3x4 (SLVT) of ``sk_valid`` (the
fastest pin, A), ``sk_ready`` and the write pointer, with an inverter for entry 1's pointer, removes
the drivers left without a load (two) and repairs with ``sk_valid`` 15 ps beyond its budget. A probe
to global routing gave these paths +12.0 ps at 650 ps on placement parasitics, against -1.2 ps for
``eco-7``. Groups of two gates gave 2 ps less, from the added load on the input buffer.

Detailed routing converged in 7 passes and 47 minutes (``652. 428. 428. 4. 2. 2. 0.``), and 111
cells were added or changed (20 moved). The open-net stage then listed the new nets::

    [WARNING STA-1652] build/rsi_index_eco_b/5_4_open_nets.txt.spef line 210419, pin intake_enable_0_0:28 not found.
    ...
    open nets: 4 intake_enable_0_0 intake_enable_0_1 intake_enable_1_0 intake_enable_1_1

Their wires reach every pin in the DEF. Each new net had the name of its AND3 instance, and SPEF
names a net's inner nodes ``NET:INDEX``, which the reader took for pins of that instance (834
warnings), so the nets read as partly annotated. The gates are now named apart from their nets. The
run was stopped while the stage routed the four nets again, and ``eco-10`` is the rebuild.
