# Fruiteater-RSI

Fruiteater-RSI is the resemblance-sketch candidate index of a deduplicating storage controller. For
every chunk the upstream sketcher sends a 128-bit sketch (three 32-bit super-features, a 28-bit
chunk ID and four stream bits), and the index returns the best delta base among the chunks it
holds as a 64-bit result, then records the chunk. The index holds 8,192 entries in eight hardened
bank partitions (`rsi_bank`, four 256x64 SRAMs each) around a spine top (`rsi_index`). It is built
in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C.

![Placed top level](runs/top-place-2.png)

The picture shows the placed top (run `top-place-2`): four banks north of the spine in R0 and four
south in MX, the spine logic between them, the sketch link on the west edge and the result link on
the east edge. M7 over the two north-east banks (shaded) is kept free for the I/O ECO.

**Status: not signed off.** Both levels are synthesized at full size and placed; clock trees,
routing, GDS and the full sign-off run are still to come. Open items are listed in
`signoff/pending` and below.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS with OCV | bank placed: WNS +9 ps, TNS 0; top placed: WNS -19 ps, TNS -35 ps (ideal clocks) | `bank-place-1`, `top-place-2` |
| Sketch link budget | 600 ps, 50 ps to spare | +222 ps (inputs), +250 ps (`sk_ready`) | `top-place-2` |
| Throughput | at most 2.0 cycles per sketch | 1.64 cycles per sketch | bench `workload` |
| Latency without bank conflicts | at most 16 cycles | 12 cycles | bench `dedup` |
| Cells per bank | about 24,000 (`QUEUE_DEPTH` 16) | 23,507 logic cells, buffers aside | `bank-synth-1` |
| Cells at the top | about 15,000 | 27,397 standard cells | `top-synth-1` |
| Die | 2:1, channels at most 12 um | 570.24 x 285.12 um, 10.368 um channels | `top-place-1` |
| Bank utilization | 52% after routing | 49% after placement | `bank-place-1` |
| SLVT share | at most 35% | 19.1% (bank, placed) | `bank-place-1` |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30) and 85 to 90% in control, both levels | CI |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | bench, all runs |
| Routing, IR drop, DRC, LVS, hold, skew | see the specification | not yet run | |

## Building and testing

The test command is `make test`, which runs `scripts/ci.sh`: the function checks of both levels
(lock, design, bench and mutants), the bank flow through global placement, the early constraint
checks of both levels and the floorplan check. `make model` runs the Murphi models of the ordering
rules (outside CI). `make bank-place` and `make top-place` rebuild the placed databases from the
committed files.

The project needs these installed tools: OpenROAD-flow-scripts with the ASAP7 platform (synthesis
only, then the project's own Tcl stages in OpenROAD), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, and the `signoff` command, which is the project's sign-off. The Murphi models
need the Debian package rumur.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, registers, formats and the outcome of colliding requests
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the runs table and a record of each run that decided something
