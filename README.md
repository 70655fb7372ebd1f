# Fruiteater-RSI

Fruiteater-RSI is the resemblance-sketch candidate index of a deduplicating storage controller. For
every chunk the upstream sketcher sends a 128-bit sketch (three 32-bit super-features, a 28-bit
chunk ID and four stream bits), and the index returns the best delta base among the chunks it
holds as a 64-bit result, then records the chunk. The index holds 8,192 entries in eight hardened
bank partitions (`rsi_bank`, four 256x64 SRAMs each) around a spine top (`rsi_index`). It is built
in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C.

![Placed top level](runs/top-cts-2.png)

The picture shows the placed top (run `top-cts-2`): four banks north of the spine in R0 and four
south in MX, the spine logic between them, the sketch link on the west edge and the result link on
the east edge. M7 over the two north-east banks (shaded) is kept free for the I/O ECO.

**Status: not signed off.** The RTL is frozen at commit `19d7068`. No level has a GDS yet, and no
full sign-off run exists, so `signoff/pending` holds no row and the open items stand in the
integration notes and in `runs/`. The bank, sized for 46% utilization with its clock gates copied
per register group, closes setup and hold on global-route parasitics (run `bank-route-5`); its
detailed routing is slow on the demand of M2 and M3 and had not converged (5,802 violations after
its second iteration). The top, laid out on bank views from the bank's clock tree, routes clean in detailed routing
and reads setup +10.3 ps and hold -47.0 ps on its own extraction with those views (run
`top-route-1`); its GDS waits for the routed bank. A bank run with padded cells and more
reserve on M2 and M3 (`bank-route-6`) halved the detailed router's faults and was still routing.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS with OCV | bank after global-route repair: WNS +10.5 ps, hold +7.2 ps; top routed, on bank views from the clock tree stage: WNS +10.3 ps, hold -47.0 ps (flow extraction, not sign-off) | `bank-route-5`, `top-route-1` |
| Sketch link budget | 600 ps, 50 ps to spare | +144.4 ps (inputs), +210.1 ps (`sk_ready`) against 650 ps, placed | `top-cts-4` |
| Throughput | at most 2.0 cycles per sketch | 1.64 cycles per sketch | bench `workload` |
| Latency without bank conflicts | at most 16 cycles | 12 cycles | bench `dedup` |
| Cells per bank | about 24,000 (`QUEUE_DEPTH` 16) | 23,507 logic cells, buffers aside | `bank-synth-1` |
| Cells at the top | about 15,000 | 27,397 standard cells | `top-synth-1` |
| Die | 2:1, channels at most 12 um | 604.8 x 302.4 um, 10.368 um channels | `top-cts-4` |
| Bank utilization | 52% after routing | 48.4% after global-route repair, before fill (outline sized for 46%) | `bank-route-5` |
| SLVT share | at most 35% | 16.3% (bank, after global-route repair) | `bank-route-5` |
| Skew across the hierarchy | 100 ps | banks' registers 35.9 ps ahead of the top's median at placement-stage estimates; flat timing not run, no routed level | `top-cts-4` |
| Static IR drop | 3% per rail, summed over both levels | not measured: no routed level | |
| DRC, LVS | no error beyond a stock block's | not run: no GDS yet | |
| Mutants | 85% of 30, 70% of 20 in control | bank 26 of 30, top 27 of 30; control 16 and 18 of 20 | CI |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | CI |

## Building and testing

The test command is `make test`, which runs `scripts/ci.sh`: the function checks of both levels
(lock, design, bench, mutants and coverage), the bank flow through global placement, the early
constraint checks of both levels and the floorplan check. `make model` runs the Murphi models of
the ordering rules (outside CI).

`make bank` and `make top` build each level from the committed files to GDS, and `make views` collects
the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels) in
`build/handoff`. A stage is redone when the content of its sources changes. `make signoff` builds
both levels, runs `signoff` on each and then the project's own checks: flat timing of the whole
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
