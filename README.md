# Fruiteater-RSI

Fruiteater-RSI is the resemblance-sketch candidate index of a deduplicating storage controller. For
every chunk the upstream sketcher sends a 128-bit sketch (three 32-bit super-features, a 28-bit
chunk ID and four stream bits), and the index returns the best delta base among the chunks it
holds as a 64-bit result, then records the chunk. The index holds 8,192 entries in eight hardened
bank partitions (`rsi_bank`, four 256x64 SRAMs each) around a spine top (`rsi_index`). It is built
in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C.

![Routed top level](runs/top-final-8.png)

The picture shows the routed top built by `make` (run `top-route-14`): four banks north of the spine
in R0 and four south in MX, the spine logic between them, the sketch link on the west edge, the
result link on the east edge, and the AHB-Lite, clock, reset and scan pins on M3 in the middle south
channel. The other channels have no rows. M7 over the two north-east banks is kept free for the I/O
ECO.

**Status: not signed off at the current RTL.** The RTL, constraints and sign-off configuration
changed after the last signed-off layout (commit `0d7f2a7`, reasons in the specification, section
RTL Freeze): `sk_ready` now falls one edge before the intake takes the core reset, the fabric reset
pin forces `ahb_hreadyout` high and `ahb_hresp` to OKAY, shift-mode sign-off times `scan_en`, and
the unread-input waiver names only the unread write data bits. A `make signoff` run from a clean
checkout of the changed design has built both levels to GDS. The bank gives SIGNOFF PASS
(`bank-signoff-12`: setup +11.0 ps at SS, hold +4.8 ps at FF). The top failed its first sign-off on
hold at FF (-3.8 ps on five link inputs) and on `ahb_hreadyout` and `ahb_hresp`, which came from
gates with no buffer at the port (`top-signoff-10`). A last stage that repairs hold as sign-off
times it and buffers such ports added 3 port buffers and 27 hold buffers (`top-route-15`), and the
top then gives SIGNOFF PASS (`top-signoff-11`: setup +17.6 ps at SS, hold +2.3 ps at FF). The
sign-off steps ran by hand in that build, not as one `make signoff` run. Of the project's own
checks on the changed top, the layout targets and the summed IR drop pass, and flat timing fails
on skew (129.5 ps at SS against 100 ps, inside the top) and on hold at FF (-2.4 ps), a miss whose
cause is not yet found (listed in `signoff/pending`). The ECO revision of the changed design is
built to GDS (`eco-13`). Its sign-off fails hold at SS by 2.8 ps on one scan input of the result
buffer (setup +5.0 ps at SS), a corner that the last stage, loading only the FF views, does not
time, and the recorded count of added or moved cells (41 against 42), every other check passing
(listed in `signoff/pending`). Rows below that name `bank-signoff-9`, `top-signoff-9`,
`eco-signoff-4`, `top-route-12` or `eco-11` come from the design before the change, where both
levels and both revisions gave SIGNOFF PASS and passed the project's own checks. The RTL was
frozen at commit `19d7068` and changed after the freeze in commits `cae7266` to `0e95651` and in
`0d7f2a7`. Both levels go from the committed files to GDS with `make`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS with OCV, hold at FF | bank: setup +11.0 ps at SS, hold +4.8 ps at FF; top: setup +17.6 ps at SS, hold +2.3 ps at FF | `bank-signoff-12`, `top-signoff-11` |
| Sketch link budget | 600 ps, 50 ps to spare | met at 600 ps; the flow reads -20.2 ps at 650 ps after the repair stage's swaps (`sk_valid` into the clock gate of intake entry 0), so only about 30 ps are spare (miss) | `top-signoff-10`, `top-route-14` |
| Throughput | at most 2.0 cycles per sketch | 1.64 cycles per sketch | bench `workload` |
| Latency without bank conflicts | at most 16 cycles | 12 cycles | bench `dedup` |
| Cells per bank | about 24,000 (`QUEUE_DEPTH` 16) | 23,899 logic cells, 31,142 placed | `bank-signoff-9` |
| Cells at the top | about 15,000 | 30,945 after synthesis, 37,660 placed after routing; 218,321 in all levels | `top-signoff-10` |
| Die | 2:1, channels at most 12 um | 604.8 x 302.4 um, 10.368 um channels | `top-cts-5` |
| Bank utilization | 52% after routing | 48.3% | layout targets on `top-route-15` |
| SLVT share | at most 35% | 16.6% of the whole design | layout targets on `top-route-15` |
| Skew across the hierarchy | 100 ps | 129.5 ps at SS, 101.5 ps at FF, inside the top (miss); flat setup +11.1 ps at SS, hold -2.4 ps at FF on bank 4's response into the return crossbar (miss) | flat timing on `top-signoff-11` |
| Static IR drop | 3% per rail, summed over both levels | bank 0.384% on VDD, 0.364% on VSS (limit 0.5%); top 1.605% on VDD, 2.200% on VSS (limit 2.5%); summed at each bank's pins 2.56% at most | `bank-signoff-12`, `top-signoff-11`, IR sum on `top-signoff-11` |
| DRC, LVS | no error beyond a stock block's | bank clean (DRC on 39 of 195 windows); top clean (DRC on 379 of 1,891 windows) | `bank-signoff-12`, `top-signoff-10` |
| Mutants | 85% of 30, 70% of 20 in control | bank 86.7% and 100% by the top-level testbench alone, which binds at a release, 100% and 100% with the bank-level testbench; top 96.7% and 90%, and 96.7% and 95% with the scrub race in every bank | `bank-signoff-12`, `top-signoff-10`, `signoff --only mutants` on commit `8a06fc2` |
| Coverage | 90% of lines and branches | bank 100% and 100%; top 100% and 99.6% | `bank-signoff-12`, `top-signoff-10` |
| Scan | every chain shifts | all 37 chains shift in the changed base, and in both revisions of the design before the change | scan flush on `top-route-15`, `top-route-12` and `eco-11` |
| ECO revision budgets | sketch link 650 ps, result link 550 ps on the north edge's east half | top: setup +2.4 ps at SS, hold +3.1 ps at FF; flat: setup 0.0 ps at SS, hold +3.1 ps at FF, skew 83.9 ps | `eco-signoff-4`, flat timing on `eco-signoff-4` |
| ECO revision size | at most 3% of the top's cells added or moved, clock tree and banks frozen | 14 added and 28 moved of 37,370 (the script counts 174 added or changed, resized cells included); clock tree, pins and outline unchanged | `eco-signoff-4` |
| ECO revision routing | no fault | 0 router faults, DRC and LVS clean | `eco-11`, `eco-signoff-4` |

## Building and testing

The test command is `make test`, which runs `scripts/ci.sh`: the function checks of both levels
(lock, design, bench, mutants and coverage), the bank flow through global placement, the early
constraint checks of both levels and the floorplan check. `make model` runs the Murphi models of
the ordering rules (outside CI).

`make bank` and `make top` build each level from the committed files to GDS, `make eco` builds the
ECO revision (the result link on the north edge) by a script on the routed top, and `make views`
collects the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels) in
`build/handoff`, and those of the ECO revision with its script in `build/handoff/eco`. A stage is redone when the content of its sources changes. Between detailed routing
and the final stage, a repair stage times the routed database on extracted parasitics (from a
session of its own) and swaps threshold voltages, which changes no wire. Misses that no swap mends get one round of
buffers, after which only the changed nets are routed again. At the top that round also splits every net
with more than 300 ps of slew, and a further stage routes again any net that the extraction finds open.
A last stage repairs hold once more with only the fast corner loaded, as sign-off times it, and
buffers every port that meets logic. When the router stops on a pin without an
access point, the stage records the pin and make runs it again from the routed database with that
pin's net unrouted too, three times at most, and pins recorded on the same routed database are kept
for the next make run. A net that detailed routing leaves without its wire is routed once more in
the same stage. The bank's detailed routing
takes about four hours and the top's one and a half, so `make bank` must start early in a working
session. `make signoff` builds both levels and the
ECO revision, runs `signoff` on each and then the project's own checks: flat timing of the whole
hierarchy with the skew across it, the SLVT share, bank utilization and channel widths, the summed
IR drop and a scan shift through all 37 chains, each on both revisions, and a four-state reset
simulation of the RTL. Each of these steps is a target of its own (`make signoff-flat_eco`, for
example) that leaves its verdict in `build/signoff/results`, so `make -j2 signoff` runs the bank's
sign-off beside the top's build, and the summary at the end fails on any failed or missing step. `make
own-checks-faults`, `make scan-flush-bad` and `make four-state-bad` show each own check failing on a
bad input.

The project needs these installed tools: OpenROAD-flow-scripts with the ASAP7 platform (synthesis
only, then the project's own Tcl stages in OpenROAD), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, OpenSTA, and the `signoff` command, which is the project's sign-off. The Murphi
models need the Debian package rumur.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, registers, formats and the outcome of colliding requests
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the runs table and a record of each run that decided something
