=========
top-cts-1
=========

A trial of the top's clock tree stage on the placement of ``top-place-2``, with the bank views of
the placed bank (``bank-place-1``), run to find faults in the stage before the routed bank views
exist. Its slack figures mean little, because those views carry an insertion delay of 549 ps from
an unbuilt bank tree.

The stage itself worked: the register trees of both clocks, the H-tree to the eight bank pins, and
a delay line that the arrivals set to 30 buffers::

    clock: banks' registers 592.2 ps after the top's, delay line of 0 buffers
    clock: banks' registers -23.4 ps after the top's, delay line of 30 buffers

Hold repair then found 7,656 failing endpoints with a worst slack of -1,194 ps, and two constraint
faults behind them, both from replacing an input delay after the tree was built::

    0.0    0.0   clock network delay (propagated)
    0.0    0.0 v input external delay
    3.7    3.7 v sk_valid (in)
    ...
   -1193.3   slack (VIOLATED)

- The flow raised the sketch link's budget to 650 ps with a ``set_input_delay`` of its own. That
  replaced the delay that the SDC had set against the mean clock arrival, for ``-min`` too, so the
  input launched at time zero against registers clocked 1.2 ns later. The SDC now takes the budget
  from ``sketch_link_budget``, which the flow sets to 650 ps before reading it and sign-off leaves at
  600 ps.
- ``scan_en``, timed in the flow so that its tree gets buffered, had an input delay against the
  ideal clock, so every scan enable pin failed hold by the clock latency. Its delay now counts from
  the mean clock arrival. The bank's clock tree stage had the same fault, which accounts for part
  of the hold buffers of ``bank-route-1``.

Not run: routing, the routed bank views, final timing.
