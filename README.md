# Fruiteater-RSI

Fruiteater-RSI is the resemblance-sketch candidate index of a deduplicating storage controller. For
every chunk the upstream sketcher sends a 128-bit sketch (three 32-bit super-features, a 28-bit
chunk ID and four stream bits), and the index returns the best delta base among the chunks it
holds as a 64-bit result, then records the chunk. The index holds 8,192 entries in eight hardened
bank partitions (`rsi_bank`, four 256x64 SRAMs each) around a spine top (`rsi_index`). It is built
in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C.

![Routed top level](runs/top-final-3.png)

The picture shows the routed top built by `make` (run `top-route-7`): four banks north of the spine
in R0 and four south in MX, the spine logic between them, the sketch link on the west edge, the
result link on the east edge, and the AHB-Lite, clock, reset and scan pins on M3 in the middle south
channel. The other channels have no rows. M7 over the two north-east banks is kept free for the I/O
ECO.

**Status: not signed off.** The RTL was frozen at commit `19d7068` and changed once after the
freeze (commits `cae7266` to `0e95651`, reason in the specification, section RTL Freeze). Both levels
go from the committed files to GDS with `make`. The bank has had a full `signoff` run on its database
(`bank-signoff-4`) and passes every check but one: IR drop on VDD reaches 0.545% against its 0.5%
share. Its power grid has been changed for that since, and the bank has not yet been routed with the
new grid. The top was rebuilt
with a balanced register tree, pin-free channels without rows and positive scan-output budgets, and
has had a partial run only (`top-signoff-3`: timing, routing, placement, IR). It meets setup at every
corner (+30.9 ps) and the port-register and constraint checks, passes routing and IR, and misses hold
at FF by 22.7 ps (bank outputs into top registers), clock slew at TT on 5 pins and output slew on 5
scan outputs driven straight from bank pins. Its DRC, LVS and function checks were last run on the
previous build (`top-signoff-2`, all passed). Flat timing of the hierarchy fails on skew (171.5 ps),
because the banks' registers arrive about 31 ps before the top's. The ECO revision's script stops in
its repair (`eco-1`), so the revision has no database. `signoff/pending` lists every failing check
with its figure.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS with OCV, hold at FF | bank: setup +6.6 ps, hold +7.1 ps at FF; top: setup +30.9 ps, hold -22.7 ps at FF on 123 endpoints (TNS -0.684 ns) | `bank-signoff-4`, `top-signoff-3` (partial) |
| Sketch link budget | 600 ps, 50 ps to spare | met at 600 ps; the flow closes it at 650 ps (+5.0 ps after the repair stage) | `top-signoff-3` (partial), `top-route-7` |
| Throughput | at most 2.0 cycles per sketch | 1.64 cycles per sketch | bench `workload` |
| Latency without bank conflicts | at most 16 cycles | 12 cycles | bench `dedup` |
| Cells per bank | about 24,000 (`QUEUE_DEPTH` 16) | 23,899 logic cells, 31,080 placed | `bank-signoff-4` |
| Cells at the top | about 15,000 | 31,489 after synthesis, 33,299 placed before the clock tree | `top-route-7` |
| Die | 2:1, channels at most 12 um | 604.8 x 302.4 um, 10.368 um channels | `top-cts-5` |
| Bank utilization | 52% after routing | 48.2% | `bank-signoff-4` |
| SLVT share | at most 35% | 16.7% of the whole design (bank 16.6%, top 17.3%) | layout targets on `bank-signoff-3` and `top-signoff-2` |
| Skew across the hierarchy | 100 ps | 171.5 ps at SS, 129.2 ps at FF over 56,987 clock pins (top registers alone within 90 ps); flat setup -37.8 ps at SS, flat hold -52.6 ps at FF | flat timing on `bank-signoff-3` and `top-signoff-3` |
| Static IR drop | 3% per rail, summed over both levels | bank 0.545% on VDD (limit 0.5%); top 0.773% on VDD and 0.697% on VSS (limit 2.5%); summed at each bank's pins 0.57% at most on the previous top | `bank-signoff-3`, `top-signoff-3` (partial), IR sum on `top-signoff-2` |
| DRC, LVS | no error beyond a stock block's | bank clean (DRC on 39 of 195 windows); top: LVS clean, no DRC marker beyond a stock block's (379 of 1,891 windows) | `bank-signoff-3`, `top-signoff-2` |
| Mutants | 85% of 30, 70% of 20 in control | bank 86.7% and 80%; top passes | `bank-signoff-3`, `top-signoff-2` |
| Coverage | 90% of lines and branches | bank 100% of lines and branches; top passes | `bank-signoff-3`, `top-signoff-2` |
| Scan | every chain shifts | 37 chains flushed in 1,782 cycles on the routed netlists | scan flush on `top-route-6` |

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
session of its own) and swaps threshold voltages, which changes no wire. The bank's detailed routing
takes about four hours and the top's one and a half, so `make bank` must start early in a working
session. `make signoff` builds both levels and the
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
