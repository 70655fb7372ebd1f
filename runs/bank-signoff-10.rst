===============
bank-signoff-10
===============

The bank's sign-off step of the clean-checkout ``make -j2 signoff`` run, on the bank of
``bank-route-11``, run by ``scripts/signoff.sh rsi_bank`` beside the top's clock tree and routing::

    SIGNOFF PASS rsi_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    pass  rsi_bank (821 s, ended 2026-12-26T08:33:53Z)

=========================  ==================  ==================
Figure                     bank-signoff-9      bank-signoff-10
=========================  ==================  ==================
Setup, func, SS            +10.2 ps            +11.0 ps
Hold, func, FF             +7.5 ps             +4.8 ps
Setup, shift, SS           +7,585.8 ps         +7,622.0 ps
IR drop VDD / VSS          0.384% / 0.365%     0.384% / 0.364%
Utilization                48.24%              48.30%
Power                      30.6 mW             30.6 mW
DRC beyond stock classes   0 (39 windows)      0 (39 windows)
Mutants, all / control     86.7% / 95%         100% / 100%
=========================  ==================  ==================

The worst hold at FF is on a scan input inside the bank (``rsp_base[53]`` to
``u_update.decide_base[25]/SI``, +4.8 ps). Flat timing of the hierarchy read hold inside a bank a
few ps worse than the bank alone, so this bank leaves less margin for the top's flat check than the
signed-off one did. That check has not run on it yet. The mutant figures count the bank-level
testbench, and the top-level testbench alone catches 86.7% and 100%, as in ``make test`` on
``14f4a25``.
