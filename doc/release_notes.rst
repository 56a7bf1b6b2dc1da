Release notes
=============

prs 1.3
-------

Release 1.3 mends four defects of the RTL that showed at the ports of
release 1.2.1, and lays the block out again from the mended RTL with the
flow of release 1.2.1. It was built and judged in one ``make signoff
SIGNOFF_ARGS="--release -j 14"`` from an empty build folder at commit
739d45e (run release_1_3), which ended in::

    SIGNOFF FAIL prs (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

    fail cell_area_um2: 17158 (at most 17000)

Every other check of the sign-off passed, the record check among them, and
every own check passed. Release 1.3 is not signed off: its cells take
17,157.5 um2 against the goal of 17,000. Release 1.1 stays the signed-off
release.

Changes
~~~~~~~

- A one-cycle rst_core_n from power-up no longer starts a memory BIST run.
  The start request's edge detector held values from before the reset, from
  power-up at worst. It now needs the request seen low after the reset, so a
  request still high after a reset starts nothing and a later rising edge
  does.
- Each engine keeps one head in eight cycles for any mix of parse depths,
  and with three engines. An even-cycle write of the output FIFO that its
  engine doesn't need goes to the next engine with a full hold register, a
  hold register refills in the cycle in which it is written, and a head
  register is free for the next load once its last transition has left the
  loop (release 1.2.1: 0.43 heads per cycle in one start phase with a short
  head in every eight, 0.341 with three engines).
- A read no longer overtakes a complete write taken before it. cfg_arready
  is low while a complete write is held, until the master takes its
  response, so a write and a read presented together behind a held response
  are taken in one cycle and the write goes first.
- STATUS.PROGRAMS_LOST sets in the cycle in which STATUS.BIST_HOLD clears,
  so no read after a BIST run shows both clear.

The bench has a test for each that fails on release 1.2.1's RTL: the
four-state reset check with one-cycle resets and the core_reset_short run
(both from random power-up values as well), the depth_mix run and the
three-engine runs (``make bench_engines ENGINES=3``), and checks appended to
the axi and mbist runs. The interface document states the access order,
the run length of memory BIST from port events and the end of a run in one
cycle.

.. list-table:: Release 1.3 against release 1.2.1 (sign-off figures, unless noted)
   :header-rows: 1

   * - figure
     - 1.2.1
     - 1.3
   * - synthesized cells
     - 85,964
     - 86,254
   * - placed cells
     - 98,482
     - 99,061
   * - cell area
     - 17,142.9 um2
     - 17,157.5 um2
   * - setup at SS, func and mbist
     - +49.9 ps
     - +52.0 ps
   * - hold at FF, every mode
     - +6.2 ps
     - +5.6 ps
   * - power, virus window at SS
     - 50.99 mW
     - 50.96 mW
   * - standard cells, virus window (own check)
     - 24.35 mW
     - 24.34 mW
   * - standard cells, workload window (own check)
     - 19.34 mW
     - 19.40 mW
   * - SLVT share
     - 3.3%
     - 2.7%
   * - hold buffers (own check)
     - 709
     - 670
   * - clock latency, skew, port skew
     - 328, 34.9, 16.4 ps
     - 360, 40.7, 16.1 ps
   * - IR drop at 1.25 times, virus, VDD
     - 1.59%
     - 1.59%
   * - IR drop at 1.25 times, memory BIST, VDD
     - 1.76%
     - 1.75%

Open in this release: the cell area, the hold buffers (670 against 300),
the clock skew (40.7 against 30 ps), and the standard cells' power in the
virus window (24.34 against 24.3 mW by the own check) and in the workload
window (19.40 against 19.3 mW). Each stands in signoff/pending with what was
tried.

Hand-off files
~~~~~~~~~~~~~~

As for release 1.2.1: ``make handoff`` refuses without a passing sign-off,
and the chip keeps release 1.1's files. The abstract that the hand-off's
views script writes from the 1.3 layout is byte for byte release 1.1's.

prs 1.2.1
---------

Release 1.2.1 is release 1.2 with three fixes to the layout flow; the RTL,
bench, constraints, floorplan and hand-off abstract are those of 1.2. It was
built and judged in one ``make signoff SIGNOFF_ARGS="--release -j 14"``
from an empty build folder at commit 4204120 (run release_1_2_1), which
ended in::

    SIGNOFF FAIL prs (not signed off): 28 passed; failed: goals

The goal on cell area (17,142.9 against 17,000 um2) is the one failure.
Electrical, which failed in release 1.2, passes. Release 1.1 stays the
signed-off release, and 1.2.1 is tagged ``v1.2.1``.

Changes
~~~~~~~

- The clock tree, global route and ECO stages buffer again every input that
  timing repair left without a buffer of its own (trst_n in release 1.2).
- Power recovery sends a recovered cell back to its old master where its
  output slew passes the Liberty limit less 10%; in release 1.2 the swaps had
  left one pin 3.6 ps over the limit on sign-off.
- The ECO keeps 9 ps of hold at FF on the layout's own extraction (8 ps in
  release 1.2), for the scan link that sign-off read at +4.6 ps.

.. list-table:: Release 1.2.1 against release 1.2 (sign-off figures, unless noted)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.2.1
   * - power, virus window at SS
     - 50.90 mW
     - 50.99 mW
   * - standard cells, virus window
     - 24.29 mW
     - 24.38 mW
   * - standard cells, workload window (own check)
     - 19.28 mW
     - 19.34 mW
   * - SLVT share
     - 3.5%
     - 3.3%
   * - placed cells
     - 98,413
     - 98,482
   * - cell area
     - 17,095.1 um2
     - 17,142.9 um2
   * - hold buffers (own check)
     - 679
     - 709
   * - setup at SS, func and mbist
     - +47.5 ps
     - +49.9 ps
   * - hold at FF, every mode
     - +4.6 ps
     - +6.2 ps
   * - clock skew, port skew
     - 34.3 ps, 18.8 ps
     - 34.9 ps, 16.4 ps
   * - IR drop at 1.25 times, virus, VDD
     - 1.59%
     - 1.59%
   * - IR drop at 1.25 times, memory BIST, VDD
     - 1.76%
     - 1.76%

Open in this release: the cell area, the hold buffers (709 against 300),
the clock skew (34.9 against 30 ps), and the standard cells' power in the
virus window (24.38 against 24.3 mW) and in the workload window (19.34
against 19.3 mW), which release 1.2 met. Each stands in signoff/pending with
what was tried.

Hand-off files
~~~~~~~~~~~~~~

As for release 1.2: ``make handoff`` refused, since sign-off did not pass,
and the chip keeps release 1.1's files. The abstract that the hand-off's
views script writes from the 1.2.1 layout is byte for byte release 1.1's.

prs 1.2
-------

Release 1.2 is the release 1.1 function, NO_MATCHES counter included, laid
out again from its RTL with power and area recovered (run power_1). The
counter's patches are now part of the RTL, the bench and the model, and the
flow no longer has an ECO stage for it. The layout was built and judged in
one ``make signoff SIGNOFF_ARGS="--release -j 14"`` from an empty build
folder at commit 3f5cef7 (run release_1_2), which ended in::

    SIGNOFF FAIL prs (not signed off): 27 passed; failed: electrical, goals

The goal on cell area is open, and the clock tree stage's timing repair had
removed the port buffer of trst_n. The layout fix for trst_n followed at
commit 83d4f75, and release 1.2.1 was judged with it. Release 1.1
stays the signed-off release, and 1.2 is tagged ``v1.2``.

Changes
~~~~~~~

- Placement and setup repair give the slack beyond their margin back to area
  and power, where they had spent it on speed.
- The head input's port buffers are delay cells where their registers take
  them through the buffer alone, which saves most of the input ports' hold
  buffers (1,282 in release 1.1, 244 now).
- The clock tree is built to a skew bound of 20 ps, and registers that the
  builder left far from their leaf buffer move to a nearer leaf of the same
  clock.
- A new stage, 12_recover, moves cells with slack on the routed block to a
  slower threshold voltage, SLVT to LVT and LVT to RVT, without a change to
  any wire.
- The clock tree stage finds each scan chain's port buffer from its port.
  Found on the way: where placement repair had given that buffer loads of the
  logic, the stage would have rewired a functional net into the new chain.
- Layout repair holds 8 ps of hold slack (10 before), and 40 ps of hold
  uncertainty between clk_core and clk_cfg in the flow's constraints alone.
  Sign-off's constraints are unchanged.
- After commit 3f5cef7, the clock tree, global route and ECO stages buffer
  again every input that timing repair left without a buffer of its own.

.. list-table:: Release 1.2 against release 1.1 (sign-off figures, unless noted)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - power, virus window at SS
     - 53.09 mW
     - 50.90 mW
   * - standard cells, virus window
     - 26.4 mW
     - 24.29 mW
   * - standard cells, workload window (own check)
     - 21.0 mW
     - 19.28 mW
   * - SLVT share
     - 13.5%
     - 3.5%
   * - placed cells
     - 99,987
     - 98,413
   * - cell area
     - 17,242.7 um2
     - 17,095.1 um2
   * - hold buffers (own check)
     - 1,429
     - 679
   * - setup at SS, func and mbist
     - +55.1 ps
     - +47.5 ps
   * - hold at FF, every mode
     - +6.6 ps
     - +4.6 ps
   * - clock skew, port skew
     - 29.8 ps, 18.3 ps
     - 34.3 ps, 18.8 ps
   * - IR drop at 1.25 times, virus, VDD
     - 1.62%
     - 1.59%
   * - IR drop at 1.25 times, memory BIST, VDD
     - 1.77%
     - 1.76%

Open in this release: the cell area (17,095.1 against the goal of 17,000
um2), the hold buffers (679 against 300), the clock skew (34.3 against
30 ps) and the hold at FF (+4.6 against +5 ps). Each stands in
signoff/pending with what was tried. The electrical failure on trst_n is
fixed in the flow, and release 1.2.1's run passed electrical.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` builds the files only after a passing sign-off, so release
1.2 has none, and the chip keeps release 1.1's. The abstract that the
hand-off's views script writes from the release 1.2 layout is byte for byte
the one of release 1.1, and the macros, pins, outline and grid are where 1.1
has them. A release 1.2 hand-off would change the netlist, timing models
(clock latency 327 ps at SS against 302), parasitics, layout, virus
activity, IR maps, timing summary and scan chain table.

prs 1.1
-------

Release 1.1 adds the read-only counter NO_MATCHES at 0x0024 (interface
document, section Registers), which counts the header vectors taken with
out_error NO_MATCH, so that software can tell a rule table that lacks a row
for some traffic from short or malformed packets. It reaches the block as a
functional ECO on the 1.0 database: the 1.0 sources, scripts and settings are
unchanged, the RTL and bench changes stand as patches in eco/, and the stage
12_eco_counter adds the change to the 1.0 final database (runs/eco_counter_1.rst).
The layout was built from an empty build folder, the record of figures
renewed on the same layout (commit 80f826c), and the release run on that
commit ended in SIGNOFF PASS (30 passed) with every own check passing
(run release_1_1). The release is tagged ``v1.1``.

The ECO
~~~~~~~

The ECO's patch, from the resynthesized RTL, holds 238 cells: the 34 new
flops and their clock gate, 138 gates of the new address decode and counter,
and 65 cells that add the counter's bit to each of the 32 read-data bits,
whose 1.0 read mux stays. On the 1.0 database it added 332 cells with the
clock gate's three leaf buffers and the repair of the new paths, removed
five gates that the change left dead, moved or resized no 1.0 cell, and
rerouted 612 nets; the grid's M8 and M9 are unchanged.

.. list-table:: Release 1.1 against release 1.0 (sign-off figures)
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup at SS, func and mbist
     - +56.0 ps
     - +55.1 ps
   * - setup at SS, shift
     - +679.7 ps
     - +675.1 ps
   * - hold at FF, every mode
     - +6.6 ps
     - +6.6 ps
   * - placed cells
     - 99,660
     - 99,987
   * - cell area
     - 17,205.8 um2
     - 17,242.7 um2
   * - power, virus window
     - 53.06 mW
     - 53.09 mW
   * - scan chains
     - 2,907 or 2,908 flops
     - 2,911 or 2,912 flops

The IR drop of the memory BIST run was taken for the first time: 1.77% on VDD
at 1.25 times its 53.7 mW, against 3%.

Hand-off files that changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every file of the hand-off is written again from the ECO's database and its
sign-off run: the layout, abstract, netlist, timing models, parasitics,
constraints, virus activity, IR maps, timing summary and scan chain table.
The abstract's pins, obstructions and size are those of 1.0. The scan chains
are longer by four or five flops each. The manifest names the release and its
commit.

Known limitations
~~~~~~~~~~~~~~~~~

Those of 1.0 stand, and:

- The ECO patch rests on simulation of both netlists over random patterns,
  and sign-off's equivalence check is its proof.
- The memory BIST power window is bounded by the ports, and may be a few
  cycles off the March run itself.

prs 1.0
-------

Release 1.0 is the ``prs`` parser block as tagged ``v1.0``. Its layout was
built from a clean checkout and an empty build folder at commit 3821cd7, and
the sign-off command's release run on it at commit 94a4f5b, under which no
item may stand open, ended in SIGNOFF PASS with every own check passing (run
release_1_0). ``make handoff`` then built the files that chip integration
takes, at commit 0af85a2, which mended the hand-off's timing model script.
The commits after 3821cd7 change no input of the layout or of sign-off.

Contents
~~~~~~~~

- RTL of the block in rtl/, with the SRAM, clock gate and synchronizer
  wrappers, and the SRAM simulation models in sim/.
- The self-checking testbench and its ten runs, the scan shift and
  four-state reset benches (tb/), and the reference model (model/).
- Constraints of the func, shift and mbist modes (constraints/).
- Synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  finish and ECO scripts with their settings by stage (flow/, tools/).
- The sign-off configuration with the locked limits (signoff/), the
  project's own checks (scripts/) and their bad cases (tests/cases/).
- The specification, the interface document, the integration notes and the
  design review (doc/), and the run records (runs/).

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` writes them into build/handoff/. The manifest gives each
file's size and sha256 and the commit. The integration notes describe each
file and what the chip must do with it.

.. list-table:: Hand-off of release_1_0, built at commit 0af85a2
   :header-rows: 1

   * - file
     - bytes
     - contents
   * - prs.gds
     - 220,397,292
     - routed layout with cells and fill
   * - prs.lef
     - 6,974,186
     - abstract, obstructions over the L
   * - prs.v
     - 14,750,208
     - netlist without fill and taps
   * - lib/prs_func_SS.lib, _TT, _FF
     - 3.3 to 3.4 MB each
     - timing models of func and mbist
   * - lib/prs_shift_SS.lib, _FF
     - 3.3 to 3.4 MB each
     - timing models of shift
   * - spef/prs_SS.spef, _TT, _FF
     - 261 MB each
     - sign-off's parasitics (one set of RC rules)
   * - sdc/prs_func.sdc, _shift, _mbist
     - 0.6 to 3.5 MB
     - flat constraints of each mode
   * - power/prs_virus_activity.tcl, prs_virus_window.txt
     - 30 MB
     - virus activity, window 6,545.5 to 8,320.8 ns
   * - ir/VDD_ir_map.png, VSS_ir_map.png, VDD_ir_drop.csv, VSS_ir_drop.csv, ir_map.txt
     - 0.5 MB
     - IR maps at 1.25 times the virus power
   * - timing_summary.txt
     - 23,706
     - WNS, TNS and ten worst paths, every mode and corner
   * - scan_chains.txt
     - 660
     - chains, lengths, lockups and ports
   * - manifest.txt
     - 2,850
     - sizes, sha256 and commit

Changes since signoff_3
~~~~~~~~~~~~~~~~~~~~~~~

- The clock tree stage cuts the scan chains again in clock-leaf order, every
  hold repair pads only the ends that miss, and the cells that repair left
  driving nothing are removed. Hold buffers fell from 6,760 to 1,428 and
  placed cells from 105,786 to 99,660 (runs/hold_1.rst).
- The ECO aims setup 50 ps into the clear. Setup at SS is +56.0 ps and hold
  at FF +6.6 ps, against +52.8 and +6.5 ps in signoff_3.
- The limits carry the outline fixed at RTL freeze as a goal, a die area of
  at most 75,252 um2.
- ``make handoff`` builds the hand-off, with an abstract cut back to the L.
- The bench cuts a passed AXI write by a cfg reset 0, 1 and 2 cycles after
  its handshake.
- The equivalence target is ``make equivalence``.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM macros have a typical-only timing view, so the paths through
  them are estimates. Macro power rests on views scaled to the
  specification's 3.5 and 0.8 mW, so the power and IR figures are estimates
  too.
- The DRC deck judged a sample of the die. The release run and two more
  draws covered about 291 of its 784 windows, with no marker
  (runs/drc_seeds_1.rst).
- Three mutants survive. Each changes a register but no port
  (runs/mutants_1.rst).
- The input ports carry 1,282 hold buffers against their 0 ps outside
  minimum (runs/hold_1.rst).
- The block has about 86,000 synthesized cells where the specification's
  planning estimate was about 50,000, because four engines are kept for the
  14 macros and 450 Mpps.
- One set of RC rules serves the slow and the fast corner, the activity for
  power has no glitches, and equivalence was proved with scan_en and
  test_mode at 0.
- The abstract's size is the bounding box. Its obstructions leave the notch
  free.
- OpenSTA with the kit's Liberty passes no clock through a clock gate held
  open, so shift must be timed with a clock gate model that does
  (integration notes, section Hand-off files).
