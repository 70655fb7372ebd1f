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

**Status: not signed off.** The RTL is frozen at commit `19d7068`. The first full sign-off runs of
both levels (`bank-signoff-1`, `top-signoff-1`) fail, and `signoff/pending` lists every failing
check with its figure. They ran on databases built outside `make`, because the bank's detailed
routing does not converge within a working session (about 17,000 faults after its first iteration
and 2,852 after its second, at 45 to 55 minutes an iteration): the bank was routed for two
iterations only and the top was finished on it. On those databases the bank misses setup by 2.9 ps
and its IR limit (1.08% against 0.5%, with M5 straps every 10.8 um; the grid is back at 5.4 um and
not yet measured), and carries the faults of its unfinished routing; the top misses setup by 42.5 ps
on the intake's stall into its clock-gate enables, which needs an RTL change after the freeze, and
hold by 27.8 ps on one sketch-link input. Flat timing of the hierarchy reads a skew of 101.9 ps
against 100 ps. The repair stage on the routed database and the ECO revision have scripts but no
working run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS with OCV | bank: setup -2.9 ps (2 endpoints), hold +1.5 ps; top: setup -42.5 ps (65 endpoints, TNS -1.225 ns), hold -27.8 ps at FF | `bank-signoff-1`, `top-signoff-1` |
| Sketch link budget | 600 ps, 50 ps to spare | +91.1 ps (inputs), +206.7 ps (`sk_ready`) against 650 ps, placed | `top-cts-5` |
| Throughput | at most 2.0 cycles per sketch | 1.64 cycles per sketch | bench `workload` |
| Latency without bank conflicts | at most 16 cycles | 12 cycles | bench `dedup` |
| Cells per bank | about 24,000 (`QUEUE_DEPTH` 16) | 23,899 logic cells | `bank-signoff-1` |
| Cells at the top | about 15,000 | 27,397 standard cells after synthesis | `top-synth-1` |
| Die | 2:1, channels at most 12 um | 604.8 x 302.4 um, 10.368 um channels | `top-cts-5` |
| Bank utilization | 52% after routing | 48.2% | `bank-signoff-1` |
| SLVT share | at most 35% | 16.7% of the whole design (bank 16.4%, top 19.1%) | `bank-signoff-1`, `top-signoff-1` |
| Skew across the hierarchy | 100 ps | 101.9 ps at SS, 81.1 ps at FF, over 56,984 clock pins; flat setup -42.5 ps, flat hold -41.6 ps at FF (`sk_valid`) | flat timing on `top-signoff-1` |
| Static IR drop | 3% per rail, summed over both levels | bank 1.08% (limit 0.5%), top 0.71% (limit 2.5%), summed at each bank's pins 1.11% at most | `bank-signoff-1`, `top-signoff-1` |
| DRC, LVS | no error beyond a stock block's | bank: 100 DRC markers and 165 LVS shorts from the unfinished routing; top: 280 DRC markers beyond a stock block's (M4, V4 and V5 spacing, M4 bends) and 2 LVS shorts inside bank outlines | `bank-signoff-1`, `top-signoff-1` |
| Mutants | 85% of 30, 70% of 20 in control | bank 86.7% and 80%; top passed | `bank-signoff-1`, `top-signoff-1` |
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
and the final stage, a repair stage times the routed database on extracted parasitics and repairs
it; on the top its rerouting does not work yet (run `top-repair-1`), and the bank's detailed routing
takes longer than a working session (run `bank-route-8`). `make signoff` builds both levels and the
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
