=====
eco-2
=====

Two tries at the stop of ``eco-1``, on a copy of the routed base of ``top-route-7`` with the bank
views of ``bank-signoff-4``. Neither reached the end of the repair, and the script is unchanged.

==========================================================  ==========================================
Try                                                         Result
==========================================================  ==========================================
global route ended and started again between the pin        repair_design resized 64 cells and added
moves and the repair, so that the moved pins' nets get a    3 buffers, then repair_timing stopped at
route first                                                 its first move with GRT-0703
the same, and each moved pin disconnected from its net and  same stop, same point
connected again, so that the incremental route marks the
net
==========================================================  ==========================================

Before the repair the revision's worst path is again ``res_ready`` into the enable of the result
output gate, -195.5 ps at the revision's 550 ps (``eco-1``: -198.2 ps). The incremental global
route does not seem to take a pin that ``place_pin`` moved as a change of its net. The next try is
to leave the incremental route closed during the repair and to route the changed nets afterwards
from their own guides, or to repair on placement parasitics with the global route reset
(``global_route`` of the whole top after the pins move, about 25 minutes).
