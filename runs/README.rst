====
Runs
====

Each row is one run of the flow that decided something. Slack figures are at SS in mode ``func``,
with 5% OCV and 30 ps setup and 8 ps hold uncertainty, from the flow's own timing report. Before
the clock tree the clock is ideal. Area is standard-cell area without fill and taps. A record of
each run is in the file of the same name. Sign-off rows give the sign-off command's figures, hold at its worst corner, and DRC
counts the deck's markers beyond a stock block's classes; routing rows count the detailed
router's faults.

===============  ============  =========  ========  ========  =========  =======  ==========  =========================
Run              Stage         WNS (ps)   TNS (ns)  Hold      Overflow   DRC      Area (um2)  Note
===============  ============  =========  ========  ========  =========  =======  ==========  =========================
bank-synth-1     synthesis     n/a        n/a       n/a       n/a        n/a      4,078       26,573 cells, QD 16
bank-place-1     placement     +9.2       0         -0.4      not run    n/a      4,550       49.1% utilization
top-synth-1      synthesis     n/a        n/a       n/a       n/a        n/a      3,837       27,397 cells
top-place-1      placement     -75.4      -1.515    not run   not run    n/a      6,020       sketch link +225 ps
top-place-2      placement     -19.0      -0.035    not run   not run    n/a      6,000       registered tracker check
bank-route-1     global route  -507       n/a       -181      0          n/a      n/a         stopped, detoured nets
top-cts-1        clock tree    n/a        n/a       -1,193    not run    n/a      n/a         trial, two SDC faults
bank-route-2     global route  -327.1     -739.8    -484.5    0          n/a      n/a         router stopped at 21,349
top-cts-2        clock tree    -132.4     -1.687    -100.4    0          n/a      n/a         early bank views
bank-route-3     global route  -1,062     -373.6    not run   0          n/a      n/a         before repair, stopped
bank-route-4     global route  -1,015     -2,336    not run   0          n/a      n/a         gates copied, detours
top-cts-3        clock tree    -113.1     -0.323    -93.5     not run    n/a      n/a         gates clocked early
top-cts-4        clock tree    -35.8      -0.452    -64.3     not run    n/a      n/a         gates clocked later
bank-route-5     global route  +10.5      0         +7.2      0          4,845    n/a         router stopped
top-route-1      detailed      +10.3      0         -47.0     0          0        n/a         early bank views
bank-route-6     global route  +9.4       0         +6.6      0          3,319    n/a         padded, stopped
bank-route-7     detailed      +9.4       0         +6.6      0          17,737   n/a         fill after routing, stopped
top-cts-5        clock tree    -25.3      -0.196    -36.8     not run    n/a      n/a         line corrected twice
bank-route-8     detailed      +2.9       0         +7.8      0          16,754   n/a         M5 straps 10.8 um, stopped
top-route-2      detailed      -67.5      -2.621    -47.6     0          0        n/a         +4.7 ps extracted
top-repair-1     repair        +4.7       0         -42.1     GRT-0116   149,586  n/a         reroute failed, stopped
bank-signoff-1   sign-off      -2.9       -0.005    +1.5      n/a        100      5,508       two DRT iterations, FAIL
top-signoff-1    sign-off      -42.5      -1.225    -27.8     n/a        280      5,019       scratch final, FAIL
top-place-3      placement     -68.3      -28.894   not run   not run    n/a      n/a         issue on data selects
top-place-4      placement     -0.1       -0.0001   not run   not run    n/a      n/a         sketch input +3.9 ps
top-place-5      placement     -60.3      -5.133    not run   not run    n/a      n/a         head select on issue
top-place-6      placement     -78.3      -4.233    not run   not run    n/a      n/a         read pointer fanout
top-place-7      placement     -42.7      -0.968    not run   not run    n/a      n/a         check pointer copy
top-place-8      placement     +3.6       0         not run   not run    n/a      n/a         both entries compared
top-cts-6        clock tree    -19.7      -0.321    -89.5     not run    n/a      n/a         sketch-link hold
top-route-3      global route  n/a        n/a       n/a       1,489      n/a      n/a         south pins packed
top-route-4      global route  -1.9       -0.002    -76.3     7,712      n/a      n/a         south pins spread, worse
bank-route-9     detailed      +9.4       0         +6.6      0          0        n/a         make-built, converged
top-route-5      global route  -195.9     -1.118    -61.6     0          n/a      n/a         south pins in channel
bank-signoff-2   sign-off      -27.2      -0.077    +1.3      n/a        0        5,508       partial, no repair stage
bank-signoff-3   sign-off      -4.8       -0.005    +7.1      n/a        0        5,508       make-built, Vt repair
top-route-6      detailed      -4.8       n/a       -5.1      0          0        n/a         link registers moved
top-signoff-2    sign-off      -9.9       -0.141    -9.9      n/a        0        5,621       make-built, FAIL
eco-1            ECO repair    -198.2     n/a       not run   n/a        n/a      n/a         stopped, GRT-0703
bank-reroute-1   detailed      n/a        n/a       n/a       n/a        2,283    n/a         routed bank read back
top-route-7      detailed      +5.0       0         -15.7     0          0        n/a         leaf balance, dead ends
top-signoff-3    sign-off      +30.9      0         -22.7     n/a        not run  n/a         partial, OPEN
bank-signoff-4   sign-off      +6.6       0         +7.1      n/a        0        5,508       side loads lighter, OPEN
top-route-8      detailed      -15.5      -0.086    +8.1      0          44       n/a         stopped, wide trunk wires
eco-2            ECO repair    -195.5     n/a       not run   n/a        n/a      n/a         stopped, GRT-0703 again
top-route-9      detailed      -0.1       n/a       -9.4      0          0        n/a         trunk rebuilt, netlist loops
top-signoff-4    sign-off      +26.3      0         -14.1     n/a        0        5,784       FAIL, 18 scan loops
bank-signoff-5   sign-off      +10.2      0         +7.5      n/a        0        5,512       new SRAM grid, all pass
bank-signoff-6   sign-off      +10.2      0         +7.5      n/a        0        5,512       recorded, SIGNOFF PASS
top-route-10     detailed      -0.9       n/a       -2.8      0          0        n/a         bank of bank-signoff-6
top-signoff-5    sign-off      +26.2      0         -8.7      n/a        0        5,784       FAIL on stale rows only
eco-3            ECO repair    -72.6      n/a       not run   n/a        n/a      n/a         repair runs, gate early
top-signoff-6    sign-off      +25.1      0         +1.1      n/a        0        5,785       FAIL on slew only
top-route-11     detailed      +5.3       n/a       -11.8     0          0        n/a         gate copies, banks fast
eco-4            ECO repair    -16.2      n/a       not run   0          n/a      n/a         M7 over banks opened
top-signoff-7    sign-off      +2.8       0         +2.3      n/a        0        5,752       FAIL, slew and levels
bank-signoff-7   sign-off      +10.2      0         +7.5      n/a        0        5,512       new GDS, SIGNOFF PASS
top-signoff-8    sign-off      +2.8       0         +2.3      n/a        0        5,752       OPEN, slew at FF only
eco-5            detailed      n/a        n/a       not run   0          712      n/a         stopped, M6 and V6 faults
eco-6            detailed      n/a        n/a       not run   GRT-0115   516      n/a         trial, pins moved after start
bank-signoff-8   sign-off      +10.2      0         +7.5      n/a        0        5,512       new GDS, SIGNOFF PASS
top-route-12     detailed      +5.3       n/a       -11.8     0          0        n/a         slow nets split, one open
bank-signoff-9   sign-off      +10.2      0         +7.5      n/a        0        5,512       new GDS, SIGNOFF PASS
top-signoff-9    sign-off      +2.2       0         +3.1      n/a        0        5,757       SIGNOFF PASS
eco-7            detailed      n/a        n/a       not run   GRT-0115   4        n/a         first routed revision
eco-signoff-1    sign-off      +2.3       0         +3.1      n/a        0        n/a         FAIL, routing and slew
eco-8            detailed      n/a        n/a       not run   0          0        n/a         no database, script edited
eco-9            detailed      -3.0       n/a       +4.2      0          0        n/a         sk_valid at 665 ps; stopped
eco-10           detailed      -3.0       n/a       +4.2      0          0        n/a         first clean revision
eco-signoff-2    sign-off      +2.4       0         +3.1      n/a        0        5,759       FAIL, stale pending rows
eco-signoff-3    sign-off      +2.4       0         +3.1      n/a        0        5,759       SIGNOFF PASS; flat -3.1
eco-11           detailed      -3.0       n/a       +4.2      0          0        n/a         all ``sk_`` inputs at 665 ps
eco-signoff-4    sign-off      +2.4       0         +3.1      n/a        0        5,759       SIGNOFF PASS; flat 0.0
bank-route-10    detailed      +11.1      n/a       +8.0      0          n/a      n/a         clean clone; DRT-1231
bank-route-11    detailed      +11.1      n/a       +8.0      0          0        n/a         repair stage restarted
bank-signoff-10  sign-off      +11.0      0         +4.8      n/a        0        5,522       clean checkout, SIGNOFF PASS
top-cts-7        clock tree    -33.1      -0.226    +1.7      0          n/a      n/a         trial, changed RTL
bank-route-12    detailed      +11.1      n/a       +8.0      0          0        n/a         make rule, two attempts
bank-signoff-11  sign-off      +11.0      0         +4.8      n/a        0        5,522       FAIL, record only
bank-signoff-12  sign-off      +11.0      0         +4.8      n/a        0        5,522       clean checkout, SIGNOFF PASS
top-route-13     detailed      -20.2      n/a       -8.6      0          0        n/a         repair failed, core_clk open
top-route-14     detailed      +17.6      0         +0.4      0          0        n/a         core_clk routed again
top-signoff-10   sign-off      +17.6      0         -3.8      n/a        0        5,783       FAIL, hold, port buffers
eco-12           detailed      -22.7      n/a       +4.9      0          0        n/a         stopped, base changed
top-route-15     detailed      +17.6      0         +2.3      0          0        n/a         hold at FF, port buffers
top-signoff-11   sign-off      +17.6      0         +2.3      n/a        0        5,785       clean checkout, SIGNOFF PASS
eco-13           detailed      -11.6      -0.045    -2.8      0          0        n/a         hold buffers cost setup
===============  ============  =========  ========  ========  =========  =======  ==========  =========================
