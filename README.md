# Ilion-PRS: programmable packet-header parser

`prs` is the packet-header parser of one ingress pipe of a 12.8 Tb/s switch
(one per 400 Gb/s port group). It takes the first 128 bytes of each packet,
walks a 32-row ternary rule table for up to eight transitions per head with
four parse engines, extracts fields into 32 containers of 16 bits, and hands
the header vector on in arrival order at 450 Mpps. It is one flat, L-shaped
block in ASAP7 at 900 MHz with 14 SRAM macros, configured over AXI4-Lite and
tested by scan, memory BIST and an IEEE 1149.1 TAP.

<img src="runs/prs_placed.png" width="360" alt="placed prs block: engines 0 and 1 in the north-east quadrant, 2 and 3 in the south-west, the notch at the south-east">

The specification is [doc/spec.rst](doc/spec.rst), the port and register
interface [doc/interface.rst](doc/interface.rst), the integration notes
[doc/integration.rst](doc/integration.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/README.rst).

## Status

Release 1.0 is **signed off**. From a clean checkout and an empty build
folder, the layout was built at commit 3821cd7, a sign-off run renewed the
record of figures (runs/signoff.csv, commit 94a4f5b), and `make signoff
SIGNOFF_ARGS="--release -j 14"` on that checkout ended in
`SIGNOFF PASS prs: 29 passed` with every own check passing ([runs/release_1_0.rst](runs/release_1_0.rst)).
`make handoff` then built the hand-off files at commit 0af85a2, which
mended a hand-off script. The release is tagged `v1.0`, and the commits after
3821cd7 change no input of the layout or of sign-off. The release notes are
[doc/release_notes.rst](doc/release_notes.rst). The figures below come from
release_1_0 on commit 94a4f5b, which differs from 3821cd7 in the record alone.

| target | limit | measured | run |
|---|---|---|---|
| setup, func/shift/mbist at SS, TT, FF | met | +56.0 ps at SS (func, mbist), +679.7 ps (shift), +141.9 ps TT, +161.6 ps FF | release_1_0 |
| hold, every mode and corner | met | +6.6 ps at FF, +16.8 ps TT, +28.1 ps SS, every mode | release_1_0 |
| throughput | 450 Mpps | 450.0 (virus and workload) | release_1_0, bench |
| die area | at most 75,252 um2 | 75,251.5 um2 (S = 274.32 um) | release_1_0 |
| SLVT share | at most 32% of cells | 13.5% (13,450 of 99,660 cells) | release_1_0, own check |
| utilization over the L | 53% at freeze | 53.01% synthesized, 57.4% placed, 58.7% routed (17,206 um2 of cells and taps) | release_1_0, own check |
| static IR drop | 3% at 1.25 times the virus power | 1.62% VDD, 1.23% VSS at 1.25 times the steady virus power of 53.1 mW ([map](runs/ir_vdd.png)), 1.29% and 0.98% at 1.0 times against 2.4% | release_1_0, own map |
| virus power against workload | at least 1.2 times | 1.258 (26.4 mW against 21.0 mW, routed netlist with the flow's parasitics) | release_1_0, own check |
| cells | about 86,000 planned, limit 100,000 | 85,736 synthesized, 99,660 placed with taps, buffers and repairs, 1,428 of them hold buffers | release_1_0 |
| clock tree | slew at most 60 ps | latency 301 ps at SS, skew 30.5 ps, slew 41.4 ps, port skew 18.7 ps | release_1_0 |
| DRC, LVS | kit deck clean | 0 judged markers on the 157 sampled windows of the release run and on two more draws of 157, about 291 distinct windows of 784; LVS clean | release_1_0, drc_seeds_1 |
| scan, MBIST | pass on the final netlist | 8 chains shifted; every bench run, MBIST through the TAP included, on both netlists | release_1_0, own check |
| coverage, mutants | 90% lines and branches, 85% and 70% mutants | 99.5% / 95.2%, 93.3% / 95% (3 survivors, [runs/mutants_1.rst](runs/mutants_1.rst)) | release_1_0 |

## Building

The tools the project needs: the `signoff` command (the sign-off), the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD,
KLayout, Verilator, Python 3, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

    make synth           # netlist at SS
    make place           # floorplan, grid, scan, placement (build/flow)
    make eco views       # clock tree, routing, GDS, ECO, views
    make signoff         # all of the above, the sign-off command and the own checks
    make handoff         # the chip's files in build/handoff, after a passing sign-off

Make `build/` a link to a scratch folder before the first build. A build from
an empty folder to the routed GDS takes about 15 minutes on four threads. A
whole sign-off run takes about an hour and three quarters, and `make handoff`
about five minutes. Each stage depends on a content stamp of its scripts and
settings (build/stamps), so a new checkout over an old build folder redoes
only what changed. `make signoff SIGNOFF_ARGS=--record` renews
runs/signoff.csv. A release run (`SIGNOFF_ARGS=--release`) compares its
figures with that record and cannot write it.

## Test command

    make ci

It runs the model's own tests, `signoff run signoff/prs.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the
equivalence of the placed netlist with the RTL, `signoff run --early` on the
placed layout, and the floorplan and scan target check (which must fail its
bad case). `.ci/run` installs what is missing and calls it. It passed in
16.6 minutes from an empty build folder on commit ed54603, beside other runs.

## Open items

Nothing stands in [signoff/pending](signoff/pending). What the sign-off
does not settle:

- Macro power and timing rest on the kit's fakeram views (one typical view,
  power scaled to the specification's 3.5 and 0.8 mW), so those paths and
  the IR figures are estimates.
- The DRC deck runs on a sample of the die's windows, 157 of 784 in each run.
  The release run and two more draws ([runs/drc_seeds_1.rst](runs/drc_seeds_1.rst))
  found no marker on about 291 distinct windows. The rest of the die was
  not checked by the deck.
- Three mutants survive ([runs/mutants_1.rst](runs/mutants_1.rst)). Each
  changes a register but no port. A register assertion would need the bench
  to reach inside the design, which sign-off refuses.
- 1,282 hold buffers (about two per input) delay the input ports, whose
  outside budget has a minimum of 0 ps against 5% OCV on the whole clock
  insertion ([runs/hold_1.rst](runs/hold_1.rst)). Clocking the input
  registers ahead of the mean would save most of them, at the cost of port
  skew. Not tried.
- The abstract LEF's size is the bounding box, because the kit defines no
  overlap layer. Its obstructions leave the notch free.
