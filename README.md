# Fruiteater-RSI

Fruiteater-RSI is the resemblance-sketch candidate index of a deduplicating storage controller. For
every chunk the upstream sketcher sends a 128-bit sketch (three 32-bit super-features, a 28-bit
chunk ID and four stream bits), and the index returns the best delta base among the chunks it
holds as a 64-bit result, then records the chunk. The index holds 8,192 entries in eight hardened
bank partitions (`rsi_bank`, four 256x64 SRAMs each) around a spine top (`rsi_index`). It is built
in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C.

![Routed top level](runs/top-final-1.png)

The picture shows the routed top (run `top-signoff-1`): four banks north of the spine in R0 and
four south in MX, the spine logic between them, the sketch link on the west edge and the result
link on the east edge. M7 over the two north-east banks is kept free for the I/O ECO.

**Status: not signed off.** The RTL was frozen at commit `19d7068`. After the first full sign-off
runs, an RTL change to the intake and the tracker (commits `cae7266` to `0e95651`, with its reason in
the specification, section RTL Freeze) moved the stall off the clock-gate enables: the top now places
with every path met under ideal clocks (+3.6 ps in `top-place-8`, against -19.0 ps before). The bank
built by `make` routes clean: its detailed routing converged to 0 faults in nine iterations and
3 h 56 min (`bank-route-9`), and a partial sign-off of it passes routing, DRC and LVS, with IR 0.545%
against 0.5% and setup -27.2 ps without the repair stage (`bank-signoff-2`). With its south pins moved into the middle channel, the top's global
routing on the whole-outline bank abstract ends without overflow (`top-route-5`). No database built
by `make` has reached sign-off yet. The repair stage on the routed bank, rewritten after
`top-repair-1`, added 144 hold buffers and then met 3,064 detailed-routing faults in its first
iteration and had not finished when the session ended. On the changed RTL the top's clock tree leaves
the sketch-link registers clocked after the mean register arrival, and hold on those inputs misses by
50 to 90 ps (`top-cts-6`, `top-route-5`). The sign-off figures in the table below come from the first
full runs (`bank-signoff-1`, `top-signoff-1`) on scratch databases of the RTL before the change, and
`signoff/pending` lists every failing check with its figure. The ECO revision has a script but no
run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS with OCV | bank: setup -27.2 ps (6 endpoints, TNS -0.077 ns) without the repair stage, hold +1.3 ps; top before the RTL change: setup -42.5 ps (65 endpoints, TNS -1.225 ns), hold -27.8 ps at FF; top after it: +3.6 ps placed with ideal clocks, -19.7 ps and hold -89.5 ps after the clock tree (sketch-link inputs) | `bank-signoff-2`, `top-signoff-1`, `top-place-8`, `top-cts-6` |
| Sketch link budget | 600 ps, 50 ps to spare | placed: +84.8 ps (inputs), +201.3 ps (`sk_ready`) against 650 ps; after the clock tree and hold repair -19.7 ps on the inputs | `top-place-8`, `top-cts-6` |
| Throughput | at most 2.0 cycles per sketch | 1.64 cycles per sketch | bench `workload` |
| Latency without bank conflicts | at most 16 cycles | 12 cycles | bench `dedup` |
| Cells per bank | about 24,000 (`QUEUE_DEPTH` 16) | 23,899 logic cells | `bank-signoff-1` |
| Cells at the top | about 15,000 | 31,489 standard cells after synthesis (27,397 before the RTL change) | `top-place-8` |
| Die | 2:1, channels at most 12 um | 604.8 x 302.4 um, 10.368 um channels | `top-cts-5` |
| Bank utilization | 52% after routing | 48.2% | `bank-signoff-1` |
| SLVT share | at most 35% | 16.7% of the whole design (bank 16.4%, top 19.1%) | `bank-signoff-1`, `top-signoff-1` |
| Skew across the hierarchy | 100 ps | 101.9 ps at SS, 81.1 ps at FF, over 56,984 clock pins; flat setup -42.5 ps, flat hold -41.6 ps at FF (`sk_valid`) | flat timing on `top-signoff-1` |
| Static IR drop | 3% per rail, summed over both levels | bank 0.545% on VDD (limit 0.5%, 5.4 um straps; 1.08% with 10.8 um straps in `bank-signoff-1`), top 0.71% (limit 2.5%), summed at each bank's pins 1.11% at most (`bank-signoff-1` bank) | `bank-signoff-2`, `top-signoff-1` |
| DRC, LVS | no error beyond a stock block's | bank: clean on the converged routing (`bank-signoff-2`); top: 280 DRC markers beyond a stock block's (M4, V4 and V5 spacing, M4 bends) and 2 LVS shorts inside bank outlines | `bank-signoff-1`, `top-signoff-1` |
| Mutants | 85% of 30, 70% of 20 in control | bank 86.7% and 80%; top passed on the changed RTL | `bank-signoff-1`, `make test` |
| Coverage | 90% of lines and branches | bank 100% of lines and branches | `bank-signoff-1` |
| Scan | every chain shifts | 37 chains flushed, 1,782 cycles | `top-signoff-1` netlists |

## Building and testing

The test command is `make test`, which runs `scripts/ci.sh`: the function checks of both levels
(lock, design, bench, mutants and coverage), the bank flow through global placement, the early
constraint checks of both levels and the floorplan check. `make model` runs the Murphi models of
the ordering rules (outside CI).

`make bank` and `make top` build each level from the committed files to GDS, `make eco` builds the
ECO revision (the result link on the north edge) by a script on the routed top, and `make views`
collects the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels) in
`build/handoff`. A stage is redone when the content of its sources changes. Between detailed routing
and the final stage, a repair stage times the routed database on extracted parasitics (from a
session of its own) and repairs it, then routes the changed nets. On the bank its detailed routing
did not finish within the session (`bank-route-9`). The bank's detailed routing takes about four
hours, so `make bank` must start early in a working session. `make signoff` builds both levels and the
ECO revision, runs `signoff` on each and then the project's own checks: flat timing of the whole
hierarchy with the skew across it, the SLVT share, bank utilization and channel widths, the summed
IR drop, a scan shift through all 37 chains and a four-state reset simulation. `make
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
